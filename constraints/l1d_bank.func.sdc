# ==============================================================================
# l1d_bank.func.sdc     Bank partition, functional mode
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
set clock_period 1250

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM rests on a typical-only Liberty model, so its arcs carry 10% in
# place of the 5% that the slow and fast cell libraries get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Leave these out (::l1d_views = 1) when writing the bank's timing views,
# because write_timing_model would count the clock driver into every arc.
if {![info exists ::l1d_views] || !$::l1d_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Inputs arrive at 55% of the period and outputs must leave by 35%, so the
# top keeps the rest of each transport cycle for the strip wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 687.5 $inputs
set_input_delay  {*}$outside -min 0     $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 812.5 $outputs
set_output_delay {*}$outside -min 0     $outputs
