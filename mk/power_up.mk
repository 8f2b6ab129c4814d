# ==================================================================
#  power_up.mk : both resets over a power-up register request
# ==================================================================

POWER_UP       := $(BUILD)/power_up
POWER_UP_CASE  := $(POWER_UP)/case
POWER_UP_SEEDS := 1 2

.PHONY: power-up-sim power-up-sim-eco power-up-cases

# ---- checks --------------------------------------------------------

power-up-sim:
	@NAME=power-up-sim SEEDS="$(POWER_UP_SEEDS)" RTL_DIR=rtl OUT=$(POWER_UP)/frozen scripts/power_up_sim

power-up-sim-eco: eco-rtl
	@NAME=power-up-sim-eco SEEDS="$(POWER_UP_SEEDS)" RTL_DIR=$(ECO_RTL) OUT=$(POWER_UP)/eco scripts/power_up_sim

# ---- bad input -----------------------------------------------------

# The core side without its register reset hold takes the power-up
# request once the core reset ends. The case passes only when the bench
# then fails on the CTRL write of sweep a in every seed.
POWER_UP_EXPECT := ^ERROR sweep a, first reg_clk edge [0-9.]* ns after t0: CTRL 0x01, .* after both resets

power-up-cases:
	@rm -rf $(POWER_UP_CASE)
	@mkdir -p $(POWER_UP_CASE)
	@cp -R rtl $(POWER_UP_CASE)/rtl
	@patch -p1 -d $(POWER_UP_CASE) --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch --quiet \
	  < tests/cases/power_up_no_reset_hold.patch \
	  || { echo "FAIL case power-up-sim: tests/cases/power_up_no_reset_hold.patch does not apply to rtl/"; exit 1; }
	@echo "[power-up case] no register reset hold"
	@NAME=power-up-sim SEEDS="$(POWER_UP_SEEDS)" RTL_DIR=$(POWER_UP_CASE)/rtl OUT=$(POWER_UP_CASE)/sim scripts/power_up_sim \
	  > $(POWER_UP_CASE)/sim.log 2>&1 || true
	@grep -q '^power-up-sim: FAIL' $(POWER_UP_CASE)/sim.log \
	  || { tail -n 20 $(POWER_UP_CASE)/sim.log; echo "FAIL case power-up-sim: the bench did not fail"; exit 1; }
	@for seed in $(POWER_UP_SEEDS); do \
	  grep -q '$(POWER_UP_EXPECT)' $(POWER_UP_CASE)/sim/seed$$seed.log \
	    || { tail -n 20 $(POWER_UP_CASE)/sim.log; echo "FAIL case power-up-sim: no CTRL write of sweep a in seed $$seed"; exit 1; }; \
	done
	@echo "PASS case power-up-sim: `grep -m1 '$(POWER_UP_EXPECT)' $(POWER_UP_CASE)/sim/seed1.log`"
