# ==================================================================
#  3_1_checks.tcl : constraint, macro and supply checks after placement
# ==================================================================

source flow/common/open.tcl
source flow/common/checks.tcl

flow_open_db $out/3_1_gplace.odb [list $setup_corner]
set handle [open $out/3_1_checks.rpt w]
set failed 0

# ---- constraints ---------------------------------------------------

if {[catch {flow_timing_setup 0} message]} {
  incr failed [check_verdict $handle constraints [list $message]]
} else {
  incr failed [check_verdict $handle constraints [check_constraints]]
}

# ---- placement and supplies ----------------------------------------

# Global placement leaves cells off the rows, so a legalized copy (not
# saved) is what check_placement and the grid check look at.
incr failed [check_verdict $handle macros [check_macros]]
detailed_placement
incr failed [check_verdict $handle "legal placement" [check_legal_placement]]
incr failed [check_verdict $handle supplies [check_supplies {VDD VSS}]]

close $handle
set handle [open $out/3_1_checks.rpt]
puts [read $handle]
close $handle
if {$failed} {
  error "checks: $failed failed, see $out/3_1_checks.rpt"
}
