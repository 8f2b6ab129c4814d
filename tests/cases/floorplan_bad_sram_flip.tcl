# ==============================================================================
# floorplan_bad_sram_flip.tcl   Bank with its west SRAM unmirrored
# ==============================================================================
# Makes a bad copy of a placed database. check_floorplan.tcl must fail it on
# the item that the grep names. From the project's root:
#
#   CASE_FROM=build/l1d_bank/3_place.odb CASE_TO=build/constraints/bad_sram_flip.odb openroad -exit -no_init -threads 1 tests/cases/floorplan_bad_sram_flip.tcl && ! CHECK_DB=build/constraints/bad_sram_flip.odb CHECK_SETUP=flow/l1d_bank/setup.tcl openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/constraints/bad_sram_flip.log && grep '^FAIL *sram north-west' build/constraints/bad_sram_flip.log

read_db $env(CASE_FROM)
set block [ord::get_db_block]

# R0 in place of MY turns the pin edge to the outline, in the same footprint.
set west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$west eq {} || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
            set west $inst
        }
    }
}
set box [$west getBBox]
set x [$box xMin]
set y [$box yMin]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus LOCKED

write_db $env(CASE_TO)
