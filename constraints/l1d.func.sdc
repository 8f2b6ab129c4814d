# ==============================================================================
# l1d.func.sdc          Top level, functional mode
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. The eight banks are read
# through their own timing views, so only ports and leaf pins are named here.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM rests on a typical-only Liberty model, so its arcs carry 10% in
# place of 5%. Its Liberty is loaded only where the banks are timed flat.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late  1.10 -cell_delay $sram
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the synchronized resets come from l1d_reset_sync.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Leave these out (::l1d_views = 1) when writing timing views, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::l1d_views] || !$::l1d_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

source /opt/signoff/sdc.tcl
set core_side     [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# clk: issue and writeback
# ------------------------------------------------------------------------------
set issue [get_ports iss*]
set_input_delay  {*}$core_side -max 560 $issue
set_input_delay  {*}$core_side -min 0   $issue

set writeback [get_ports wb*]
set_output_delay {*}$core_side -max 680 $writeback
set_output_delay {*}$core_side -min 0   $writeback

# ------------------------------------------------------------------------------
# clk: fill, miss and DTLB refill to the L2
# ------------------------------------------------------------------------------
set l2_ports {fill* miss* tlbreq* tlbfill*}

set l2_inputs [get_ports -filter {direction == input} $l2_ports]
set_input_delay  {*}$core_side -max 500 $l2_inputs
set_input_delay  {*}$core_side -min 0   $l2_inputs

set l2_outputs [get_ports -filter {direction == output} $l2_ports]
set_output_delay {*}$core_side -max 500 $l2_outputs
set_output_delay {*}$core_side -min 0   $l2_outputs

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------
# Chain 39 holds the register port's flops, so it is timed on reg_clk below.
set scan_inputs [get_ports -filter {direction == input && full_name != scan_in[39]} scan*]
set_input_delay  {*}$core_side -max 625 $scan_inputs
set_input_delay  {*}$core_side -min 0   $scan_inputs

set scan_outputs [get_ports -filter {direction == output && full_name != scan_out[39]} scan*]
set_output_delay {*}$core_side -max 625 $scan_outputs
set_output_delay {*}$core_side -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# reg_clk: register port and scan chain 39
# ------------------------------------------------------------------------------
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[39]}]
set_input_delay  {*}$register_side -max 5000 $register_inputs
set_input_delay  {*}$register_side -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata* scan_out[39]}]
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them is a four-phase
# handshake level through an l1d_sync stage, or held data that the handshake
# qualifies, so each path is bounded to one core period without a hold check.

# Request level and held write data, reg_clk to clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Request level and held write data are asynchronous to clk, so no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge level and read snapshot, clk to reg_clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Acknowledge level and read snapshot are asynchronous to reg_clk, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and reg_rst_n are asserted asynchronously and released through
# l1d_reset_sync in their own domains, and each also through one in the
# other domain for that side's view of the other's reset. The zero input
# delay only gives each a clock, and the maximum delay below is their real
# bound.
set_input_delay {*}$core_side     0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]

# Core reset distribution to its two synchronizers, bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# Core reset assertion is asynchronous, so no removal or hold check.
set_false_path -hold -from [get_ports rst_n]
# Register port reset distribution to its two synchronizers, bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
# Register port reset assertion is asynchronous, so no removal or hold check.
set_false_path -hold -from [get_ports reg_rst_n]
