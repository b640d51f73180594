# counter ECO on release 1.1's routed top
# The patched netlist's cones of the changed registers (eco/cone.tcl) are brought into the routed
# database inside the first round of the shared ECO script, so that its repair, legalization of the new
# cells alone, reroute of their nets and extraction serve this change too.
set ::env(ECO_HOLD_MARGIN) 8
set ::env(ECO_SETUP_MARGIN) 3
set ::env(ECO_ROUTE_PASSES) 10
set ::env(ECO_CONGESTION_ITERATIONS) 30
set ::env(ECO_ROUNDS) 3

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

source $::env(ECO_CONE)
set ::eco_report [open $::env(REPORTS_DIR)/eco_counters.txt w]

proc note {text} {
    puts "eco: $text"
    puts $::eco_report $text
    flush $::eco_report
}

proc register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# a cell's function, its master's name without drive and threshold
proc function {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master {} name
    return $name
}

# The flow buffered every input port, and a hold buffer may stand before the port buffer, so the net
# that the logic reads is the one after the last buffer of the port's own chain.
proc port_logic_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    while {true} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

proc eco_name {name} {
    regsub {([^/]*)$} $name {counters_\1} new
    return $new
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] [eco_name "[$inst getName]_$pin"]]
    }
    return [$iterm getNet]
}

# every instance by its function and input nets, to reuse a gate that computes the same signal
proc gate_index {} {
    set index {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [register $inst] || [$master getType] ne "CORE"} {
            continue
        }
        set inputs {}
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {$outputs == 1 && [llength $inputs] > 0} {
            dict set index [list [function [$master getName]] {*}$inputs] $inst
        }
    }
    return $index
}

proc import_cone {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set added {}
    set reused 0

    # Yosys ends a register's name with its cell type, so a register whose reset value changed comes
    # back under a new name and is renamed.
    set by_base {}
    foreach inst [$block getInsts] {
        if {[register $inst] && [regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> base]} {
            dict set by_base $base $inst
        }
    }

    # new registers as scan flops, and the nets of every register's output
    set mapped {}
    foreach entry $::cone_registers {
        lassign $entry name master pins outside
        set inst [$block findInst $name]
        if {$inst eq "NULL" && [regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base] && [dict exists $by_base $base]} {
            set inst [dict get $by_base $base]
            note "register renamed: [$inst getName] to $name"
            $inst rename $name
        }
        if {$inst eq "NULL"} {
            if {[llength $outside] > 0} {
                error "cone: new register $name also drives [join $outside], outside the changed cones"
            }
            regsub {^DFFHQNx} $master SDFHx scan_master
            if {[$db findMaster $scan_master] eq "NULL"} {
                error "cone: no master $scan_master for $name"
            }
            set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
            lappend added $inst
            note "register added: $name ($scan_master)"
        }
        dict set mapped [dict get $pins QN] [output_net $inst QN]
    }

    # leaves
    foreach entry $::cone_leaves {
        lassign $entry net source
        switch [lindex $source 0] {
            port {
                dict set mapped $net [port_logic_net [lindex $source 1]]
            }
            register {
                lassign $source -> name pin
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "cone: leaf register $name is not in the database"
                }
                dict set mapped $net [output_net $inst $pin]
            }
        }
    }

    # gates in order from the leaves
    # A buffer of the patched netlist is left out, since repair buffers the nets again. A gate whose
    # function and input nets equal those of a cell in the database is that cell.
    set index [gate_index]
    set pending $::cone_gates
    while {[llength $pending] > 0} {
        set waiting {}
        foreach entry $pending {
            lassign $entry name master pins
            set ready 1
            set inputs {}
            set output {}
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                error "cone: no master $master for $name"
            }
            foreach {pin net} $pins {
                set mterm [$cell findMTerm $pin]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    set output [list $pin $net]
                } elseif {[dict exists $mapped $net]} {
                    lappend inputs $pin [[dict get $mapped $net] getName]
                } else {
                    set ready 0
                }
            }
            if {!$ready} {
                lappend waiting $entry
                continue
            }
            lassign $output out_pin out_net
            set key [list [function $master] {*}$inputs]
            if {[regexp {^(BUF|HB)} $master]} {
                dict set mapped $out_net [dict get $mapped [dict get $pins A]]
            } elseif {[dict exists $index $key]} {
                set existing [dict get $index $key]
                dict set mapped $out_net [[$existing findITerm $out_pin] getNet]
                incr reused
            } else {
                set inst [odb::dbInst_create $block $cell [eco_name $name]]
                foreach {pin net} $inputs {
                    [$inst findITerm $pin] connect [$block findNet $net]
                }
                set net [odb::dbNet_create $block [eco_name $out_net]]
                [$inst findITerm $out_pin] connect $net
                dict set mapped $out_net $net
                dict set index $key $inst
                lappend added $inst
            }
        }
        if {[llength $waiting] == [llength $pending]} {
            error "cone: [llength $waiting] gates wait for inputs that no leaf or gate gives"
        }
        set pending $waiting
    }

    # D pins of the changed registers
    set old_nets {}
    foreach entry $::cone_registers {
        lassign $entry name master pins
        set inst [$block findInst $name]
        set d [$inst findITerm D]
        set new [dict get $mapped [dict get $pins D]]
        if {[$d getNet] ne "NULL" && [[$d getNet] getName] eq [$new getName]} {
            continue
        }
        if {[$d getNet] ne "NULL"} {
            lappend old_nets [$d getNet]
        }
        $d disconnect
        $d connect $new
    }
    note "[llength $added] cells added, $reused gates of the database reused, [llength $old_nets] register inputs reconnected"
    return [list $added $old_nets]
}

# Removes the cells that drive nothing any more, from the old inputs of the changed registers back
# through their cones, and then their input nets. Only cells that lost their last load in this ECO are
# removed. The clock tree's load cells drive nothing by design and stay where they are.
proc sweep_dead {old_nets} {
    set block [ord::get_db_block]
    set removed {}
    set queue [lmap net $old_nets {$net getName}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [register $driver] || [$driver isDoNotTouch]} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
                    set used 1
                }
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$used} {
            continue
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        lappend queue {*}$inputs
    }
    foreach name $removed {
        puts $::eco_report "removed: $name"
    }
    note "[llength $removed] cells removed that drive nothing"
    return $removed
}

# placement
# Each new cell starts at the centre of the cells it connects to, which puts the counters' and the read
# multiplexer's cells by the AXI registers in the south of the spine and each port's accepted flag by
# its port buffer in the north. The new cells are then legalized with every other cell locked, off the
# monitor keep-out, which is blocked in the database, and off the columns of the spine's strap via
# stacks, where a pin below a stack was left with a short to VSS in release 1.0.
proc neighbours_centre {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock] || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc strap_columns {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slice [[ord::get_db] findMaster lsq_slice]
    set west [$slice getWidth]
    set east [expr {[[$block getDieArea] xMax] - [$slice getWidth]}]
    set columns {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDX] < [$wire getDY]
                        && [$wire xMin] > $west && [$wire xMax] < $east} {
                    lappend columns [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    set clearance [expr {round(0.3 * $dbu)}]
    set blockages {}
    foreach column $columns {
        lassign $column x1 x2
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $clearance}] 0 [expr {$x2 + $clearance}] [[$block getDieArea] yMax]]
    }
    return $blockages
}

proc place_new {added} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            dict set placed [$inst getName] 1
        }
    }
    set waiting $added
    for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
        set next {}
        foreach inst $waiting {
            set centre [neighbours_centre $inst $placed]
            if {$centre eq ""} {
                lappend next $inst
                continue
            }
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
        set waiting $next
    }
    if {[llength $waiting] > 0} {
        error "eco: [llength $waiting] new cells connect to no placed cell"
    }

    set blockages [strap_columns]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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
    note "[llength $added] new cells placed beside [llength $blockages] strap columns kept free"
}

# clock and scan enable of the new flops
# Each new flop joins the leaf net of the nearest flop that clocks its own module's registers from the
# free clock, six at most on one leaf, and takes that flop's scan enable net.
proc nearest {point candidates} {
    lassign $point x y
    set best {}
    set distance {}
    foreach candidate $candidates {
        lassign [$candidate getLocation] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance eq "" || $d < $distance} {
            set best $candidate
            set distance $d
        }
    }
    return $best
}

proc clock_new_flops {flops references} {
    set block [ord::get_db_block]
    set candidates {}
    dict for {pattern reference} $references {
        dict set candidates $pattern {}
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $flops $inst] >= 0} {
            continue
        }
        dict for {pattern reference} $references {
            if {[register $inst] && [string match $reference [$inst getName]]} {
                dict lappend candidates $pattern $inst
            }
        }
    }
    set added_loads {}
    foreach flop $flops {
        set name [$flop getName]
        set free {}
        dict for {pattern reference} $references {
            if {[string match $pattern $name]} {
                foreach inst [dict get $candidates $pattern] {
                    set clock [[$inst findITerm CLK] getNet]
                    if {![dict exists $added_loads [$clock getName]] || [dict get $added_loads [$clock getName]] < 6} {
                        lappend free $inst
                    }
                }
                break
            }
        }
        if {[llength $free] == 0} {
            error "eco: no clock leaf for $name"
        }
        set reference [nearest [$flop getLocation] $free]
        set clock [[$reference findITerm CLK] getNet]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect [[$reference findITerm SE] getNet]
        dict incr added_loads [$clock getName]
        puts $::eco_report "clock: $name on [$clock getName] beside [$reference getName]"
    }
}

# scan
# The new flops of each module are appended to the core-domain chain whose last stage lies nearest to
# them, in order of distance from it, so that no chain changes clock. Chains 32 to 37 are the spine's
# core-domain chains (flow/lsq_top/scan_stitch.tcl).
proc chain_tail {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set sink $bterm
    while {true} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: scan_out\[$chain\] is not driven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set sink [$inst findITerm A]
            set net [$sink getNet]
            continue
        }
        return [list $inst $net $sink]
    }
}

proc stitch_new_flops {flops chains} {
    set groups {}
    foreach flop $flops {
        regsub {/[^/]*$} [$flop getName] {} module
        dict lappend groups $module $flop
    }
    dict for {module members} $groups {
        set tails {}
        foreach chain $chains {
            lassign [chain_tail $chain] last
            lappend tails $last
        }
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set last [nearest $centre $tails]
        set chain [lindex $chains [lsearch -exact $tails $last]]
        lassign [chain_tail $chain] last net sink

        # nearest first from the chain's last stage
        set order {}
        set remaining $members
        set from $last
        while {[llength $remaining] > 0} {
            set next [nearest [$from getLocation] $remaining]
            lappend order $next
            set remaining [lsearch -all -inline -not -exact $remaining $next]
            set from $next
        }
        set previous $net
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
        }
        $sink disconnect
        $sink connect $previous
        note "scan: [llength $order] flops of $module appended to chain $chain after [$last getName]"
    }
}

# the edit of the shared ECO script's first round
proc import_counters {} {
    lassign [import_cone] added old_nets
    set removed [sweep_dead $old_nets]
    place_new $added

    set flops [lmap inst $added {expr {[register $inst] ? $inst : [continue]}}]
    clock_new_flops $flops {
        u_spine/g_port*.u_ingress/* u_spine/g_port*.u_ingress/req_ready*
        u_spine/u_counters/* u_spine/u_counters/*
    }
    stitch_new_flops $flops {32 33 34 35 36 37}

    # wires of every net whose pins changed, so that the round routes them again
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    note "added: [llength $added] cells, [llength $flops] of them flops; removed: [llength $removed] cells"
    foreach inst $added {
        puts $::eco_report "added: [$inst getName] [[$inst getMaster] getName]"
    }
    flush $::eco_report
}
set ::eco_edits import_counters

# A pin without access points (DRT-1231) stopped the router on a scan enable pin of an ingress entry
# that the ECO had not touched (eco-trial-1), and the shared script then routes every net again. With
# the wires of that cell's own nets destroyed, the next route stopped on the same pin (eco-trial-2),
# since the wires of its neighbours' nets, routed after it in the flow, cover every access point. The
# wires of every net of the cells within 2 um of the failing cell are destroyed instead, and the route
# runs again, up to three times. The shared script captures the router's output, so the capture is
# ended to read the pin and started again for the shared script.
rename detailed_route stock_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    set reach [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    for {set attempt 1} {true} {incr attempt} {
        if {![catch {stock_detailed_route {*}$args} message]} {
            return
        }
        if {$attempt > 3 || [catch {utl::teeStringEnd} output]} {
            error $message
        }
        utl::teeStringBegin
        if {![regexp {DRT-1231\] Pin (\S+) does not have} $output -> pin]} {
            error $message
        }
        set failing [$block findInst [regsub {/[^/]*$} $pin {}]]
        if {$failing eq "NULL"} {
            error $message
        }
        set box [$failing getBBox]
        set nets {}
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
                    || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        set destroyed 0
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        note "route stopped on $pin without access points (DRT-1231), $destroyed nets of the cells around it routed again"
    }
}

source flow/common/eco.tcl
close $::eco_report
