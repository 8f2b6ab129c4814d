# ==================================================================
#  feed.tcl : l1d bank clock feed, measurement and delay cells
# ==================================================================
# Sourced by clock.tcl at the tree stage and by the ECO stage, which
# balances the feed again on the extracted route. The procedures read
# the globals block, units, corners, insertion, core_clock,
# bank_master, bank_clock_pin, clock_delay_buffer and feed_parasitics
# (extracted: use the parasitics already read).

proc liberty_values {text type} {
  set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\(\w*\)\s*\{\s*(?:index_1\s*\([^)]*\)\s*;\s*)?values\s*\(\s*"([^"]*)"}]
  set found {}
  foreach {match values} [regexp -all -inline $pattern $text] {
    foreach value [split [string map {, " "} $values]] {
      if {$value ne {}} {
        lappend found $value
      }
    }
  }
  return $found
}

# The view's clock tree path arcs give the bank's insertion: the
# midpoint of its earliest and latest paths stands for the bank
# registers' mean, so that bank and top registers are centred on each
# other and the bank's own spread falls on both sides. (Feeding by the
# latest path left the bank's short branches up to 70 ps early.) A view
# written with an ideal clock leaves the tree out of its other arcs,
# which shows as a clock-to-output arc shorter than that midpoint. Such
# a bank is clocked with the top's registers.
proc bank_insertion {corner} {
  global bank_master bank_clock_pin
  set file build/$bank_master/views/${bank_master}_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock: $file is not in ps"
  }

  set pin_pattern [string map [list PIN $bank_clock_pin] {pin\s*\(\s*"?PIN"?\s*\)\s*\{}]
  if {![regexp -indices $pin_pattern $text span]} {
    error "clock: no pin $bank_clock_pin in $file"
  }
  set start [lindex $span 1]
  set stop [string length $text]
  if {[regexp -start $start -indices {\n\s*(?:pin|bus)\s*\(} $text next]} {
    set stop [lindex $next 0]
  }
  set clock_text [string range $text $start $stop]

  set late   [liberty_values $clock_text max_clock_tree_path]
  set early  [liberty_values $clock_text min_clock_tree_path]
  set launch [liberty_values $text rising_edge]
  if {![llength $late] || ![llength $early] || ![llength $launch]} {
    error "clock: $file lacks clock tree path or clock-to-output arcs"
  }
  set late   [tcl::mathfunc::max {*}$late]
  set early  [tcl::mathfunc::min {*}$early]
  set launch [tcl::mathfunc::min {*}$launch]
  set middle [expr {($early + $late) / 2.0}]
  set held   [expr {$launch >= $middle}]
  return [dict create late $late early $early launch $launch held $held \
            insertion [expr {$held ? $middle : 0.0}]]
}

proc iterm_centre {iterm} {
  global units
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# A chain of count delay buffers ahead of the given pins, beside the first
proc delay_iterms {iterms count prefix} {
  global block units clock_delay_buffer
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  lassign [iterm_centre [lindex $iterms 0]] x y
  for {set index 0} {$index < $count} {incr index} {
    set driver [[lindex $iterms 0] getNet]
    set name ${prefix}_[incr ::feed_delay_count]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr ::feed_delay_count]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $net
  }
}

proc feed_insertion {} {
  global corners bank_master
  set insertion [dict create]
  foreach corner $corners {
    set view [bank_insertion $corner]
    dict set insertion $corner [dict get $view insertion]
    puts [format "clock: %s view at %s: clock tree path %.1f to %.1f ps, clock-to-output from %.1f ps, feed %.1f ps early" \
      $bank_master $corner [dict get $view early] [dict get $view late] \
      [dict get $view launch] [dict get $view insertion]]
    if {![dict get $view held]} {
      puts "clock: the $corner view holds no insertion in its arcs, so its banks are clocked with the top's registers"
    }
  }
  return $insertion
}

proc feed_banks {} {
  global block bank_master
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Bank pin arrival plus the bank's insertion, against the top's mean
# register arrival, in ps at each corner
proc feed_offsets {} {
  global corners insertion bank_clock_pin core_clock feed_parasitics
  set_propagated_clock [all_clocks]
  if {$feed_parasitics ne "extracted"} {
    estimate_parasitics $feed_parasitics
  }
  set result [dict create]
  foreach corner $corners {
    set mean [mean_clock_arrival $core_clock $corner]
    dict set result registers $corner $mean
    foreach bank [feed_banks] {
      set pin [get_pins $bank/$bank_clock_pin]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set arrival [sta::time_sta_ui [dict get $arrivals $core_clock $corner]]
      dict set result arrival $bank $corner $arrival
      dict set result offset $bank $corner [expr {$arrival + [dict get $insertion $corner] - $mean}]
    }
  }
  return $result
}

# On global-route wires every edit is legalized and routed before the
# next measurement.
proc feed_settle {} {
  global feed_parasitics
  if {$feed_parasitics eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
  }
}

# A bank's offset midway between the corners, since wire and cell delay
# scale apart from one corner to the other
proc feed_centre {figures bank} {
  global corners
  set sum 0.0
  foreach corner $corners {
    set sum [expr {$sum + [dict get $figures offset $bank $corner]}]
  }
  expr {$sum / [llength $corners]}
}

# Offsets at each corner and their centre, as report text
proc feed_offset_text {figures} {
  global corners
  set parts {}
  foreach corner $corners {
    set values [lmap bank [feed_banks] {dict get $figures offset $bank $corner}]
    lappend parts [format "%s %+.1f to %+.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set centres [lmap bank [feed_banks] {feed_centre $figures $bank}]
  lappend parts [format "centre %+.1f to %+.1f" [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
  join $parts ", "
}

# Mean delay of the feed's and the register root's delay cells, input to
# output, midway between the corners (ps); 0 when there are none
proc feed_delay_step {} {
  global block corners core_clock
  set steps {}
  foreach inst [$block getInsts] {
    if {![string match clkdelay_top_* [$inst getName]] && ![string match clkdelay_feed_* [$inst getName]]} {
      continue
    }
    set times {}
    foreach term {A Y} {
      set pin [get_pins [$inst getName]/$term]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals $core_clock]} {
        break
      }
      set sum 0.0
      foreach corner $corners {
        set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals $core_clock $corner]]}]
      }
      lappend times [expr {$sum / [llength $corners]}]
    }
    if {[llength $times] == 2} {
      lappend steps [expr {[lindex $times 1] - [lindex $times 0]}]
    }
  }
  if {![llength $steps]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$steps] / double([llength $steps])}
}
