# ==============================================================================
# floorplan_bad_channel.tcl   Top with an 11 um channel in the north row
# ==============================================================================
# Makes a bad copy of a placed database. check_floorplan.tcl must fail it on
# the item that the grep names. From the project's root:
#
#   CASE_FROM=build/l1d/3_place.odb CASE_TO=build/constraints/bad_channel.odb openroad -exit -no_init -threads 1 tests/cases/floorplan_bad_channel.tcl && ! CHECK_DB=build/constraints/bad_channel.odb CHECK_SETUP=flow/l1d/setup.tcl openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/constraints/bad_channel.log && grep '^FAIL *north channels' build/constraints/bad_channel.log

read_db $env(CASE_FROM)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set west [$block findInst u_bank0]
set bank [$block findInst u_bank1]
lassign [$bank getLocation] x y
set shift [expr {[[$west getBBox] xMax] + 11 * $units - [[$bank getBBox] xMin]}]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + $shift}] $y
$bank setPlacementStatus LOCKED

write_db $env(CASE_TO)
