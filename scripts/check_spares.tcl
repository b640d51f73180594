# distance limits from a logic cell to its nearest group, the specification's figures (section "Spare cells")
set slice_worst_um 50.0
set slice_p95_um 22.0
set top_worst_um 40.0
set top_p95_um 22.0

set failed 0
set passed 0

proc check {name ok detail} {
    global failed passed
    if {$ok} {
        puts "PASS spares: $name: $detail"
        incr passed
    } else {
        puts "FAIL spares: $name: $detail"
        incr failed
    }
}

proc finish {} {
    global failed passed
    puts "spares: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc centre {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc grown {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    return [expr {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2}]
}

proc examples {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? {, ...} : {}}])"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_driver {iterm} {
    return [expr {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}}]
}

proc nearest {x y centres xs} {
    set below [lsearch -sorted -real -bisect $xs $x]
    set best 1e9
    for {set i [expr {$below + 1}]} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        if {$cx - $x >= $best} {
            break
        }
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    for {set i $below} {$i >= 0} {incr i -1} {
        lassign [lindex $centres $i] cx cy
        if {$x - $cx >= $best} {
            break
        }
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    return $best
}

# database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    check database 0 "none at DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}]"
    finish
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
if {$design eq "lsq_slice"} {
    set worst_limit $slice_worst_um
    set p95_limit $slice_p95_um
} elseif {$design eq "lsq_top"} {
    set worst_limit $top_worst_um
    set p95_limit $top_p95_um
} else {
    check database 0 "block $design of $::env(DB) is neither lsq_slice nor lsq_top"
    finish
}
puts "spares of $design from $::env(DB)"

# spares that an ECO has used, one name a line in the file SPARES_USED
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file exists $::env(SPARES_USED)]} {
        check "used spares" 0 "no list at SPARES_USED=$::env(SPARES_USED)"
        finish
    }
    set channel [open $::env(SPARES_USED)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} {
            dict set used [string trim $line] 0
        }
    }
    close $channel
}

# spares and logic cells
set kinds [dict create]
set groups [dict create]
set group_of [dict create]
set ties {}
set gates {}
set flops {}
set misnamed {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        set kind [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]
        if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group named]} {
            lappend misnamed "$name [$master getName]"
            continue
        }
        if {$named eq "tie"} {
            if {[$master getName] ne "TIELOx1_ASAP7_75t_L"} {
                lappend misnamed "$name [$master getName]"
            }
            lappend ties $inst
        } elseif {$named ne $kind} {
            lappend misnamed "$name [$master getName]"
            continue
        } elseif {[$master isSequential]} {
            lappend flops $inst
        } else {
            lappend gates $inst
        }
        dict incr kinds [$master getName]
        dict lappend groups $group $inst
        dict set group_of $name $group
        continue
    }
    if {[$master getType] eq "CORE" && [$inst isPlaced]} {
        lappend logic [centre [box_um [$inst getBBox]]]
    }
}
set cells [expr {[llength $ties] + [llength $gates] + [llength $flops]}]

# counts
foreach master [lsort [dict keys $kinds]] {
    figure spare_cells_$master [dict get $kinds $master]
}
figure spare_cells $cells
figure spare_groups [dict size $groups]
figure spare_share_pct [format %.2f [expr {100.0 * $cells / max([llength $logic], 1)}]]
puts "spares: $cells cells in [dict size $groups] groups, [llength $logic] logic cells"
check names [expr {$cells > 0 && [llength $misnamed] == 0}] \
    "$cells spare cells named spare_gNNN_<kind>_<k> after their masters,\
    [llength $misnamed] not[examples $misnamed]"
if {$cells == 0} {
    finish
}

# group contents
# the contents most groups share stand for a group, so that a group that lost a cell shows
set contents [dict create]
dict for {group insts} $groups {
    set masters {}
    foreach inst $insts {
        lappend masters [[$inst getMaster] getName]
    }
    dict lappend contents [lsort $masters] $group
}
set usual ""
dict for {masters members} $contents {
    if {$usual eq "" || [llength $members] > [llength [dict get $contents $usual]]} {
        set usual $masters
    }
}
set odd {}
dict for {masters members} $contents {
    if {$masters ne $usual} {
        foreach group $members {
            lappend odd "g$group"
        }
    }
}
check groups [expr {[llength $odd] == 0}] \
    "[dict size $groups] groups of [llength $usual] cells each, [llength $odd] with other contents[examples $odd]"

# tie nets
set tie_nets [dict create]
set bad_ties {}
foreach tie $ties {
    set net [[$tie findITerm L] getNet]
    if {$net eq "NULL"} {
        lappend bad_ties "[$tie getName] open"
        continue
    }
    dict set tie_nets [$net getName] [dict get $group_of [$tie getName]]
    set drivers [llength [$net getBTerms]]
    set loads 0
    set foreign {}
    foreach iterm [$net getITerms] {
        if {[is_driver $iterm]} {
            incr drivers
        } else {
            incr loads
            if {![dict exists $group_of [[$iterm getInst] getName]]} {
                lappend foreign [pin_name $iterm]
            }
        }
    }
    if {$drivers != 1} {
        lappend bad_ties "[$net getName] $drivers drivers"
    }
    if {$loads > 8} {
        lappend bad_ties "[$net getName] $loads loads"
    }
    if {[llength $foreign] > 0} {
        lappend bad_ties "[$net getName] to [lindex $foreign 0]"
    }
}
check "tie nets" [expr {[llength $bad_ties] == 0}] \
    "[dict size $tie_nets] nets of [llength $ties] tie cells, each driven by its tie alone with at most 8 spare\
    loads, [llength $bad_ties] not[examples $bad_ties]"

# inputs, clocks and outputs
set inputs 0
set untied {}
set clocks 0
set clock_nets [dict create]
set unclocked {}
set outputs 0
set loaded {}
set chained {}
set used_wrong {}
foreach inst [concat $gates $flops] {
    set group [dict get $group_of [$inst getName]]
    if {[dict exists $used [$inst getName]]} {
        dict set used [$inst getName] 1
        set loads 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [dict exists $tie_nets [$net getName]]} {
                    lappend used_wrong "[pin_name $iterm] [expr {$net eq "NULL" ? {open} : {tied}}]"
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend used_wrong "[$inst getName] drives nothing"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
            incr clocks
            if {$net eq "NULL"} {
                lappend unclocked "[pin_name $iterm] open"
                continue
            }
            set driven [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[is_driver $other]} {
                    incr driven
                }
            }
            if {[dict exists $tie_nets [$net getName]] || $driven == 0} {
                lappend unclocked "[pin_name $iterm] on [$net getName]"
            } else {
                dict incr clock_nets [$net getName]
            }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net eq "NULL"} {
                lappend untied "[pin_name $iterm] open"
            } elseif {![dict exists $tie_nets [$net getName]]} {
                lappend untied "[pin_name $iterm] on [$net getName]"
            } elseif {[dict get $tie_nets [$net getName]] ne $group} {
                lappend untied "[pin_name $iterm] on [$net getName] of another group"
            } else {
                continue
            }
            if {$pin eq "SI"} {
                lappend chained [$inst getName]
            }
        } else {
            incr outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend loaded "[pin_name $iterm] on [$net getName]"
                if {$pin eq "QN"} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
}
if {[dict size $used] > 0} {
    dict for {name found} $used {
        if {!$found} {
            lappend used_wrong "$name is no spare gate or flop"
        }
    }
    check "used spares" [expr {[llength $used_wrong] == 0}] \
        "[dict size $used] spares that the ECO used, each with its inputs off the tie nets and a load,\
        [llength $used_wrong] not[examples $used_wrong]"
}
check "inputs tied" [expr {$inputs > 0 && [llength $untied] == 0}] \
    "$inputs inputs of [expr {[llength $gates] + [llength $flops]}] gates and flops on their group's tie nets,\
    [llength $untied] not[examples $untied]"
check "flop clocks" [expr {$clocks == [llength $flops] && [llength $unclocked] == 0}] \
    "$clocks clock pins of [llength $flops] flops on driven clock nets[examples [dict keys $clock_nets]],\
    [llength $unclocked] not[examples $unclocked]"
check "outputs open" [expr {$outputs > 0 && [llength $loaded] == 0}] \
    "$outputs outputs unconnected or alone on their nets, [llength $loaded] loaded[examples $loaded]"
set chained [lsort -unique $chained]
check "scan chains" [expr {[llength $flops] > 0 && [llength $chained] == 0}] \
    "[expr {[llength $flops] - [llength $chained]}] of [llength $flops] flops off the chains, which follows from\
    their SI tied and QN open above[examples $chained]"

# held cells
# the flops stay free, because the clock tree builder stops on a held sink
set wrong {}
foreach inst [concat $gates $ties] {
    if {![$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] free"
    }
}
foreach net_name [dict keys $tie_nets] {
    if {![[$block findNet $net_name] isDoNotTouch]} {
        lappend wrong "net $net_name free"
    }
}
foreach inst $flops {
    if {[$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] held"
    }
}
check "held cells" [expr {[llength $wrong] == 0}] \
    "gates, tie cells and tie nets dont_touch, flops free, [llength $wrong] otherwise[examples $wrong]"

# excluded places
set excluded {}
foreach blockage [$block getBlockages] {
    lappend excluded [list [grown [box_um [$blockage getBBox]] 1.0] "placement blockage"]
}
if {$design eq "lsq_slice"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend excluded [list [grown [box_um [$inst getBBox]] 7.0] "macro [$inst getName]"]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                lappend excluded [list [grown [box_um [$bpin getBBox]] 6.0] "pin [$bterm getName]"]
            }
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend excluded [list [grown [box_um [$inst getBBox]] 2.0] "slice [$inst getName]"]
        }
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDY] > [$wire getDX]} {
                    lappend excluded [list [grown [box_um $wire] 0.5] "$net_name strap"]
                }
            }
        }
    }
}
set misplaced {}
set unplaced {}
foreach inst [concat $ties $gates $flops] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach item $excluded {
        lassign $item other reason
        if {[overlaps $box $other]} {
            lappend misplaced "[$inst getName] at $reason"
            break
        }
    }
}
check places [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
    "$cells cells clear of [llength $excluded] excluded boxes, [llength $misplaced] on one[examples $misplaced],\
    [llength $unplaced] not placed[examples $unplaced]"

# distance to the nearest group
# the groups are sorted by x, so that the search for a cell stops once the x distance alone is more
# than the best found
set centres {}
dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre [box_um [$inst getBBox]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set centres [lsort -real -index 0 $centres]
set xs {}
foreach item $centres {
    lappend xs [lindex $item 0]
}

set distances {}
foreach cell $logic {
    lappend distances [nearest {*}$cell $centres $xs]
}
set distances [lsort -real $distances]
if {[llength $distances] == 0} {
    check distance 0 "no placed logic cells"
} else {
    set worst [lindex $distances end]
    set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
    figure spare_distance_worst_um [format %.1f $worst]
    figure spare_distance_p95_um [format %.1f $p95]
    check distance [expr {$worst <= $worst_limit && $p95 <= $p95_limit}] \
        [format "from %d logic cell centres to the nearest group centre, worst %.1f um (limit %.1f),\
        95th percentile %.1f um (limit %.1f)" [llength $distances] $worst $worst_limit $p95 $p95_limit]
}

finish
