# chain table of the slice, when SLICE_CHAINS names one
set slice_chains {}
if {[info exists ::env(SLICE_CHAINS)]} {
    set channel [open $::env(SLICE_CHAINS)]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line chain flops inversions end
        dict set slice_chains $chain [list $flops $inversions $end]
    }
    close $channel
}

# Returns the next stage reached from net through buffers and inverters: {flop INST inversions},
# {block ITERM inversions}, {port NAME inversions} or an empty list.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item current inversions
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
                lappend found [list block $iterm $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[string match INV* $master] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $inversions}]]
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan path from [$net getName] forks to [llength $found] stages"
    }
    return [lindex $found 0]
}

# scan_in ports of the block in chain order
proc scan_in_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match "scan_in*" [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    return [lsort -dictionary $ports]
}

# Follows a chain from its scan_in port through this level's flops and the slices' chains. Returns the
# flops passed, the inversions modulo 2 at the end, the scan_out index reached (-1 for none) and, for each
# flop of this level, its position, the inversions from scan_in to its SI pin and its name.
proc follow_chain {block port} {
    global slice_chains
    set net [[$block findBTerm $port] getNet]
    set position 0
    set inversions 0
    set end -1
    set flops {}
    set visited {}
    while {$end < 0} {
        set stage [next_stage $net]
        if {[llength $stage] == 0 || [dict exists $visited [lindex $stage 1]]} {
            break
        }
        dict set visited [lindex $stage 1] 1
        lassign $stage kind object parity
        set inversions [expr {($inversions + $parity) % 2}]
        if {$kind eq "port"} {
            regexp {\[(\d+)\]} $object -> end
        } elseif {$kind eq "flop"} {
            lappend flops [list $position $inversions [string map {\\ {}} [$object getName]]]
            incr position
            set inversions [expr {1 - $inversions}]
            set net [[$object findITerm QN] getNet]
        } else {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            if {![dict exists $slice_chains $inner]} {
                error "no chain table for [[$object getInst] getName] (SLICE_CHAINS)"
            }
            lassign [dict get $slice_chains $inner] inner_flops inner_inversions inner_end
            if {$inner_end < 0} {
                break
            }
            incr position $inner_flops
            set inversions [expr {($inversions + $inner_inversions) % 2}]
            set net [[[$object getInst] findITerm "scan_out\[$inner_end\]"] getNet]
        }
    }
    return [list $position $inversions $end $flops]
}
