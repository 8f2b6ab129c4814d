# ==================================================================
#  clock.tcl : l1d clock tree and early bank clock feed
# ==================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- procedures ----------------------------------------------------

# The bank feed's measurement and delay procedures, shared with the
# routed database's feed balance in the ECO stage
source flow/l1d/feed.tcl

proc is_clock_buffer {master} {
  expr {![$master isBlock] && ![$master isSequential] && [regexp {^(BUF|INV|CKINV)} [$master getName]]}
}

# Register clock pins below each clock gate, through the tree's buffers
proc gate_registers {gate} {
  set registers {}
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $registers
}

# Mean register arrival below each gate at the setup corner, in ps
proc gate_arrivals {gates} {
  global core_clock setup_corner
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $core_clock] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $setup_corner]]
  }
  set result [dict create]
  foreach gate $gates {
    set times {}
    foreach register [dict get $::gate_sinks [$gate getName]] {
      set key [string map {\\ {}} $register]
      if {[dict exists $arrival $key]} {
        lappend times [dict get $arrival $key]
      }
    }
    if {[llength $times]} {
      dict set result [$gate getName] [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
  }
  return [list $result [sta::time_sta_ui [dict get $means $setup_corner]]]
}

proc feed_buffer {name x y driver} {
  global block units clock_feed_buffer
  set master [[ord::get_db] findMaster $clock_feed_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $units - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A buffer at the middle of its columns drives one half each way, down
# to a buffer under each column that feeds its north and south banks.
proc feed_node {name driver columns y} {
  set xs [lmap column $columns {lindex $column 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set net [feed_buffer $name $x $y $driver]
  if {[llength $columns] == 1} {
    foreach iterm [lindex $columns 0 1] {
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  feed_node ${name}_0 $net [lrange $columns 0 [expr {$half - 1}]] $y
  feed_node ${name}_1 $net [lrange $columns $half end] $y
}

# Late banks move the register tree's root later. Early banks take delay
# on their own branch, or at the feed root when all of them are early.
# The first buffer at each place measures its step, which sizes the rest.
proc feed_align {} {
  global block core_clock bank_clock_pin bank_trim_ps
  set bank_names [feed_banks]
  set register_root {}
  foreach iterm [[[$block findBTerm $core_clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkfeed"} {
      lappend register_root $iterm
    }
  }
  set feed_root_pin [[$block findInst clkfeed_trunk] findITerm A]
  set steps [dict create clkdelay_top 0.0 clkdelay_feed 0.0 clkdelay_bank 0.0]
  set last {}
  for {set round 0} {$round < 12} {incr round} {
    set figures [feed_offsets]
    set offsets [lmap bank $bank_names {feed_centre $figures $bank}]
    set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    if {[llength $last] == 3} {
      lassign $last prefix count before
      dict set steps $prefix [expr {abs($mean_offset - $before) / $count}]
    } elseif {[llength $last] == 4} {
      lassign $last prefix count before bank
      set after [feed_centre $figures $bank]
      dict set steps $prefix [expr {abs($after - $before) / $count}]
    }
    set last {}
    set latest   [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    puts [format "clock: round %d, bank offsets %+.1f to %+.1f ps between corners" \
      $round $earliest $latest]

    if {$latest > $bank_trim_ps} {
      set prefix clkdelay_top
      set pins   $register_root
      set need   $latest
    } elseif {$earliest >= -$bank_trim_ps} {
      break
    } elseif {$latest < -$bank_trim_ps} {
      set prefix clkdelay_feed
      set pins   [list $feed_root_pin]
      set need   [expr {-$latest}]
    } else {
      set step [dict get $steps clkdelay_bank]
      foreach bank $bank_names offset $offsets {
        if {$offset < -$bank_trim_ps} {
          set count [expr {$step > 0 ? max(1, round(-$offset / $step)) : 1}]
          delay_iterms [list [[$block findInst $bank] findITerm $bank_clock_pin]] $count clkdelay_bank
          set last [list clkdelay_bank $count $offset $bank]
        }
      }
      feed_settle
      continue
    }
    set step [dict get $steps $prefix]
    set count [expr {$step > 0 ? max(1, round($need / $step)) : 1}]
    delay_iterms $pins $count $prefix
    feed_settle
    set last [list $prefix $count $mean_offset]
  }
}

proc feed_report {file} {
  global corners insertion core_clock clock_wire_layer clock_buffers bank_skew_ps
  set figures [feed_offsets]
  lassign [::clock_arrival::measure $core_clock] name register_pins means
  set delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkdelay_* [$inst getName]]} {
      incr delays
    }
  }
  set handle [open $file w]
  flow_report $handle "clock wire layer" $clock_wire_layer
  flow_report $handle "clock buffers" $clock_buffers
  flow_report $handle "clock delay buffers" $delays
  flow_report $handle "leaves split (span $::clock_leaf_span_um um)" \
    [format "%d, %d buffers added" {*}$::leaf_split]
  flow_report $handle "static port buffers ($::static_ports)" $::static_buffers
  foreach corner $corners {
    set times {}
    dict for {pin values} $register_pins {
      lappend times [sta::time_sta_ui [dict get $values $corner]]
    }
    flow_report $handle "registers $corner (ps)" [format "mean %.1f, %.1f to %.1f" \
      [dict get $figures registers $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    flow_report $handle "bank insertion $corner (ps)" [format %.1f [dict get $insertion $corner]]
    set worst 0.0
    foreach bank [feed_banks] {
      set offset [dict get $figures offset $bank $corner]
      set worst [expr {max($worst, abs($offset))}]
      flow_report $handle "$bank $corner (ps)" [format "pin %.1f, offset %+.1f" \
        [dict get $figures arrival $bank $corner] $offset]
    }
    flow_report $handle "bank offset $corner (ps)" [format "%.1f worst, %d allowed" $worst $bank_skew_ps]
  }
  close $handle
}

# ---- bank insertion from the views ---------------------------------

set corners   [list $setup_corner $hold_corner]
set insertion [feed_insertion]

# ---- leaf span bound -------------------------------------------------

# Groups of {iterm x y} items, split at the widest gap along the longer
# side until no group spans more than span (database units) either way
proc leaf_groups {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ($width <= $span && $height <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set cut 1
  set gap -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
         [leaf_groups [lrange $sorted $cut end] $span]
}

# The tree builder can leave a leaf driver at one end of a long row of
# sinks (a BUFx24 at 74 um from its far registers read 94 ps of slew at
# TT once routed, against 60). Each tree buffer that drives registers
# and whose sinks span more than span_um gets its sinks split into groups
# within the bound; the driver moves to the middle of its own group and
# a copy of it, fed from the same net, drives each other group from that
# group's middle. Returns {nets split, buffers added}.
proc clock_leaf_split {span_um} {
  global block units
  set span [expr {$span_um * $units}]
  set split 0
  set added 0
  foreach leaf [clock_leaf_buffers] {
    set inst [lindex $leaf 0]
    set master [$inst getMaster]
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set groups [leaf_groups $items $span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) - [$master getWidth] / 2.0)}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) - [$master getHeight] / 2.0)}]
      if {$index == 0} {
        $inst setLocation $x $y
      } else {
        set name clkbuf_split_[incr ::leaf_split_count]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        foreach iterm [$copy getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [$input getNet]
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
          }
        }
        foreach item $group {
          [lindex $item 0] disconnect
          [lindex $item 0] connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr added
      }
      incr index
    }
    utl::info FLW 407 [format "clock: leaf %s split into %d groups" [$inst getName] [llength $groups]]
  }
  return [list $split $added]
}

# ---- static test ports ---------------------------------------------

# Each group of a static port's loads within the leaf span gets a buffer
# at its middle, fed by a chain of buffers from the port at most step_um
# apart. Returns the number of buffers.
proc static_port_tree {port span_um step_um master_name} {
  global block units
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  if {$master eq "NULL" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no port $port or no buffer $master_name for its tree"
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getBBox]
      lappend items [list $iterm [expr {([$load xMin] + [$load xMax]) / 2}] [expr {([$load yMin] + [$load yMax]) / 2}]]
    }
  }
  if {![llength $items]} {
    error "clock: port $port drives no load"
  }
  set core [$block getCoreArea]
  set step [expr {$step_um * $units}]
  set count 0
  foreach group [leaf_groups $items [expr {$span_um * $units}]] {
    set gx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set gy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
    set hops [expr {max(1, int(ceil((abs($gx - $px) + abs($gy - $py)) / double($step))))}]
    set driver $net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set x [expr {round($px + ($gx - $px) * $hop / double($hops) - [$master getWidth] / 2.0)}]
      set y [expr {round($py + ($gy - $py) * $hop / double($hops) - [$master getHeight] / 2.0)}]
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
      set name static_${port}_$count
      set inst [odb::dbInst_create $block $master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $driver
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set driver $out_net
      incr count
    }
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $driver
    }
  }
  utl::info FLW 408 [format "clock: static port %s, %d loads in %d groups, %d buffers" \
    $port [llength $items] [llength [leaf_groups $items [expr {$span_um * $units}]]] $count]
  return $count
}

# ---- register tree -------------------------------------------------

set static_buffers 0
foreach port $static_ports {
  incr static_buffers [static_port_tree $port $clock_leaf_span_um $static_port_step_um $static_port_buffer]
}

# The bank pins stay off the tree: the tree builder would put them on a
# macro tree of its own and balance them by its own reading of the view.
set bank_pins {}
foreach item [clock_detach_pins [list $bank_master $bank_clock_pin]] {
  lassign $item name pin
  lappend bank_pins [[$block findInst $name] findITerm $pin]
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
set leaf_split_count 0
set leaf_split [clock_leaf_split $clock_leaf_span_um]
detailed_placement

# ---- gated branches ------------------------------------------------

# The tree builder balances gated branches only roughly (58 ps of skew
# at SS). Every branch whose registers run early on the median branch
# gets delay at its gate's clock pin.
set gates {}
set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gate_registers $inst]
    if {[llength $registers]} {
      lappend gates $inst
      dict set gate_sinks [$inst getName] $registers
    }
  }
}
set feed_delay_count 0
set gate_steps [dict create]
for {set round 0} {$round < 3} {incr round} {
  lassign [gate_arrivals $gates] arrivals mean
  set target [lindex [lsort -real [dict values $arrivals]] [expr {[dict size $arrivals] / 2}]]
  if {$round > 0} {
    dict for {name before} $last {
      lassign $before time count
      dict set gate_steps $name [expr {max(2.0, ([dict get $arrivals $name] - $time) / $count)}]
    }
  }
  set last [dict create]
  set moved 0
  foreach gate $gates {
    set name [$gate getName]
    if {![dict exists $arrivals $name]} {
      continue
    }
    set early [expr {$target - [dict get $arrivals $name]}]
    if {$early <= $bank_trim_ps} {
      continue
    }
    set count [expr {[dict exists $gate_steps $name] ? round($early / [dict get $gate_steps $name]) : 1}]
    if {$count < 1} {
      continue
    }
    delay_iterms [list [$gate findITerm CLK]] $count clkdelay_gate
    dict set last $name [list [dict get $arrivals $name] $count]
    incr moved
  }
  puts [format "clock: gate round %d, register mean %.1f ps, median branch %.1f ps, %d branches moved" \
    $round $mean $target $moved]
  if {!$moved} {
    break
  }
}
detailed_placement

# ---- bank feed -----------------------------------------------------

# Columns of bank pins, west to east, and the strip centre between rows
set columns [dict create]
set ys {}
foreach iterm $bank_pins {
  lassign [iterm_centre $iterm] x y
  dict lappend columns [expr {round($x)}] $iterm
  lappend ys $y
}
set column_list {}
foreach x [lsort -integer [dict keys $columns]] {
  lappend column_list [list $x [dict get $columns $x]]
}
set strip_centre [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

# The feed starts beside the clock port on the east edge.
set clock_port [$block findBTerm $core_clock]
set clock_net  [$clock_port getNet]
set port_box   [$clock_port getBBox]
set die        [$block getDieArea]
set root_x [expr {min(([$port_box xMin] + [$port_box xMax]) / 2.0, [$die xMax] - 2.0 * $units) / $units}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set feed_root [feed_buffer clkfeed $root_x $root_y $clock_net]
feed_node clkfeed_trunk $feed_root $column_list $strip_centre
detailed_placement

# ---- feed alignment ------------------------------------------------

set feed_parasitics -placement
feed_align
detailed_placement

# Feed nets at double spacing. Routed at the default rule, the feed to
# banks 1 and 5 came out up to 36 ps later than the tree stage had it,
# and the other columns up to 13 ps earlier. At double width as well, the
# router left 73 violations after nine passes of run top-57, all on the
# feed nets (Rect Only on M4 and M5 where the wide wire meets a via or a
# pin, and spacing to the straps), and its stubborn passes cleared few.
create_ndr -name clock_feed -spacing $clock_feed_ndr
set feed_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkfeed|clkdelay_feed|clkdelay_bank)} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      assign_ndr -ndr clock_feed -net [[$iterm getNet] getName]
      incr feed_nets
    }
  }
}
puts "clock: $feed_nets feed nets on the clock_feed rule"

# ---- report --------------------------------------------------------

feed_report $out/4_cts.clock.rpt
