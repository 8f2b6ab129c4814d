# ==================================================================
#  5_3_eco.tcl : timing ECO on the routed database
# ==================================================================

# Setup is mended by swapping cells on failing paths from LVT to SLVT,
# which share footprint and pins, so no wire moves. Hold, slew and
# capacitance misses left after the swaps get buffers, and eco_route_mode
# decides how they are routed: incremental (only the nets whose pins
# changed or moved), full (every net again from the guides) or none (no
# buffers).
#
# Input ports whose hold at the hold corner stands within a margin get a
# delay cell at their register (the top passes a margin for the flat
# netlist's later port reference; buffer modes only). The typical
# corner's clock leaf slews are reported after the stage; the stage does
# not change the clock tree, because the leaf drivers that one trial
# moved and resized here lengthened their routed nets and lost 50 ps of
# hold (runs/closure.rst).
#
# The stage runs twice. ECO_STEP=plan extracts, swaps, writes the swaps
# as a script and, when it adds buffers, routes, writes
# 5_3_eco-routed.odb, extracts the new route and writes the swaps that
# it still needs. ECO_STEP=apply opens that database with those swaps, or
# else the routed database again with the first swaps, and saves it.

source flow/common/open.tcl
source flow/common/checks.tcl
set ::flow_procs_only 1
source flow/common/4_cts.tcl
set ::flow_procs_only 0

# ---- settings ------------------------------------------------------

foreach {name value} {
  eco_setup_margin_ps    5
  eco_hold_margin_ps     5
  eco_hold_guard_ps      15
  eco_swap_passes        30
  eco_buffer_pct         5
  eco_route_mode         incremental
  eco_route_retries      2
  eco_repair_margin_pct  10
  eco_round_margin_pct   20
  eco_split_buffer       BUFx6f_ASAP7_75t_L
  eco_rounds             2
  eco_port_hold_margin_ps 0
  eco_port_hold_trigger_ps {}
  eco_port_setup_guard_ps 20
  eco_max_wire_um        0
  eco_feed_balance       0
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set fast_flavour SL

# make passes ECO_ROUTE_MODE, which its stamp counts.
if {[info exists ::env(ECO_ROUTE_MODE)] && $::env(ECO_ROUTE_MODE) ne ""} {
  set eco_route_mode $::env(ECO_ROUTE_MODE)
}

# make passes the level's port hold margin too, also counted in its stamp.
if {[info exists ::env(ECO_PORT_HOLD_MARGIN_PS)] && $::env(ECO_PORT_HOLD_MARGIN_PS) ne ""} {
  set eco_port_hold_margin_ps $::env(ECO_PORT_HOLD_MARGIN_PS)
}

# make passes the level's port hold trigger too, also counted in its
# stamp: the port delay cells are added only when some register input
# stands under it, and then for every input within the margin. A full
# route moves a port net's delay by up to 13 ps (run top-62), so the
# margin covers that, and the trigger keeps a second pass over a closed
# database from routing again for inputs that already keep it. Empty:
# the margin.
if {[info exists ::env(ECO_PORT_HOLD_TRIGGER_PS)] && $::env(ECO_PORT_HOLD_TRIGGER_PS) ne ""} {
  set eco_port_hold_trigger_ps $::env(ECO_PORT_HOLD_TRIGGER_PS)
}
if {$eco_port_hold_trigger_ps eq {}} {
  set eco_port_hold_trigger_ps $eco_port_hold_margin_ps
}

# make passes the level's wire length bound for the nets that the stage
# creates or changes (0 for none), counted in its stamp as well.
if {[info exists ::env(ECO_MAX_WIRE_UM)] && $::env(ECO_MAX_WIRE_UM) ne ""} {
  set eco_max_wire_um $::env(ECO_MAX_WIRE_UM)
}

if {$eco_route_mode ni {incremental full none}} {
  error "eco: eco_route_mode is $eco_route_mode, not incremental, full or none"
}

set step  $::env(ECO_STEP)
set swaps $out/5_3_eco.swaps.tcl
set spef  $out/5_3_eco.spef

# ---- procedures ----------------------------------------------------

# Extraction puts each wire in order and drops the router's patches on
# the way. Every wire is copied to its net's global wire first and put
# back after, so that an incremental route starts from the router's own
# wires.
proc eco_extract {} {
  global kit_dir eco_corners spef block
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }

  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $eco_corners {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]

  foreach net [$block getNets] {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $kept
    odb::dbWire_destroy $kept
    $net setWireOrdered 0
  }
}

proc eco_slacks {} {
  global setup_corner hold_corner
  list [worst_slack -max -corner $setup_corner] [worst_slack -min -corner $hold_corner]
}

# A level with a bank clock feed (eco_feed_balance) loads the feed's
# procedures from its own plan, flow/LEVEL/feed.tcl, to measure each
# bank's clock offset on the extracted route.
proc eco_feed_setup {} {
  global block_name block units corners insertion feed_parasitics setup_corner hold_corner
  source flow/$block_name/feed.tcl
  set units [$block getDbUnitsPerMicron]
  set corners [list $setup_corner $hold_corner]
  set insertion [feed_insertion]
  set feed_parasitics extracted
}

proc eco_signal_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Place and master of every instance, and the pins of every signal net
proc eco_snapshot {} {
  global block
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [eco_signal_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins PIN/[$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $insts $nets
}

proc eco_destroy_wires {nets} {
  global block
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A copy of the extraction without the listed nets (names as the
# database gives them), so that reading it leaves them as they were.
# Returns how many nets it left out.
proc eco_spef_without {from to nets} {
  set drop [dict create]
  foreach name $nets {
    dict set drop [string map {\\ {}} $name] 1
  }
  set ids [dict create]
  set in [open $from r]
  set handle [open $to.tmp w]
  fconfigure $in -buffersize 1048576
  fconfigure $handle -buffersize 1048576
  set section head
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$section eq "head" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map"} {
      if {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> id name]} {
        if {[dict exists $drop [string map {\\ {}} $name]]} {
          dict set ids *$id 1
        }
      } elseif {[string match {[*]*} $line]} {
        set section body
      }
    }
    if {$section eq "body" && [string match {[*]D_NET *} $line]} {
      set skip [dict exists $ids [lindex [split $line] 1]]
      incr dropped $skip
    }
    if {!$skip} {
      puts $handle $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $handle
  if {$section ne "body"} {
    error "eco: $from has no name map and nets"
  }
  file rename -force $to.tmp $to
  return $dropped
}

# The net of a pin as the router names it: inst/pin, or PIN/port
proc eco_pin_net {name} {
  global block
  set slash [string last / $name]
  set owner [string range $name 0 [expr {$slash - 1}]]
  set term  [string range $name [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set object [$block findBTerm $term]
  } else {
    set inst [$block findInst $owner]
    set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
  }
  if {$object eq "NULL" || [$object getNet] eq "NULL"} {
    return {}
  }
  return [[$object getNet] getName]
}

# One detailed route. Returns ok, the nets whose pins the router found
# no access point for (DRT-1231), or failed.
proc eco_route {} {
  global out drt_end_iteration route_seconds
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $out/5_3_eco.drc.rpt \
      -droute_end_iter $drt_end_iteration \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  incr route_seconds [expr {[clock seconds] - $start}]
  if {!$failed} {
    return ok
  }
  utl::warn FLW 536 "eco: detailed route stopped: $message"
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"] {
    set net [eco_pin_net $pin]
    if {$net ne {} && $net ni $nets} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    return failed
  }
  return $nets
}

# The SLVT twin of an LVT cell, or nothing
proc eco_fast_master {name} {
  global fast_flavour
  if {![regexp {^(.*)_L$} $name -> stem]} {
    return {}
  }
  set master [[ord::get_db] findMaster ${stem}_$fast_flavour]
  if {$master eq "NULL"} {
    return {}
  }
  return [$master getName]
}

# Cells of the clock network keep their flavour, so that skew and hold
# stay as the tree left them.
proc eco_is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# The timer follows a master swap made in the database.
proc eco_swap {name master_name} {
  global block
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name did not take $master_name"
  }
}

# One pass: every LVT cell on the worst path to each failing endpoint,
# whose output keeps the hold guard, goes to SLVT.
proc eco_swap_pass {} {
  global block setup_corner eco_setup_margin_ps eco_hold_guard_ps
  set paths [find_timing_paths -path_delay max -corner $setup_corner \
               -slack_max $eco_setup_margin_ps -group_path_count 5000 -endpoint_path_count 1]

  # Pins first: a hold query updates the search and frees the paths.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }

  set done [dict create]
  foreach pin $pins {
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL" || [dict exists $done [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [eco_is_clock_cell $inst]} {
      continue
    }
    set fast [eco_fast_master [[$inst getMaster] getName]]
    if {$fast eq {}} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < $eco_hold_guard_ps} {
      continue
    }
    dict set done [$inst getName] $fast
  }
  dict for {name fast} $done {
    eco_swap $name $fast
  }
  return $done
}

# Register inputs that an input port reaches within the port hold margin
# at the hold corner: {register input, delay cell}, the cell by the
# deficit from the list {ps master ...}, where setup at the register
# input keeps twice the cell's delay and the guard. The worst slack among
# them goes to ::eco_port_worst_ps (INF for none).
proc eco_port_hold_todo {corner margin_ps cells guard_ps} {
  set ::eco_port_worst_ps INF
  # Ends and slacks first: a setup query updates the search and frees
  # the paths.
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs] \
                  -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  set todo {}
  foreach {end slack} $ends {
    if {[get_property $end is_port] || [get_property $end direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || ![clock_is_register [[$iterm getInst] getMaster]]} {
      continue
    }
    if {$::eco_port_worst_ps eq "INF" || $slack < $::eco_port_worst_ps} {
      set ::eco_port_worst_ps $slack
    }
    set need [expr {$margin_ps - $slack}]
    set master {}
    foreach {delay name} $cells {
      set master $name
      if {$delay >= $need} {
        break
      }
    }
    set setup [get_property $end slack_max]
    if {$setup ne "INF" && $setup < 2 * $delay + $guard_ps} {
      utl::warn FLW 543 [format "eco: %s, %.1f ps short of the port hold margin, keeps %.1f ps of setup only" \
        [get_full_name $end] $need $setup]
      continue
    }
    lappend todo $iterm $master
  }
  return $todo
}

# One delay cell in front of each listed register input, at its register
proc eco_port_hold_cells {todo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index 0
  foreach {iterm master_name} $todo {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no delay cell $master_name"
    }
    set flop [$iterm getInst]
    set net  [$iterm getNet]
    while {[$block findInst porthold_$index] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $block $master porthold_$index]
    set out_net [odb::dbNet_create $block porthold_net_$index]
    $iterm disconnect
    $iterm connect $out_net
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm isInputSignal]} {
        $cell_iterm connect $net
      } elseif {[$cell_iterm isOutputSignal]} {
        $cell_iterm connect $out_net
      }
    }
    lassign [$flop getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
  return [expr {[llength $todo] / 2}]
}

# Drivers of the nets whose pins stand over the slew limit, from the
# timer's own report: {instance name}. A pin is a driver's output or a
# load on the driver's net.
proc eco_slew_drivers {} {
  global block out
  set file $out/5_3_eco.slew.rpt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getName]
      }
    }
  }
  return [lsort -unique $drivers]
}

# One pass: the LVT driver of each net over the slew limit goes to SLVT,
# which drives the same wire harder and moves no wire, where its output
# keeps the hold guard.
proc eco_slew_swap_pass {} {
  global block eco_hold_guard_ps
  set done [dict create]
  foreach name [eco_slew_drivers] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [eco_is_clock_cell $inst]} {
      continue
    }
    set fast [eco_fast_master [[$inst getMaster] getName]]
    if {$fast eq {}} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins -quiet [string map {[ \\[ ] \\]} "$name/[[$iterm getMTerm] getName]"]]
      }
    }
    if {$output eq {}} {
      continue
    }
    set hold [get_property $output slack_min]
    if {$hold ne "INF" && $hold < $eco_hold_guard_ps} {
      continue
    }
    dict set done $name $fast
  }
  dict for {name fast} $done {
    eco_swap $name $fast
  }
  return $done
}

# Every cell that was there and kept its master and place is locked, so
# that only the new, resized and moved cells move, and the other wires
# stay valid.
proc eco_legalize {insts_before} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
        && [dict get $insts_before $name] eq
           [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells added and resized since a snapshot, and the nets to route again:
# {added resized nets}
proc eco_touched {insts_before nets_before} {
  global block
  lassign [eco_snapshot] insts_after nets_after
  set added   0
  set resized 0
  set touched {}
  dict for {name place} $insts_after {
    if {![dict exists $insts_before $name]} {
      incr added
    } elseif {[lindex $place end] ne [lindex [dict get $insts_before $name] end]} {
      incr resized
    } elseif {$place ne [dict get $insts_before $name]} {
      utl::warn FLW 537 "eco: $name moved without a new master"
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend touched $name
    }
  }
  list $added $resized [lsort -unique $touched]
}

# The listed nets lose their wires and are routed again: the global route
# ends, then the detailed route runs. A pin that loses its access points
# stops the router (DRT-1231), also on nets that were not touched; their
# wires go too, and it runs again. With fallback 1, an incremental route
# that still stops routes every net again from the guides. Returns
# {route result rerouted}: how it routed, ok, failed or the last
# DRT-1231 nets, and the nets routed again.
proc eco_route_again {mode rerouted fallback} {
  global eco_route_retries
  eco_destroy_wires $rerouted
  # The global route moves only the changed nets, also in full mode. A
  # new global route of every net was tried in run eco-top-61 (3,065
  # cells added): the detailed route then left hold 27 ps short at a
  # gated leaf's registers and setup 136 ps short before the swaps
  # (runs/closure.rst, section 7.5).
  global_route -end_incremental
  set route $mode
  set result [eco_route]
  set retries 0
  while {$mode eq "incremental" && $result ni {ok failed} && $retries < $eco_route_retries} {
    incr retries
    utl::info FLW 539 "eco: retry $retries, [llength $result] more nets to route again: [join $result]"
    eco_destroy_wires $result
    set rerouted [lsort -unique [concat $rerouted $result]]
    set result [eco_route]
  }
  set tries [expr {$retries == 1 ? "1 retry" : "$retries retries"}]
  if {$retries} {
    set route "incremental after $tries"
  }
  if {$result ne "ok" && $mode eq "incremental" && $fallback} {
    utl::warn FLW 540 "eco: incremental route failed after $tries, every net is routed again from the guides"
    set route "full, as the incremental route failed after $tries"
    set rerouted [lmap net [eco_signal_nets] {$net getName}]
    eco_destroy_wires $rerouted
    set result [eco_route]
  }
  list $route $result $rerouted
}

# Swap passes on the extracted route: failing paths get LVT to SLVT
# swaps, which move no wire, and nets over the slew limit a stronger
# driver of the same footprint (outputs within 2% of the limit, run
# eco-top-60). Returns {swaps slew_swaps}.
proc eco_routed_swaps {} {
  global eco_swap_passes
  set swaps [dict create]
  for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
    set done [eco_swap_pass]
    if {![dict size $done]} {
      break
    }
    set swaps [dict merge $swaps $done]
  }
  set slew_swaps [eco_slew_swap_pass]
  list [dict merge $swaps $slew_swaps] $slew_swaps
}

proc eco_write_swaps {file swaps what} {
  set handle [open $file.tmp w]
  puts $handle "# Generated by flow/common/5_3_eco.tcl (plan step): $what"
  dict for {name fast} $swaps {
    puts $handle [list eco_swap $name $fast]
  }
  close $handle
  file rename -force $file.tmp $file
}

# Nets whose loads stand over the slew limit less a margin on the
# extracted route while their driver's own slew is within it: the wire's
# resistance makes the slew, not the driver, so no resizing mends it.
# On run top-63's route, a BUFx16f with 24 ps of output slew reached
# 382 ps at the far end of its 34-pin net, 127 ps of wire delay on
# 33.7 fF of wire; repair_design on the extraction left that net and
# mended only a net whose driver's own slew was over, and once the round
# had routed again, pins of the same cells on other nets, under the
# limit before, reached 473 ps (trials on that route, runs/closure.rst,
# section 12). So every net with a load over
# the limit less the margin counts. Its loads that stand over that and
# over the driver's own slew by the margin (the wire's share) go to one
# buffer of the given master at their centre; a net whose driver stands
# over the limit less the margin is left to repair_design. The limit is
# the timer's at the worst pin: every pin of the kit's cells and of a
# hardened block's model carries the same one (views.tcl). Returns how
# many buffers it added.
proc eco_slew_splits {margin_pct master_name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no buffer $master_name"
  }
  set limit [sta::max_slew_check_limit]
  if {![string is double -strict $limit] || $limit <= 0} {
    error "eco: the timer gives no slew limit ($limit)"
  }
  set threshold [expr {$limit * (1.0 - $margin_pct / 100.0)}]
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[eco_pin_slew $pin] <= $threshold} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] [get_nets -of_objects $pin]
    }
  }
  set index 0
  set added 0
  dict for {name sta_net} $nets {
    set net [$block findNet $name]
    set driver {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
      set driver [list $pin [eco_pin_slew $pin]]
    }
    set loads {}
    set rise [expr {$driver eq {} ? 0 : [lindex $driver 1] + $limit * $margin_pct / 100.0}]
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [eco_pin_slew $pin]
      if {$slew > $threshold && $slew > $rise} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend loads $iterm
        }
      }
    }
    if {$driver eq {} || [lindex $driver 1] > $threshold || ![llength $loads]} {
      utl::info FLW 548 [format "eco: %s keeps its loads: driver slew %s ps, %d loads over %.0f ps and the driver's slew by the margin" \
        $name [expr {$driver eq {} ? "none" : [format %.1f [lindex $driver 1]]}] [llength $loads] $threshold]
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $loads]
    while {[$block findInst slewsplit_$index] ne "NULL" || [$block findNet slewsplit_net_$index] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $block $master slewsplit_$index]
    set out_net [odb::dbNet_create $block slewsplit_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm isInputSignal]} {
        $cell_iterm connect $net
      } elseif {[$cell_iterm isOutputSignal]} {
        $cell_iterm connect $out_net
      }
    }
    $cell setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
    $cell setPlacementStatus PLACED
    utl::info FLW 549 [format "eco: %s, driver slew %.1f ps, %d loads over %.0f ps moved to slewsplit_%d" \
      $name [lindex $driver 1] $count $threshold $index]
    incr index
    incr added
  }
  return $added
}

# The worse of a timer pin's rise and fall slews over the loaded
# corners (ps)
proc eco_pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# A trial session may load the procedures alone.
if {[info exists ::eco_procs_only] && $::eco_procs_only} {
  return
}

# ---- apply ---------------------------------------------------------

# A plan that routed again leaves its own database, swaps included.
if {$step eq "apply"} {
  set eco_corners [list $setup_corner $hold_corner $slew_corner]
  if {[file exists $out/5_3_eco-routed.odb]} {
    flow_open_db $out/5_3_eco-routed.odb $eco_corners
    set block [ord::get_db_block]
    source $out/5_3_eco.swaps_routed.tcl
  } else {
    flow_open_db $out/5_route.odb $eco_corners
    set block [ord::get_db_block]
    source $swaps
  }
  flow_save 5_3_eco
  # The SDC after the extraction, so that the report's port reference is
  # picked on the extracted wires (see the plan below)
  eco_extract
  flow_post_tree_timing
  set handle [open $out/5_3_eco.rpt a]
  lassign [flow_cell_area] cells area
  flow_report $handle "cells"           $cells
  flow_report $handle "cell area (um2)" [format %.1f $area]
  clock_report $handle
  if {$eco_feed_balance} {
    eco_feed_setup
    flow_report $handle "bank clock offsets (ps)" [feed_offset_text [feed_offsets]]
  }
  flow_timing_summary $handle
  flow_report $handle "slew misses"        [sta::max_slew_violation_count]
  flow_report $handle "capacitance misses" [sta::max_capacitance_violation_count]
  clock_leaf_report $handle $out/5_3_eco.leaves.rpt $slew_corner $clock_slew_limit_ps
  set failed [check_verdict $handle "legal placement" [check_legal_placement]]
  close $handle
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner $setup_corner \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out/5_3_eco.paths.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner $hold_corner \
    -format full_clock_expanded > $out/5_3_eco.hold.rpt
  if {$failed} {
    error "eco: checks failed, see $out/5_3_eco.rpt"
  }
  exit
}

# ---- plan ----------------------------------------------------------

file delete -force $out/5_3_eco-routed.odb $out/5_3_eco-failed.odb $out/5_3_eco.drc.rpt \
  $out/5_3_eco.swaps_routed.tcl $out/5_3_eco-round.odb $out/5_3_eco.swaps_round.tcl
set eco_corners [list $setup_corner $hold_corner]
flow_open_db $out/5_route.odb $eco_corners
set block [ord::get_db_block]
# Port budgets count from the register nearest the mean clock arrival
# (the SDC's at_mean_arrival), picked when the SDC is read. Read before
# the extraction, the pick is made on wires of no length: at the top it
# left the stage 20 register inputs within 20 ps of hold at its ports
# where sign-off, which picks on the extracted wires, found 192 endpoints
# short of hold at FF (run top-61). The modes with buffers, which repair
# hold at the ports, read the SDC after the extraction; the swaps-only
# mode keeps the order in which the closed bank was built.
if {$eco_route_mode eq "none"} {
  flow_post_tree_timing
  eco_extract
} else {
  eco_extract
  flow_post_tree_timing
}
lassign [eco_slacks] setup_start hold_start
set slew_start [sta::max_slew_violation_count]
set cap_start  [sta::max_capacitance_violation_count]
utl::info FLW 531 [format "eco: start, setup %.1f ps, hold %.1f ps" $setup_start $hold_start]

# The bank clock feed was aimed at the tree stage on estimated wires.
# Routed and extracted, the feed came out 36 ps (SS) and 23 ps (FF)
# faster than global route had it, while the top registers' mean moved
# by 1 ps, so the banks' registers stood up to 31 ps before the top's
# (run top-62, flat timing). Where the banks' offsets, midway between
# the corners, stand more than bank_trim_ps early on the average, delay
# cells go in at the feed's root, as many as the mean delay of the
# existing delay cells gives; they are routed with the stage's buffers.
# They go in ahead of the feed's root buffer, on the clock port's net,
# so that no feed net changes its pins: a feed net whose load moved was
# routed again with its spacing rule dropped (GRT-0273).
# Late banks are reported only: they would need the register root moved.
set feed_todo 0
if {$eco_feed_balance} {
  eco_feed_setup
  set feed_before [feed_offsets]
  set feed_centres [lmap bank [feed_banks] {feed_centre $feed_before $bank}]
  set feed_mean [expr {[tcl::mathop::+ {*}$feed_centres] / double([llength $feed_centres])}]
  set feed_step [feed_delay_step]
  if {$feed_mean < -$bank_trim_ps} {
    if {$feed_step <= 0} {
      error "eco: banks are [format %.1f [expr {-$feed_mean}]] ps early, and no delay cell gives the feed's step"
    }
    set feed_todo [expr {max(1, round(-$feed_mean / $feed_step))}]
  }
  utl::info FLW 542 [format "eco: bank clock offsets %s; mean %+.1f ps, delay cell %.1f ps, %d feed delay cells" \
    [feed_offset_text $feed_before] $feed_mean $feed_step $feed_todo]
}

set swapped [dict create]
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set done [eco_swap_pass]
  if {![dict size $done]} {
    break
  }
  set swapped [dict merge $swapped $done]
  lassign [eco_slacks] setup hold
  utl::info FLW 532 [format "eco: swap pass %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $pass [dict size $done] $setup $hold]
}

set handle [open $swaps.tmp w]
puts $handle "# Generated by flow/common/5_3_eco.tcl (plan step): LVT to SLVT swaps"
dict for {name fast} $swapped {
  puts $handle [list eco_swap $name $fast]
}
close $handle
file rename -force $swaps.tmp $swaps

lassign [eco_slacks] setup_swapped hold_swapped
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
set handle [open $out/5_3_eco.rpt w]
flow_report $handle "setup before ($setup_corner, ps)" [format %.1f $setup_start]
flow_report $handle "hold before ($hold_corner, ps)"   [format %.1f $hold_start]
flow_report $handle "slew misses before"               $slew_start
flow_report $handle "capacitance misses before"        $cap_start
flow_report $handle "cells to SLVT"                     [dict size $swapped]
flow_report $handle "setup after swaps ($setup_corner, ps)" [format %.1f $setup_swapped]
flow_report $handle "hold after swaps ($hold_corner, ps)"   [format %.1f $hold_swapped]
flow_report $handle "slew misses after swaps"        $slew_misses
flow_report $handle "capacitance misses after swaps" $cap_misses
if {$eco_feed_balance} {
  flow_report $handle "bank clock offsets before (ps)" [feed_offset_text $feed_before]
  flow_report $handle "feed delay cell step (ps)"       [format %.1f $feed_step]
  flow_report $handle "feed delay cells"                $feed_todo
}

set port_todo {}
if {$eco_port_hold_margin_ps > 0} {
  set port_todo [eco_port_hold_todo $hold_corner $eco_port_hold_margin_ps $scan_hold_cells \
                   $eco_port_setup_guard_ps]
  flow_report $handle "register inputs from ports within $eco_port_hold_margin_ps ps of hold" \
    [expr {[llength $port_todo] / 2}]
  set worst_port [expr {$::eco_port_worst_ps eq "INF" ? "none" : [format %.1f $::eco_port_worst_ps]}]
  flow_report $handle "worst of them (ps)" $worst_port
  if {$::eco_port_worst_ps eq "INF" || $::eco_port_worst_ps >= $eco_port_hold_trigger_ps} {
    if {[llength $port_todo]} {
      flow_report $handle "port delay cells" "none: no input under the trigger of $eco_port_hold_trigger_ps ps"
    }
    set port_todo {}
  }
}

if {$hold_swapped >= 0 && $slew_misses == 0 && $cap_misses == 0 && ![llength $port_todo] && $feed_todo == 0} {
  flow_report $handle "route" "none, nothing to mend"
  close $handle
  exit
}
if {$eco_route_mode eq "none"} {
  flow_report $handle "route" "none: eco_route_mode is none, so hold, slew and capacitance misses and the feed's offset stay"
  close $handle
  utl::warn FLW 534 "eco: hold, slew or capacitance misses remain, and eco_route_mode is none"
  exit
}
close $handle

# ---- buffers -------------------------------------------------------

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [eco_snapshot] insts_before nets_before

global_route -start_incremental
if {$feed_todo > 0} {
  set feed_net_count 0
  delay_iterms [list [[$block findInst clkfeed] findITerm A]] $feed_todo clkdelay_feed
  foreach inst [$block getInsts] {
    if {[string match clkdelay_feed_* [$inst getName]]} {
      assign_ndr -ndr clock_feed -net [[[$inst findITerm Y] getNet] getName]
      incr feed_net_count
    }
  }
  utl::info FLW 543 "eco: $feed_todo feed delay cells at the feed's root, $feed_net_count delay cell nets on the clock_feed rule"
}
set port_cells [eco_port_hold_cells $port_todo]

# The nets that the stage creates, or whose pins it changes, are timed
# on the placement's estimate, and every other net keeps its extracted
# parasitics: every net is estimated, and the extraction without the
# nets edited so far is read over the estimate, so that the resizer
# estimates only the nets that it changes from here on. Without an
# estimate the timer saw only the new nets' pins, and the wire bound's
# repair put two BUFx2 in series on stage T that took 207 ps once routed
# (runs/closure.rst, section 11). The estimate comes after the edits
# above, since the resizer stops on nets edited after it (EST-0104).
lassign [eco_snapshot] - nets_edited
set edited {}
dict for {name pins} $nets_edited {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend edited $name
  }
}
estimate_parasitics -placement
set kept_spef $out/5_3_eco-kept.spef
set dropped [eco_spef_without $spef $kept_spef $edited]
foreach corner $eco_corners {
  read_spef -corner $corner $kept_spef
}
file delete $kept_spef
utl::info FLW 544 "eco: [llength $edited] nets edited by the stage, $dropped of them left out of the extraction and timed on the estimate"
foreach name [lrange $edited 0 1] {
  report_net -digits 2 $name
}
repair_design -slew_margin $eco_repair_margin_pct -cap_margin $eco_repair_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 \
  -max_buffer_percent $eco_buffer_pct

# The nets that the stage and the repair create, or whose pins they
# change, have no extracted wires that fit them, and the placement's
# estimate passes a net that detours once routed: a BUFx6f that repair
# put on 15 loads read 435 ps of slew once routed (run top-61). A bound
# on wire length, which repair takes from the placement's geometry,
# buffers them. A bound on every net added 2,384 buffers at the top, on
# nets whose extracted slew was met (runs/closure.rst, section 7.5), so
# the bound applies to those nets only: every other signal net is marked
# do-not-touch for the bound and for the setup repair after it, and the
# marks are taken off after them. The setup repair sizes the buffers
# that the bound and the hold repair added on their estimated wires; it
# removes no buffer, so that the hold buffers stay, and it clones no
# gate and swaps no pins, which would change the marked nets.
lassign [eco_snapshot] insts_mid nets_mid
set marked {}
set eco_bounded 0
foreach net [eco_signal_nets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_mid $name]} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  } else {
    incr eco_bounded
  }
}
if {$eco_max_wire_um > 0} {
  utl::info FLW 541 "eco: wire bound of $eco_max_wire_um um on $eco_bounded new or changed nets, [llength $marked] nets kept"
  repair_design -max_wire_length $eco_max_wire_um
}
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -max_buffer_percent $eco_buffer_pct
foreach net $marked {
  $net setDoNotTouch 0
}
if {$eco_max_wire_um <= 0} {
  set eco_bounded 0
}
lassign [eco_slacks] setup_estimated hold_estimated
set handle [open $out/5_3_eco.rpt a]
flow_report $handle "setup before the route, new nets estimated ($setup_corner, ps)" [format %.1f $setup_estimated]
flow_report $handle "hold before the route, new nets estimated ($hold_corner, ps)"   [format %.1f $hold_estimated]
flow_report $handle "slew misses before the route, new nets estimated"   [sta::max_slew_violation_count]
flow_report $handle "capacitance misses before the route, new nets estimated" [sta::max_capacitance_violation_count]
close $handle

eco_legalize $insts_before

# ---- nets to route again -------------------------------------------

lassign [eco_touched $insts_before $nets_before] added resized touched
utl::info FLW 538 "eco: $added buffers added, $resized cells resized, [llength $touched] nets to route again"

# ---- route ---------------------------------------------------------

set rerouted $touched
if {$eco_route_mode eq "full"} {
  set rerouted [lmap net [eco_signal_nets] {$net getName}]
}
set route_seconds 0
lassign [eco_route_again $eco_route_mode $rerouted 1] route result rerouted

set handle [open $out/5_3_eco.rpt a]
flow_report $handle "route"             $route
flow_report $handle "buffers added"     $added
flow_report $handle "cells resized"     $resized
flow_report $handle "port hold delay cells" $port_cells
flow_report $handle "nets under the wire bound" $eco_bounded
flow_report $handle "nets routed again" [llength $rerouted]
flow_report $handle "router time (min)" [format %.1f [expr {$route_seconds / 60.0}]]
if {$result ne "ok"} {
  flow_report $handle "router violations" "unknown, the router stopped"
  close $handle
  write_db $out/5_3_eco-failed.odb
  error "eco: the detailed route stopped, see the log"
}
set violations [detailed_route_num_drvs]
flow_report $handle "router violations" $violations
close $handle
if {$violations > 0} {
  write_db $out/5_3_eco-failed.odb
  error "eco: $violations violations after routing again, see $out/5_3_eco.drc.rpt"
}
write_db $out/5_3_eco-routed.odb

# ---- swaps on the new wires ----------------------------------------

# The new buffers' wires were estimated before the route. On the
# extracted route, failing paths get the same LVT to SLVT swaps, which
# move no wire; apply takes them as a script.
eco_extract
lassign [eco_slacks] setup_routed hold_routed
lassign [eco_routed_swaps] routed_swaps slew_swaps
eco_write_swaps $out/5_3_eco.swaps_routed.tcl $routed_swaps "LVT to SLVT swaps after the route"
lassign [eco_slacks] setup hold
set slew_routed [sta::max_slew_violation_count]
set cap_routed  [sta::max_capacitance_violation_count]
set handle [open $out/5_3_eco.rpt a]
if {$eco_feed_balance} {
  flow_report $handle "bank clock offsets after the route (ps)" [feed_offset_text [feed_offsets]]
}
flow_report $handle "setup after the route ($setup_corner, ps)" [format %.1f $setup_routed]
flow_report $handle "hold after the route ($hold_corner, ps)"   [format %.1f $hold_routed]
flow_report $handle "cells to SLVT after the route"            [dict size $routed_swaps]
flow_report $handle "of them for slew"                         [dict size $slew_swaps]
flow_report $handle "slew misses after the route's swaps"      $slew_routed
flow_report $handle "capacitance misses after the route's swaps" $cap_routed
close $handle

# ---- electrical rounds on the routed wires -------------------------

# The stage's new and changed nets were sized on the placement's estimate,
# and some came out far longer once routed: after the full route, 42 pins
# on three of them missed the slew limit (0.425 ns worst, run top-63),
# where the estimate had none. Where slew or capacitance misses or a hold
# miss remain after the swaps, a round mends them on the extraction:
# buffers for the nets whose wire makes the slew (eco_slew_splits), then
# every net is estimated and the extraction, less the nets just edited,
# read over the estimate, so that only the nets that the round changes
# are timed on the estimate; repair_design with the round's margin
# (eco_round_margin_pct, twice the first repair's, since those nets again
# stand on the estimate), and a hold repair, since a faster driver
# shortens hold paths (in a trial a repaired flop output took a scan path
# from +41.2 to -1.6 ps). Only the nets that the round changes are routed
# again, incrementally, and the swaps follow on their extraction. A
# round's result stands if it leaves no more slew and capacitance misses
# than before and hold no worse, below zero, than before; else, or if
# its route stops, the result before it stands and no further round
# runs. At most eco_rounds rounds run.
set round 0
set misses [expr {$slew_routed + $cap_routed}]
set hold_now $hold
while {($misses > 0 || $hold_now < 0) && $round < $eco_rounds} {
  incr round
  set tag "electrical round $round"
  lassign [eco_snapshot] insts_before nets_before
  global_route -start_incremental
  set splits [eco_slew_splits $eco_round_margin_pct $eco_split_buffer]
  lassign [eco_snapshot] - nets_edited
  set edited {}
  dict for {name pins} $nets_edited {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend edited $name
    }
  }
  estimate_parasitics -placement
  set kept_spef $out/5_3_eco-kept.spef
  eco_spef_without $spef $kept_spef $edited
  foreach corner $eco_corners {
    read_spef -corner $corner $kept_spef
  }
  file delete $kept_spef
  repair_design -slew_margin $eco_round_margin_pct -cap_margin $eco_round_margin_pct
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0 \
    -max_buffer_percent $eco_buffer_pct
  eco_legalize $insts_before
  lassign [eco_touched $insts_before $nets_before] added resized touched
  utl::info FLW 545 "eco: $tag, $splits buffers for wire slew, $added buffers added in all, $resized cells resized, [llength $touched] nets to route again"
  set route_seconds 0
  lassign [eco_route_again incremental $touched 0] route result rerouted
  set handle [open $out/5_3_eco.rpt a]
  flow_report $handle "$tag: buffers for wire slew" $splits
  flow_report $handle "$tag: buffers added" $added
  flow_report $handle "$tag: cells resized" $resized
  flow_report $handle "$tag: route" $route
  flow_report $handle "$tag: nets routed again" [llength $rerouted]
  flow_report $handle "$tag: router time (min)" [format %.1f [expr {$route_seconds / 60.0}]]
  if {$result ne "ok"} {
    flow_report $handle "$tag: router violations" "unknown, the router stopped; the result before it stands"
    close $handle
    utl::warn FLW 546 "eco: the route of $tag stopped, the result before it stands"
    break
  }
  set violations [detailed_route_num_drvs]
  flow_report $handle "$tag: router violations" $violations
  if {$violations > 0} {
    flow_report $handle "$tag: result" "the result before it stands"
    close $handle
    utl::warn FLW 547 "eco: $violations violations after the route of $tag, the result before it stands"
    break
  }
  close $handle
  write_db $out/5_3_eco-round.odb
  eco_extract
  lassign [eco_slacks] setup_round hold_round
  lassign [eco_routed_swaps] round_swaps slew_swaps
  lassign [eco_slacks] setup hold
  set slew_round [sta::max_slew_violation_count]
  set cap_round  [sta::max_capacitance_violation_count]
  set handle [open $out/5_3_eco.rpt a]
  flow_report $handle "$tag: setup after its route ($setup_corner, ps)" [format %.1f $setup_round]
  flow_report $handle "$tag: hold after its route ($hold_corner, ps)"   [format %.1f $hold_round]
  flow_report $handle "$tag: cells to SLVT after its route" [dict size $round_swaps]
  flow_report $handle "$tag: setup after its swaps ($setup_corner, ps)" [format %.1f $setup]
  flow_report $handle "$tag: slew misses after its swaps" $slew_round
  flow_report $handle "$tag: capacitance misses after its swaps" $cap_round
  if {$slew_round + $cap_round > $misses || ($hold < 0 && $hold < $hold_now)} {
    flow_report $handle "$tag: result" "not kept, the result before it stands"
    close $handle
    file delete $out/5_3_eco-round.odb
    utl::warn FLW 550 "eco: $tag leaves more misses or worse hold, the result before it stands"
    break
  }
  flow_report $handle "$tag: result" "kept"
  close $handle
  eco_write_swaps $out/5_3_eco.swaps_round.tcl $round_swaps "LVT to SLVT swaps after $tag's route"
  file rename -force $out/5_3_eco-round.odb $out/5_3_eco-routed.odb
  file rename -force $out/5_3_eco.swaps_round.tcl $out/5_3_eco.swaps_routed.tcl
  set misses [expr {$slew_round + $cap_round}]
  set hold_now $hold
}
