# ==============================================================================
# flat_timing.tcl   Flat timing of the top and its eight banks
# ==============================================================================
# FLAT_STEP picks the tool: netlist runs in openroad, corner in sta and
# verdict in tclsh. Environment variables are read where they are first used.

cd [file dirname [file dirname [file normalize [info script]]]]

proc need {name} {
    if {![info exists ::env($name)]} {
        puts "flat_timing: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist of a placed level
# ------------------------------------------------------------------------------
# Cells without a signal pin (taps, fill) are left out, as the sign-off
# export does, because they have no Liberty view.
proc write_netlist {} {
    set database [need FLAT_DB]
    set netlist  [need FLAT_NETLIST]
    if {![file readable $database]} {
        fail "can't read $database"
    }
    read_db $database
    set block [ord::get_db_block]

    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }

    file mkdir [file dirname $netlist]
    write_verilog -remove_cells $physical $netlist.tmp
    file rename -force $netlist.tmp $netlist
    puts "flat_timing: [$block getName] from $database, [llength [$block getInsts]] instances, without [join $physical {, }]"
}

# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------
set corner_tags {ss {SS slow} tt {TT typical} ff {FF fast}}

# The SPEF's own divider is set while it is read, as the sign-off does,
# because a flat layout may carry slashes inside its names.
proc read_parasitics {file {path {}}} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match *D_NET* $line]} break
    }
    close $handle
    sta::set_path_divider $divider
    if {$path eq {}} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}

proc read_all_parasitics {} {
    foreach {where file} $::spef_files {
        read_parasitics $file [expr {$where eq $::top ? {} : $where}]
    }
}

proc progress {step} {
    puts [format "flat_timing: %-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

proc in_bank {name} {
    foreach bank $::banks {
        if {[string first "$bank/" $name] == 0} {
            return $bank
        }
    }
    return {}
}

proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return {}
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict size $found] == 0} {
        return {}
    }
    set corners [lindex [dict values $found] 0]
    return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

# Drivers that nothing loads, such as an unused input port, get no wire and
# so no parasitics, and are counted apart.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq {}} {
        set port [sta::find_port [sta::top_instance] $name]
        if {$port eq "NULL" || $port eq {}} {
            return 1
        }
        set pin [sta::find_pin $name]
    }
    if {$pin eq "NULL" || $pin eq {}} {
        return 1
    }
    set loaded 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            $edges next
            set loaded 1
        }
        $edges finish
    }
    return $loaded
}

# {unannotated partial unloaded} from the annotation report, or nothing
proc unannotated_counts {text} {
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        return {}
    }
    set section {}
    set unannotated 0
    set unloaded 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq {} ? "none" : "partial"}]
        } elseif {$line ne {} && $section eq "none"} {
            if {[has_load $line]} {
                incr unannotated
            } else {
                incr unloaded
            }
        }
    }
    if {$unannotated + $unloaded != $listed} {
        return {}
    }
    return [list $unannotated $partial $unloaded]
}

# Capture clock arrival minus launch clock arrival, on the worst paths
# between top registers and registers inside a bank
proc boundary_skew {side handle} {
    set lines {}
    foreach {direction from to} [list top_to_bank $::top_registers $::bank_registers \
                                      bank_to_top $::bank_registers $::top_registers] {
        set skews {}
        set rows {}
        set ends [find_timing_paths -path_delay $side -from $from -to $to \
            -group_path_count 50 -endpoint_path_count 1]
        foreach end $ends {
            set start_pin [get_property $end startpoint]
            set capture [get_property $end endpoint_clock_pin]
            set launch [dict get $::clock_pin_of [get_full_name [$start_pin instance]]]
            set launch_time [latency $launch]
            set capture_time [latency $capture]
            if {$launch_time eq {} || $capture_time eq {}} continue
            set skew [expr {$capture_time - $launch_time}]
            lappend skews $skew
            lappend rows [format "  %-9s %8.1f %8.1f %8.1f %8.1f  %s -> %s" $direction \
                [get_property $end slack] $launch_time $capture_time $skew \
                [get_full_name $launch] [get_full_name $capture]]
        }
        puts $handle "Boundary $direction, $side paths: [llength $skews] of the worst 50 with clocked ends"
        puts $handle [format "  %-9s %8s %8s %8s %8s  %s" direction slack launch capture skew "launch and capture clock pins (ps)"]
        puts $handle [join [lrange $rows 0 9] \n]
        if {[llength $skews] == 0} {
            lappend lines "skew $side $direction none"
        } else {
            lappend lines [format "skew %s %s %.1f %.1f %d" $side $direction \
                [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [llength $skews]]
        }
    }
    return $lines
}

# Each bank's registers against the top registers: the mean clock arrival
# of a bank's register clock pins minus the mean at the top's own
# registers. The specification clocks top and bank registers within 30 ps
# of each other, judged on the sign-off parasitics at SS and FF.
proc bank_offsets {handle} {
    set top_times {}
    set bank_times [dict create]
    set missing 0
    dict for {register pin} $::clock_pin_of {
        set time [latency $pin]
        if {$time eq {}} {
            incr missing
            continue
        }
        set bank [in_bank $register]
        if {$bank eq {}} {
            lappend top_times $time
        } else {
            dict lappend bank_times $bank $time
        }
    }
    set lines {}
    if {[llength $top_times] == 0} {
        puts $handle "Bank clock offset: no top register has a clock arrival"
        return [list "offset none top"]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / double([llength $top_times])}]
    puts $handle [format "Bank clock offset, mean register clock arrival minus the top registers' mean %.1f ps (%d registers, %d without an arrival)" \
        $top_mean [llength $top_times] $missing]
    puts $handle [format "  %-9s %8s %8s %8s %6s" bank offset earliest latest pins]
    foreach bank $::banks {
        if {![dict exists $bank_times $bank]} {
            puts $handle "  $bank: no register has a clock arrival"
            lappend lines "offset none $bank"
            continue
        }
        set times [dict get $bank_times $bank]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set offset [expr {$mean - $top_mean}]
        set early [expr {[tcl::mathfunc::min {*}$times] - $top_mean}]
        set late [expr {[tcl::mathfunc::max {*}$times] - $top_mean}]
        puts $handle [format "  %-9s %8.1f %8.1f %8.1f %6d" $bank $offset $early $late [llength $times]]
        lappend lines [format "offset %s %.1f %.1f %.1f %d" $bank $offset $early $late [llength $times]]
    }
    return $lines
}

proc time_corner {} {
    global corner_tags top banks spef_files
    global top_registers bank_registers clock_pin_of

    set corner [need FLAT_CORNER]
    set mode   [need FLAT_MODE]
    set checks [need FLAT_CHECKS]
    set out    [need FLAT_OUT]
    if {![dict exists $corner_tags $corner]} {
        fail "no corner $corner"
    }
    lassign [dict get $corner_tags $corner] tag role
    set name ${mode}_$corner
    set ::started [clock seconds]
    file mkdir $out
    file delete -force $out/$name.result $out/$name.rpt $out/$name.unannotated

    # Libraries
    uplevel #0 source flow/common/kit.tcl
    sta::set_thread_count [need FLAT_THREADS]
    suppress_msg 1212
    foreach lib [kit_cell_libs $tag {L SL}] {
        read_liberty $lib
    }
    # Typical only, so SRAM arcs are estimates at every corner
    read_liberty [kit_macro_lib fakeram_256x64]

    # Netlists, top first
    set top [need FLAT_TOP]
    foreach netlist [need FLAT_NETLISTS] {
        if {![file readable $netlist]} {
            fail "can't read the netlist $netlist"
        }
        read_verilog $netlist
    }
    link_design $top
    set banks [lsort [lmap cell [get_cells -filter "ref_name == [need FLAT_BANK]" *] {get_full_name $cell}]]
    if {[llength $banks] == 0} {
        fail "$top holds no [need FLAT_BANK]"
    }
    foreach bank $banks {
        if {[[sta::find_instance $bank] is_leaf]} {
            fail "$bank is a black box: the bank's netlist is not linked under it"
        }
    }

    # Parasitics
    set spef_files [need FLAT_SPEF]
    set parasitics "none"
    if {$spef_files eq "none"} {
        if {![info exists ::env(FLAT_DEV)] || $::env(FLAT_DEV) ne "1"} {
            fail "no parasitics, which only the development run allows"
        }
    } else {
        set missing {}
        foreach where [concat $top $banks] {
            if {![dict exists $spef_files $where]} {
                lappend missing "$where has no SPEF"
            } elseif {![file readable [dict get $spef_files $where]]} {
                lappend missing "can't read [dict get $spef_files $where] for $where"
            }
        }
        if {[llength $missing] > 0} {
            set handle [open $out/$name.result w]
            puts $handle "flat_timing $mode $corner"
            foreach line $missing {
                puts $handle "missing $line"
            }
            close $handle
            dict for {where file} $spef_files {
                if {![file readable $file]} {
                    dict unset spef_files $where
                }
            }
        }
        progress "netlists linked"
        read_all_parasitics
        set parasitics "annotated"
        progress "parasitics read"
    }

    # Constraints, as a sign-off session sets them
    set ::clock_tree_built 1
    foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $tag SIGNOFF_ROLE $role] {
        set ::$variable $value
        set ::env($variable) $value
    }
    set sdc constraints/$top.$mode.sdc
    if {![file readable $sdc]} {
        fail "can't read $sdc"
    }
    uplevel #0 [list source $sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    # The timer keeps the reduced nets from the SDC's arrival queries,
    # which the loads set after them don't reach, so parasitics are read again.
    if {$parasitics ne "none"} {
        read_all_parasitics
    }

    progress "constraints read"

    # Registers on each side of the boundary
    set top_registers {}
    set bank_registers {}
    set clock_pin_of [dict create]
    foreach pin [all_registers -clock_pins] {
        set register [$pin instance]
        dict set clock_pin_of [get_full_name $register] $pin
        if {[in_bank [get_full_name $pin]] eq {}} {
            lappend top_registers $register
        } else {
            lappend bank_registers $register
        }
    }

    set report [open $out/$name.rpt w]
    puts $report "Flat timing of $top, mode $mode, corner $corner ($tag), [sta::network_leaf_instance_count] leaf cells"
    puts $report "Banks: [join $banks {, }]"
    puts $report "Registers: [llength $top_registers] at the top, [llength $bank_registers] inside banks"
    puts $report ""

    # Annotation
    set results [list "flat_timing $mode $corner" "cells [sta::network_leaf_instance_count]" "banks [llength $banks]"]
    if {$parasitics eq "none"} {
        puts $report "Parasitics: no parasitics were read; wires count as zero"
        lappend results "parasitics none"
    } else {
        puts $report "Parasitics:"
        dict for {where file} $spef_files {
            puts $report "  [format %-10s $where] $file"
        }
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set handle [open $out/$name.unannotated w]
        puts $handle $annotation
        close $handle
        set counts [unannotated_counts $annotation]
        if {$counts eq {}} {
            lappend results "parasitics unparsed"
        } else {
            lassign $counts unannotated partial unloaded
            puts $report "  $unannotated unannotated drivers with loads, $partial partly annotated,\
                $unloaded unannotated without loads (no wire to extract), listed in $out/$name.unannotated"
            lappend results "parasitics annotated $unannotated $partial $unloaded"
        }
    }
    puts $report ""

    # Slack
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set worst [sta::worst_slack_cmd $side]
        set total [sta::total_negative_slack_cmd $side]
        set failing [sta::endpoint_violation_count $side]
        if {abs($worst) > 1e-3} {
            lappend results "check $check none"
            puts $report "[string totitle $check]: no constrained path"
        } else {
            set worst [sta::time_sta_ui $worst]
            set total [sta::time_sta_ui $total]
            lappend results [format "check %s %.1f %.1f %d" $check $worst $total $failing]
            puts $report [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
                [string totitle $check] $worst $total $failing]
        }
        puts $report ""
        progress "$check timed"
        foreach line [boundary_skew $side $report] {
            lappend results $line
        }
        puts $report ""
    }
    # Arrivals are read once the slack above has timed the design
    foreach line [bank_offsets $report] {
        lappend results $line
    }
    puts $report ""
    progress "bank clock offset"
    close $report

    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew capacitance input_pin net fanout} -digits 1 >> $out/$name.rpt
    }

    progress "paths reported"
    lappend results "end"
    set handle [open $out/$name.result a]
    puts $handle [join $results \n]
    close $handle
    puts "flat_timing: $name written to $out/$name.rpt"
}

# ------------------------------------------------------------------------------
# Summary and verdict
# ------------------------------------------------------------------------------
# The specification's bound on a bank's clock offset (ps), judged in the
# functional mode at SS and FF
set offset_limit 30.0
set offset_corners {ss ff}

proc verdict {} {
    global offset_limit offset_corners
    set out      [need FLAT_OUT]
    set sessions [need FLAT_SESSIONS]
    set dev      [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]

    set problems {}
    set rows {}
    set skews {}
    set offsets {}
    set bare 0
    foreach session $sessions {
        lassign [split $session :] mode corner checks
        set checks [split $checks ,]
        set name ${mode}_$corner
        set result $out/$name.result
        if {![file readable $result] || ![file readable $out/$name.rpt]} {
            lappend problems "$name: no result or report in $out"
            foreach check $checks {
                lappend rows [list $mode $corner $check - - - missing]
            }
            continue
        }
        set handle [open $result]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {[lindex $lines end] ne "end" || [lindex $lines 0] ne "flat_timing $mode $corner"} {
            lappend problems "$name: the result is cut short or not this session's"
        }
        set found [dict create]
        set bank_count {}
        set offset_rows 0
        foreach line $lines {
            set words [split [regsub -all {\s+} [string trim $line] " "]]
            switch -- [lindex $words 0] {
                missing {
                    lappend problems "$name: [lrange $words 1 end]"
                }
                parasitics {
                    lassign $words - state unannotated partial unloaded
                    if {$state eq "none"} {
                        incr bare
                        if {!$dev} {
                            lappend problems "$name: no parasitics"
                        }
                    } elseif {$state ne "annotated" || ![string is integer -strict $unannotated] ||
                              ![string is integer -strict $partial]} {
                        lappend problems "$name: the annotation report was not parsed"
                    } elseif {$unannotated + $partial > 0} {
                        lappend problems "$name: $unannotated unannotated and $partial partly annotated drivers"
                    }
                    dict set found parasitics 1
                }
                check {
                    dict set found [lindex $words 1] [lrange $words 2 end]
                }
                banks {
                    set bank_count [lindex $words 1]
                }
                offset {
                    lassign $words - bank offset early late count
                    if {$mode ne "func" || [lsearch -exact $offset_corners $corner] < 0} {
                        continue
                    }
                    if {$bank eq "none"} {
                        lappend problems "$name: no clock arrival at the registers of $offset"
                        continue
                    }
                    if {![string is double -strict $offset] || ![string is double -strict $early] ||
                        ![string is double -strict $late] || ![string is integer -strict $count]} {
                        lappend problems "$name: the bank clock offset of $bank was not parsed"
                        continue
                    }
                    incr offset_rows
                    set status [expr {abs($offset) > $offset_limit ? "FAIL" : "pass"}]
                    if {$status eq "FAIL"} {
                        lappend problems [format "%s: bank clock offset of %s %+.1f ps, beyond %.0f ps" $name $bank $offset $offset_limit]
                    }
                    lappend offsets [format "%-6s %-3s %-9s %8.1f %8.1f %8.1f %6d  %s" $mode $corner $bank $offset $early $late $count $status]
                }
                skew {
                    lassign $words - side direction low high count
                    if {$low ne "none" && [lsearch -exact $checks [dict get {max setup min hold} $side]] >= 0} {
                        lappend skews [format "%-6s %-3s %-5s %-12s %7.1f %7.1f %4d" $mode $corner $side $direction $low $high $count]
                    }
                }
            }
        }
        if {![dict exists $found parasitics]} {
            lappend problems "$name: no annotation line"
        }
        if {$mode eq "func" && [lsearch -exact $offset_corners $corner] >= 0} {
            if {![string is integer -strict $bank_count] || $bank_count < 1} {
                lappend problems "$name: no bank count"
            } elseif {$offset_rows != $bank_count} {
                lappend problems "$name: bank clock offset for $offset_rows of $bank_count banks"
            }
        }
        foreach check $checks {
            if {![dict exists $found $check]} {
                lappend problems "$name: no $check result"
                lappend rows [list $mode $corner $check - - - unparsed]
                continue
            }
            lassign [dict get $found $check] worst total failing
            if {$worst eq "none"} {
                lappend problems "$name: no constrained $check path"
                lappend rows [list $mode $corner $check - - - "no path"]
            } elseif {![string is double -strict $worst] || ![string is double -strict $total] ||
                      ![string is integer -strict $failing]} {
                lappend problems "$name: the $check result was not parsed"
                lappend rows [list $mode $corner $check - - - unparsed]
            } else {
                set status [expr {$worst < 0 || $failing > 0 ? "FAIL" : "pass"}]
                if {$status eq "FAIL"} {
                    lappend problems "$name: $check WNS $worst ps, $failing failing endpoints"
                }
                lappend rows [list $mode $corner $check $worst $total $failing $status]
            }
        }
    }

    set text {}
    lappend text [format "%-6s %-6s %-6s %10s %12s %8s  %s" mode corner check "WNS (ps)" "TNS (ps)" failing status]
    foreach row $rows {
        lappend text [format "%-6s %-6s %-6s %10s %12s %8s  %s" {*}$row]
    }
    if {[llength $skews] > 0} {
        lappend text ""
        lappend text "Boundary skew, capture minus launch clock arrival on the worst crossing paths (ps)"
        lappend text [format "%-6s %-3s %-5s %-12s %7s %7s %4s" mode cnr side direction least most paths]
        lappend text {*}$skews
    }
    if {[llength $offsets] > 0} {
        lappend text ""
        lappend text [format "Bank clock offset: mean register clock arrival minus the top registers' mean, limit %.0f ps (ps)" $offset_limit]
        lappend text [format "%-6s %-3s %-9s %8s %8s %8s %6s  %s" mode cnr bank offset earliest latest pins status]
        lappend text {*}$offsets
    }
    lappend text ""
    set parasitics [expr {$bare > 0 ? ", no parasitics" : ""}]
    if {[llength $problems] == 0} {
        lappend text "flat_timing: PASS, [llength $rows] checks, [llength $offsets] bank clock offsets$parasitics"
    } else {
        foreach problem $problems {
            lappend text "  $problem"
        }
        lappend text "flat_timing: FAIL, [llength $problems] problems$parasitics"
    }
    set summary $out/summary.txt
    if {[info exists ::env(FLAT_SUMMARY)]} {
        set summary $::env(FLAT_SUMMARY)
    }
    set handle [open $summary w]
    puts $handle [join $text \n]
    close $handle
    puts [join $text \n]
    exit [expr {[llength $problems] > 0}]
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
switch -- [need FLAT_STEP] {
    netlist { write_netlist }
    corner  { time_corner }
    verdict { verdict }
    default { fail "no step $::env(FLAT_STEP)" }
}
