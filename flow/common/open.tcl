# ==================================================================
#  open.tcl : OpenROAD session setup shared by every stage
# ==================================================================

set block_name $::env(BLOCK)
set out        $::env(OUT)
source flow/common/kit.tcl
source flow/$block_name/setup.tcl

set_thread_count $threads
suppress_message STA 1212

# ---- libraries -----------------------------------------------------

# Each flow corner gets the kit's cells at that corner. Macros and
# hardened blocks come with their own views per corner or typical only.
proc flow_read_libraries {corners} {
  global place_flavours kit_corners
  define_corners {*}$corners
  foreach corner $corners {
    set tag [lindex $kit_corners [expr {[lsearch -exact $kit_corners $corner] + 1}]]
    foreach lib [kit_cell_libs $tag $place_flavours] {
      read_liberty -corner $corner $lib
    }
    foreach lib [flow_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_macro_libs {corner} {
  global macros blocks
  set libs [lmap macro $macros {kit_macro_lib $macro}]
  foreach hard $blocks {
    lappend libs build/$hard/views/${hard}_$corner.lib
  }
  return $libs
}

proc flow_macro_lefs {} {
  global macros blocks
  set lefs [lmap macro $macros {kit_macro_lef $macro}]
  foreach hard $blocks {
    lappend lefs build/$hard/views/$hard.lef
  }
  return $lefs
}

proc flow_read_lefs {} {
  global kit_tech_lef place_flavours
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $place_flavours] {
    read_lef $lef
  }
  foreach lef [flow_macro_lefs] {
    read_lef $lef
  }
}

# ---- design --------------------------------------------------------

proc flow_open_netlist {netlist corners} {
  global design
  flow_read_libraries $corners
  flow_read_lefs
  read_verilog $netlist
  link_design $design
}

proc flow_open_db {db_file corners} {
  flow_read_libraries $corners
  read_db $db_file
}

proc flow_save {stage} {
  global out
  write_db $out/$stage.odb.tmp
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

# ---- constraints ---------------------------------------------------

# A constraint that names nothing fails the stage. OpenSTA only warns
# about an empty get_ports or get_pins, so the warnings are caught here.
proc flow_read_sdc {sdc_file} {
  if {![file exists $sdc_file]} {
    error "flow: no constraints file $sdc_file"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow: $sdc_file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "flow: $sdc_file matches nothing or is not clean:\n[join $warnings \n]"
  }
}

# The SDC carries the clocks, port budgets and OCV derates. Its case
# analysis on the scan enable is lifted in the flow: buffer_ports and
# repair_design skip a constant net, which would leave the enable with
# thousands of loads, and shift paths then get repaired too. A level that
# sets repair_max_fanout bounds its nets' fanout for repair; the SDC
# sets none.
proc flow_timing_setup {{lift_cases 1}} {
  global kit_rc_tcl sdc_func route_signal_layers route_clock_layers lifted_cases \
    repair_max_fanout
  flow_read_sdc $sdc_func
  if {[info exists repair_max_fanout] && $repair_max_fanout > 0} {
    set_max_fanout $repair_max_fanout [current_design]
  }
  if {$lift_cases} {
    foreach port $lifted_cases {
      unset_case_analysis [get_ports $port]
    }
  }
  source $kit_rc_tcl
  # A level may raise a layer's capacitance per um to what its own
  # extraction reads (layer_capacitance_fit, fF/um by layer), and the
  # signal wire's resistance and capacitance too (signal_wire_rc_fit,
  # kOhm/um and fF/um).
  global layer_capacitance_fit signal_wire_rc_fit
  if {[info exists layer_capacitance_fit]} {
    foreach {layer cap} $layer_capacitance_fit {
      set_layer_rc -layer $layer -capacitance $cap
    }
  }
  if {[info exists signal_wire_rc_fit]} {
    lassign $signal_wire_rc_fit res cap
    set_wire_rc -signal -resistance $res -capacitance $cap
  }
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  set_dont_use [flow_dont_use]
}

proc flow_dont_use {} {
  global dont_use place_dont_use
  set cells {}
  foreach pattern [concat $dont_use $place_dont_use] {
    lappend cells {*}[get_lib_cells -quiet */$pattern]
  }
  return $cells
}

# ---- helpers -------------------------------------------------------

# {width 0.12 pitch 5.4} becomes -width 0.12 -pitch 5.4
proc dict_args {settings} {
  set args {}
  dict for {key value} $settings {
    lappend args -$key $value
  }
  return $args
}

proc flow_lib_pin {cell pin} {
  set found [get_lib_pins -quiet */$cell/$pin]
  if {[llength $found] == 0} {
    error "flow: no library pin $cell/$pin"
  }
  return [lindex $found 0]
}

# ---- reports -------------------------------------------------------

proc flow_report {handle args} {
  puts $handle [format "%-28s %s" [lindex $args 0] [join [lrange $args 1 end]]]
}

proc flow_cell_area {} {
  set area 0.0
  set count 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr count
  }
  return [list $count $area]
}

proc flow_timing_summary {handle} {
  global setup_corner hold_corner
  foreach {label corner side} [list setup $setup_corner -max hold $hold_corner -min] {
    flow_report $handle "$label wns $corner (ps)" [format %.1f [worst_slack $side -corner $corner]]
    flow_report $handle "$label tns $corner (ps)" [format %.1f [total_negative_slack $side -corner $corner]]
  }
}
