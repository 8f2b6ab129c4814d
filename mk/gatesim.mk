# ==================================================================
#  gatesim.mk : gate-level scan, reset and idle power checks
# ==================================================================

GATESIM        := $(BUILD)/gatesim
GATE_KIT       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_LIBERTY   := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
GATE_CELLS     := $(GATESIM)/cells/asap7_liberty.v
GATE_KIT_CELLS := $(GATESIM)/cells/asap7_comb.v
GATE_SEQ       := $(GATESIM)/cells/asap7_seq_udp.v

# ---- netlists ------------------------------------------------------

# GATE_STAGE=place checks netlists written from the placed databases,
# for use before the final netlists exist.
GATE_STAGE ?= final

ifeq ($(GATE_STAGE),final)
BANK_NETLIST ?= $(BUILD)/$(BANK)/6_final.v
TOP_NETLIST  ?= $(BUILD)/$(TOP)/6_final.v
BANK_ODB     ?= $(BUILD)/$(BANK)/6_final.odb
TOP_ODB      ?= $(BUILD)/$(TOP)/6_final.odb
else
BANK_NETLIST ?= $(GATESIM)/$(BANK).$(GATE_STAGE).v
TOP_NETLIST  ?= $(GATESIM)/$(TOP).$(GATE_STAGE).v
BANK_ODB     ?= $(BUILD)/$(BANK)/3_$(GATE_STAGE).odb
TOP_ODB      ?= $(BUILD)/$(TOP)/3_$(GATE_STAGE).odb
GATE_WRITTEN := gatesim-netlists
endif

# SPEF of each level: on the final netlists, the final stage's extraction
# with the kit's rules. Left empty, the wires are estimated from the
# placement in the level's database. The sign-off run's own netlists and
# SPEF may be passed as BANK_NETLIST, TOP_NETLIST, BANK_SPEF and TOP_SPEF.
ifeq ($(GATE_STAGE),final)
BANK_SPEF ?= $(BUILD)/$(BANK)/6_final.spef
TOP_SPEF  ?= $(BUILD)/$(TOP)/6_final.spef
else
BANK_SPEF ?=
TOP_SPEF  ?=
endif

# The placed databases are not prerequisites here, so that a check never
# starts the placement flow. A netlist is written again when its
# database is newer.
.PHONY: gatesim-netlists
gatesim-netlists:
	@mkdir -p $(GATESIM)
	@for level in $(BANK) $(TOP); do \
	  db=$(BUILD)/$$level/3_$(GATE_STAGE).odb; netlist=$(GATESIM)/$$level.$(GATE_STAGE).v; \
	  [ -f $$db ] || { echo "FAIL input: missing $$db"; exit 1; }; \
	  [ $$netlist -nt $$db ] && continue; \
	  echo "[$$level] netlist of $$db"; \
	  BLOCK=$$level OUT=$(GATESIM) NETLIST_DB=$$db NETLIST_OUT=$$netlist \
	    $(OPENROAD) -threads 2 tests/gate/write_netlist.tcl > $(GATESIM)/$$level.netlist.log 2>&1 \
	    || { echo "FAIL input: netlist of $$db, see $(GATESIM)/$$level.netlist.log"; exit 1; }; \
	done

# ---- cell models ---------------------------------------------------

# Verilator runs take the combinational cells from the Liberty functions,
# which keeps the activity file to the cells' pins.
$(GATE_CELLS): $(GATE_LIBERTY) scripts/liberty_cells.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_cells.py $@.tmp $(GATE_LIBERTY)
	mv $@.tmp $@

# Icarus runs take the kit's own models, four-state with their UDPs. The
# kit ships RVT models only, and the L and SL cells share their
# functions, so the copies here are renamed.
$(GATE_KIT_CELLS): $(wildcard $(GATE_KIT)/*.v)
	@mkdir -p $(dir $@)
	for flavour in L SL; do \
	  cat $(foreach group,AO OA SIMPLE INVBUF,$(GATE_KIT)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	done > $@.tmp
	mv $@.tmp $@

# The UDP tables are guarded by `ifdef, so the second copy reuses them.
$(GATE_SEQ): $(wildcard $(GATE_KIT)/*.v)
	@mkdir -p $(dir $@)
	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(GATE_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	done > $@.tmp
	mv $@.tmp $@

# ---- checks --------------------------------------------------------

GATE_ENV = BANK_NETLIST=$(BANK_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
           CELLS=$(GATE_CELLS) KIT_CELLS=$(GATE_KIT_CELLS) SEQ_CELLS=$(GATE_SEQ)

.PHONY: scan-sim reset-sim idle-power gatesim gatesim-cases

scan-sim: $(GATE_CELLS) $(GATE_WRITTEN)
	$(GATE_ENV) OUT=$(GATESIM)/scan scripts/gate_scan_sim

reset-sim: $(GATE_KIT_CELLS) $(GATE_SEQ) $(GATE_WRITTEN)
	$(GATE_ENV) OUT=$(GATESIM)/reset scripts/gate_reset_sim

idle-power: $(GATE_CELLS) $(GATE_WRITTEN)
	$(GATE_ENV) BANK_ODB=$(BANK_ODB) TOP_ODB=$(TOP_ODB) BANK_SPEF=$(BANK_SPEF) \
	  TOP_SPEF=$(TOP_SPEF) OUT=$(GATESIM)/power scripts/gate_idle_power

gatesim: scan-sim reset-sim idle-power

# ---- bad inputs ----------------------------------------------------

# Each case passes only when its check fails, and for the reason named
# in its expected lines: crossed bank chains, a core reset cut at its
# synchronizer, and an idle window with the bank clock gating off
# (CTRL = 0x0F).
GATE_CASES := $(GATESIM)/cases

# $(call gate_expect,CASE,LOG,PATTERN): the bad input's log holds the line
define gate_expect
	@grep -q '$(3)' $(2) || { echo "FAIL case $(1): no line '$(3)' in $(2)"; exit 1; }
endef

gatesim-cases: $(GATE_CELLS) $(GATE_KIT_CELLS) $(GATE_SEQ) $(GATE_WRITTEN)
	@mkdir -p $(GATE_CASES)
	python3 tests/cases/gate_scan_crossed.py $(BANK_NETLIST) $(GATE_CASES)/l1d_bank.crossed.v
	-LEVELS=bank BANK_NETLIST=$(GATE_CASES)/l1d_bank.crossed.v CELLS=$(GATE_CELLS) \
	  OUT=$(GATE_CASES)/scan scripts/gate_scan_sim > $(GATE_CASES)/scan.log 2>&1
	$(call gate_expect,scan-sim,$(GATE_CASES)/scan.log,^scan-sim: FAIL)
	$(call gate_expect,scan-sim,$(GATE_CASES)/scan.log,^FAIL bank trace: chain 0 ends at scan_out\[1\])
	$(call gate_expect,scan-sim,$(GATE_CASES)/scan.log,^FAIL bank chain 0:)
	$(call gate_expect,scan-sim,$(GATE_CASES)/scan.log,^FAIL bank chain 1:)
	$(call gate_expect,scan-sim,$(GATE_CASES)/scan.log,^PASS bank chain 2:)
	@echo "PASS case scan-sim: crossed chains fail"

	python3 tests/cases/gate_reset_open_sync.py $(TOP_NETLIST) $(GATE_CASES)/l1d.open_sync.v
	-SCENARIOS=core RTL=0 BANK_NETLIST=$(BANK_NETLIST) TOP_NETLIST=$(GATE_CASES)/l1d.open_sync.v \
	  KIT_CELLS=$(GATE_KIT_CELLS) SEQ_CELLS=$(GATE_SEQ) OUT=$(GATE_CASES)/reset scripts/gate_reset_sim \
	  > $(GATE_CASES)/reset.log 2>&1
	$(call gate_expect,reset-sim,$(GATE_CASES)/reset.log,^reset-sim: FAIL)
	$(call gate_expect,reset-sim,$(GATE_CASES)/reset.log,^FAIL gate reset core: core controls, [1-9][0-9]* unknown)
	$(call gate_expect,reset-sim,$(GATE_CASES)/reset.log,gate core: unknown miss_valid = x in core cycle 0)
	@echo "PASS case reset-sim: cut core reset leaves the outputs unknown"

	-$(GATE_ENV) BANK_ODB=$(BANK_ODB) TOP_ODB=$(TOP_ODB) BANK_SPEF=$(BANK_SPEF) TOP_SPEF=$(TOP_SPEF) \
	  IDLE_CTRL=0F MODEL=$(GATESIM)/power/obj OUT=$(GATE_CASES)/power scripts/gate_idle_power \
	  > $(GATE_CASES)/power.log 2>&1
	$(call gate_expect,idle-power,$(GATE_CASES)/power.log,^idle-power: FAIL)
	$(call gate_expect,idle-power,$(GATE_CASES)/power.log,^note idle: idle CTRL reads 0000000f)
	$(call gate_expect,idle-power,$(GATE_CASES)/power.log,^FAIL idle ratio:)
	@echo "PASS case idle-power: idle window with the bank gating off fails"
	@echo "gatesim-cases: PASS"
