# ============================================================================
# l1d.toml  sign-off configuration of the top level
# ============================================================================

include  = "signoff/l1d.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/l1d/1_synth.v"
odb   = "build/l1d/6_final.odb"
gds   = "build/l1d/6_final.gds"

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

# The bank partition, from its own flow
[[macro]]
name = "l1d_bank"
lef  = "build/l1d_bank/views/l1d_bank.lef"
gds  = "build/l1d_bank/6_final.gds"
lib  = { slow = "build/l1d_bank/views/l1d_bank_ss.lib", typical = "build/l1d_bank/views/l1d_bank_tt.lib", fast = "build/l1d_bank/views/l1d_bank_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
