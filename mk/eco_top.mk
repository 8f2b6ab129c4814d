# ============================================================================
# eco_top.mk  late change: the top timed and closed on the ECO bank
# ============================================================================

# The top's RTL and layout do not change. Its routed, mended database is
# timed again on the ECO bank's views, mended by the ECO stage where that
# is needed, filled and streamed with the ECO bank's GDS. The flow reads
# a hardened block's views and GDS from build/BLOCK under the working
# folder, so the top's stages run in a folder whose build/l1d_bank is the
# ECO bank and whose flow, constraints and scripts are the repository's.

.PHONY: eco-route-$(TOP) eco-final-$(TOP) eco-views-$(TOP)

ECO_TOP_DIR  := $(BUILD)/eco/$(TOP)
ECO_TOP_WORK := $(BUILD)/eco/work
ECO_TOP_OUT  := $(abspath $(ECO_TOP_DIR))

# $(call eco_top_run,STEP,COMMAND): as run, from the working folder
define eco_top_run
	@mkdir -p $(ECO_TOP_DIR) $(ECO_TOP_WORK)/build
	@for item in flow constraints scripts; do ln -sfn $(CURDIR)/$$item $(ECO_TOP_WORK)/$$item; done
	@ln -sfn $(abspath $(ECO_BANK_DIR)) $(ECO_TOP_WORK)/build/$(BANK)
	@echo "[eco/$(TOP)] $(1)"
	@cd $(ECO_TOP_WORK) && BLOCK=$(TOP) OUT=$(ECO_TOP_OUT) $(TIME) -o $(ECO_TOP_OUT)/$(1).time \
	  $(2) > $(ECO_TOP_OUT)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_OUT)/$(1).log; echo "[eco/$(TOP)] $(1) failed, log in $(ECO_TOP_DIR)/$(1).log"; exit 1; }
	@echo "[eco/$(TOP)] $(1) done in `cat $(ECO_TOP_DIR)/$(1).time`"
endef

# ---- timing ECO on the ECO bank's views ----------------------------

# The frozen top's mended database is the starting point. The stage
# routes its buffers and sets its hold margin, trigger and wire bound as
# for the frozen top (ECO_ROUTE_MODE_l1d, ECO_PORT_HOLD_MARGIN_l1d,
# ECO_PORT_HOLD_TRIGGER_l1d, ECO_MAX_WIRE_l1d), and its stamp counts all
# four.
$(ECO_TOP_DIR)/5_3_eco.sha256: $(BUILD)/$(TOP)/5_3_eco.odb $(ECO_BANK_VIEWS) FORCE
	@mkdir -p $(ECO_TOP_DIR)
	@STAMP_TEXT="$(ECO_ROUTE_MODE_$(TOP)) $(ECO_PORT_HOLD_MARGIN_$(TOP)) $(ECO_PORT_HOLD_TRIGGER_$(TOP)) $(ECO_MAX_WIRE_$(TOP))" scripts/stamp $@ $(BUILD)/$(TOP)/5_3_eco.odb $(ECO_BANK_VIEWS) $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/5_3_eco.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/feed.tcl \
	  constraints/$(TOP).func.sdc

$(ECO_TOP_DIR)/5_3_eco.odb: $(ECO_TOP_DIR)/5_3_eco.sha256
	@cp $(BUILD)/$(TOP)/5_3_eco.odb $(ECO_TOP_DIR)/5_route.odb
	@rm -f $(ECO_TOP_DIR)/5_3_eco.rpt $(ECO_TOP_DIR)/5_3_eco-routed.odb
	$(call eco_top_run,5_3_eco_plan,env ECO_STEP=plan ECO_ROUTE_MODE=$(ECO_ROUTE_MODE_$(TOP)) \
	  ECO_PORT_HOLD_MARGIN_PS=$(ECO_PORT_HOLD_MARGIN_$(TOP)) ECO_PORT_HOLD_TRIGGER_PS=$(ECO_PORT_HOLD_TRIGGER_$(TOP)) ECO_MAX_WIRE_UM=$(ECO_MAX_WIRE_$(TOP)) \
	  $(OPENROAD) flow/common/5_3_eco.tcl)
	$(call eco_top_run,5_3_eco,env ECO_STEP=apply $(OPENROAD) flow/common/5_3_eco.tcl)
	@cat $(ECO_TOP_DIR)/5_3_eco.rpt

eco-route-$(TOP): $(ECO_TOP_DIR)/5_3_eco.odb

# ---- filler, database, DEF, netlist and GDS with the ECO bank ------

$(ECO_TOP_DIR)/6_final.sha256: $(ECO_TOP_DIR)/5_3_eco.odb $(ECO_BANK_DIR)/6_final.gds FORCE
	@scripts/stamp $@ $(ECO_TOP_DIR)/5_3_eco.odb $(ECO_BANK_DIR)/6_final.gds $(COMMON) \
	  flow/common/checks.tcl flow/common/4_cts.tcl flow/common/6_final.tcl scripts/stream_gds.py \
	  flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.gds &: $(ECO_TOP_DIR)/6_final.sha256
	$(call eco_top_run,6_final,$(OPENROAD) flow/common/6_final.tcl)
	@cat $(ECO_TOP_DIR)/6_final.rpt

eco-final-$(TOP): $(ECO_TOP_DIR)/6_final.odb

# ---- views ---------------------------------------------------------

ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views/$(TOP).lef $(ECO_TOP_DIR)/views/$(TOP).v \
  $(foreach corner,$(CORNERS),$(ECO_TOP_DIR)/views/$(TOP)_$(corner).lib $(ECO_TOP_DIR)/views/$(TOP)_$(corner).spef)

$(ECO_TOP_DIR)/views.sha256: $(ECO_TOP_DIR)/6_final.odb FORCE
	@scripts/stamp $@ $(ECO_TOP_DIR)/6_final.odb $(ECO_BANK_VIEWS) $(COMMON) flow/common/views.tcl \
	  flow/common/4_cts.tcl flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc

$(ECO_TOP_VIEWS) &: $(ECO_TOP_DIR)/views.sha256
	$(foreach corner,$(CORNERS),$(call eco_top_view,$(corner)))

define eco_top_view
	$(call eco_top_run,views_$(1),env CORNER=$(1) $(OPENROAD) flow/common/views.tcl)

endef

$(ECO_TOP_DIR)/views/$(TOP).gds: $(ECO_TOP_DIR)/6_final.gds
	cp $< $@

eco-views-$(TOP): $(ECO_TOP_VIEWS) $(ECO_TOP_DIR)/views/$(TOP).gds

# ---- the change's top layout against the frozen top ----------------

# signoff's frozen check refuses a final layout that equals its start
# ("frozen.start is the final layout itself"), which is what the late
# change gives at the top when it needs no edit there (signoff/pending).
# This comparison stands in then, and passes only on equal layouts.
.PHONY: eco-top-frozen eco-top-frozen-cases

eco-top-frozen:
	@python3 scripts/eco_top_frozen.py $(BUILD)/$(TOP)/6_final.def $(ECO_TOP_DIR)/6_final.def

# One cell moved by a site must fail the comparison
eco-top-frozen-cases:
	@mkdir -p $(BUILD)/eco/cases
	@python3 -c "import re,sys; text=open(sys.argv[1]).read(); start=text.index('COMPONENTS '); \
	  match=re.compile(r'\+ PLACED \( (\d+) ').search(text, start); \
	  open(sys.argv[2],'w').write(text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):])" \
	  $(BUILD)/$(TOP)/6_final.def $(BUILD)/eco/cases/moved_cell.def
	@if python3 scripts/eco_top_frozen.py $(BUILD)/$(TOP)/6_final.def $(BUILD)/eco/cases/moved_cell.def \
	    > $(BUILD)/eco/cases/moved_cell.log 2>&1; then \
	  cat $(BUILD)/eco/cases/moved_cell.log; echo "eco-top-frozen-cases: FAIL, a moved cell was not caught"; exit 1; \
	else grep -E '^cells_changed|FAIL' $(BUILD)/eco/cases/moved_cell.log; echo "eco-top-frozen-cases: PASS"; fi
