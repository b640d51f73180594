# Timing ECO on a routed level, run by flow/LEVEL/eco.tcl with its margins, route passes and congestion
# iterations set. Reads the final database with its extracted wires at both corners, repairs what is
# left in one round, legalizes only the new and resized cells, reroutes their nets and extracts again,
# and writes the database that the final report starts from, in the results folder named by ECO_RESULTS.
source $::env(SCRIPTS_DIR)/load.tcl
# The final SDC already holds the port budgets against the built tree. Reading the project's SDC again
# would try to replace input delays that name a reference pin, which OpenSTA can't do.
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/fastroute.tcl
set ::incremental_routes 1

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, %d slew, %d capacitance" $label \
        [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc clean {} {
    return [expr {[worst_slack -min] >= $::env(ECO_HOLD_MARGIN) && [worst_slack -max] >= $::env(ECO_SETUP_MARGIN)
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# The router's third pass after an ECO of the slice stopped on a scan flop's pin without access points
# (DRT-1231), on a pin that the ECO had not touched: u_queue/g_field[29].hash_q[9]$_DFF_P_/SE in
# slice-run-3 and u_queue/g_field[9].addr_q[9]$_DFF_P_/SE in slice-run-4, and the top's first pass on
# two response crossbar flops' SE pins in turn (top-run-5). Rerouting with only the passes that finished
# left 898 violations (slice-run-4), and freeing the failing pin's cell left 238 where the flow's route
# had left 16 (top-run-5). Every signal wire is then destroyed and the whole design routed again from the
# global router's guides, with the flow's own number of passes.
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets destroyed"
}

proc route {report} {
    set passes $::env(ECO_ROUTE_PASSES)
    for {set attempt 1} {true} {incr attempt} {
        # the router's last pass is numbered from 0
        set arguments [list -output_drc $report -droute_end_iter [expr {$passes - 1}] -verbose 1]
        foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
            if {[info exists ::env($variable)] && $::env($variable) ne ""} {
                lappend arguments $flag $::env($variable)
            }
        }
        # The error names the pin only in the log, so the router's output is kept as a string too.
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt == 2 || ![regexp {DRT-1231\] Pin (\S+) does not have} $output -> pin]} {
            error $message
        }
        puts "eco: route stopped on $pin without access points (DRT-1231), routing every net again"
        destroy_signal_wires
        set passes [expr {$::env(DETAILED_ROUTE_END_ITERATION) + 1}]
    }
    set channel [open $report]
    set violations [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
    puts "eco: the router left $violations violations after $passes passes"
}

# One round: repair on the parasitics read last, legalize, reroute the changed nets and extract again.
proc repair_round {round} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    # edits of the level's own, named by its ECO script
    if {$round == 1 && [info exists ::eco_edits]} {
        $::eco_edits
    }
    repair_design -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

    # Only new and resized cells move. The rest are locked through legalization and released after it.
    # The new cells keep the flow's padding. Without it they stood against their neighbours, and the
    # router found no access point on a pin between them (DRT-1231, slice-run-3).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set_placement_padding -global -left $padding -right $padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # nets of new, resized or moved cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    puts "eco round $round: [dict size $changed] nets of new, resized or moved cells rerouted"
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # An overflowed guide is kept, and the detailed router reports what it can't route. The top's 10,354
    # changed nets kept the router in its maze passes for over 40 minutes at the default 50 congestion
    # iterations (top-run-4).
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
    route $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
    if {[check_antennas]} {
        repair_antennas
        route $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    # The database is written before the extraction, which drops the router's patches. Written after
    # it, the slice lost them on every net: 13,742 M2 minimum-area and 8,598 V1 enclosure faults in
    # sign-off's checks of a route that the router had left clean (slice-run-5).
    source flow/common/wire_ends.tcl
    file mkdir $::env(ECO_RESULTS)
    write_db $::env(ECO_RESULTS)/6_1_fill.odb

    # The repairs timed their new nets without wires, so every net is extracted again.
    set spef $::env(REPORTS_DIR)/eco_$round.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef
    report_slack "after round $round"
}

define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/6_final.spef
report_slack before
# A database that already meets both margins is passed on as it is, with its fill and routing.
if {[clean] && ![info exists ::eco_edits]} {
    puts "eco: nothing to repair"
    source flow/common/wire_ends.tcl
    file mkdir $::env(ECO_RESULTS)
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
} else {
    # A further round, where the level allows one, repairs what the reroute of the first left, such as
    # the slew of nets that a full reroute after DRT-1231 made longer (10 pins at the top, top-run-5).
    set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1 && [clean]} {
            break
        }
        repair_round $round
    }
}
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
