# Run as: DB=database.odb openroad -no_init -exit scripts/check_scan_inputs.tcl
# The functional constraints cut the paths from the scan_in ports, because in functional mode scan_en is
# held low. That holds only while every load reached from a scan_in port, through buffers and inverters,
# is the SI pin of a scan flop whose SE pin follows scan_en without inversion, or the scan_in pin of a
# slice, whose own netlist passes this check.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL scan inputs: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
puts "scan inputs: read $::env(DB) ([$block getName])"

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

# loads reached from a net through buffers and inverters, as {ITERM inversions}
proc loads_of {net} {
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
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $master] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[string match INV* $master] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $inversions}]]
            } else {
                lappend found [list $iterm $inversions]
            }
        }
    }
    return $found
}

# the port that drives a net through buffers and inverters, as {NAME inversions}, or {} for none
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inversions [expr {1 - $inversions}]
        } elseif {![is_buffer $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set ports 0
set flops 0
set blocks 0
set faults 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
        continue
    }
    incr ports
    set loads [loads_of [$bterm getNet]]
    if {[llength $loads] == 0} {
        puts "FAIL scan inputs: [$bterm getName] reaches no load"
        incr faults
    }
    foreach load $loads {
        lassign $load iterm inversions
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set where "[$bterm getName] to [$inst getName]/$pin ([$master getName])"
        if {[$master isBlock] && [string match "scan_in*" $pin]} {
            incr blocks
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            set enable [source_of [[$inst findITerm SE] getNet]]
            if {$enable ne [list scan_en 0]} {
                puts "FAIL scan inputs: $where has SE from '$enable', not scan_en"
                incr faults
            } else {
                incr flops
            }
        } else {
            puts "FAIL scan inputs: $where is not a scan input"
            incr faults
        }
    }
}

puts "scan inputs: $ports scan_in ports, $flops scan flop SI pins with SE from scan_en, $blocks slice scan_in pins"
if {$ports == 0} {
    puts "FAIL scan inputs: no scan_in ports"
    exit 1
}
if {$faults > 0} {
    puts "FAIL scan inputs: $faults faults"
    exit 1
}
puts "PASS scan inputs"
