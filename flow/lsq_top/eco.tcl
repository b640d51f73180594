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

# port budgets on the extracted tree
# The tree stage's SDC names, for each port budget, the register nearest the mean arrival on the placer's
# wire estimate. Sign-off chooses it on the extracted tree, and its register stood 7.8 ps earlier at FF
# than the stage's, so hold from the north ports read +1.4 ps here and -6.4 ps in sign-off (release-2).
# The design is therefore loaded with its extracted wires ahead of the project's SDC, as the slice's
# views are, and the shared ECO script finds it loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC)

source flow/common/eco.tcl
