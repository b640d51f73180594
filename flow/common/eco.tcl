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
# two response crossbar flops' SE pins in turn (top-run-5), and on an L2 arbiter flop's SE pin in
# release-8. Rerouting with only the passes that finished left 898 violations (slice-run-4), and freeing
# the failing pin's cell left 238 where the flow's route had left 16 (top-run-5). Destroying every signal
# wire and routing the whole top again from the guides left 82 violations after 13 passes in the spine's
# centre, where the flow's own route had left none (release-8). The wires of the failing pin's net are
# therefore destroyed and the same passes run again, for up to three pins in turn; only then is every
# signal wire destroyed and the whole level routed again with the flow's own number of passes.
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

# The router names the pin as the database does, with its cell's full name before the last '/'.
proc destroy_pin_net_wires {pin} {
    set block [ord::get_db_block]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        return 0
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [$net getName] destroyed"
    return 1
}

proc route {report} {
    set passes $::env(ECO_ROUTE_PASSES)
    set pins {}
    set whole 0
    while {true} {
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
        if {$whole || ![regexp {DRT-1231\] Pin (\S+) does not have} $output -> pin]} {
            error $message
        }
        if {[llength $pins] < 3 && [lsearch -exact $pins $pin] < 0 && [destroy_pin_net_wires $pin]} {
            puts "eco: route stopped on $pin without access points (DRT-1231), routing its net again"
            lappend pins $pin
            continue
        }
        puts "eco: route stopped on $pin without access points (DRT-1231), routing every net again"
        destroy_signal_wires
        set passes [expr {$::env(DETAILED_ROUTE_END_ITERATION) + 1}]
        set whole 1
    }
    set channel [open $report]
    set violations [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
    puts "eco: the router left $violations violations after $passes passes"
}

# cells under the supply via stacks
# The top's spine rails are joined straight to its M7 straps, and each stack's pads close M3 to M6 over a
# rail. A pin that lies under a stack can be left with only access paths that touch a pad: the flow's
# router left a short and a spacing fault there on M3 after every pass (top-run-6, release-3), and
# rerouting the nets alone did not clear them. Each cell of a signal net that such a fault names, with a
# pin within 0.3 um of it, is moved clear of the strap pair's stacks. A hard blockage over the stacks
# keeps the legalizer's new site off them, and is removed again after legalization.
proc supply_markers {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set supply 0
        set signals {}
        foreach source $sources {
            if {[regexp {^net:(VDD|VSS)$} $source]} {
                set supply 1
            } elseif {[regexp {^net:(.+)$} $source -> name]} {
                lappend signals $name
            }
        }
        if {$supply && [llength $signals] > 0} {
            lappend markers [list $signals [list $x0 $y0 $x1 $y1]]
        }
    }
    return $markers
}

proc near_box {box x0 y0 x1 y1 distance} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set d [expr {round($distance * $dbu)}]
    return [expr {[$box xMax] >= round($x0 * $dbu) - $d && [$box xMin] <= round($x1 * $dbu) + $d
        && [$box yMax] >= round($y0 * $dbu) - $d && [$box yMin] <= round($y1 * $dbu) + $d}]
}

proc block_supply_stacks {markers} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set blockages {}
    set moved {}
    foreach marker $markers {
        lassign $marker signals box
        lassign $box x0 y0 x1 y1
        set cells {}
        foreach name $signals {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![near_box [$iterm getBBox] $x0 $y0 $x1 $y1 0.3]} {
                    continue
                }
                lappend cells $inst
            }
        }
        if {[llength $cells] == 0} {
            puts "eco: no movable cell at the supply fault of [join $signals], ($x0, $y0)"
            continue
        }

        # the strap pair's stacks next to the fault, whose vias are under a micron wide
        set left {}
        set right {}
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] && [$wire getDX] < $dbu && [near_box $wire $x0 $y0 $x1 $y1 0.8]} {
                        if {$left eq "" || [$wire xMin] < $left} {
                            set left [$wire xMin]
                        }
                        if {$right eq "" || [$wire xMax] > $right} {
                            set right [$wire xMax]
                        }
                    }
                }
            }
        }
        if {$left eq ""} {
            puts "eco: no supply via at the fault of [join $signals], ($x0, $y0)"
            continue
        }
        # Ten rows either side, so that the nearest free site lies beside the stacks, not above them.
        set reach [expr {10 * $row_height}]
        set bottom [expr {min(round($y0 * $dbu), [lindex [lsort -integer [lmap inst $cells {[$inst getBBox] yMin}]] 0]) - $reach}]
        set top [expr {max(round($y1 * $dbu), [lindex [lsort -integer -decreasing [lmap inst $cells {[$inst getBBox] yMax}]] 0]) + $reach}]
        set margin [expr {round(0.1 * $dbu)}]
        set blockage [odb::dbBlockage_create $block [expr {$left - $margin}] $bottom [expr {$right + $margin}] $top]
        lappend blockages $blockage
        foreach inst $cells {
            puts "eco: [$inst getName] moved off the supply stacks at x [format %.3f [expr {$left / double($dbu)}]] to [format %.3f [expr {$right / double($dbu)}]] um, for [join $signals]"
            dict set moved [$inst getName] $inst
        }
    }
    return [list $blockages [dict values $moved]]
}

# One round: repair on the parasitics read last, legalize, reroute the changed nets and extract again.
proc repair_round {round markers repair} {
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
    if {$repair} {
        repair_design -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }

    # Only new and resized cells move, and those at supply faults. The rest are locked through
    # legalization and released after it. The new cells keep the flow's padding. Without it they stood
    # against their neighbours, and the router found no access point on a pin between them (DRT-1231,
    # slice-run-3).
    lassign [block_supply_stacks $markers] blockages movers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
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
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $movers {
        set box [$inst getBBox]
        puts [format "eco: %s now at (%.3f, %.3f) um" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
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
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [supply_markers $report]
puts "eco: [llength $markers] supply faults in [file tail $report]"
# A database that already meets both margins is passed on as it is, with its fill and routing.
if {[clean] && ![info exists ::eco_edits] && [llength $markers] == 0} {
    puts "eco: nothing to repair"
    source flow/common/wire_ends.tcl
    file mkdir $::env(ECO_RESULTS)
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
} else {
    # A further round, where the level allows one, repairs what the reroute of the first left, such as
    # the slew of nets that a full reroute after DRT-1231 made longer (10 pins at the top, top-run-5).
    # Supply faults that a round's reroute leaves get one more round, which only moves their cells and
    # routes again.
    set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set repair [expr {$round == 1 || ($round <= $rounds && ![clean])}]
        if {$round > 1} {
            set markers [supply_markers $report]
            puts "eco: [llength $markers] supply faults in [file tail $report]"
            if {!$repair && [llength $markers] == 0} {
                break
            }
        }
        repair_round $round $markers $repair
        set report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
    }
}
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
