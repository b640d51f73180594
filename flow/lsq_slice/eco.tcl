# last fixes on the routed slice
# Hold is repaired with the flow's margin, since the slice's paths lose up to 6 ps in flat timing. Setup
# gets 3 ps, because sign-off read the arrival stage 0.07 ps short where the stage had left -0.1 ps
# (slice-run-5). A second round repairs on the wires extracted after the first, which read setup 0.5 ps
# short after a first round that had repaired to 3 ps on the router's estimate (slice-run-8).
set ::env(ECO_HOLD_MARGIN) 6
set ::env(ECO_SETUP_MARGIN) 3
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 50
set ::env(ECO_ROUNDS) 2

# memory clock buffers
# Each memory's clock pins hang on the nearest register leaf after the tree (flow/common/post_cts.tcl).
# The store data register file's two pins added 50 fF to a leaf of 12 flops, whose clock slew came to
# 97 ps at TT against the specification's 60 ps (slice-run-5). Each memory's pins get a buffer of their
# own, a copy of the leaf's buffer driven from the same net, so that they keep the leaf's depth.
proc split_memory_clocks {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        set leaf_net [[lindex $pins 0] getNet]
        set leaf_buffer NULL
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_buffer [$iterm getInst]
            }
        }
        if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
            error "eco: the clock of [$inst getName] comes from no leaf buffer"
        }
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$added]
        set net [odb::dbNet_create $block memory_clock_net_$added]
        $net setSigType CLOCK
        # beside the leaf's buffer, out of the channels between the memories, whose short rows hang on
        # their rails alone: placed at a memory's pins, one of these buffers saw 12.1 mV of VSS drop
        # (slice-run-6)
        $buffer setLocation {*}[$leaf_buffer getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        # the leaf's old wire still runs to the memory's pins
        if {[$leaf_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$leaf_net getWire]
        }
        incr added
    }
    puts "eco: $added memory clock buffers"
}
set ::eco_edits split_memory_clocks

source flow/common/eco.tcl
