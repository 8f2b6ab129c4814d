# ==================================================================
#  Makefile : Ossipee L1D build from RTL to placed levels
# ==================================================================

BUILD    := build
YOSYS    := yosys
OPENROAD := openroad -no_init -exit
TIME     := /usr/bin/time -f "%e s, %M kB"

RTL      := $(sort $(wildcard rtl/*.v))
BANK     := l1d_bank
TOP      := l1d
CORNERS  := ss tt ff

# Route of each level's ECO buffers: incremental, full or none (swaps
# only), and the hold margin of its input ports. The bank closes with none:
# its only miss is mended by the late change's own route, and a full
# route costs as much as the level's own route. The top's slew, hold and
# clock-leaf misses need buffers, and its incremental route of 69 buffers
# stood at 5,402 router violations in its second pass, so it routes every
# net again from the guides (runs/closure.rst). An incremental route of
# top-63's 1,429 nets later reached 0 violations in 40.5 minutes but left
# the same slew pins (runs/closure.rst, section 11.6), so the top keeps
# the full route until the stage repairs its own nets on global-route
# parasitics. Its port hold margin
# covers the flat netlist's port reference, the mean clock arrival over
# all registers, which the banks' registers put 14 to 19 ps later than
# the top's own. The values are part of the
# stage's stamp.
ECO_ROUTE_MODE_$(BANK)  ?= none
ECO_ROUTE_MODE_$(TOP)   ?= full
ECO_PORT_HOLD_MARGIN_$(BANK) ?= 0
ECO_PORT_HOLD_MARGIN_$(TOP)  ?= 35
# Port delay cells are added only when an input stands under the trigger,
# and then for every input within the margin. The full route moved one
# port net's delay by 13 ps (run top-62), which the margin adds to the
# flat netlist's later reference; the trigger keeps the late change's
# pass over the closed top from routing again for inputs that kept
# their margin. Empty: the margin.
ECO_PORT_HOLD_TRIGGER_$(BANK) ?=
ECO_PORT_HOLD_TRIGGER_$(TOP)  ?= 20
# A bound on wire length in um for the nets that the stage creates or
# changes, since they have no extracted wires and their slew goes unseen
# until the route. 0 sets none. On every net, 90 um added 2,384 buffers at
# the top (runs/closure.rst, section 7.5); the stage now bounds only its
# own nets. The bank adds no buffers (ECO_ROUTE_MODE none).
ECO_MAX_WIRE_$(BANK) ?= 0
ECO_MAX_WIRE_$(TOP)  ?= 60

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: FORCE help place ci-place

-include model/model.mk
-include tb/tb.mk
-include ci.mk
-include $(sort $(wildcard mk/*.mk))

# ---- tool run ------------------------------------------------------

# $(call run,LEVEL,STEP,COMMAND): log, time and peak memory per step
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "[$(1)] $(2)"
	@BLOCK=$(1) OUT=$(BUILD)/$(1) $(TIME) -o $(BUILD)/$(1)/$(2).time \
	  $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; echo "[$(1)] $(2) failed, log in $(BUILD)/$(1)/$(2).log"; exit 1; }
	@echo "[$(1)] $(2) done in `cat $(BUILD)/$(1)/$(2).time`"
endef

# ---- stage inputs --------------------------------------------------

# A stage reruns when the sha256 of its inputs changes, not their dates.
COMMON    := flow/common/kit.tcl flow/common/open.tcl
BANK_VIEW := $(BUILD)/$(BANK)/views/$(BANK).lef $(foreach corner,$(CORNERS),$(BUILD)/$(BANK)/views/$(BANK)_$(corner).lib)

# ---- per-level rules -----------------------------------------------

# $(1) level, $(2) views of hardened blocks that the level reads, $(3)
# their GDS, which only the final stage merges
define level_rules
$(1)_DIR   := $(BUILD)/$(1)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_SDC   := constraints/$(1).func.sdc

# synthesis
$$($(1)_DIR)/1_synth.sha256: FORCE
	@STAMP_TEXT="$$(TOP_PARAMETERS)" scripts/stamp $$@ $(RTL) flow/common/kit.tcl flow/common/1_synth.tcl \
	  scripts/merge_liberty.py $$($(1)_SETUP)

$$($(1)_DIR)/1_synth.v $$($(1)_DIR)/1_synth.sync &: $$($(1)_DIR)/1_synth.sha256
	$$(call run,$(1),1_synth,$(YOSYS) -c flow/common/1_synth.tcl)
	@cat $$($(1)_DIR)/1_synth.rpt

# floorplan, scan flops, pins and power grid
$$($(1)_DIR)/2_floorplan.sha256: $$($(1)_DIR)/1_synth.v $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/1_synth.v $$($(1)_DIR)/1_synth.sync $(2) \
	  $(COMMON) flow/common/scan.tcl flow/common/checks.tcl flow/common/2_floorplan.tcl \
	  $$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$($(1)_SDC)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.sha256
	$$(call run,$(1),2_floorplan,$(OPENROAD) flow/common/2_floorplan.tcl)
	@cat $$($(1)_DIR)/2_floorplan.rpt

# scan chains and global placement
$$($(1)_DIR)/3_1_gplace.sha256: $$($(1)_DIR)/2_floorplan.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/2_floorplan.odb $(2) $(COMMON) \
	  flow/common/scan.tcl flow/common/3_1_gplace.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/3_1_gplace.odb: $$($(1)_DIR)/3_1_gplace.sha256
	$$(call run,$(1),3_1_gplace,$(OPENROAD) flow/common/3_1_gplace.tcl)
	@cat $$($(1)_DIR)/3_1_gplace.rpt

# constraints, macros and supplies after global placement
$$($(1)_DIR)/3_1_checks.sha256: $$($(1)_DIR)/3_1_gplace.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/3_1_gplace.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/3_1_checks.tcl $$($(1)_SETUP) $$($(1)_SDC)

# The report stays when a check fails; the marker only on a pass.
$$($(1)_DIR)/3_1_checks.pass: $$($(1)_DIR)/3_1_checks.sha256
	$$(call run,$(1),3_1_checks,$(OPENROAD) flow/common/3_1_checks.tcl)
	@cat $$($(1)_DIR)/3_1_checks.rpt
	@touch $$@

# repair, legalization and setup repair
$$($(1)_DIR)/3_place.sha256: $$($(1)_DIR)/3_1_gplace.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/3_1_gplace.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/3_place.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.sha256
	$$(call run,$(1),3_place,$(OPENROAD) flow/common/3_place.tcl)
	@cat $$($(1)_DIR)/3_place.rpt

# picture
$$($(1)_DIR)/3_place.png: $$($(1)_DIR)/3_place.odb flow/common/image.tcl scripts/layout_image.py
	$$(call run,$(1),3_place_image,$(OPENROAD) flow/common/image.tcl)

# clock tree from the level's plan, then setup and hold repair
$$($(1)_DIR)/4_cts.sha256: $$($(1)_DIR)/3_place.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/3_place.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/feed.tcl) $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.sha256
	$$(call run,$(1),4_cts,$(OPENROAD) flow/common/4_cts.tcl)
	@cat $$($(1)_DIR)/4_cts.rpt

# global route, which fails on any overflow, and repair on its wires
$$($(1)_DIR)/5_1_grt.sha256: $$($(1)_DIR)/4_cts.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/4_cts.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/5_1_grt.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.sha256
	$$(call run,$(1),5_1_grt,$(OPENROAD) flow/common/5_1_grt.tcl)
	@cat $$($(1)_DIR)/5_1_grt.rpt

# detailed route, which fails on any violation, and extracted timing
$$($(1)_DIR)/5_route.sha256: $$($(1)_DIR)/5_1_grt.odb $(2) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/5_1_grt.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/5_2_route.tcl $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.sha256
	$$(call run,$(1),5_route,$(OPENROAD) flow/common/5_2_route.tcl)
	@cat $$($(1)_DIR)/5_route.rpt

# timing ECO on extracted wires: repair, legalize, reroute the touched nets
$$($(1)_DIR)/5_3_eco.sha256: $$($(1)_DIR)/5_route.odb $(2) FORCE
	@STAMP_TEXT="$$(ECO_ROUTE_MODE_$(1)) $$(ECO_PORT_HOLD_MARGIN_$(1)) $$(ECO_PORT_HOLD_TRIGGER_$(1)) $$(ECO_MAX_WIRE_$(1))" scripts/stamp $$@ $$($(1)_DIR)/5_route.odb $(2) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/5_3_eco.tcl $$(wildcard flow/$(1)/feed.tcl) $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/5_3_eco.sha256
	$$(call run,$(1),5_3_eco_plan,env ECO_STEP=plan ECO_ROUTE_MODE=$$(ECO_ROUTE_MODE_$(1)) \
	  ECO_PORT_HOLD_MARGIN_PS=$$(ECO_PORT_HOLD_MARGIN_$(1)) ECO_PORT_HOLD_TRIGGER_PS=$$(ECO_PORT_HOLD_TRIGGER_$(1)) ECO_MAX_WIRE_UM=$$(ECO_MAX_WIRE_$(1)) \
	  $(OPENROAD) flow/common/5_3_eco.tcl)
	$$(call run,$(1),5_3_eco,env ECO_STEP=apply $(OPENROAD) flow/common/5_3_eco.tcl)
	@cat $$($(1)_DIR)/5_3_eco.rpt

# filler, database, DEF, netlist and GDS
$$($(1)_DIR)/6_final.sha256: $$($(1)_DIR)/5_3_eco.odb $(2) $(3) FORCE
	@scripts/stamp $$@ $$($(1)_DIR)/5_3_eco.odb $(2) $(3) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/6_final.tcl scripts/stream_gds.py \
	  $$($(1)_SETUP) $$($(1)_SDC)

$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v &: $$($(1)_DIR)/6_final.sha256
	$$(call run,$(1),6_final,$(OPENROAD) flow/common/6_final.tcl)
	@cat $$($(1)_DIR)/6_final.rpt

.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) checks-$(1) place-$(1) clean-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
synth-$(1):     $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
gplace-$(1):    $$($(1)_DIR)/3_1_gplace.odb
checks-$(1):    $$($(1)_DIR)/3_1_checks.pass
place-$(1):     $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/3_place.png
cts-$(1):       $$($(1)_DIR)/4_cts.odb
grt-$(1):       $$($(1)_DIR)/5_1_grt.odb
route-$(1):     $$($(1)_DIR)/5_route.odb
eco-$(1):       $$($(1)_DIR)/5_3_eco.odb
final-$(1):     $$($(1)_DIR)/6_final.odb
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(eval $(call level_rules,$(BANK),))
$(eval $(call level_rules,$(TOP),$(BANK_VIEW),$(BUILD)/$(BANK)/6_final.gds))

# ---- pictures of the final GDS -------------------------------------

KIT_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PICTURE_l1d_bank := -rd width=460 -rd height=640 -rd "layers=M2 M5" \
  -rd "outline=fakeram_256x64:SRAM" -rd lef=$(SRAM_LEF)
PICTURE_l1d      := -rd width=800 -rd height=700 -rd "layers=M4 M5" \
  -rd "outline=l1d_bank:bank fakeram_256x64:SRAM" -rd lef=$(SRAM_LEF)

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.gds scripts/gds_image.py
	klayout -zz -r scripts/gds_image.py -rd gds=$< -rd lyp=$(KIT_LYP) -rd out=$@ $(PICTURE_$*)

.PHONY: pictures
pictures: $(BUILD)/$(BANK)/6_final.png $(BUILD)/$(TOP)/6_final.png

# ---- bank views for the top ----------------------------------------

# From the routed, filled database with extracted parasitics: abstract,
# netlist and SDC copies once, and a timing model and SPEF a corner,
# each corner in an OpenROAD session of its own.
BANK_VIEW_MORE := $(BUILD)/$(BANK)/views/$(BANK).v \
  $(foreach corner,$(CORNERS),$(BUILD)/$(BANK)/views/$(BANK)_$(corner).spef)

$(BUILD)/$(BANK)/views.sha256: $(BUILD)/$(BANK)/6_final.odb FORCE
	@scripts/stamp $@ $(BUILD)/$(BANK)/6_final.odb $(COMMON) flow/common/views.tcl \
	  flow/common/4_cts.tcl flow/$(BANK)/setup.tcl constraints/$(BANK).func.sdc constraints/$(BANK).shift.sdc

$(BANK_VIEW) $(BANK_VIEW_MORE) &: $(BUILD)/$(BANK)/views.sha256
	$(foreach corner,$(CORNERS),$(call run_view,$(corner)))

define run_view
	$(call run,$(BANK),views_$(1),env CORNER=$(1) $(OPENROAD) flow/common/views.tcl)

endef

.PHONY: views-$(BANK)
views-$(BANK): $(BANK_VIEW) $(BANK_VIEW_MORE)

# ---- top views for chip integration --------------------------------

# The same files for the top, with the banks' GDS merged into its own.
TOP_VIEWS := $(BUILD)/$(TOP)/views/$(TOP).lef $(BUILD)/$(TOP)/views/$(TOP).v \
  $(foreach corner,$(CORNERS),$(BUILD)/$(TOP)/views/$(TOP)_$(corner).lib $(BUILD)/$(TOP)/views/$(TOP)_$(corner).spef)

$(BUILD)/$(TOP)/views.sha256: $(BUILD)/$(TOP)/6_final.odb $(BANK_VIEW) FORCE
	@scripts/stamp $@ $(BUILD)/$(TOP)/6_final.odb $(BANK_VIEW) $(COMMON) flow/common/views.tcl \
	  flow/common/4_cts.tcl flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc

$(TOP_VIEWS) &: $(BUILD)/$(TOP)/views.sha256
	$(foreach corner,$(CORNERS),$(call run_top_view,$(corner)))

define run_top_view
	$(call run,$(TOP),views_$(1),env CORNER=$(1) $(OPENROAD) flow/common/views.tcl)

endef

$(BUILD)/$(TOP)/views/$(TOP).gds: $(BUILD)/$(TOP)/6_final.gds
	cp $< $@

.PHONY: views-$(TOP) views
views-$(TOP): $(TOP_VIEWS) $(BUILD)/$(TOP)/views/$(TOP).gds

# Hand-off: both levels' abstracts, timing models, netlists, SPEF, SDC
# and GDS
$(BUILD)/$(BANK)/views/$(BANK).gds: $(BUILD)/$(BANK)/6_final.gds
	cp $< $@

views: views-$(BANK) $(BUILD)/$(BANK)/views/$(BANK).gds views-$(TOP)

# ---- groups --------------------------------------------------------

place: place-$(BANK) place-$(TOP)

# CI: the bank through global placement, failing on an unconstrained
# endpoint, a constraint that names nothing, an illegal macro or an
# unconnected supply pin
ci-place: checks-$(BANK)

FORCE:

help:
	@echo "synth-LEVEL      Yosys netlist and cell count (LEVEL is $(BANK) or $(TOP))"
	@echo "floorplan-LEVEL  outline, SRAMs or banks, pins, scan flops, taps, power grid"
	@echo "gplace-LEVEL     scan chains and timing-driven global placement"
	@echo "checks-LEVEL     constraint, macro and supply checks on the global placement"
	@echo "place-LEVEL      repair, detailed placement, setup repair, picture"
	@echo "cts-LEVEL        clock tree, setup and hold repair"
	@echo "grt-LEVEL        global route (fails on overflow) and repair on its wires"
	@echo "route-LEVEL      detailed route (fails on violations), extracted timing"
	@echo "eco-LEVEL        timing ECO on extracted wires, touched nets routed again"
	@echo "final-LEVEL      filler, database, DEF, netlist and GDS"
	@echo "pictures         pictures of both levels' final GDS"
	@echo "views-$(BANK)  abstract LEF, timing models, SPEF, netlist and SDC for the top"
	@echo "views-$(TOP)        the top's abstract, timing models, SPEF, netlist, SDC and merged GDS"
	@echo "views            hand-off views of both levels"
	@echo "ci-place         checks-$(BANK), as run in CI"
	@echo "place            both levels through placement"
	@echo "clean-LEVEL      remove a level's build folder"
