# ==================================================================
#  setup.tcl : l1d top-level flow settings
# ==================================================================

# ---- design --------------------------------------------------------

set design          l1d
set rtl_top_file    rtl/l1d.v
set rtl_library     rtl
# The top's detailed route and its ECO route set its wall time (97.7 and
# 85.2 minutes at 8 threads in release-3); results repeat at a fixed count.
set threads         12

# ---- synthesis -----------------------------------------------------

# LVT first: dfflibmap and the clock tree take their cells from it
set synth_flavours  {L}
set synth_period_ps 1250
set macros          {}
set blocks          {l1d_bank}

# The bank's source is read for its ports, and names its SRAM.
set block_macros    {fakeram_256x64}
set sync_modules    {l1d_sync l1d_reset_sync}

# Flops without a scan twin stay out, so every DFFHQN* can become SDFH*.
set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQx4_*    DFFLQN*
  SDF*          ICG*
}

set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set port_buffer     {BUFx2_ASAP7_75t_L A Y}
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load_ff     3.9

# ---- constraints ---------------------------------------------------

set sdc_func        constraints/l1d.func.sdc
set lifted_cases    {scan_en}

# ---- libraries in OpenROAD -----------------------------------------

set place_flavours  {L SL}
set place_dont_use  {}
set setup_corner    ss
set hold_corner     ff

# ---- floorplan -----------------------------------------------------

set bank_master     l1d_bank
set channel_um      5.0
set strip_um        54.0
set bank_halo_um    1.08

# Edge and span of each pin group, as fractions of the die width on the
# north and south edges and of the strip on the west and east edges
set pin_groups {
  issue      {iss*}                           north  0.28  0.50
  writeback  {wb*}                            north  0.50  0.72
  l2         {fill* miss* tlbreq* tlbfill*}   south  0.25  0.75
  register   {reg_*}                          west   0.10  0.90
  control    {clk rst_n scan_*}               east   0.10  0.90
}
set pin_layers_ver  M7
set pin_layers_hor  M4

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance_um 20

# ---- power grid ----------------------------------------------------

set pdn_pin_layer   M9
set m5_strap        {width 0.12  spacing 0.072 pitch 5.4  offset 0.30}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap        {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
# M8 and M9 at half the M7 pitch, so that every 16 um bump pad of either
# rail lands on a strap of its own net.
set m8_strap        {width 1.6   spacing 0.4   pitch 10.8 offset 4.0}
set m9_strap        {width 1.6   spacing 0.4   pitch 10.8 offset 4.0}

# pdngen's own via arrays break V6 and V8 spacing.
set v6_cut_pitch    0.078
set v8_cut_pitch    0.114

# ---- routing -------------------------------------------------------

set route_signal_layers M2-M7
set route_clock_layers  M4-M7
set route_top_layer     M7

# ---- placement -----------------------------------------------------

# The strip's logic spreads to its east end at 0.45. At 0.60 it packed
# between x = 72 and 216 um, where M4 filled to 0.83 of its tracks and the
# routed nets took long detours (runs/closure.rst, sections 12.6 and 14.3).
set place_density   0.45
set place_padding   0
set setup_margin_ps 0
set repair_tns_pct  100

# ---- clock tree ----------------------------------------------------

# Each bank's clk pin is fed early by the insertion that its view holds,
# so that bank and top registers are clocked together (clock.tcl).
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_feed_buffer   BUFx12_ASAP7_75t_L
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set core_clock         clk
set bank_clock_pin      clk
set bank_skew_ps        30
set bank_trim_ps        10
set clock_feed_ndr      {*2}
# No leaf's registers span more than this either way (clock.tcl): the
# tree builder left two gated leaves over 74 um rows, read 94 ps at TT
# once routed (run top-60)
set clock_leaf_span_um  30

# ---- static test ports ---------------------------------------------

# Held constant in every mode that the flow times, these ports get no
# port buffer and no repair (open.tcl), and scan_mode reaches the reset
# synchronizers at both edges of the block (276 um of wire and 0.375 ns
# of slew at SS, run eco-top-60). The tree's plan gives each group of
# their loads a buffer, fed by a chain of buffers from the port at most
# the step apart (clock.tcl). Lifting the case analysis instead timed
# scan_mode into every register of the reset domain, 251 ps short at
# the tree stage.
set static_ports        {scan_mode}
set static_port_step_um 60
set static_port_buffer  BUFx4_ASAP7_75t_L

# ---- repair after the tree -----------------------------------------

set cts_setup_margin_ps 10
set cts_hold_margin_ps  10
set cts_hold_buffer_pct 30

# Scan inputs short of hold get one delay cell each, by the deficit in
# ps at FF (the cell's own delay at a light load, less the early derate)
set scan_hold_cells {
  9   HB1xp67_ASAP7_75t_L
  14  HB2xp67_ASAP7_75t_L
  20  HB3xp67_ASAP7_75t_L
  27  HB4xp67_ASAP7_75t_L
}

# ---- global and detailed route -------------------------------------

# Capacity kept back per layer for the detailed router. The strip's
# demand is horizontal, so M4 and M6 keep back less than M2, which pin
# access crowds.
set grt_layer_adjustments {
  M2 0.40  M3 0.25  M4 0.15  M5 0.15  M6 0.10  M7 0.10
}
set grt_congestion_iterations 50
# Extracted setup read 88 ps worse than the global route's estimate on
# the first routed top (top-54), mostly on long DTLB and AGU nets, so
# repair at global route aims higher; the ECO stage takes the rest.
set grt_setup_margin_ps 40
# Hold lost 12 ps from global route to extraction on the same run.
set grt_hold_margin_ps  15
set drt_end_iteration   64
# The ECO stage's buffers are timed before the route that follows them
# moves every wire: outputs repaired to 10% inside the slew limit read
# up to 2% over it once routed (run eco-top-60), and the route of a
# gated leaf left one endpoint 7.3 ps short of hold after the stage's
# hold repair (run top-60), so the top's stage aims further inside both.
set eco_repair_margin_pct 20
set eco_hold_margin_ps    10
# The bank clock feed is balanced again on the extracted route
# (flow/l1d/feed.tcl, 5_3_eco.tcl): routed, the feed read 36 ps (SS) and
# 23 ps (FF) faster than global route had it (run top-62).
set eco_feed_balance      1

# ---- filler --------------------------------------------------------

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---- views for chip integration ----------------------------------

set view_corners    {ss tt ff}

# ---- picture -------------------------------------------------------

set image_power_layers {M9}
set image_width     800
set image_height    700

# ---- scan ----------------------------------------------------------

# Chains 0 to 31 run through the banks; 32 to 39 are the top's own.
set scan_chains     {32 33 34 35 36 37 38 39}
set scan_enable     scan_en
set scan_max_length 800

# Scan enable tree, built before the clock tree: 24 pins and 30 um at
# most a leaf, so that a BUFx4 leaf sees about 20 fF at SS.
set scan_enable_tree {
  max_fanout    24
  leaf_span_um  30
  leaf_buffer   BUFx4_ASAP7_75t_L
  branch_buffer BUFx8_ASAP7_75t_L
}

# Clock slew at register pins: the specification's 60 ps at TT, with
# 12 ps kept for the step from estimated to extracted wires. Leaf
# drivers above that step up their family.
set clock_slew_limit_ps  60
set clock_slew_margin_ps 12
set clock_leaf_sizes {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  ICG {1 2 3 4 5}
}

# Electrical repair aims 20% inside the slew and capacitance limits,
# because global route passed nets that missed them once extracted.
set repair_slew_margin_pct 20
set repair_cap_margin_pct  20

# The top's extraction reads M3, M4 and M6 18 to 25% heavier per um than
# the kit's estimate (a least-squares fit over 43,070 routed nets of run
# release-1's top, runs/correlation.rst, section 5), where setup fell
# from +41.8 ps at global route to -91.8 ps once extracted. The estimate
# takes the fitted capacitance there, and the signal wire the mean over
# the routed length of M2 to M7 (0.191 fF/um against 0.173). Resistance
# stays at the kit's values, which are at or above the fit.
set layer_capacitance_fit {M3 0.190 M4 0.223 M6 0.220}
set signal_wire_rc_fit    {0.0323151 0.191}
