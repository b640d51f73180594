# metal-only trial change from spare cells
# On a copy of a routed level, the output port SPARE_TRIAL_OUTPUT is held low while the input port
# SPARE_TRIAL_HOLD is high, with an inverter and a NOR gate of the spare group nearest to the port's
# output buffer. No cell is added, removed or moved, so that only metal and vias change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/common/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# A port's buffer stands between the port and the logic, so the change joins at the buffer's logic side.
proc logic_side {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        error "no port buffer on $port"
    }
    return $buffer
}

# nets of the change
set output_buffer [logic_side $::env(SPARE_TRIAL_OUTPUT)]
set output_input [$output_buffer findITerm A]
set valid_net [$output_input getNet]
set hold_net [[$block findBTerm $::env(SPARE_TRIAL_HOLD)] getNet]
foreach iterm [$hold_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set hold_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
puts "spare trial: $::env(SPARE_TRIAL_OUTPUT) from [$valid_net getName] through [$output_buffer getName], held by [$hold_net getName]"

# nearest group with a free inverter and NOR gate
lassign [$output_buffer getLocation] buffer_x buffer_y
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_invx1_0$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "no spare group"
}
set inverter [$block findInst ${best}_invx1_0]
set nor [$block findInst ${best}_nor2x1_0]
puts [format "spare trial: group %s, %.1f um from the port buffer" $best [expr {double($best_distance) / $dbu}]]

global_route -start_incremental

# connections
# The spares leave their tie nets, and the buffer takes the gated value on a net of its own.
set touched [list $valid_net $hold_net]
foreach inst [list $inverter $nor] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            $net setDoNotTouch 0
            $iterm disconnect
            lappend touched $net
        }
    }
}
set inverted [odb::dbNet_create $block spare_trial_inverted]
set gated [odb::dbNet_create $block spare_trial_gated]
[$inverter findITerm A] connect $valid_net
[$inverter findITerm Y] connect $inverted
[$nor findITerm A] connect $inverted
[$nor findITerm B] connect $hold_net
[$nor findITerm Y] connect $gated
$output_input disconnect
$output_input connect $gated
lappend touched $inverted $gated
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [list $inverter $nor] {
    $inst setDoNotTouch 1
}
foreach net $touched {
    if {[string match spare_g* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare trial: [llength [lsort -unique $touched]] nets rerouted"

# The fill stays, since it is part of the base layers, and the router works around it.
global_route -end_incremental -allow_congestion
set report $::env(REPORTS_DIR)/spare_trial_drc.rpt
detailed_route -output_drc $report -droute_end_iter 9 -verbose 1
set channel [open $report]
set violations [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
puts "spare trial: the router left $violations violations"

source flow/common/wire_ends.tcl
file mkdir $::env(SPARE_TRIAL_RESULTS)
set channel [open $::env(SPARE_TRIAL_RESULTS)/spares_used.txt w]
puts $channel [join [list [$inverter getName] [$nor getName]] "\n"]
close $channel
write_db $::env(SPARE_TRIAL_RESULTS)/spare_trial.odb
write_verilog $::env(SPARE_TRIAL_RESULTS)/spare_trial.v
puts "spare trial: [expr {[clock seconds] - $started}] s"
