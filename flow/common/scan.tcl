proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replaces every DFFHQN flop by the SDFH flop of the same size and threshold, with its scan enable on the
# named port. Both have only an inverted output, so the function is kept. Flops whose names match a
# pattern in skip stay as they are.
proc swap_scan_flops {enable_port {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set flops {}
    foreach inst [$block getInsts] {
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$inst getName]]} {
                set skipped 1
            }
        }
        if {!$skipped && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
            lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
        }
    }
    foreach flop $flops {
        lassign $flop inst scan_name
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
    }
    puts "scan: [llength $flops] flops swapped for scan flops"
}

# Removes the tie cell that drove a scan_out port in the RTL, with any buffers between it and the port,
# once the port has been taken off the net. A buffer left behind would keep driving a net named after
# the port, and the written netlist would then give the port two drivers.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        set next NULL
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Puts a buffer between a scan port and the chain, unless the port already has one of its own. The flow
# buffers the ports before global placement, and the chains are stitched after it, so a port that the
# RTL left open or tied would otherwise drive or be driven by a flop across the block. The port keeps a
# net of its own name, so that the written netlist needs no assignment.
proc buffer_scan_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set inner [$bterm getNet]
    set iterms [$inner getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return
    }
    regsub -all {[][]} $name _ base
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "${base}buffer"]
    if {[$inner getName] eq $name} {
        $inner rename "${base}chain"
    }
    if {[$block findNet $name] ne "NULL"} {
        error "scan: net $name is taken, so port $name can't get a buffer"
    }
    set outer [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $outer
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }

    # beside the pin, inside the core; the detailed placer moves it onto a row
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Returns the clock gate's output net that clocks the flop, or an empty string for a flop on the free
# clock.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$net getName]
        }
    }
    return ""
}

# Stitches the given scan flops into chains first to first + count - 1, by location. The flops are cut
# into bands of equal count from the south, one band a chain. Each chain runs west along the lower half
# of its band and back east along the upper half, so it starts and ends near the east edge.
# The flops behind one clock gate are sorted at their gate's centroid, so that they follow each other in
# one chain. Their tree is built apart from the free clock's, and a chain that crossed between the two
# at every step would need a hold buffer at most of its steps.
proc stitch_scan_chains {flop_names first count} {
    set block [ord::get_db_block]
    set flops {}
    set sums {}
    foreach name $flop_names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set group [clock_group $inst]
        lappend flops [list $inst $x $y $group]
        if {$group ne ""} {
            dict lappend sums $group [list $x $y]
        }
    }
    set centroids {}
    dict for {group points} $sums {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set centroids $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y group
        if {$group eq ""} {
            lappend keyed [list $inst $x $y $group $x]
        } else {
            lappend keyed [list $inst {*}[dict get $centroids $group] $group $x]
        }
    }

    # lsort is stable, so each later sort keeps a gate's flops together and in order of x
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set total [llength $keyed]
    puts "scan: [dict size $centroids] clock gate groups among $total flops"
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 1 [lrange $band $half end]]
        set port [expr {$first + $chain}]
        set previous [port_net "scan_in\[$port\]"]
        foreach flop [concat $west $east] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        set out [$block findBTerm "scan_out\[$port\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        remove_dead_driver $tied
        buffer_scan_port "scan_in\[$port\]"
        buffer_scan_port "scan_out\[$port\]"
        puts "scan: chain $port holds [llength $band] flops"
    }
}
