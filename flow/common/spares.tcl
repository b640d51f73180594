# spare cell groups
# Each group holds the kinds of ::spare_kinds, with every input tied low through its own tie cells and every
# output open. Groups stand on a grid of tiles of about ::spare_pitch over the logic cells' extent, at the
# centre of every tile that holds logic, and at the tile corners between them where the units of
# ::spare_dense_units are dense. A point that falls on an excluded box moves to the nearest clear place
# within half a pitch.

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            return 1
        }
    }
    return 0
}

proc spare_inside {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 >= $ox1 - 1e-6 && $x2 <= $ox2 + 1e-6 && $y1 >= $oy1 - 1e-6 && $y2 <= $oy2 + 1e-6} {
            return 1
        }
    }
    return 0
}

proc spare_grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc spare_bbox_um {box} {
    return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# excluded boxes: macros with their channels, placement blockages with their halo, pins, and the level's own
proc spare_exclusions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [spare_grow [spare_bbox_um [$inst getBBox]] $::spare_macro_clearance]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [spare_grow [spare_bbox_um [$blockage getBBox]] $::spare_blockage_clearance]
    }
    if {$::spare_pin_clearance > 0} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                lappend boxes [spare_grow [spare_bbox_um [$bpin getBBox]] $::spare_pin_clearance]
            }
        }
    }
    return [concat $boxes $::spare_excluded_boxes]
}

# Logic cells are the netlist's standard cells. Taps, fill and earlier spares are left out.
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend cells [list [spare_um $x] [spare_um $y] [$inst getName]]
    }
    return $cells
}

# The cells fill two rows, each cell going to the shorter one, in the order of ::spare_kinds after the
# tie cells, as spare_insert_group places them.
proc spare_group_width {} {
    set widths {}
    set tie [[ord::get_db] findMaster $::spare_tie]
    for {set k 0} {$k < $::spare_ties} {incr k} {
        lappend widths [spare_um [$tie getWidth]]
    }
    foreach kind $::spare_kinds {
        lassign $kind master_name count
        set master [[ord::get_db] findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            lappend widths [spare_um [$master getWidth]]
        }
    }
    set rows {0.0 0.0}
    foreach width $widths {
        set row [expr {[lindex $rows 0] <= [lindex $rows 1] ? 0 : 1}]
        lset rows $row [expr {[lindex $rows $row] + $width + 2 * $::spare_site_width}]
    }
    return [tcl::mathfunc::max {*}$rows]
}

# Returns the lower left corner of the clear group place nearest to the point within half a pitch, on a row
# boundary and a site, or an empty list. Both rows of the group must lie in rows of the block.
proc spare_place_point {x y width row_height core rows exclusions} {
    lassign $core core_x1 core_y1
    set step [expr {$::spare_pitch / 8.0}]
    set best {}
    set best_distance 1e9
    for {set i -4} {$i <= 4} {incr i} {
        for {set j -4} {$j <= 4} {incr j} {
            set distance [expr {abs($i) + abs($j)}]
            if {$distance >= $best_distance} {
                continue
            }
            set x0 [expr {$core_x1 + $::spare_site_width * round(($x + $i * $step - $width / 2 - $core_x1) / $::spare_site_width)}]
            set y0 [expr {$core_y1 + $row_height * round(($y + $j * $step - $row_height - $core_y1) / $row_height)}]
            set x1 [expr {$x0 + $width}]
            set y1 [expr {$y0 + $row_height}]
            set y2 [expr {$y0 + 2 * $row_height}]
            if {[spare_overlaps [list $x0 $y0 $x1 $y2] $exclusions]} {
                continue
            }
            if {![spare_inside [list $x0 $y0 $x1 $y1] $rows] || ![spare_inside [list $x0 $y1 $x1 $y2] $rows]} {
                continue
            }
            if {[spare_overlaps [list $x0 $y0 $x1 $y1] [spare_fixed_in_row $y0]] ||
                [spare_overlaps [list $x0 $y1 $x1 $y2] [spare_fixed_in_row $y1]]} {
                continue
            }
            set best_distance $distance
            set best [list $x0 $y0]
        }
    }
    return $best
}

proc spare_row_key {y} {
    return [format %.3f $y]
}

proc spare_fixed_in_row {y} {
    set key [spare_row_key $y]
    if {[dict exists $::spare_fixed_cells $key]} {
        return [dict get $::spare_fixed_cells $key]
    }
    return {}
}

# Creates one group with its lower left corner at x y, its cells in two rows from the row at y.
proc spare_insert_group {index x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set name [format "spare_g%03d" $index]
    set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]

    # cells
    set insts {}
    foreach kind $::spare_kinds {
        lassign $kind master_name count
        for {set k 0} {$k < $count} {incr k} {
            set master [$db findMaster $master_name]
            set kind_name [string tolower [regsub {_ASAP7.*$} $master_name ""]]
            lappend insts [odb::dbInst_create $block $master "${name}_${kind_name}_$k"]
        }
    }
    set ties {}
    for {set k 0} {$k < $::spare_ties} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] "${name}_tie_$k"]
        lappend ties $tie
        # A net may not share its name with an instance in the written netlist.
        set net [odb::dbNet_create $block "${name}_low_$k"]
        [$tie findITerm $::spare_tie_pin] connect $net
    }

    # ties, clocks and placement
    set clocks [$::spare_flop_clocks $x $y]
    set flop 0
    set input 0
    set row_x [list $x $x]
    set count 0
    foreach inst [concat $ties $insts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq $::spare_clock_pin} {
                $iterm connect [lindex $clocks [expr {$flop % [llength $clocks]}]]
                incr flop
                continue
            }
            set tie [lindex $ties [expr {$input / $::spare_tie_fanout}]]
            if {$tie eq ""} {
                error "$name: more than [expr {$::spare_ties * $::spare_tie_fanout}] inputs for its tie cells"
            }
            $iterm connect [[$tie findITerm $::spare_tie_pin] getNet]
            incr input
        }
        if {![string match $::spare_flop_pattern [$master getName]]} {
            lappend ::spare_held $inst
        }
        set row [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
        set cell_x [expr {[lindex $row_x $row] + $::spare_site_width}]
        set cell_y [expr {$y + $row * $row_height}]
        $inst setOrient [dict get $::spare_row_orient [spare_row_key $cell_y]]
        $inst setLocation [spare_dbu $cell_x] [spare_dbu $cell_y]
        $inst setPlacementStatus FIRM
        lset row_x $row [expr {$cell_x + [spare_um [$master getWidth]] + $::spare_site_width}]
        incr count
    }
    foreach tie $ties {
        lappend ::spare_held_nets [[$tie findITerm $::spare_tie_pin] getNet]
    }
    return $count
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set rows {}
    foreach row [$block getRows] {
        set box [spare_bbox_um [$row getBBox]]
        lappend rows $box
        dict set ::spare_row_orient [spare_row_key [lindex $box 1]] [$row getOrient]
    }

    # Taps and other fixed cells stay where they are, since the groups are placed firm and the legalizer
    # moves only the logic around them.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            set box [spare_grow [spare_bbox_um [$inst getBBox]] $::spare_site_width]
            dict lappend ::spare_fixed_cells [spare_row_key [expr {[lindex $box 1] + $::spare_site_width}]] $box
        }
    }
    set core [spare_bbox_um [$block getCoreArea]]
    set exclusions [spare_exclusions]
    set logic [spare_logic_cells]
    set width [spare_group_width]
    set height [expr {2 * $row_height}]

    # logic cells by tile
    # The grid spans the logic cells' extent in whole tiles of about the pitch, on the grid and on the grid
    # shifted by half a tile.
    set xs [lmap cell $logic {lindex $cell 0}]
    set ys [lmap cell $logic {lindex $cell 1}]
    set area_x1 [tcl::mathfunc::min {*}$xs]
    set area_x2 [tcl::mathfunc::max {*}$xs]
    set area_y1 [tcl::mathfunc::min {*}$ys]
    set area_y2 [tcl::mathfunc::max {*}$ys]
    set columns [expr {max(1, round(($area_x2 - $area_x1) / $::spare_pitch))}]
    set lines [expr {max(1, round(($area_y2 - $area_y1) / $::spare_pitch))}]
    set tile_x [expr {($area_x2 - $area_x1) / $columns}]
    set tile_y [expr {($area_y2 - $area_y1) / $lines}]
    set tile_cells [dict create]
    set dense_cells [dict create]
    foreach cell $logic {
        lassign $cell x y name
        set i [expr {min($columns - 1, int(floor(($x - $area_x1) / $tile_x)))}]
        set j [expr {min($lines - 1, int(floor(($y - $area_y1) / $tile_y)))}]
        dict incr tile_cells "$i,$j"
        set dense 0
        foreach pattern $::spare_dense_units {
            if {[string match $pattern $name]} {
                set dense 1
            }
        }
        foreach pattern $::spare_dense_except {
            if {[string match $pattern $name]} {
                set dense 0
            }
        }
        if {$dense} {
            set i [expr {int(floor(($x - $area_x1) / $tile_x + 0.5))}]
            set j [expr {int(floor(($y - $area_y1) / $tile_y + 0.5))}]
            dict incr dense_cells "$i,$j"
        }
    }

    set points {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            if {[dict exists $tile_cells "$i,$j"] && [dict get $tile_cells "$i,$j"] >= $::spare_min_cells} {
                lappend points [list [expr {$area_x1 + ($i + 0.5) * $tile_x}] [expr {$area_y1 + ($j + 0.5) * $tile_y}] base]
            }
        }
    }
    for {set i 1} {$i < $columns} {incr i} {
        for {set j 1} {$j < $lines} {incr j} {
            if {[dict exists $dense_cells "$i,$j"] && [dict get $dense_cells "$i,$j"] >= $::spare_dense_cells} {
                lappend points [list [expr {$area_x1 + $i * $tile_x}] [expr {$area_y1 + $j * $tile_y}] dense]
            }
        }
    }

    # groups
    set index 0
    set cells 0
    set dropped 0
    set placed_boxes {}
    foreach point $points {
        lassign $point x y kind
        set place [spare_place_point $x $y $width $row_height $core $rows [concat $exclusions $placed_boxes]]
        if {$place eq ""} {
            incr dropped
            continue
        }
        lassign $place x0 y0
        incr cells [spare_insert_group $index $x0 $y0]
        lappend placed_boxes [spare_grow [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] 1.0]
        dict incr ::spare_groups_by_kind $kind
        incr index
    }

    # Gates, tie cells and tie nets are held against repair, once their supplies are joined, since
    # global_connect skips held cells. The flops stay free, because the tree builder stops on a held sink.
    global_connect
    foreach inst $::spare_held {
        $inst setDoNotTouch 1
    }
    foreach net $::spare_held_nets {
        $net setDoNotTouch 1
    }

    set share [expr {100.0 * $cells / [llength $logic]}]
    puts [format "spares: %d groups (%d on the grid, %d beside the dense units), %d cells, %.2f%% of %d logic cells, %d points without room" \
        $index [dict get $::spare_groups_by_kind base] \
        [expr {[dict exists $::spare_groups_by_kind dense] ? [dict get $::spare_groups_by_kind dense] : 0}] \
        $cells $share [llength $logic] $dropped]
}
set ::spare_groups_by_kind [dict create base 0]
set ::spare_held {}
set ::spare_held_nets {}
set ::spare_row_orient [dict create]
set ::spare_fixed_cells [dict create]
