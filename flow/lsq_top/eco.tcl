# last fixes on the routed top level
# With design and timing repaired at global routing, the stage has tens of cells to change, and its
# reroute gets as many passes as the slice's, so that it ends clean. Before that repair, one round
# changed 10,354 nets and its incremental global route did not end (top-run-4).
# Hold is repaired to 8 ps against the slices' timing models, because flat timing, which reads the
# slices' own netlists, found slice-to-spine paths 4 to 7 ps shorter than the models give (flat-route-3).
# Setup is repaired to 3 ps, as in the slice, for the ingress paths from the ports that end within a few
# ps of the limit at global routing (top-trial-4).
set ::env(ECO_HOLD_MARGIN) 8
set ::env(ECO_SETUP_MARGIN) 3
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 30

# strong drivers for the spine's broadcasts
# A register's inverter that drives one bit to all four slices stands at one end of some 200 um of wire
# (59 fF). The global router's estimate read those nets within the slew limit, so the repair at global
# routing and the ECO's own repair_design, which judges its fixes on that estimate, left them at up to
# 367 ps on the extracted wires (15 pins, top-run-6). Each driver over 300 ps on the extracted wires is
# replaced by an LVT inverter or buffer of at least twice its drive. A second round in the same session
# stopped in repair_design on a net whose global route no longer reached its pins (RSZ-0074, top-run-6).
proc strengthen_slow_drivers {} {
    set sizes {INV {4 5 6 8 11 13} BUF {4 5 6f 8 10 12 16f 24}}
    set changed 0
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 300.0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(INV|BUF)x(\d+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
            puts "eco: [get_full_name $pin] ($master) at [format %.1f $slew] ps is not an inverter or buffer, left to repair_design"
            continue
        }
        foreach size [dict get $sizes $function] {
            if {[string trimright $size f] >= 2 * $drive} {
                break
            }
        }
        set stronger ${function}x${size}_ASAP7_75t_L
        replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
        puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, $master replaced by $stronger"
        incr changed
    }
    puts "eco: $changed slow drivers replaced"
}
set ::eco_edits strengthen_slow_drivers

source flow/common/eco.tcl

# last router violations
# The reroute left 2 violations on M3 where signal wires pass the spine's VSS via stacks, one of them a
# short (top-run-6). The signal nets that the router's report names lose their wires and are routed
# again within their guides, and the database is written again.
proc reroute_violating_nets {report} {
    if {![file exists $report]} {
        puts "eco: no reroute report, so no violations to route again"
        return
    }
    set block [ord::get_db_block]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    puts "eco: [dict size $nets] nets named by the router's last violations: [dict keys $nets]"
    if {[dict size $nets] == 0} {
        return
    }
    remove_fillers
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route $::env(REPORTS_DIR)/eco_route_drc_last.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    source flow/common/wire_ends.tcl
    write_db $::env(ECO_RESULTS)/6_1_fill.odb
}
reroute_violating_nets $::env(REPORTS_DIR)/eco_route_drc_1.rpt
