# Run as: openroad -no_init -exit scripts/check_floorplan.tcl
# The inputs come from the environment: SLICE_CONFIG and TOP_CONFIG (flow settings), and SLICE_DB or
# TOP_DB (a database, one level a session). A database that is named but missing fails. SLICE_TREE_GROWTH
# marks SLICE_DB as taken before the clock tree and gives the points of utilization that the tree and its
# repairs add. TOP_STAGE=floorplan marks TOP_DB as taken before the spine chains are stitched.

set failed 0
set passed 0

proc check {name ok detail} {
    global failed passed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc setting {file key} {
    set value ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^export\\s+$key\\s*\\??=\\s*(.*)\$" $line -> found]} {
            set value [string trim $found]
        }
    }
    close $channel
    return $value
}

# Returns the net and the nets that buffers fed by it drive (forward 1), or the net and the nets that
# drive it through buffers (forward 0). Port buffers and hold repair buffers are passed so.
proc buffered_nets {net forward} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$forward && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
            } elseif {!$forward && $pin eq "Y"} {
                set next [[$inst findITerm A] getNet]
            } else {
                continue
            }
            if {$next ne "NULL" && $next ni $found} {
                lappend found $next
                lappend pending $next
            }
        }
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Follows every chain from its scan_in port through the SI pins to a scan_out port, passing the buffers
# that hold repair puts between a flop and the next, and returns the chains that end on the port of
# their own number, with the number of flops each holds.
proc scan_chains {first count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops 0
        set end ""
        while {$net ne "NULL" && $end eq "" && $flops < 100000} {
            set next NULL
            set nets [list $net]
            while {[llength $nets] > 0 && $next eq "NULL" && $end eq ""} {
                set nets [lassign $nets current]
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next [[$inst findITerm QN] getNet]
                        incr flops
                    } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                }
                foreach bterm [$current getBTerms] {
                    if {[string match "scan_out*" [$bterm getName]]} {
                        set end [$bterm getName]
                    }
                }
            }
            set net $next
        }
        if {$end eq "scan_out\[$chain\]" && $flops > 0} {
            dict set chains $chain $flops
        }
    }
    return $chains
}

# flow settings
foreach {level config top_layer} [list slice [array get ::env SLICE_CONFIG] M6 top [array get ::env TOP_CONFIG] M7] {
    if {[llength $config] == 0} {
        continue
    }
    set file [lindex $config 1]
    check "$level routing layers" \
        [expr {[setting $file MIN_ROUTING_LAYER] eq "M2" && [setting $file MAX_ROUTING_LAYER] eq $top_layer}] \
        "[setting $file MIN_ROUTING_LAYER] to [setting $file MAX_ROUTING_LAYER] in $file, limit $top_layer"
}

# slice
if {[info exists ::env(SLICE_DB)]} {
    read_db $::env(SLICE_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    set cell_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend macros $inst
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    if {[info exists ::env(SLICE_TREE_GROWTH)]} {
        set growth $::env(SLICE_TREE_GROWTH)
        set expected [expr {$utilization + $growth}]
        check "slice utilization" [expr {abs($expected - 53.0) <= 2.0}] \
            [format "%.1f%% of the core before the clock tree, so %.1f%% expected after it (%.1f points added by the tree and its repairs), target 53%% within 2 points" \
            $utilization $expected $growth]
    } else {
        check "slice utilization" [expr {abs($utilization - 53.0) <= 2.0}] \
            [format "%.1f%% of the core as built, target 53%% within 2 points" $utilization]
    }

    set stray {}
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signals
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ni {M4 M6}} {
                    lappend stray [$bterm getName]
                }
            }
        }
    }
    check "slice pins" [expr {[llength $stray] == 0}] \
        "$signals signal ports, [llength $stray] off the east edge or off M4 and M6 [lrange $stray 0 4]"

    set wrong {}
    set columns {}
    foreach inst $macros {
        if {[$inst getOrient] ne "MY"} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
            dict lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }
    }
    check "slice macro orientation" [expr {[llength $macros] == 7 && [llength $wrong] == 0}] \
        "[llength $macros] macros, all MY with pins facing east [join $wrong {, }]"
    set column_x [lsort -integer [dict keys $columns]]
    set outer_east [tcl::mathfunc::max {*}[dict get $columns [lindex $column_x 0]]]
    set channel [microns [expr {[lindex $column_x end] - $outer_east}]]
    check "slice macro columns" \
        [expr {[llength $column_x] == 2 && [lindex $column_x 0] == [$core xMin] && $channel <= 10.0}] \
        [format "%d columns, outer one on the west core edge, channel %.2f um" [llength $column_x] $channel]

    # spare flops stay off the chains
    set chains [scan_chains 0 8]
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[string match spare_* [$inst getName]]} {
                incr spares
            } else {
                incr flops
            }
        }
    }
    set chained [tcl::mathop::+ 0 {*}[dict values $chains]]
    check "slice scan chains" [expr {[dict size $chains] == 8 && $chained == $flops}] \
        "[dict size $chains] of 8 chains complete, $chained of $flops scan flops on them, $spares spare flops off them"
}

# top level
if {[info exists ::env(TOP_DB)]} {
    read_db $::env(TOP_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    check "top outline" [expr {abs($width / $height - 1.6) <= 0.1}] \
        [format "%.3f by %.3f um, %.2f to 1" $width $height [expr {$width / $height}]]

    set expected [dict create u_slice0 {R0 west north} u_slice1 {MY east north} \
        u_slice2 {MX west south} u_slice3 {R180 east south}]
    set boxes {}
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lsq_slice"} {
            continue
        }
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [dict get $expected [$inst getName]] orientation side half
        set west [expr {[$box xMax] <= [$die xMax] / 2}]
        set north [expr {[$box yMin] >= [$die yMax] / 2}]
        if {[$inst getOrient] ne $orientation || $west != ($side eq "west") || $north != ($half eq "north")} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    check "top slice orientation" [expr {[dict size $boxes] == 4 && [llength $wrong] == 0}] \
        "[dict size $boxes] slices, R0 and MY north, MX and R180 south [join $wrong {, }]"
    set west_channel [microns [expr {[lindex [dict get $boxes u_slice0] 1] - [lindex [dict get $boxes u_slice2] 3]}]]
    set east_channel [microns [expr {[lindex [dict get $boxes u_slice1] 1] - [lindex [dict get $boxes u_slice3] 3]}]]
    check "top channels" [expr {$west_channel <= 10.0 && $east_channel <= 10.0}] \
        [format "%.2f and %.2f um between the north and south slices" $west_channel $east_channel]

    set spine_centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set keepout [list [expr {$spine_centre - 14500}] [expr {[$die yMax] / 3 - 14500}] \
        [expr {$spine_centre + 14500}] [expr {[$die yMax] / 3 + 14500}]]
    lassign $keepout x1 y1 x2 y2
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend inside [$inst getName]
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set blocked 1
        }
    }
    set closed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend closed [[$box getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer {M1 M2 M3 M4 M5} {
        if {$layer ni $closed} {
            lappend open_layers $layer
        }
    }
    check "top keep-out" [expr {[llength $inside] == 0 && $blocked && [llength $open_layers] == 0}] \
        "[llength $inside] cells over the box [lrange $inside 0 4], placement blockage [expr {$blocked ? {present} : {missing}}], open layers: $open_layers"

    set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set offset [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $spine_centre}]]
    check "top clock pin" [expr {[$clock_pin yMin] == [$die yMin] && abs($offset) <= 0.1}] \
        [format "clk on the south edge, %.3f um from the spine's middle" $offset]

    # The spine chains are stitched after global placement, so a floorplan has none yet.
    if {[info exists ::env(TOP_STAGE)] && $::env(TOP_STAGE) eq "floorplan"} {
        puts "SKIP top scan chains: the spine chains are stitched after global placement, and $::env(TOP_DB) is a floorplan"
    } else {
        set chains [scan_chains 32 8]
        check "top scan chains" [expr {[dict size $chains] == 8}] \
            "[dict size $chains] of 8 spine chains complete"
    }

    set joined 0
    for {set chain 0} {$chain < 32} {incr chain} {
        set slice "u_slice[expr {$chain / 8}]"
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] forward {1 0} {
            set port_net [[$block findBTerm $name] getNet]
            set pin [string map [list "\[$chain\]" "\[[expr {$chain % 8}]\]"] $name]
            if {$port_net eq "NULL"} {
                continue
            }
            foreach net [buffered_nets $port_net $forward] {
                foreach iterm [$net getITerms] {
                    if {[[$iterm getInst] getName] eq $slice && [[$iterm getMTerm] getName] eq $pin} {
                        incr joined
                    }
                }
            }
        }
    }
    check "top slice chains" [expr {$joined == 64}] "$joined of 64 slice scan ports joined to their ports"
}

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
