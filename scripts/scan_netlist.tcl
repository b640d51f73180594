# Run as: DB=database.odb OUT=folder openroad -no_init -exit scripts/scan_netlist.tcl
# Writes OUT/DESIGN.v and OUT/DESIGN_chains.txt, one line a chain: scan_in index, flops, inversions
# modulo 2 and the scan_out index that the chain reaches (-1 for none). At the top, SLICE_CHAINS names the
# slice's chain table, which is followed through each slice instance.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL scan netlist: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
file mkdir $::env(OUT)
write_verilog $::env(OUT)/$design.v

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

# chains
set table {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
foreach port [lsort -dictionary $ports] {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set inversions 0
    set end -1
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
            incr flops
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
            incr flops $inner_flops
            set inversions [expr {($inversions + $inner_inversions) % 2}]
            set net [[[$object getInst] findITerm "scan_out\[$inner_end\]"] getNet]
        }
    }
    lappend table "$chain $flops $inversions $end"
}
set channel [open $::env(OUT)/${design}_chains.txt w]
puts $channel [join $table "\n"]
close $channel
puts "scan netlist: $design, [llength $table] chains, [join $table {; }]"
if {[llength $table] == 0} {
    puts "FAIL scan netlist: $design has no scan_in port"
    exit 1
}
