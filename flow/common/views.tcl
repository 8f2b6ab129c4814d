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

# Layers up to the block's own top routing layer are blocked whole. Above
# it the block has supply straps only, which the abstract already holds
# as pins, so those layers stay open for the top's routing.
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef.tmp

  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $route_top_layer] getRoutingLevel]
  set handle [open $out/views/$design.lef.tmp]
  set lines [split [read $handle] \n]
  close $handle

  set kept {}
  set in_obs 0
  set drop 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set drop 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [$tech findLayer $name]
      set drop [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level}]
    }
    if {!($in_obs && $drop)} {
      lappend kept $line
    }
  }
  set handle [open $out/views/$design.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $out/views/$design.lef.tmp
}
