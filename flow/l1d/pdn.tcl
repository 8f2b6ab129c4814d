# ==================================================================
#  pdn.tcl : l1d power grid
# ==================================================================

# ---- supplies ------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- core grid -----------------------------------------------------

# The bank abstract leaves M6 open for signals, but the strip's M6
# straps must stop at the banks, whose own M6 straps are their supply
# pins. Temporary M6 obstructions over the banks keep pdngen off them.
set fences {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend fences [odb::dbObstruction_create [ord::get_db_block] \
      [[[ord::get_db] getTech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The strip gets the bank's own grid (rails, M5 and M6). M7 to M9 span
# the die, over the banks too, and M9 carries the supply pins.
define_pdn_grid -name core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[dict_args $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_args $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_args $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ---- banks ---------------------------------------------------------

# Each bank's supply pins are its M6 straps. The core grid's M7 straps
# pass over the banks (their abstract blocks M1 to M6 only) and land on
# them, so the north and south pins can keep clear of known straps.
define_pdn_grid -name banks -macro -cells $bank_master -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
