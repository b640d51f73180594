proc clock_root {net} {
    while {true} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# memory clocks on the register tree
if {[info exists ::macro_clock_pins]} {
    set block [ord::get_db_block]
    set leaves {}
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {![dict exists $roots [$net getName]]} {
                dict set roots [$net getName] [clock_root $net]
            }
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net [dict get $roots [$net getName]]]
        }
    }
    foreach pin $::macro_clock_pins {
        lassign $pin inst_name pin_name root
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set nearest NULL
        set best 1e12
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y leaf_net leaf_root
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$leaf_root eq $root && $distance < $best} {
                set best $distance
                set nearest $leaf_net
            }
        }
        if {$nearest eq "NULL"} {
            error "no register leaf of $root for $inst_name/$pin_name"
        }
        $iterm connect $nearest
    }
    puts "clock: [llength $::macro_clock_pins] macro clock pins hung on register leaves"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
