# ==================================================================
#  tb.mk : bad inputs of the top's testbench
# ==================================================================

# The bench binary is the one that a function sign-off run of the top
# has built, by default the run that CI makes.
BENCH_RUN   ?= $(BUILD)/ci/l1d.function
BENCH_BIN   := $(BENCH_RUN)/bench/obj/bench
BENCH_CASES ?= $(BUILD)/tb/cases

.PHONY: bench-cases

# ---- bad inputs ----------------------------------------------------

# Each case passes only when its run ends in BENCH FAIL with the line
# named. A binary built before the case's plusargs existed ignores them
# and passes, so the case is then reported as not caught.

# $(call bench_expect,NAME,PLUSARGS,PATTERN): the run must fail with PATTERN
define bench_expect
	@echo "[bench case] $(1)"
	@$(BENCH_BIN) $(2) > $(BENCH_CASES)/$(1).log 2>&1; \
	  if grep -q '^BENCH FAIL' $(BENCH_CASES)/$(1).log && grep -q '$(3)' $(BENCH_CASES)/$(1).log; then \
	    echo "    fails as expected: `grep -m1 '$(3)' $(BENCH_CASES)/$(1).log`"; \
	  else tail -n 20 $(BENCH_CASES)/$(1).log; echo "    the case was not caught"; exit 1; fi
endef

# An L2 TLB that offers every refill 19 cycles after the request, one
# cycle earlier than the interface allows
bench-cases:
	@[ -x $(BENCH_BIN) ] || { echo "FAIL input: missing $(BENCH_BIN)"; exit 1; }
	@mkdir -p $(BENCH_CASES)
	$(call bench_expect,early_refill,+test=dtlb +tlb_latency_min=19 +tlb_latency_max=19,offered 19 cycles after its request was accepted)
	@echo "bench-cases: PASS"

# ---- sustained workload on colliding pages -------------------------

# Eight contiguous pages with one pair that shares a prediction hash
# (specification, section 10): the frozen hash at VPN 0x7F9, the late
# change's at 0x33CF121FD. The rate falls far under 3.0 there, a listed
# miss, so the runs report their figures and are not part of CI. Each
# bench is built by a function run of its level's configuration.
COLLIDE_RUNS ?= $(BUILD)/tb/collide

.PHONY: workload-collide

# $(call collide_run,CONFIG,NAME,VPN)
define collide_run
	@signoff run signoff/$(1).toml --only design,bench -j 2 --out $(COLLIDE_RUNS)/$(1) > $(COLLIDE_RUNS)/$(1).build.log 2>&1 || true
	@[ -x $(COLLIDE_RUNS)/$(1)/bench/obj/bench ] || { echo "FAIL $(2): no bench binary, see $(COLLIDE_RUNS)/$(1).build.log"; exit 1; }
	@$(COLLIDE_RUNS)/$(1)/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=1.25 +workload_vpn=$(3) \
	  > $(COLLIDE_RUNS)/$(2).log 2>&1 || true
	@grep -q '^FIGURE loads_per_cycle' $(COLLIDE_RUNS)/$(2).log || { echo "FAIL $(2): no figure in $(COLLIDE_RUNS)/$(2).log"; exit 1; }
	@echo "$(2), first page 0x$(3): `grep '^FIGURE loads_per_cycle' $(COLLIDE_RUNS)/$(2).log | cut -d' ' -f3` loads a cycle, `grep '^replays in window' $(COLLIDE_RUNS)/$(2).log`"
endef

workload-collide:
	@rm -rf $(COLLIDE_RUNS)
	@mkdir -p $(COLLIDE_RUNS)
	$(call collide_run,l1d,frozen,7F9)
	@$(MAKE) --no-print-directory eco-rtl eco-tb > $(COLLIDE_RUNS)/eco.log 2>&1 || { echo "FAIL eco: patches, see $(COLLIDE_RUNS)/eco.log"; exit 1; }
	$(call collide_run,l1d_eco,late_change,33CF121FD)
