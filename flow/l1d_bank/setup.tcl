# ==================================================================
#  setup.tcl : l1d_bank flow settings
# ==================================================================

# ---- design --------------------------------------------------------

set design          l1d_bank
set rtl_top_file    rtl/l1d_bank.v
set rtl_library     rtl
set threads         12

# ---- synthesis -----------------------------------------------------

# LVT first: dfflibmap and the clock tree take their cells from it
set synth_flavours  {L}
set synth_period_ps 1250
set macros          {fakeram_256x64}
set blocks          {}
set block_macros    {}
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

set sdc_func        constraints/l1d_bank.func.sdc
set lifted_cases    {scan_en}

# ---- libraries in OpenROAD -----------------------------------------

set place_flavours  {L SL}
set place_dont_use  {}
set setup_corner    ss
set hold_corner     ff

# ---- floorplan -----------------------------------------------------

set sram_master     fakeram_256x64
set sram_area_um2   1404.0
set utilization     0.54
set aspect_ratio    1.45
set core_margin_x   0.216
set core_margin_y   0.27
set macro_halo_um   2.0

# Pins sit on the south (short) edge, vertical layer first.
set pin_layers_ver  M5
set pin_layers_hor  M4
set pin_track_um    0.048
set pin_groups {
  request   {req_*}
  fill      {fill_*}
  control   {clk clk_en rst scan_*}
  response  {rsp_*}
}

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance_um 20

# ---- power grid ----------------------------------------------------

set pdn_pin_layer   M6
set m5_strap        {width 0.12  spacing 0.072 pitch 5.4 offset 0.30}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Straps over the SRAM stay clear of its edges, where the M4 bars end.
set sram_m5_strap   {width 0.12  spacing 0.072 pitch 5.4 offset 2.7}

# ---- routing -------------------------------------------------------

set route_signal_layers M2-M5
set route_clock_layers  M4-M5
set route_top_layer     M5

# Capacity that global route holds back per layer for the detailed
# router. At the platform's 0.25 everywhere, route-1 used M2 41%, M3 51%,
# M4 24% and M5 26%, and detailed routing stalled on M2 and M3 (923
# violations after three passes, M3 spacing and M2 end-of-line the most).
# Holding back more of M2 and M3 and less of M4 and M5 moved 17% of the
# M3 demand and 15% of M2's up, with no overflow and setup +10.2 ps in
# place of +4.2 at global route (route-2).
#
# Route-4's detailed route still took 100 minutes: 5,847 violations
# after its first pass, most on M2 and M3 (M3 was at 55% of its reduced
# capacity, M4 at 27% and M5 at 35% in the global route's report), so
# M2 and M3 keep back more again and M4 and M5 less.
set grt_layer_adjustments    {M2 0.5 M3 0.5 M4 0.10 M5 0.10}
set grt_congestion_iterations 50
set grt_setup_margin_ps      5
set grt_hold_margin_ps       8
set drt_end_iteration        64

# The timing ECO on the routed bank swaps cells to SLVT until every path
# keeps 30 ps of setup at SS. The late change routes the closed bank
# again in full, which moved its setup from +9.0 to -10.8 ps (runs
# bank-route-6 and release-1), so the frozen bank carries that margin.
set eco_setup_margin_ps      30

# ---- final ---------------------------------------------------------

# Filler only, after routing: it has nothing but the M1 rails. The
# filler is implant-aware, so 6_final.tcl places these in each flavour.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---- placement -----------------------------------------------------

set place_density   0.65
set place_padding   0
set setup_margin_ps 0
set repair_tns_pct  100

# ---- clock tree and repair ----------------------------------------

# The tree's plan is flow/l1d_bank/clock.tcl. Hold is repaired at the
# fast corner with a margin, since flat timing reads hold inside the
# bank 4 to 6 ps worse than the bank alone.
set cts_setup_margin_ps 10
set cts_hold_margin_ps  10
set cts_hold_buffer_pct 30

# Scan inputs short of hold get one delay cell each, by the deficit in
# ps at the fast corner (the cells' own delay there, light load, less
# the 5% early derate).
set scan_hold_cells {
  9  HB1xp67_ASAP7_75t_L
  14 HB2xp67_ASAP7_75t_L
  20 HB3xp67_ASAP7_75t_L
  27 HB4xp67_ASAP7_75t_L
}

# ---- views for the top --------------------------------------------

set view_corners    {ss tt ff}

# ---- picture -------------------------------------------------------

set image_power_layers {M6}
set image_width     400
set image_height    560

# ---- scan ----------------------------------------------------------

set scan_chains     {0 1 2 3}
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

# Repair bounds fanout at 32. Extraction reads the long nets of high
# fanout slower than the estimate did, and the margin above did not
# cover them: the fill way's select nets of 45 to 72 loads read 250 to
# 333 ps of slew at FF against the limit of 320 ps once routed, the
# worst on 59 loads whose 185 wire segments sum to 6.2 kOhm (run
# bank-route-5).
set repair_max_fanout 32
