# l1d: the top level's limits, from the specification

kind = "block"
kit  = "asap7"

# Ceiling: twice the top's own planned 20,000 cells, because synthesis settings alone move the count by half
cells = 40000

[timing]
# Crossings between clk and reg_clk, and the asynchronous resets: one core period
max_delay_ns = 1.25

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

# Register port clock, asynchronous to clk
[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Issue inputs
[[timing.port]]
name     = ["iss*"]
modes    = ["func"]
input_ns = [0.0, 0.56]

# Writeback outputs: data, hit, miss and replay
[[timing.port]]
name      = ["wb*"]
modes     = ["func"]
output_ns = [0.0, 0.68]

# Fill, DTLB refill and miss ports to the adjacent L2
[[timing.port]]
name      = ["fill*", "miss*", "tlbreq*", "tlbfill*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register port: half the register clock's period
[[timing.port]]
name       = ["reg*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports outside shift: half the core period
[[timing.port]]
name       = ["scan*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port during scan shift: half the shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Signal layers to M7; M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Share of the 3% per-rail drop: 2% at the top, 1% in each bank
[limits]
ir_drop_pct = 2.0

# Sustained workload of spread, aligned loads
[[goal]]
figure = "bench_loads_per_cycle"
min    = 3.0

# Load-to-use from the issue registers to the writeback registers
[[goal]]
figure = "bench_load_to_use_cycles"
max    = 6
