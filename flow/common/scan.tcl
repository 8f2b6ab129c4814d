# ==================================================================
#  scan.tcl : scan flop swap and chain stitching
# ==================================================================

# ---- helpers -------------------------------------------------------

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc scan_is_sync {name prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} {
      return 1
    }
  }
  return 0
}

# ---- swap ----------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both have QN
# only, so the functional inversion is unchanged. odb swapMaster refuses
# masters with extra pins, so each flop is rebuilt under its own name.
proc scan_swap {sync_file enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set handle [open $sync_file]
  set prefixes [regsub -all {\\} [split [string trim [read $handle]] \n] {}]
  close $handle

  set enable_net [scan_port_net $enable_port]
  set swapped 0
  set skipped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_sync [regsub -all {\\} $name {}] $prefixes]} {
      incr skipped
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [scan_net_of $inst $pin]
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 101 "scan: $swapped flops swapped, $skipped synchronizer stages kept"
  return $swapped
}

# ---- clock domains -------------------------------------------------

# Trace a clock pin back through gates and buffers to its port.
proc scan_clock_root {inst} {
  set net [scan_net_of $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [scan_net_of $cell CLK]
    } else {
      set net [scan_net_of $cell A]
    }
  }
  return {}
}

# ---- stitching -----------------------------------------------------

# Each clock domain gets its own chains. Every smaller domain takes the
# fewest chains that keep it under the length limit, from the end of the
# list, and the largest takes the first ones. A domain's flops are cut into
# vertical stripes, one a chain, and each chain snakes through rows of
# 2 um in its stripe, so it stays local.
proc scan_stitch {chains max_length buffer_cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root $inst]
    if {$root eq {}} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }

  # chains per domain, largest domain takes the rest
  set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} [lmap {root flops} $domains {list $root $flops}]]
  set free [llength $chains]
  set share [dict create]
  foreach entry [lrange $order 1 end] {
    lassign $entry root flops
    set count [expr {max(1, int(ceil(double([llength $flops]) / $max_length)))}]
    dict set share $root $count
    incr free -$count
  }
  dict set share [lindex $order 0 0] $free
  if {$free < 1} {
    error "scan: [llength $chains] chains are too few for [dict size $domains] clock domains"
  }

  set next_chain 0
  set report {}
  foreach entry $order {
    lassign $entry root flops
    set count [dict get $share $root]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $max_length} {
      error "scan: domain $root needs chains of $length flops, limit $max_length"
    }

    set by_x [lsort -integer -index 1 [lmap inst $flops {
      list $inst {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin]
    }]]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set members [lrange $by_x [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]
      set row_height [expr {2 * $units}]
      set rows [dict create]
      foreach member $members {
        dict lappend rows [expr {[lindex $member 2] / $row_height}] $member
      }
      set chain_order {}
      set flip 0
      foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {$flip} {
          set line [lreverse $line]
        }
        lappend chain_order {*}[lmap member $line {lindex $member 0}]
        set flip [expr {!$flip}]
      }

      set index [lindex $chains $next_chain]
      incr next_chain
      scan_connect_chain $index $chain_order $buffer_cell
      lappend report [list $index $root [llength $chain_order]]
    }
  }
  return $report
}

proc scan_connect_chain {index flops buffer_cell} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set previous [scan_port_net scan_in\[$index\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_net_of $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: drop that driver and buffer the last stage.
  set out_net [scan_port_net scan_out\[$index\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $flops end]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
