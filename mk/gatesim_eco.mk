# ============================================================================
# gatesim_eco.mk  late change: gate-level checks on the ECO's final netlists
# ============================================================================

# Read after gatesim.mk, whose cell models it needs. The same scripts as
# for the frozen design, on the ECO bank's and top's final netlists and
# SPEF, with the patched bench and reference model, whose hash is the new
# one.

.PHONY: eco-scan-sim eco-idle-power eco-gatesim

ECO_GATESIM     := $(BUILD)/gatesim/eco
ECO_SCAN_LEVELS ?= bank top

ECO_GATE_ENV = BANK_NETLIST=$(ECO_BANK_DIR)/6_final.v TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v \
               CELLS=$(GATE_CELLS) KIT_CELLS=$(GATE_KIT_CELLS) SEQ_CELLS=$(GATE_SEQ)

# Chains are traced from the netlists, so the four new flops count.
eco-scan-sim: $(GATE_CELLS)
	$(ECO_GATE_ENV) LEVELS="$(ECO_SCAN_LEVELS)" OUT=$(ECO_GATESIM)/scan scripts/gate_scan_sim

eco-idle-power: $(GATE_CELLS) $(ECO_DIR)/tb.done
	$(ECO_GATE_ENV) BANK_ODB=$(ECO_BANK_DIR)/6_final.odb TOP_ODB=$(ECO_TOP_DIR)/6_final.odb \
	  BANK_SPEF=$(ECO_BANK_DIR)/6_final.spef TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef \
	  TB_DIR=$(ECO_TB) OUT=$(ECO_GATESIM)/power scripts/gate_idle_power

eco-gatesim: eco-scan-sim eco-idle-power
