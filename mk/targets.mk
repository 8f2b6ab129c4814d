# ============================================================================
# targets.mk  flat timing and the targets that sign-off does not judge
# ============================================================================

.PHONY: flat-timing flat-timing-dev flat-timing-cases flat-dev-netlists flat-case-spef targets-case-dbs targets targets-dev targets-cases

FLAT_DIR      := $(BUILD)/flat
FLAT_THREADS  := 4
FLAT_MODES    := func shift
FLAT_BANKS    := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
SIGNOFF_DIR   := $(BUILD)/signoff
TARGETS_DIR   := $(BUILD)/targets
STA           := sta -no_init -exit
TCLSH         := tclsh

# Setup at the slow corner, hold at the fast one, both at typical
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(mode):ss:setup $(mode):tt:setup,hold $(mode):ff:hold)

# Sign-off names its corners after the kit's Liberty (SS, TT, FF).
flat_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# $(call flat_spef,CORNER): the top's SPEF and the bank's for each instance
# FLAT_TOP_RUN and FLAT_BANK_RUN name the sign-off runs read (the ECO's
# are l1d_eco and l1d_bank_eco).
FLAT_TOP_RUN  ?= $(TOP)
FLAT_BANK_RUN ?= $(BANK)
flat_spef = $(TOP) $(SIGNOFF_DIR)/$(FLAT_TOP_RUN)/parasitics/$(call flat_tag,$(1)).spef \
  $(foreach bank,$(FLAT_BANKS),$(bank) $(SIGNOFF_DIR)/$(FLAT_BANK_RUN)/parasitics/$(call flat_tag,$(1)).spef)

# $(call flat_run,OUT,NETLISTS,SPEF or a call name,DEV): every session, then the verdict.
# A session that stops leaves no result, which the verdict counts as a failure.
# Sessions run FLAT_JOBS at a time, about 7 GB each.
FLAT_JOBS := 3

define flat_run
	@mkdir -p $(1)
	@count=0; for session in $(FLAT_SESSIONS); do \
	  ( mode=$${session%%:*}; rest=$${session#*:}; corner=$${rest%%:*}; checks=$${rest#*:}; \
	  echo "[flat] $$mode at $$corner ($$checks)"; \
	  rm -f $(1)/$${mode}_$$corner.result $(1)/$${mode}_$$corner.rpt; \
	  case $$corner in ss) spef='$(call $(3),ss)';; tt) spef='$(call $(3),tt)';; ff) spef='$(call $(3),ff)';; esac; \
	  FLAT_STEP=corner FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CHECKS="`echo $$checks | tr , " "`" \
	  FLAT_OUT=$(1) FLAT_TOP=$(TOP) FLAT_BANK=$(BANK) FLAT_NETLISTS="$(2)" FLAT_SPEF="$$spef" \
	  FLAT_THREADS=$(FLAT_THREADS) FLAT_DEV=$(4) \
	    $(TIME) -o $(1)/$${mode}_$$corner.time $(STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(1)/$${mode}_$$corner.log; echo "[flat] $$mode at $$corner stopped, log in $(1)/$${mode}_$$corner.log"; } ) & \
	  count=$$((count + 1)); [ $$((count % $(FLAT_JOBS))) -ne 0 ] || wait; \
	done; wait
	@FLAT_STEP=verdict FLAT_OUT=$(1) FLAT_SESSIONS="$(FLAT_SESSIONS)" FLAT_DEV=$(4) \
	  $(TCLSH) scripts/flat_timing.tcl
endef

flat_none = none

# ---- flat timing on the sign-off outputs ---------------------------

FLAT_NETLISTS = $(SIGNOFF_DIR)/$(FLAT_TOP_RUN)/layout/final.v $(SIGNOFF_DIR)/$(FLAT_BANK_RUN)/layout/final.v

flat-timing:
	$(call flat_run,$(FLAT_DIR),$(FLAT_NETLISTS),flat_spef,0)

# Flat timing of the late change's sign-off outputs
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) flat-timing FLAT_TOP_RUN=l1d_eco FLAT_BANK_RUN=l1d_bank_eco FLAT_DIR=$(BUILD)/flat_eco

# ---- development run on the placed levels, without parasitics ------

FLAT_DEV_DIR      := $(FLAT_DIR)/dev
FLAT_DEV_NETLISTS := $(FLAT_DEV_DIR)/$(TOP).v $(FLAT_DEV_DIR)/$(BANK).v

# The placed databases are read as they stand, never rebuilt from here.
# $(call flat_from_db,DATABASE,OUTPUT,STEP,SCRIPT)
define flat_from_db
	@mkdir -p $(dir $(2))
	@test -r $(1) || { echo "[flat] no $(1)"; exit 1; }
	@if [ ! $(2) -nt $(1) ] || [ $(2) -ot $(4) ]; then \
	  echo "[flat] $(2) from $(1)"; \
	  FLAT_STEP=$(3) FLAT_DB=$(1) FLAT_NETLIST=$(2) CASE_FROM=$(1) CASE_TO=$(2) \
	    openroad -no_init -exit -threads $(FLAT_THREADS) $(4) > $(2).log 2>&1 \
	    || { tail -n 5 $(2).log; exit 1; }; \
	fi
endef

flat-dev-netlists:
	$(call flat_from_db,$(BUILD)/$(TOP)/3_place.odb,$(FLAT_DEV_DIR)/$(TOP).v,netlist,scripts/flat_timing.tcl)
	$(call flat_from_db,$(BUILD)/$(BANK)/3_place.odb,$(FLAT_DEV_DIR)/$(BANK).v,netlist,scripts/flat_timing.tcl)

flat-timing-dev: flat-dev-netlists
	$(call flat_run,$(FLAT_DEV_DIR),$(FLAT_DEV_NETLISTS),flat_none,1)

# ---- bad inputs of flat timing -------------------------------------

# Parasitics estimated from placement stand in for extracted ones here.
FLAT_CASE_DIR := $(FLAT_DIR)/cases

flat-case-spef:
	$(call flat_from_db,$(BUILD)/$(TOP)/3_place.odb,$(FLAT_CASE_DIR)/$(TOP).spef,spef,tests/cases/flat_estimate_spef.tcl)
	$(call flat_from_db,$(BUILD)/$(BANK)/3_place.odb,$(FLAT_CASE_DIR)/$(BANK).spef,spef,tests/cases/flat_estimate_spef.tcl)

# $(call flat_expect,NAME,FOLDER,SESSIONS,PATTERN): the verdict must fail with PATTERN
define flat_expect
	@echo "[flat case] $(1)"
	@FLAT_STEP=verdict FLAT_OUT=$(2) FLAT_SESSIONS="$(3)" FLAT_DEV=0 FLAT_SUMMARY=$(FLAT_CASE_DIR)/$(1).summary $(TCLSH) scripts/flat_timing.tcl \
	  > $(FLAT_CASE_DIR)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '$(4)' $(FLAT_CASE_DIR)/$(1).out && grep -q '^flat_timing: FAIL' $(FLAT_CASE_DIR)/$(1).out; then \
	    echo "    fails as expected: `grep -m1 '$(4)' $(FLAT_CASE_DIR)/$(1).out | sed 's/^ *//'`"; \
	  else cat $(FLAT_CASE_DIR)/$(1).out; echo "    the case was not caught"; exit 1; fi
endef

FLAT_CASE_SPEF = $(TOP) $(FLAT_CASE_DIR)/$(TOP).spef \
  $(foreach bank,$(filter-out u_bank5,$(FLAT_BANKS)),$(bank) $(FLAT_CASE_DIR)/$(BANK).spef)

flat-timing-cases: flat-dev-netlists flat-case-spef
	@mkdir -p $(FLAT_CASE_DIR)/missing_spef
	@echo "[flat case] u_bank5 without SPEF, func at ss"
	@FLAT_STEP=corner FLAT_MODE=func FLAT_CORNER=ss FLAT_CHECKS=setup FLAT_OUT=$(FLAT_CASE_DIR)/missing_spef \
	  FLAT_TOP=$(TOP) FLAT_BANK=$(BANK) FLAT_NETLISTS="$(FLAT_DEV_NETLISTS)" FLAT_SPEF="$(FLAT_CASE_SPEF)" \
	  FLAT_THREADS=$(FLAT_THREADS) $(STA) scripts/flat_timing.tcl > $(FLAT_CASE_DIR)/missing_spef/func_ss.log 2>&1 || true
	$(call flat_expect,missing_spef,$(FLAT_CASE_DIR)/missing_spef,func:ss:setup,u_bank5 has no SPEF)
	$(call flat_expect,unannotated,$(FLAT_CASE_DIR)/missing_spef,func:ss:setup,unannotated and)
	$(call flat_expect,negative_slack,tests/cases/flat_negative_slack,func:ss:setup func:ff:hold,hold WNS -)
	$(call flat_expect,cut_short,tests/cases/flat_cut_short,func:ss:setup,cut short)
	$(call flat_expect,missing_result,tests/cases/flat_negative_slack,shift:ss:setup,no result or report)
	$(call flat_expect,bank_offset_late,tests/cases/flat_bank_offset,func:ss:setup func:ff:hold,bank clock offset of u_bank1 +31.6)
	$(call flat_expect,bank_offset_early,tests/cases/flat_bank_offset,func:ss:setup func:ff:hold,bank clock offset of u_bank0 -36.2)
	$(call flat_expect,bank_offset_missing,tests/cases/flat_bank_offset,func:ss:setup func:ff:hold,bank clock offset for 1 of 2 banks)
	@echo "[flat case] every case caught"

# ---- targets outside the sign-off run ------------------------------

IDLE_POWER_RESULT := $(BUILD)/gatesim/power/results.txt
TARGETS           := $(PYTHON3) scripts/targets.py --idle-power $(IDLE_POWER_RESULT)
PYTHON3           ?= python3

targets:
	$(TARGETS) --out $(TARGETS_DIR)

# The placed levels stand in for the final ones. Sign-off outputs are
# still read from their usual places, so their lines fail until they exist.
targets-dev:
	$(TARGETS) --out $(TARGETS_DIR)/dev \
	  --bank-db $(BUILD)/$(BANK)/3_place.odb --top-db $(BUILD)/$(TOP)/3_place.odb

# ---- bad inputs of the targets -------------------------------------

TARGETS_CASE_DIR := $(TARGETS_DIR)/cases
TARGETS_CASES    := tests/cases

# $(call targets_case,NAME,PATTERN,ARGUMENTS): targets.py must fail with PATTERN
define targets_case
	@echo "[targets case] $(1)"
	@$(TARGETS) --out $(TARGETS_CASE_DIR)/$(1) $(3) > $(TARGETS_CASE_DIR)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  $(2)' $(TARGETS_CASE_DIR)/$(1).out; then \
	    echo "    fails as expected: `grep -m1 '^FAIL  $(2)' $(TARGETS_CASE_DIR)/$(1).out`"; \
	  else cat $(TARGETS_CASE_DIR)/$(1).out; echo "    the case was not caught"; exit 1; fi
endef

targets-case-dbs:
	$(call flat_from_db,$(BUILD)/$(BANK)/2_floorplan.odb,$(TARGETS_CASE_DIR)/bad_utilization.odb,case,tests/cases/targets_bad_utilization.tcl)
	$(call flat_from_db,$(BUILD)/$(BANK)/3_place.odb,$(TARGETS_CASE_DIR)/bad_aspect.odb,case,tests/cases/targets_bad_aspect.tcl)
	$(call flat_from_db,$(BUILD)/$(BANK)/3_place.odb,$(TARGETS_CASE_DIR)/bad_slvt.odb,case,tests/cases/targets_bad_slvt.tcl)
	$(call flat_from_db,$(BUILD)/$(BANK)/3_place.odb,$(TARGETS_CASE_DIR)/bad_pin_edge.odb,case,tests/cases/floorplan_bad_pin_edge.tcl)
	$(call flat_from_db,$(BUILD)/$(TOP)/3_place.odb,$(TARGETS_CASE_DIR)/bad_top_pin.odb,case,tests/cases/targets_bad_top_pin.tcl)
	$(call flat_from_db,$(BUILD)/$(TOP)/3_place.odb,$(TARGETS_CASE_DIR)/bad_channel.odb,case,tests/cases/floorplan_bad_channel.tcl)

targets-cases: targets-case-dbs
	$(call targets_case,bad_utilization,bank utilization,--only floorplan --bank-floorplan $(TARGETS_CASE_DIR)/bad_utilization.odb \
	  --bank-db $(BUILD)/$(BANK)/3_place.odb --top-db $(BUILD)/$(TOP)/3_place.odb)
	$(call targets_case,bad_aspect,bank aspect ratio,--only floorplan \
	  --bank-db $(TARGETS_CASE_DIR)/bad_aspect.odb --top-db $(BUILD)/$(TOP)/3_place.odb)
	$(call targets_case,bad_bank_pin,bank pins strip side,--only floorplan \
	  --bank-db $(TARGETS_CASE_DIR)/bad_pin_edge.odb --top-db $(BUILD)/$(TOP)/3_place.odb)
	$(call targets_case,bad_top_pin,top pins north,--only floorplan \
	  --bank-db $(BUILD)/$(BANK)/3_place.odb --top-db $(TARGETS_CASE_DIR)/bad_top_pin.odb)
	$(call targets_case,bad_channel,channels north row,--only floorplan \
	  --bank-db $(BUILD)/$(BANK)/3_place.odb --top-db $(TARGETS_CASE_DIR)/bad_channel.odb)
	$(call targets_case,missing_database,channels north row,--only floorplan \
	  --bank-db $(BUILD)/$(BANK)/3_place.odb --top-db $(TARGETS_CASE_DIR)/no_such.odb)
	$(call targets_case,bad_slvt,SLVT share,--only slvt \
	  --bank-db $(TARGETS_CASE_DIR)/bad_slvt.odb --top-db $(BUILD)/$(TOP)/3_place.odb)
	$(call targets_case,ir_over,IR drop VDD,--only ir --signoff $(TARGETS_CASES)/targets_ir_over)
	$(call targets_case,ir_not_run,IR drop VSS,--only ir --signoff $(TARGETS_CASES)/targets_ir_not_run)
	$(call targets_case,ir_missing,IR drop VDD,--only ir --signoff $(TARGETS_CASE_DIR)/no_such_folder)
	$(call targets_case,slow_load_to_use,load-to-use,--only workload --gatesim $(TARGETS_CASES)/targets_slow_workload)
	$(call targets_case,slow_loads_per_cycle,loads per cycle,--only workload --gatesim $(TARGETS_CASES)/targets_slow_workload)
	$(call targets_case,workload_missing,load-to-use,--only workload --gatesim $(TARGETS_CASE_DIR)/no_such_folder)
	$(call targets_case,idle_power_over,idle power,--only idle --idle-power $(TARGETS_CASES)/targets_idle_power.rpt)
	$(call targets_case,idle_power_missing,idle power,--only idle --idle-power $(TARGETS_CASE_DIR)/no_such.rpt)
	@echo "[targets case] every case caught"
