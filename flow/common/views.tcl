# ==================================================================
#  views.tcl : abstract, timing model and hand-off files of a block
# ==================================================================

source flow/common/open.tcl
set ::flow_procs_only 1
source flow/common/4_cts.tcl
set ::flow_procs_only 0

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output, and the fast view would hide hold
# misses at the top.
set corner $::env(CORNER)
flow_open_db $out/6_final.odb [list $corner]

# The SDC leaves out drivers and loads for views, since the model would
# count the clock port's driver into every arc. The tree is built, so
# clocks are propagated and port budgets count from the mean arrival.
set ::l1d_views 1
set ::clock_tree_built 1
flow_timing_setup 0
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed wires, with the kit's rules.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $out/views
write_spef $out/views/${design}_$corner.spef.tmp
file rename -force $out/views/${design}_$corner.spef.tmp $out/views/${design}_$corner.spef
read_spef -corner $corner $out/views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out/views/${design}_$corner.lib.tmp

# The model carries no slew limit, so a parent's repair and sign-off
# checked none at the block's pins: at the top, one inverter drove
# fill_vtag[10] of all eight banks, the top passed it, and flat timing
# read 1,485 ps of slew at a bank's first buffer and 122.5 ps of setup
# lost (runs/closure.rst, section 11). The block was built with the
# kit's cells, whose pins all carry one slew limit (their libraries'
# defaults differ and no pin uses them), so the model takes that limit
# as the default of its own pins, in the same time unit.
proc views_lib_values {file name} {
  set handle [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set pattern [format {\m%s\s*:\s*"?([^";\n]+?)"?\s*;} $name]
  return [lmap {- value} [regexp -all -inline $pattern $text] {string trim $value}]
}

set tag [lindex $kit_corners [expr {[lsearch -exact $kit_corners $corner] + 1}]]
set limits {}
foreach lib [kit_cell_libs $tag $place_flavours] {
  if {[views_lib_values $lib time_unit] ne "1ps"} {
    error "views: $lib does not count time in ps"
  }
  lappend limits {*}[views_lib_values $lib max_transition]
}
set limits [lsort -unique -real $limits]
if {[llength $limits] != 1} {
  error "views: the kit's cell pins carry the slew limits {$limits}, not one"
}
set model $out/views/${design}_$corner.lib.tmp
if {[views_lib_values $model time_unit] ne "1ps"} {
  error "views: the timing model does not count time in ps"
}
set handle [open $model]
set lines [split [read $handle] \n]
close $handle
set placed 0
set kept {}
foreach line $lines {
  lappend kept $line
  if {!$placed && [regexp {^\s*time_unit\s*:} $line]} {
    lappend kept "  default_max_transition         : [lindex $limits 0];"
    set placed 1
  }
}
if {!$placed} {
  error "views: no time_unit line in the timing model"
}
set handle [open $model w]
puts -nonewline $handle [join $kept \n]
close $handle
file rename -force $model $out/views/${design}_$corner.lib

set handle [open $out/views/${design}_$corner.rpt w]
flow_report $handle "corner" $corner
flow_report $handle "setup wns (ps)" [format %.1f [worst_slack -max]]
flow_report $handle "hold wns (ps)"  [format %.1f [worst_slack -min]]
clock_report $handle
close $handle

if {$corner ne [lindex $view_corners 0]} {
  exit
}

# ---- corner-free files, written once -------------------------------

write_verilog $out/views/$design.v.tmp
file rename -force $out/views/$design.v.tmp $out/views/$design.v
foreach sdc [glob constraints/$design.*.sdc] {
  file copy -force $sdc $out/views/[file tail $sdc]
}

# Layers up to the block's own top routing layer are blocked whole. Above
# it the block has supply straps only. The pin layer's straps are already
# pins in the abstract, so that layer stays open for the parent's supply
# joins, and the layers between keep their blockage (the top's M8).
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
    set drop [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && $name eq $pdn_pin_layer}]
  }
  if {!($in_obs && $drop)} {
    lappend kept $line
  }
}
set handle [open $out/views/$design.lef w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $out/views/$design.lef.tmp
