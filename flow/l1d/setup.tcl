# ==================================================================
#  setup.tcl : l1d top-level flow settings
# ==================================================================

# ---- design --------------------------------------------------------

set design          l1d
set rtl_top_file    rtl/l1d.v
set rtl_library     rtl
set threads         8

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
set strip_um        48.0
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
set pin_layers_hor  {M4 M6}

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance_um 20

# ---- power grid ----------------------------------------------------

set pdn_pin_layer   M9
set m5_strap        {width 0.12  spacing 0.072 pitch 5.4  offset 0.30}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap        {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
set m8_strap        {width 1.6   spacing 0.4   pitch 21.6 offset 4.0}
set m9_strap        {width 1.6   spacing 0.4   pitch 21.6 offset 4.0}

# pdngen's own via arrays break V6 and V8 spacing.
set v6_cut_pitch    0.078
set v8_cut_pitch    0.114

# ---- routing -------------------------------------------------------

set route_signal_layers M2-M7
set route_clock_layers  M4-M7
set route_top_layer     M7

# ---- placement -----------------------------------------------------

set place_density   0.60
set place_padding   0
set setup_margin_ps 0
set repair_tns_pct  100

# ---- picture -------------------------------------------------------

set image_power_layers {M9}
set image_width     800
set image_height    700

# ---- scan ----------------------------------------------------------

# Chains 0 to 31 run through the banks; 32 to 39 are the top's own.
set scan_chains     {32 33 34 35 36 37 38 39}
set scan_enable     scan_en
set scan_max_length 800
