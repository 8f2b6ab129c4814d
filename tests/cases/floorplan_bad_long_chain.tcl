# ==============================================================================
# floorplan_bad_long_chain.tcl   Bank with scan chains 0 and 1 joined
# ==============================================================================
# Makes a bad copy of a placed database. check_floorplan.tcl must fail it on
# the item that the grep names. From the project's root:
#
#   CASE_FROM=build/l1d_bank/3_place.odb CASE_TO=build/constraints/bad_long_chain.odb openroad -exit -no_init -threads 1 tests/cases/floorplan_bad_long_chain.tcl && ! CHECK_DB=build/constraints/bad_long_chain.odb CHECK_SETUP=flow/l1d_bank/setup.tcl openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/constraints/bad_long_chain.log && grep '^FAIL *scan chain length' build/constraints/bad_long_chain.log

read_db $env(CASE_FROM)
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) ||
            ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# First SI after a port, through port and hold buffers
proc first_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set found [first_scan_input [[pin_of $inst out] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# The buffer input that the last flop drives towards a scan_out port
proc last_scan_stage {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [pin_of $inst in]
        if {[is_repeater $inst] && $input ne "NULL"} {
            set source [[$input getNet] getITerms]
            foreach driver $source {
                if {[$driver isOutputSignal] && ![is_repeater [$driver getInst]]} {
                    return $input
                }
            }
            return [last_scan_stage [$input getNet]]
        }
    }
    return NULL
}

# Chain 1's first flop takes chain 0's last stage, and the path to
# scan_out[0] takes what fed chain 1. Chain 0 then runs on through chain 1
# to scan_out[1], about twice the limit of 800 flops.
set chain_start [first_scan_input [[$block findBTerm {scan_in[1]}] getNet]]
set chain_end   [last_scan_stage  [[$block findBTerm {scan_out[0]}] getNet]]
set start_net   [$chain_start getNet]
set end_net     [$chain_end getNet]

$chain_start disconnect
$chain_start connect $end_net
$chain_end disconnect
$chain_end connect $start_net

write_db $env(CASE_TO)
