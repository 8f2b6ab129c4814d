# ==============================================================================
# check_floorplan.tcl   Floorplan, pin and scan targets of a level
# ==============================================================================
# usage: CHECK_DB=build/l1d_bank/3_place.odb CHECK_SETUP=flow/l1d_bank/setup.tcl \
#          [CHECK_SYNC=build/l1d_bank/1_synth.sync] \
#          openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
#
# Prints one PASS, FAIL or NOT CHECKED line per item and exits 1 on any FAIL
# or on any input that can't be read. NOT CHECKED is not a pass: it marks an
# item that the database can't show yet, such as chains before stitching.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set aspect_limit        1.5
set utilization_target  0.54
# The outline is drawn from the synthesized area, before scan flops, taps and
# repair buffers, so the placed figure runs a few points above the setting.
set utilization_slack   0.05
set corner_slack_um     1.0
set channel_limit_um    10.0
set chain_limit         800

set bank_pin_layers     {M4 M5}
set bank_top_layer      M5
set top_top_layer       M7

# Edge and layers for each group of top-level pins, first match wins
set top_pin_rules {
    {iss* wb*}                        north {M7}
    {fill* miss* tlbreq* tlbfill*}    south {M7}
    {reg_*}                           west  {M4 M6}
    {clk rst_n scan_*}                east  {M4 M6}
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set counts [dict create PASS 0 FAIL 0 {NOT CHECKED} 0]

proc report {status item detail} {
    global counts
    dict incr counts $status
    puts [format "%-12s %-24s %s" $status $item $detail]
}

proc judge {passed item detail} {
    report [expr {$passed ? "PASS" : "FAIL"}] $item $detail
}

proc finish {} {
    global counts
    set failed [dict get $counts FAIL]
    puts [format "check_floorplan: %d passed, %d failed, %d not checked" \
        [dict get $counts PASS] $failed [dict get $counts {NOT CHECKED}]]
    exit [expr {$failed > 0}]
}

proc give_up {reason} {
    report FAIL inputs $reason
    finish
}

proc first_few {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "... ([llength $names] in all)"
    }
    return [join $shown ", "]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
cd [file dirname [file dirname [file normalize [info script]]]]

foreach name {CHECK_DB CHECK_SETUP} {
    if {![info exists env($name)] || ![file readable $env($name)]} {
        give_up "$name is not set or can't be read"
    }
}

if {[catch {read_db $env(CHECK_DB)} message]} {
    give_up "can't read $env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$env(CHECK_DB) holds no block"
}
set level [$block getName]
set units [$block getDbUnitsPerMicron]

# The flow's settings are read in an interpreter of their own, so that its
# variable names can't collide with this script's.
set settings [interp create]
if {[catch {$settings eval [list source $env(CHECK_SETUP)]} message]} {
    give_up "can't read $env(CHECK_SETUP): $message"
}

proc setting {name} {
    global settings env
    if {![$settings eval [list info exists $name]]} {
        return -code error "$env(CHECK_SETUP) sets no $name"
    }
    return [$settings eval [list set $name]]
}

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]

proc signal_ports {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Edges of the die that a port's shapes touch, and their layers
proc port_edges {bterm} {
    global die
    set edges {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
        }
    }
    return [list [lsort -unique $edges] [lsort -unique $layers]]
}

proc overlaps {box xmin ymin xmax ymax} {
    expr {[$box xMin] < $xmax && [$box xMax] > $xmin &&
          [$box yMin] < $ymax && [$box yMax] > $ymin}
}

# Every standard cell's origin on a row's site grid
proc is_legalized {} {
    global block
    set origins [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set origins [$box yMin] [list [$box xMin] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {![is_std_cell [$inst getMaster]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {![dict exists $origins [$box yMin]]} {
            return 0
        }
        lassign [dict get $origins [$box yMin]] x0 pitch
        if {([$box xMin] - $x0) % $pitch != 0} {
            return 0
        }
    }
    return 1
}

proc is_std_cell {master} {
    expr {[string match CORE* [$master getType]] &&
          [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

# Routing layer by name, or -1 when the kit has none of that name
proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

proc check_top_layer {limit} {
    if {[catch {setting route_top_layer} layer]} {
        report FAIL "routing layers" $layer
        return
    }
    set level [routing_level $layer]
    judge [expr {$level > 0 && $level <= [routing_level $limit]}] "routing layers" \
        "the flow routes signals up to $layer, limit $limit"
}

# ------------------------------------------------------------------------------
# Bank
# ------------------------------------------------------------------------------
proc check_bank {} {
    global die core units aspect_limit utilization_target utilization_slack
    global corner_slack_um bank_pin_layers bank_top_layer block

    # Outline
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    judge [expr {$aspect >= 1.0 && $aspect <= $aspect_limit}] "outline aspect" \
        [format "%.3f x %.3f um, %.2f:1, limit %.1f:1" $width $height $aspect $aspect_limit]

    # Utilization
    set setting [setting utilization]
    judge [expr {abs($setting - $utilization_target) < 0.005}] "utilization setting" \
        [format "the flow sizes the core for %.1f%%, target %.1f%%" \
            [expr {100 * $setting}] [expr {100 * $utilization_target}]]

    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_std_cell $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set placed [expr {($cell_area + $macro_area) / $core_area}]
    judge [expr {abs($placed - $setting) <= $utilization_slack}] "utilization" \
        [format "(%.0f + %.0f um2) / %.0f um2 = %.1f%%, setting %.1f%% +/- %.0f points" \
            $cell_area $macro_area $core_area [expr {100 * $placed}] \
            [expr {100 * $setting}] [expr {100 * $utilization_slack}]]

    # Pins
    set short [expr {$width <= $height}]
    set misplaced {}
    set wrong_layer {}
    set ports [signal_ports]
    foreach bterm $ports {
        lassign [port_edges $bterm] edges layers
        if {$edges ne "south"} {
            lappend misplaced "[$bterm getName] ([expr {$edges eq {} ? {unplaced} : $edges}])"
        }
        foreach layer $layers {
            if {$layer ni $bank_pin_layers} {
                lappend wrong_layer "[$bterm getName] ($layer)"
                break
            }
        }
    }
    judge [expr {$short && [llength $misplaced] == 0}] "pin edge" \
        [expr {!$short ? "the south edge is the long one" : [llength $misplaced] == 0 ?
            "[llength $ports] signal pins on the south (short) edge" :
            "off the south edge: [first_few $misplaced]"}]
    judge [expr {[llength $wrong_layer] == 0}] "pin layers" \
        [expr {[llength $wrong_layer] == 0 ? "every signal pin on [join $bank_pin_layers { or }]" :
            "not on [join $bank_pin_layers { or }]: [first_few $wrong_layer]"}]

    # SRAMs
    set sram_master [setting sram_master]
    set srams [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}
    }]
    if {[llength $srams] != 2} {
        report FAIL "sram corners" "expected two $sram_master, found [llength $srams]"
    } else {
        set srams [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
        }}} $srams]
        check_sram [lindex $srams 0] "sram north-west" west MY
        check_sram [lindex $srams 1] "sram north-east" east R0
    }

    # Keep-out
    set halo [setting macro_halo_um]
    set halo_dbu [expr {round($halo * $units)}]
    set rows_in {}
    set cells_in {}
    foreach sram $srams {
        set box [$sram getBBox]
        set xmin [expr {[$box xMin] - $halo_dbu}]
        set ymin [expr {[$box yMin] - $halo_dbu}]
        set xmax [expr {[$box xMax] + $halo_dbu}]
        set ymax [expr {[$box yMax] + $halo_dbu}]
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $xmin $ymin $xmax $ymax]} {
                lappend rows_in "[$row getName] at [$sram getName]"
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $xmin $ymin $xmax $ymax]} {
                lappend cells_in "[$inst getName] at [$sram getName]"
            }
        }
    }
    judge [expr {$halo > 0 && [llength $srams] > 0 && [llength $rows_in] == 0}] "sram keep-out rows" \
        [expr {$halo <= 0 ? "the flow sets no halo" : [llength $rows_in] == 0 ?
            "no row within the $halo um halo of either SRAM" :
            "rows inside the $halo um halo: [first_few $rows_in]"}]

    # Global placement spreads cells over the halo too, and legalization moves
    # them out, so cells are judged only once every cell sits on a row.
    if {![is_legalized]} {
        report "NOT CHECKED" "sram keep-out cells" "the database is not legalized yet"
    } else {
        judge [expr {[llength $cells_in] == 0}] "sram keep-out cells" \
            [expr {[llength $cells_in] == 0 ? "no cell within the $halo um halo of either SRAM" :
                "cells inside the $halo um halo: [first_few $cells_in]"}]
    }

    check_top_layer $bank_top_layer
}

# One SRAM at a north corner of the core, its pin edge facing the bank's middle
proc check_sram {inst item side orient} {
    global core corner_slack_um
    set box [$inst getBBox]
    set off_x [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set off_y [expr {[$core yMax] - [$box yMax]}]
    set flush [expr {abs([microns $off_x]) <= $corner_slack_um && abs([microns $off_y]) <= $corner_slack_um}]

    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set inward [expr {[llength $pin_x] > 0}]
    foreach x $pin_x {
        if {($side eq "west" && $x <= $middle) || ($side eq "east" && $x >= $middle)} {
            set inward 0
        }
    }

    set actual [$inst getOrient]
    judge [expr {$flush && $actual eq $orient && $inward}] $item \
        [format "%s %s, %.2f um from the %s edge and %.2f um from the north edge, pins %s" \
            [$inst getName] $actual [microns $off_x] $side [microns $off_y] \
            [expr {$inward ? "face inward" : "face outward"}]]
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
proc check_top {} {
    global block channel_limit_um top_pin_rules top_top_layer

    # Bank rows
    set rows {north {0 1 2 3} R0 south {4 5 6 7} MX}
    set row_y {}
    foreach {row indices orient} $rows {
        set banks {}
        set problems {}
        foreach index $indices {
            set inst [$block findInst u_bank$index]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                lappend problems "u_bank$index is missing or no hardened block"
                continue
            }
            if {[$inst getOrient] ne $orient} {
                lappend problems "u_bank$index is [$inst getOrient]"
            }
            lappend banks $inst
        }
        if {[llength $banks] == [llength $indices]} {
            set ys [lsort -unique [lmap inst $banks {[$inst getBBox] yMin}]]
            if {[llength $ys] != 1} {
                lappend problems "the banks are not in line"
            }
            dict set row_y $row [lindex $ys 0]
            set channels {}
            foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
                set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
                lappend channels [format %.2f $gap]
                if {$gap < 0} {
                    lappend problems "[$east getName] is not east of [$west getName]"
                }
            }
        }
        judge [expr {[llength $problems] == 0}] "$row bank row" \
            [expr {[llength $problems] == 0 ?
                "u_bank[lindex $indices 0] to u_bank[lindex $indices end] west to east in $orient" :
                [first_few $problems]}]
        if {[llength $banks] == [llength $indices]} {
            set widest [tcl::mathfunc::max {*}$channels]
            judge [expr {$widest <= $channel_limit_um}] "$row channels" \
                "[join $channels {, }] um between neighbours, limit $channel_limit_um um"
        } else {
            report FAIL "$row channels" "the row is incomplete"
        }
    }
    if {[dict size $row_y] == 2} {
        judge [expr {[dict get $row_y north] > [dict get $row_y south]}] "row order" \
            "the north row lies above the south row"
    }

    # Pins
    set results [dict create]
    set unruled {}
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        set rule {}
        foreach {patterns edge layers} $top_pin_rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set rule [list $patterns $edge $layers]
                    break
                }
            }
            if {$rule ne {}} break
        }
        if {$rule eq {}} {
            lappend unruled $name
            continue
        }
        lassign $rule patterns edge layers
        lassign [port_edges $bterm] edges used
        dict lappend results $patterns count
        if {$edges ne $edge} {
            dict lappend results $patterns "$name ([expr {$edges eq {} ? {unplaced} : $edges}])"
        }
        foreach layer $used {
            if {$layer ni $layers} {
                dict lappend results $patterns "$name ($layer)"
                break
            }
        }
    }
    foreach {patterns edge layers} $top_pin_rules {
        set found [expr {[dict exists $results $patterns] ? [dict get $results $patterns] : {}}]
        set pins [llength [lsearch -all -exact $found count]]
        set wrong [lsearch -all -inline -exact -not $found count]
        judge [expr {$pins > 0 && [llength $wrong] == 0}] "pins $edge" \
            [expr {$pins == 0 ? "no pin matches [join $patterns {, }]" : [llength $wrong] == 0 ?
                "$pins pins ([join $patterns {, }]) on the $edge edge on [join $layers { or }]" :
                "off the $edge edge or [join $layers { or }]: [first_few $wrong]"}]
    }
    judge [expr {[llength $unruled] == 0}] "pins unassigned" \
        [expr {[llength $unruled] == 0 ? "every signal pin has an edge" :
            "no edge for [first_few $unruled]"}]

    check_top_layer $top_top_layer
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

proc is_scan_flop {master} {
    expr {[is_flop $master] && [$master findMTerm SI] ne "NULL"}
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan sinks on a net, looking through buffers and inverters: a scan
# flop's SI, a hardened block's scan_in, or a scan_out port.
proc scan_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend sinks [list block $inst $pin]
        } elseif {[is_repeater $master]} {
            lappend sinks {*}[scan_sinks [output_net $inst]]
        }
    }
    return $sinks
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return {}
}

# Follow one chain from its scan_in port. Returns {flops end blocks}, where
# end is the scan_out port's name or an error text.
proc trace_chain {bterm} {
    set flops {}
    set blocks {}
    set net [$bterm getNet]
    set seen [dict create]
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] == 0} {
            return [list $flops "ends after [llength $flops] flops without a scan_out port"]
        }
        if {[llength $sinks] > 1} {
            return [list $flops "forks after [llength $flops] flops"]
        }
        lassign [lindex $sinks 0] kind object pin
        switch $kind {
            port {
                return [list $flops [$object getName] $blocks]
            }
            flop {
                if {[dict exists $seen $object]} {
                    return [list $flops "loops at [$object getName]"]
                }
                dict set seen $object 1
                lappend flops $object
                set net [output_net $object]
            }
            block {
                lappend blocks [$object getName]
                set out_pin [string map {scan_in scan_out} $pin]
                set iterm [$object findITerm $out_pin]
                if {$iterm eq "NULL"} {
                    return [list $flops "enters [$object getName]/$pin, which has no $out_pin"]
                }
                set net [$iterm getNet]
            }
        }
    }
}

proc read_sync_prefixes {level} {
    global env
    set path [expr {[info exists env(CHECK_SYNC)] ? $env(CHECK_SYNC) : "build/$level/1_synth.sync"}]
    if {![file readable $path]} {
        return -code error "can't read the synchronizer list $path"
    }
    set handle [open $path]
    set prefixes [regsub -all {\\} [split [string trim [read $handle]] \n] {}]
    close $handle
    return [list $path $prefixes]
}

# The synchronizer that a flop belongs to, or nothing
proc sync_prefix {name prefixes} {
    set name [regsub -all {\\} $name {}]
    foreach prefix $prefixes {
        if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            return $prefix
        }
    }
    return {}
}

proc check_scan {level} {
    global block chain_limit

    set flops {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_flop $master]} {
            lappend flops $inst
            incr scan_flops [is_scan_flop $master]
        }
    }
    set inputs [lmap bterm [$block getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]}
    }]

    set chains {}
    foreach bterm $inputs {
        if {[llength [scan_sinks [$bterm getNet]]] > 0} {
            lappend chains $bterm
        }
    }
    set reason {}
    if {[llength $inputs] == 0} {
        set reason "the level has no scan_in port"
    } elseif {$scan_flops == 0} {
        set reason "no scan flops yet ([llength $flops] plain flops)"
    } elseif {[llength $chains] == 0} {
        set reason "not stitched: no scan_in port reaches a scan flop ($scan_flops scan flops)"
    }
    if {$reason ne {}} {
        foreach item {"scan chain length" "scan clock domains" "scan synchronizers" "scan coverage"} {
            report "NOT CHECKED" $item $reason
        }
        return
    }

    # Length and ends
    set on_chain [dict create]
    set broken {}
    set longest 0
    set through 0
    set mixed {}
    foreach bterm $inputs {
        lassign [trace_chain $bterm] members end blocks
        incr through [expr {[llength $blocks] > 0}]
        if {![string match scan_out* $end]} {
            lappend broken "[$bterm getName] $end"
        }
        set clocks {}
        foreach inst $members {
            dict set on_chain $inst [$bterm getName]
            lappend clocks [clock_root $inst]
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] > 1} {
            lappend mixed "[$bterm getName] ([join $clocks { and }])"
        }
        set longest [expr {max($longest, [llength $members])}]
    }
    set detail "[llength $inputs] chains, the longest of $longest flops, limit $chain_limit"
    if {$through > 0} {
        append detail ", $through through hardened blocks whose own flops are counted at their level"
    }
    judge [expr {[llength $broken] == 0 && $longest <= $chain_limit}] "scan chain length" \
        [expr {[llength $broken] > 0 ? "broken: [first_few $broken]" : $detail}]
    judge [expr {[llength $mixed] == 0}] "scan clock domains" \
        [expr {[llength $mixed] == 0 ? "each chain stays on one clock" :
            "more than one clock: [first_few $mixed]"}]

    # Synchronizer stages
    if {[catch {read_sync_prefixes $level} found]} {
        report FAIL "scan synchronizers" $found
    } else {
        lassign $found path prefixes
        set stages {}
        set caught {}
        set found [dict create]
        foreach inst $flops {
            set prefix [sync_prefix [$inst getName] $prefixes]
            if {$prefix ne {}} {
                dict incr found $prefix
                lappend stages $inst
                if {[dict exists $on_chain $inst]} {
                    lappend caught "[$inst getName] on [dict get $on_chain $inst]"
                }
            }
        }
        set lost [lmap prefix $prefixes {expr {[dict exists $found $prefix] ? [continue] : $prefix}}]
        judge [expr {[llength $caught] == 0 && [llength $lost] == 0}] "scan synchronizers" \
            [expr {[llength $caught] > 0 ? "on a chain: [first_few $caught]" :
                [llength $lost] > 0 ? "listed in $path but no flop found: [first_few $lost]" :
                [llength $prefixes] == 0 ? "the level has no synchronizer ($path is empty)" :
                "[llength $stages] stages of [llength $prefixes] synchronizers, none on a chain"}]

        # Every other flop is on a chain
        set missed {}
        foreach inst $flops {
            if {![dict exists $on_chain $inst] && $inst ni $stages} {
                lappend missed [$inst getName]
            }
        }
        judge [expr {[llength $missed] == 0}] "scan coverage" \
            [expr {[llength $missed] == 0 ? "[dict size $on_chain] flops on chains, every flop but the synchronizer stages" :
                "off every chain: [first_few $missed]"}]
    }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
puts "check_floorplan: $level from $env(CHECK_DB), settings from $env(CHECK_SETUP)"
if {[catch {
    switch $level {
        l1d_bank { check_bank }
        l1d      { check_top }
        default  { give_up "no targets for a level named $level" }
    }
    check_scan $level
} message]} {
    report FAIL inputs "the check stopped: $message"
}
finish
