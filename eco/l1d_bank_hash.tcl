# ==================================================================
#  l1d_bank_hash.tcl : way-prediction hash change on the routed bank
# ==================================================================

set ::env(BLOCK) l1d_bank
if {![info exists ::env(OUT)]} {
  set ::env(OUT) build/eco/l1d_bank
}
source flow/common/open.tcl
source flow/common/checks.tcl
set ::flow_procs_only 1
source flow/common/4_cts.tcl
set ::flow_procs_only 0

if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

set base build/l1d_bank/6_final.odb
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
set gate_master  XNOR2x1_ASAP7_75t_L
set route_retries 2
# How the changed nets are routed: full (every signal net again from the
# kept global-route guides) or incremental (only the nets whose pins
# changed, with DRT-1231 retries, then full if that fails). On this
# change the incremental route read 1,051 and then 770 router violations
# after its first two passes at six threads (about 15 minutes a pass),
# and stopped twice with DRT-1231 on an untouched scan-enable net
# (se_0_30), so full is the default; the closed bank routed clean from
# the same guides.
set hash_route_mode full
if {[info exists ::env(ECO_HASH_ROUTE)] && $::env(ECO_HASH_ROUTE) ne ""} {
  set hash_route_mode $::env(ECO_HASH_ROUTE)
}
if {$hash_route_mode ni {full incremental}} {
  error "eco: ECO_HASH_ROUTE is $hash_route_mode, not full or incremental"
}
# Slew and capacitance repair aims this far inside the Liberty limits.
set eco_slew_margin_pct 10
set eco_cap_margin_pct 10

# A trial on a database that still has router violations can end the
# detailed route early, because its later passes would work on those.
if {[info exists ::env(ECO_DRT_ITERATIONS)]} {
  set drt_end_iteration $::env(ECO_DRT_ITERATIONS)
}

file mkdir $out
file delete -force $out/5_3_eco.odb $out/5_3_eco-failed.odb $out/eco_hash.drc.rpt

# ---- names from the patched synthesis ------------------------------

set netlist $out/1_synth.v
if {[info exists ::env(ECO_NETLIST)]} {
  set netlist $::env(ECO_NETLIST)
}
set handle [open $netlist]
set text [read $handle]
close $handle
foreach register {b1_vtag b1_fill_vtag} {
  foreach bit {12 13} {
    if {[string first "\\$register\[$bit\]\$_DFF_P_ " $text] < 0} {
      error "eco: $netlist has no flop $register\[$bit\]\$_DFF_P_"
    }
  }
}
unset text

# ---- procedures ----------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan pins and scan-out ports that a net reaches through buffers and
# delay cells: {SI iterms} {bterms}
proc scan_reach {net {depth 0}} {
  set pins {}
  set ports {}
  if {$net eq "NULL" || $depth > 8} {
    return [list $pins $ports]
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins $iterm
    } elseif {[is_buffer $inst]} {
      lassign [scan_reach [buffer_output $inst] [expr {$depth + 1}]] more_pins more_ports
      lappend pins {*}$more_pins
      lappend ports {*}$more_ports
    }
  }
  return [list $pins $ports]
}

# A load of a flop output that belongs to the scan path: an SI pin, or a
# buffer or delay cell whose fanout ends only on SI pins or scan-out.
proc is_scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return 0
  }
  set out [buffer_output $inst]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![is_scan_load $load]} {
      return 0
    }
  }
  return 1
}

# The one scan load on a flop's output net, to splice new flops after it
proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_load $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco: [$net getName] has [llength $loads] scan loads, not one"
  }
  return [lindex $loads 0]
}

# Place and master of every instance
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach bterm [$net getBTerms] {
      lappend names PIN/[$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Extraction orders every wire and drops the router's patches. Each wire
# is kept as its net's global wire meanwhile and put back after, so that
# the incremental route starts from the router's own wires.
proc timing_on_extracted_wires {spef keep_wires} {
  global kit_dir setup_corner hold_corner
  set block [ord::get_db_block]
  if {$keep_wires} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        [odb::dbWire_create $net 1] append $wire
      }
    }
  }

  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]

  if {$keep_wires} {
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

  list \
    [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner] \
    [worst_slack -min -corner $setup_corner] [worst_slack -min -corner $hold_corner] \
    [total_negative_slack -min -corner $hold_corner] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One detailed route. Returns ok, failed, or the nets of pins that lost
# their access points (DRT-1231).
proc route_once {} {
  global out drt_end_iteration route_seconds
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $out/eco_hash.drc.rpt \
      -droute_end_iter $drt_end_iteration \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  incr route_seconds [expr {[clock seconds] - $start}]
  if {!$failed} {
    return ok
  }
  utl::warn FLW 561 "eco: detailed route stopped: $message"
  set block [ord::get_db_block]
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {![llength $nets]} {
    return failed
  }
  return $nets
}

# Each hash bit i is one two-input XOR or XNOR of the QN nets of flops
# [i] and [6+i]. That gate must be the only load of [6+i] besides the
# scan path, since [11:6] feed nothing but the hash.
proc hash_operands {register} {
  set flops {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend flops [find_inst "$register\\\[$bit\\\]\$_DFF_P_"]
  }
  foreach bit {12 13} {
    if {[[ord::get_db_block] findInst "$register\\\[$bit\\\]\$_DFF_P_"] ne "NULL"} {
      error "eco: $register\[$bit\] is already in the database"
    }
  }
  set operands {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set low  [pin_net [lindex $flops $bit] QN]
    set high [pin_net [lindex $flops [expr {$bit + 6}]] QN]
    set hash {}
    foreach iterm [$high getITerms] {
      if {![$iterm isInputSignal] || [is_scan_load $iterm]} {
        continue
      }
      set gate [$iterm getInst]
      set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
      set other_term [$gate findITerm $other]
      if {![regexp {^X(N)?OR2x} [[$gate getMaster] getName]] || $other_term eq "NULL"
          || [$other_term getNet] ne $low} {
        error "eco: $register\[[expr {$bit + 6}]\] drives [pin_name $iterm], which is not its hash gate"
      }
      lappend hash $iterm
    }
    if {[llength $hash] != 1} {
      error "eco: $register\[[expr {$bit + 6}]\] has [llength $hash] hash loads, not one"
    }
    lappend operands [lindex $hash 0]
  }
  list $flops $operands
}

# Masters of the buffers between a flop's D and its input port, port
# side first
proc input_buffers {flop} {
  set masters {}
  set net [pin_net $flop D]
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      error "eco: [$flop getName]/D does not come from a port through buffers"
    }
    set masters [linsert $masters 0 [$driver getMaster]]
    set net [pin_net $driver A]
  }
  return $masters
}

proc moved_frozen {frozen} {
  set moved {}
  dict for {name place} $frozen {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name removed"
      continue
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {$now ne $place} {
      lappend moved "$name from $place to $now"
    }
  }
  return $moved
}

proc report_title {handle title} {
  puts $handle ""
  puts $handle "# ---- $title [string repeat - [expr {60 - [string length $title]}]]"
}

proc slack_lines {handle label slacks} {
  global setup_corner hold_corner
  lassign $slacks setup setup_tns hold_slow hold hold_tns slews capacitances
  flow_report $handle "setup wns $setup_corner (ps) $label" [format %.1f $setup]
  flow_report $handle "setup tns $setup_corner (ps) $label" [format %.1f $setup_tns]
  flow_report $handle "hold wns $setup_corner (ps) $label"  [format %.1f $hold_slow]
  flow_report $handle "hold wns $hold_corner (ps) $label"   [format %.1f $hold]
  flow_report $handle "hold tns $hold_corner (ps) $label"   [format %.1f $hold_tns]
  flow_report $handle "slew misses $label"                  $slews
  flow_report $handle "capacitance misses $label"           $capacitances
}

# ---- open ----------------------------------------------------------

flow_open_db $base [list $setup_corner $hold_corner]
flow_post_tree_timing
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set report [open $out/eco_hash.rpt w]
puts $report "# l1d_bank way-prediction hash change on $base"
report_title $report "timing before"
set slacks_before [timing_on_extracted_wires $out/eco_hash.before.spef 1]
slack_lines $report before $slacks_before
flush $report

# Filler goes back in at the final stage.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}

set frozen [placement_snapshot]
set pins_before [net_pins]

# The global router follows every edit from here on.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---- cells ---------------------------------------------------------

# Operand i takes the place of [6+i] in the frozen XOR. The new hash
# adds {v[8:6], v[11:9]} ^ {3{v[13:12]}} to v[5:0], so operand i is
# v[partner] ^ v[12 + i % 2]. The frozen logic reads QN, and the XNOR of
# two QN is the inverse of a ^ b, the polarity of the net it replaces.
set partners {9 10 11 6 7 8}

set added {}
set db [ord::get_db]
set gate [$db findMaster $gate_master]
if {$gate eq "NULL"} {
  error "eco: no master $gate_master"
}

foreach {register port prefix} {b1_vtag req_vtag eco_request b1_fill_vtag fill_vtag eco_fill} {
  lassign [hash_operands $register] flops operands
  set anchor [lindex $flops 0]
  set flop_master [$anchor getMaster]
  set clock [pin_net $anchor CLK]
  lassign [$anchor getLocation] anchor_x anchor_y

  # Both new flops go into the chain after [0], in order 12 then 13.
  set scan_net [pin_net $anchor QN]
  set successor [scan_load $scan_net]
  $successor disconnect

  # Each new input gets the port and hold buffers that [0] has, so
  # that its hold time at the fast corner matches.
  set buffers [input_buffers $anchor]

  set outputs {}
  foreach bit {12 13} {
    set name "$register\\\[$bit\\\]\$_DFF_P_"
    set flop [odb::dbInst_create $block $flop_master $name]
    set data [[$block findBTerm "$port\[$bit\]"] getNet]
    if {$data eq "NULL"} {
      error "eco: port $port\[$bit\] has no net"
    }
    set index 0
    foreach master $buffers {
      incr index
      set buffer [odb::dbInst_create $block $master eco_${port}_${bit}_buffer_$index]
      [$buffer findITerm A] connect $data
      set data [odb::dbNet_create $block eco_${port}_${bit}_buffered_$index]
      [$buffer findITerm Y] connect $data
      $buffer setLocation $anchor_x $anchor_y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
    }
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SI] connect $scan_net
    set scan_net [odb::dbNet_create $block ${prefix}_vtag_$bit]
    [$flop findITerm QN] connect $scan_net
    $flop setLocation $anchor_x $anchor_y
    $flop setPlacementStatus PLACED
    lappend added $flop
    lappend outputs $scan_net
  }
  $successor connect $scan_net

  for {set bit 0} {$bit < 6} {incr bit} {
    set cell [odb::dbInst_create $block $gate ${prefix}_operand_$bit]
    set net  [odb::dbNet_create $block ${prefix}_hash_operand_$bit]
    [$cell findITerm A] connect [pin_net [lindex $flops [lindex $partners $bit]] QN]
    [$cell findITerm B] connect [lindex $outputs [expr {$bit % 2}]]
    [$cell findITerm Y] connect $net

    set load [lindex $operands $bit]
    set hash_gate [$load getInst]
    $load disconnect
    $load connect $net

    set xs {}
    set ys {}
    foreach inst [list $hash_gate [lindex $flops [lindex $partners $bit]] $anchor] {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $cell setLocation [expr {([tcl::mathop::+ {*}$xs]) / 3}] [expr {([tcl::mathop::+ {*}$ys]) / 3}]
    $cell setPlacementStatus PLACED
    lappend added $cell
  }
}

# ---- slew and capacitance ------------------------------------------

# On extracted wires the closed bank misses the fast corner's slew limit
# at the far sinks of one long net (a BUFx10 driving 59 pins of the fill
# way fan-out: 110 ps of wire delay and 0.333 ns at the farthest pin,
# against 0.32), where the global-route estimate passed. Mending it takes
# a buffer and so a route, and this change routes the bank again, so
# repair_design splits such nets here, on the extracted parasitics read
# above. A frozen cell that the repair resizes takes its own master back,
# so that only the new buffers differ; dont_touch would stop the buffers
# too, since it bars the loads (ODB-1211).
set masters_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set masters_before_repair [$inst getName] [$inst getMaster]
}
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
set repair_buffers 0
set resizes_undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before_repair $name]} {
    lappend added $inst
    incr repair_buffers
  } elseif {[$inst getMaster] ne [dict get $masters_before_repair $name]} {
    if {![$inst swapMaster [dict get $masters_before_repair $name]]} {
      error "eco: $name cannot take its own master back"
    }
    incr resizes_undone
  }
}
utl::info FLW 563 "eco: repair_design added $repair_buffers buffers; $resizes_undone resizes undone"

# ---- placement -----------------------------------------------------

set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Scan enable from the leaf net of the nearest frozen scan flop
foreach inst $added {
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach other [$block getInsts] {
    if {![dict exists $frozen [$other getName]] || [$other findITerm SE] eq "NULL"
        || [[$other findITerm SE] getNet] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [[$other findITerm SE] getNet]]
    }
  }
  [$inst findITerm SE] connect [lindex $best 1]
}
global_connect

report_title $report "cells added"
foreach inst $added {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $report [format "%-28s %-20s at (%.3f, %.3f), %.2f um from target  %s" \
    [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($units)}] [join $inputs]]
}
flow_report $report "cells added" [llength $added]
flow_report $report "slew and capacitance buffers" $repair_buffers
flow_report $report "repair resizes undone" $resizes_undone
flow_report $report "filler cells removed" $fillers

set moved [moved_frozen $frozen]
set placement_faults [check_legal_placement]
report_title $report "frozen cells"
flow_report $report "frozen cells" [dict size $frozen]
flow_report $report "frozen cells moved" [llength $moved]
foreach line [lrange $moved 0 49] {
  puts $report "    $line"
}
check_verdict $report "legal placement" $placement_faults
flush $report
if {[llength $moved] || [llength $placement_faults]} {
  close $report
  write_db $out/5_3_eco-failed.odb
  error "eco: [llength $moved] frozen cells moved, [llength $placement_faults] placement faults, see $out/eco_hash.rpt"
}

# ---- route ---------------------------------------------------------

set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend rerouted $name
  }
}

proc signal_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

set changed_nets [llength $rerouted]
if {$hash_route_mode eq "full"} {
  set rerouted [signal_net_names]
}
destroy_wires $rerouted
global_route -end_incremental

set route_seconds 0
set route $hash_route_mode
set result [route_once]

# A pin that loses its access points stops the router (DRT-1231), also
# on nets that were not touched. Their wires go too, and it runs again.
set retries 0
while {$hash_route_mode eq "incremental" && $result ni {ok failed} && $retries < $route_retries} {
  incr retries
  utl::info FLW 562 "eco: retry $retries, [llength $result] more nets to route again: [join $result]"
  destroy_wires $result
  lappend rerouted {*}$result
  set result [route_once]
}
if {$retries} {
  set route "incremental after $retries DRT-1231 retries"
}
if {$result ne "ok" && $hash_route_mode eq "incremental"} {
  utl::warn FLW 564 "eco: incremental route failed, every net is routed again from the guides"
  set route "full, as the incremental route failed after $retries retries"
  set rerouted [signal_net_names]
  destroy_wires $rerouted
  set result [route_once]
}
set rerouted [lsort -unique $rerouted]

report_title $report "route"
flow_report $report "route" $route
flow_report $report "nets whose pins changed" $changed_nets
flow_report $report "nets routed again" [llength $rerouted]
if {[llength $rerouted] <= 200} {
  puts $report "    [join $rerouted {  }]"
}
flow_report $report "DRT-1231 retries" $retries
flow_report $report "router time (min)" [format %.1f [expr {$route_seconds / 60.0}]]
if {$result ne "ok"} {
  flow_report $report "router violations" "unknown, the router stopped"
  close $report
  write_db $out/5_3_eco-failed.odb
  error "eco: the detailed route stopped, see the log"
}
set violations [detailed_route_num_drvs]
flow_report $report "router violations" $violations
set moved [moved_frozen $frozen]
flow_report $report "frozen cells moved after route" [llength $moved]
flush $report

# Written before extraction, which drops the router's patches.
if {$violations == 0 && [llength $moved] == 0} {
  flow_save 5_3_eco
} else {
  write_db $out/5_3_eco-failed.odb
}

# ---- timing after --------------------------------------------------

report_title $report "timing after"
set slacks_after [timing_on_extracted_wires $out/eco_hash.spef 0]
slack_lines $report after $slacks_after
set new_gates [get_pins -quiet {eco_request_operand_*/Y eco_fill_operand_*/Y}]
flow_report $report "setup through new gates (ps)" \
  [format %.1f [get_property [lindex [find_timing_paths -through $new_gates -path_delay max \
    -corner $setup_corner] 0] slack]]
flow_report $report "hold through new gates (ps)" \
  [format %.1f [get_property [lindex [find_timing_paths -through $new_gates -path_delay min \
    -corner $hold_corner] 0] slack]]
clock_report $report
flush $report

report_checks -path_delay max -through $new_gates -group_path_count 12 -sort_by_slack \
  -corner $setup_corner -fields {fanout capacitance slew} -format full_clock_expanded > $out/eco_hash.paths.rpt
report_checks -path_delay min -to [get_pins -quiet {b1_vtag*/D b1_fill_vtag*/D b1_vtag*/SI b1_fill_vtag*/SI}] \
  -group_path_count 12 -sort_by_slack -corner $hold_corner -format full_clock_expanded > $out/eco_hash.hold.rpt

# ---- scan chains ---------------------------------------------------

# Each chain is followed from scan_in to scan_out. Positions count from
# scan_in, so the last flop listed is the first bit shifted out.
report_title $report "scan chains"
set chain_faults 0
set orders {}
foreach index $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set end {}
  while {[llength $order] <= 2 * $scan_max_length} {
    lassign [scan_reach $net] pins ports
    if {[llength $pins] == 0 && [llength $ports] == 1} {
      set end [[lindex $ports 0] getName]
      break
    }
    if {[llength $pins] != 1 || [llength $ports] != 0} {
      break
    }
    set flop [[lindex $pins 0] getInst]
    lappend order [$flop getName]
    set net [pin_net $flop QN]
  }
  set fault [expr {$end ne "scan_out\[$index\]" || [llength $order] > $scan_max_length}]
  incr chain_faults $fault
  flow_report $report "chain $index length" \
    "[llength $order][expr {$fault ? " FAIL, ends at [expr {$end eq {} ? [$net getName] : $end}]" : ""}]"
  lappend orders $index $order
}
foreach {index order} $orders {
  set position 0
  foreach name $order {
    incr position
    if {[dict exists $targets $name]} {
      flow_report $report "chain $index position $position" $name
    }
  }
}
foreach {index order} $orders {
  puts $report ""
  puts $report "chain $index, scan_in\[$index\] to scan_out\[$index\]:"
  set position 0
  foreach name $order {
    incr position
    puts $report [format "  %4d  %s" $position $name]
  }
}
close $report

if {$violations > 0} {
  error "eco: $violations router violations, see $out/eco_hash.drc.rpt"
}
if {[llength $moved]} {
  error "eco: [llength $moved] frozen cells moved in routing"
}
if {$chain_faults} {
  error "eco: $chain_faults scan chains broken or too long, see $out/eco_hash.rpt"
}
