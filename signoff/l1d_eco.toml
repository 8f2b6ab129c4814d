# ============================================================================
# l1d_eco.toml  sign-off of the top with the changed bank
# ============================================================================

include  = "signoff/l1d.limits.toml"
design   = "design_eco.json"
patience = 4

# The top's RTL does not change and its synthesis holds the bank as a black
# box, so the closed top's netlist stands.
[files]
synth = "build/l1d/1_synth.v"
odb   = "build/eco/l1d/6_final.odb"
gds   = "build/eco/l1d/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l1d.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l1d.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The changed bank partition, from its own ECO
[[macro]]
name = "l1d_bank"
lef  = "build/eco/l1d_bank/views/l1d_bank.lef"
gds  = "build/eco/l1d_bank/6_final.gds"
lib  = { slow = "build/eco/l1d_bank/views/l1d_bank_ss.lib", typical = "build/eco/l1d_bank/views/l1d_bank_tt.lib", fast = "build/eco/l1d_bank/views/l1d_bank_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Four-phase request and acknowledge of the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register port handshake, two flops each; the request is taken in clk only outside the register reset, which clk sees through u_reg_reset_core_sync and which clears the request level at its first reg_clk edge, and the acknowledge is taken in reg_clk only outside a core reset, which reg_clk sees through u_core_reset_reg_sync"

# Held request words, read only while the synchronized request is high
[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "loaded in reg_clk only at a capture, which needs the request, the acknowledge and its synchronized level low and no register reset, and held until the acknowledge returns; used in clk only behind the synchronized request and outside the register reset as clk sees it, so a power-up value is never used"

# Read snapshot, taken only once the synchronized acknowledge is high
[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
reason = "loaded in clk only at an access, never in a core reset, and held until the request falls; loaded into reg_rdata only behind the synchronized acknowledge and outside a core reset, which the register side sees through u_core_reset_reg_sync"

# Resets: asserted asynchronously, released through their own synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, released through u_core_reset_sync on clk and u_core_reset_reg_sync on reg_clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register port reset pin, released through u_reg_reset_sync on reg_clk and u_reg_reset_core_sync on clk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Only CTRL is writable, and it has five bits
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
          "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "a write to CTRL takes bits 4:0, and the other bits of the write data have no register behind them"

# ----------------------------------------------------------------------------
# Closed layout
# ----------------------------------------------------------------------------

# Only the bank's inside changes. The top keeps its logic, pins, outline,
# bank places and clock tree as closed; its ECO stage may add buffers and
# size cells in place on the new bank views, and moves no start cell. An
# except entry would name a cell that a run moves, with its reason; run
# eco-top-64 moved none.
[frozen]
start = "build/l1d/6_final.odb"
keep  = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Change size
# ----------------------------------------------------------------------------

# Recorded against the closed top; the specification sets no bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The top is fed at the core's bumps, each rail on a 50 um grid.
[power]
# Generated by scripts/bump_sources.tcl from 2_floorplan.odb: one rail's
# bumps every 50.0 um, 16 um pads, M9 points under each pad.
# VDD: 25 bumps, 160 points
sources.VDD = [
  ["M9", 38.400, 16.040],
  ["M9", 38.400, 20.040],
  ["M9", 38.400, 24.040],
  ["M9", 38.400, 28.040],
  ["M9", 38.400, 66.040],
  ["M9", 38.400, 70.040],
  ["M9", 38.400, 74.040],
  ["M9", 38.400, 78.040],
  ["M9", 38.400, 116.040],
  ["M9", 38.400, 120.040],
  ["M9", 38.400, 124.040],
  ["M9", 38.400, 128.040],
  ["M9", 38.400, 166.040],
  ["M9", 38.400, 170.040],
  ["M9", 38.400, 174.040],
  ["M9", 38.400, 178.040],
  ["M9", 38.400, 216.040],
  ["M9", 38.400, 220.040],
  ["M9", 38.400, 224.040],
  ["M9", 38.400, 228.040],
  ["M9", 92.400, 16.040],
  ["M9", 92.400, 20.040],
  ["M9", 92.400, 24.040],
  ["M9", 92.400, 28.040],
  ["M9", 82.076, 16.040],
  ["M9", 82.076, 20.040],
  ["M9", 82.076, 24.040],
  ["M9", 82.076, 28.040],
  ["M9", 92.400, 66.040],
  ["M9", 92.400, 70.040],
  ["M9", 92.400, 74.040],
  ["M9", 92.400, 78.040],
  ["M9", 82.076, 66.040],
  ["M9", 82.076, 70.040],
  ["M9", 82.076, 74.040],
  ["M9", 82.076, 78.040],
  ["M9", 92.400, 116.040],
  ["M9", 92.400, 120.040],
  ["M9", 92.400, 124.040],
  ["M9", 92.400, 128.040],
  ["M9", 82.076, 116.040],
  ["M9", 82.076, 120.040],
  ["M9", 82.076, 124.040],
  ["M9", 82.076, 128.040],
  ["M9", 92.400, 166.040],
  ["M9", 92.400, 170.040],
  ["M9", 92.400, 174.040],
  ["M9", 92.400, 178.040],
  ["M9", 82.076, 166.040],
  ["M9", 82.076, 170.040],
  ["M9", 82.076, 174.040],
  ["M9", 82.076, 178.040],
  ["M9", 92.400, 216.040],
  ["M9", 92.400, 220.040],
  ["M9", 92.400, 224.040],
  ["M9", 92.400, 228.040],
  ["M9", 82.076, 216.040],
  ["M9", 82.076, 220.040],
  ["M9", 82.076, 224.040],
  ["M9", 82.076, 228.040],
  ["M9", 146.400, 16.040],
  ["M9", 146.400, 20.040],
  ["M9", 146.400, 24.040],
  ["M9", 146.400, 28.040],
  ["M9", 135.600, 16.040],
  ["M9", 135.600, 20.040],
  ["M9", 135.600, 24.040],
  ["M9", 135.600, 28.040],
  ["M9", 146.400, 66.040],
  ["M9", 146.400, 70.040],
  ["M9", 146.400, 74.040],
  ["M9", 146.400, 78.040],
  ["M9", 135.600, 66.040],
  ["M9", 135.600, 70.040],
  ["M9", 135.600, 74.040],
  ["M9", 135.600, 78.040],
  ["M9", 146.400, 116.040],
  ["M9", 146.400, 120.040],
  ["M9", 146.400, 124.040],
  ["M9", 146.400, 128.040],
  ["M9", 135.600, 116.040],
  ["M9", 135.600, 120.040],
  ["M9", 135.600, 124.040],
  ["M9", 135.600, 128.040],
  ["M9", 146.400, 166.040],
  ["M9", 146.400, 170.040],
  ["M9", 146.400, 174.040],
  ["M9", 146.400, 178.040],
  ["M9", 135.600, 166.040],
  ["M9", 135.600, 170.040],
  ["M9", 135.600, 174.040],
  ["M9", 135.600, 178.040],
  ["M9", 146.400, 216.040],
  ["M9", 146.400, 220.040],
  ["M9", 146.400, 224.040],
  ["M9", 146.400, 228.040],
  ["M9", 135.600, 216.040],
  ["M9", 135.600, 220.040],
  ["M9", 135.600, 224.040],
  ["M9", 135.600, 228.040],
  ["M9", 189.600, 16.040],
  ["M9", 189.600, 20.040],
  ["M9", 189.600, 24.040],
  ["M9", 189.600, 28.040],
  ["M9", 189.600, 66.040],
  ["M9", 189.600, 70.040],
  ["M9", 189.600, 74.040],
  ["M9", 189.600, 78.040],
  ["M9", 189.600, 116.040],
  ["M9", 189.600, 120.040],
  ["M9", 189.600, 124.040],
  ["M9", 189.600, 128.040],
  ["M9", 189.600, 166.040],
  ["M9", 189.600, 170.040],
  ["M9", 189.600, 174.040],
  ["M9", 189.600, 178.040],
  ["M9", 189.600, 216.040],
  ["M9", 189.600, 220.040],
  ["M9", 189.600, 224.040],
  ["M9", 189.600, 228.040],
  ["M9", 243.600, 16.040],
  ["M9", 243.600, 20.040],
  ["M9", 243.600, 24.040],
  ["M9", 243.600, 28.040],
  ["M9", 232.800, 16.040],
  ["M9", 232.800, 20.040],
  ["M9", 232.800, 24.040],
  ["M9", 232.800, 28.040],
  ["M9", 243.600, 66.040],
  ["M9", 243.600, 70.040],
  ["M9", 243.600, 74.040],
  ["M9", 243.600, 78.040],
  ["M9", 232.800, 66.040],
  ["M9", 232.800, 70.040],
  ["M9", 232.800, 74.040],
  ["M9", 232.800, 78.040],
  ["M9", 243.600, 116.040],
  ["M9", 243.600, 120.040],
  ["M9", 243.600, 124.040],
  ["M9", 243.600, 128.040],
  ["M9", 232.800, 116.040],
  ["M9", 232.800, 120.040],
  ["M9", 232.800, 124.040],
  ["M9", 232.800, 128.040],
  ["M9", 243.600, 166.040],
  ["M9", 243.600, 170.040],
  ["M9", 243.600, 174.040],
  ["M9", 243.600, 178.040],
  ["M9", 232.800, 166.040],
  ["M9", 232.800, 170.040],
  ["M9", 232.800, 174.040],
  ["M9", 232.800, 178.040],
  ["M9", 243.600, 216.040],
  ["M9", 243.600, 220.040],
  ["M9", 243.600, 224.040],
  ["M9", 243.600, 228.040],
  ["M9", 232.800, 216.040],
  ["M9", 232.800, 220.040],
  ["M9", 232.800, 224.040],
  ["M9", 232.800, 228.040]
]
# VSS: 24 bumps, 144 points
sources.VSS = [
  ["M9", 14.800, 41.040],
  ["M9", 14.800, 45.040],
  ["M9", 14.800, 49.040],
  ["M9", 14.800, 53.040],
  ["M9", 14.800, 91.040],
  ["M9", 14.800, 95.040],
  ["M9", 14.800, 99.040],
  ["M9", 14.800, 103.040],
  ["M9", 14.800, 141.040],
  ["M9", 14.800, 145.040],
  ["M9", 14.800, 149.040],
  ["M9", 14.800, 153.040],
  ["M9", 14.800, 191.040],
  ["M9", 14.800, 195.040],
  ["M9", 14.800, 199.040],
  ["M9", 14.800, 203.040],
  ["M9", 68.800, 41.040],
  ["M9", 68.800, 45.040],
  ["M9", 68.800, 49.040],
  ["M9", 68.800, 53.040],
  ["M9", 58.000, 41.040],
  ["M9", 58.000, 45.040],
  ["M9", 58.000, 49.040],
  ["M9", 58.000, 53.040],
  ["M9", 68.800, 91.040],
  ["M9", 68.800, 95.040],
  ["M9", 68.800, 99.040],
  ["M9", 68.800, 103.040],
  ["M9", 58.000, 91.040],
  ["M9", 58.000, 95.040],
  ["M9", 58.000, 99.040],
  ["M9", 58.000, 103.040],
  ["M9", 68.800, 141.040],
  ["M9", 68.800, 145.040],
  ["M9", 68.800, 149.040],
  ["M9", 68.800, 153.040],
  ["M9", 58.000, 141.040],
  ["M9", 58.000, 145.040],
  ["M9", 58.000, 149.040],
  ["M9", 58.000, 153.040],
  ["M9", 68.800, 191.040],
  ["M9", 68.800, 195.040],
  ["M9", 68.800, 199.040],
  ["M9", 68.800, 203.040],
  ["M9", 58.000, 191.040],
  ["M9", 58.000, 195.040],
  ["M9", 58.000, 199.040],
  ["M9", 58.000, 203.040],
  ["M9", 122.376, 41.040],
  ["M9", 122.376, 45.040],
  ["M9", 122.376, 49.040],
  ["M9", 122.376, 53.040],
  ["M9", 112.000, 41.040],
  ["M9", 112.000, 45.040],
  ["M9", 112.000, 49.040],
  ["M9", 112.000, 53.040],
  ["M9", 122.376, 91.040],
  ["M9", 122.376, 95.040],
  ["M9", 122.376, 99.040],
  ["M9", 122.376, 103.040],
  ["M9", 112.000, 91.040],
  ["M9", 112.000, 95.040],
  ["M9", 112.000, 99.040],
  ["M9", 112.000, 103.040],
  ["M9", 122.376, 141.040],
  ["M9", 122.376, 145.040],
  ["M9", 122.376, 149.040],
  ["M9", 122.376, 153.040],
  ["M9", 112.000, 141.040],
  ["M9", 112.000, 145.040],
  ["M9", 112.000, 149.040],
  ["M9", 112.000, 153.040],
  ["M9", 122.376, 191.040],
  ["M9", 122.376, 195.040],
  ["M9", 122.376, 199.040],
  ["M9", 122.376, 203.040],
  ["M9", 112.000, 191.040],
  ["M9", 112.000, 195.040],
  ["M9", 112.000, 199.040],
  ["M9", 112.000, 203.040],
  ["M9", 166.000, 41.040],
  ["M9", 166.000, 45.040],
  ["M9", 166.000, 49.040],
  ["M9", 166.000, 53.040],
  ["M9", 166.000, 91.040],
  ["M9", 166.000, 95.040],
  ["M9", 166.000, 99.040],
  ["M9", 166.000, 103.040],
  ["M9", 166.000, 141.040],
  ["M9", 166.000, 145.040],
  ["M9", 166.000, 149.040],
  ["M9", 166.000, 153.040],
  ["M9", 166.000, 191.040],
  ["M9", 166.000, 195.040],
  ["M9", 166.000, 199.040],
  ["M9", 166.000, 203.040],
  ["M9", 220.000, 41.040],
  ["M9", 220.000, 45.040],
  ["M9", 220.000, 49.040],
  ["M9", 220.000, 53.040],
  ["M9", 209.200, 41.040],
  ["M9", 209.200, 45.040],
  ["M9", 209.200, 49.040],
  ["M9", 209.200, 53.040],
  ["M9", 220.000, 91.040],
  ["M9", 220.000, 95.040],
  ["M9", 220.000, 99.040],
  ["M9", 220.000, 103.040],
  ["M9", 209.200, 91.040],
  ["M9", 209.200, 95.040],
  ["M9", 209.200, 99.040],
  ["M9", 209.200, 103.040],
  ["M9", 220.000, 141.040],
  ["M9", 220.000, 145.040],
  ["M9", 220.000, 149.040],
  ["M9", 220.000, 153.040],
  ["M9", 209.200, 141.040],
  ["M9", 209.200, 145.040],
  ["M9", 209.200, 149.040],
  ["M9", 209.200, 153.040],
  ["M9", 220.000, 191.040],
  ["M9", 220.000, 195.040],
  ["M9", 220.000, 199.040],
  ["M9", 220.000, 203.040],
  ["M9", 209.200, 191.040],
  ["M9", 209.200, 195.040],
  ["M9", 209.200, 199.040],
  ["M9", 209.200, 203.040],
  ["M9", 263.200, 41.040],
  ["M9", 263.200, 45.040],
  ["M9", 263.200, 49.040],
  ["M9", 263.200, 53.040],
  ["M9", 263.200, 91.040],
  ["M9", 263.200, 95.040],
  ["M9", 263.200, 99.040],
  ["M9", 263.200, 103.040],
  ["M9", 263.200, 141.040],
  ["M9", 263.200, 145.040],
  ["M9", 263.200, 149.040],
  ["M9", 263.200, 153.040],
  ["M9", 263.200, 191.040],
  ["M9", 263.200, 195.040],
  ["M9", 263.200, 199.040],
  ["M9", 263.200, 203.040]
]
