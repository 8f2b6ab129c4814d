# ==============================================================================
# floorplan_bad_pin_edge.tcl   Bank with req_valid moved to the north edge
# ==============================================================================
# Makes a bad copy of a placed database. check_floorplan.tcl must fail it on
# the item that the grep names. From the project's root:
#
#   CASE_FROM=build/l1d_bank/3_place.odb CASE_TO=build/constraints/bad_pin_edge.odb openroad -exit -no_init -threads 1 tests/cases/floorplan_bad_pin_edge.tcl && ! CHECK_DB=build/constraints/bad_pin_edge.odb CHECK_SETUP=flow/l1d_bank/setup.tcl openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/constraints/bad_pin_edge.log && grep '^FAIL *pin edge' build/constraints/bad_pin_edge.log

read_db $env(CASE_FROM)
set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]

set port [$block findBTerm req_valid]
foreach bpin [$port getBPins] {
    odb::dbBPin_destroy $bpin
}

set bpin [odb::dbBPin_create $port]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 84}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

write_db $env(CASE_TO)
