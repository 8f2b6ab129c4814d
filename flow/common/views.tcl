# ==================================================================
#  views.tcl : abstract and timing model of a placed block
# ==================================================================

source flow/common/open.tcl

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output.
set corner $::env(CORNER)
flow_open_db $out/3_place.odb [list $corner]

# The SDC leaves out drivers and loads for views, since the model would
# count the clock port's driver into every arc.
set ::l1d_views 1
flow_timing_setup 0
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out/views/${design}_$corner.lib.tmp
file rename -force $out/views/${design}_$corner.lib.tmp $out/views/${design}_$corner.lib

# Layers under the top's routing are blocked whole over the block.
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef.tmp
  file rename -force $out/views/$design.lef.tmp $out/views/$design.lef
}
