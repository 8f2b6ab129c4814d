# ==================================================================
#  checks.tcl : constraint, macro and supply checks
# ==================================================================

# Each check returns a list of faults. An empty list is a pass.

# ---- constraints ---------------------------------------------------

# Unclocked registers, missing port delays, loops and unconstrained
# endpoints all show as check_setup warnings.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set faults {}
  foreach line [split $log \n] {
    if {[regexp {^\[WARNING} $line] || [regexp -nocase {^Warning} $line]} {
      lappend faults $line
    }
  }
  return $faults
}

# ---- macros --------------------------------------------------------

# Every block instance is placed and fixed, inside the core, on the
# manufacturing grid, and clear of the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core  [$block getCoreArea]
  set faults {}
  set boxes {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not placed and fixed ([$inst getPlacementStatus])"
      continue
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# ---- standard cells ------------------------------------------------

proc check_legal_placement {} {
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    return [list "check_placement: $message"]
  }
  return {}
}

# ---- supplies ------------------------------------------------------

# Every supply pin of every instance is on a supply net, and each supply
# net reaches all of them through the grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults {}
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
      }
    }
  }
  if {$open > 20} {
    lappend faults "... $open supply pins in all on no supply net"
  }

  foreach net $nets {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      lappend faults "check_power_grid $net: $message"
    }
  }
  return $faults
}

# ---- verdict -------------------------------------------------------

proc check_verdict {handle name faults} {
  if {[llength $faults] == 0} {
    flow_report $handle "check $name" pass
    return 0
  }
  flow_report $handle "check $name" "FAIL ([llength $faults])"
  foreach fault [lrange $faults 0 49] {
    puts $handle "    $fault"
  }
  return 1
}
