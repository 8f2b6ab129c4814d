# ============================================================================
# l1d_bank_eco.toml  sign-off of the bank after the hash change
# ============================================================================

include  = "signoff/l1d_bank.limits.toml"
design   = "designs/l1d_bank_eco.json"
patience = 2

[files]
synth = "build/eco/l1d_bank/1_synth.v"
odb   = "build/eco/l1d_bank/6_final.odb"
gds   = "build/eco/l1d_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l1d_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Inputs arrive from the strip's launch registers at 55% of the period, and
# outputs must leave by 35% so that the top keeps the rest of the cycle
[[timing.port]]
name       = ["req*", "fill*", "clk_en", "rst"]
modes      = ["func"]
input_pct  = [0, 55]

[[timing.port]]
name       = ["rsp*"]
modes      = ["func"]
output_pct = [0, 65]

[[timing.port]]
name       = ["scan*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Closed layout
# ----------------------------------------------------------------------------

# The routed bank is changed in place. Its ports, pins, outline, SRAM places
# and every other cell's place stay as closed.
[frozen]
start  = "build/l1d_bank/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M6"]
except = ["b1_vtag[12]*", "b1_vtag[13]*", "b1_fill_vtag[12]*", "b1_fill_vtag[13]*"]
reason = "the four VA[25:24] flops join the request and fill payload clocks' existing leaves; the XNOR2 gates, input and slew buffers are added cells, which placement and clock_tree do not count"

# ----------------------------------------------------------------------------
# Change size
# ----------------------------------------------------------------------------

# Recorded against the closed bank; the specification sets no bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
