# Run as: DB=database.odb openroad -no_init -exit scripts/layout_figures.tcl
# SDC, CORNER and SLICE_VIEWS may be named in the environment for the clock figures.

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL layout figures: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "layout figures of $design from $::env(DB)"

# utilization
# Fill and decap cells are left out. Placement blockages are taken off the core where they lie in it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE"} {
            incr cells
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            }
        }
    }
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set blocked_area [expr {$blocked_area + double($width) * $height / $dbu / $dbu}]
    }
}
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure blockage_area_um2 [format %.1f $blocked_area]
figure utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area - $blocked_area)}]]
figure utilization_with_macros_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# threshold flavours
# Every logic cell counts, taps, ties, fill and decap aside. At the top the slices are macros, so this is
# the spine's own share.
set share [expr {100.0 * $slvt / max($cells, 1)}]
figure logic_cells $cells
figure slvt_cells $slvt
figure slvt_share_pct [format %.1f $share]
if {$cells == 0} {
    fail "SLVT share: no logic cells found"
} elseif {$share > 25.0} {
    fail [format "SLVT share %.1f%% over the specification's 25%%" $share]
}

# keep-out
# The monitor's 25 um square and its 2 um halo stand in the spine one third up from the south edge.
if {$design eq "lsq_top"} {
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {[$die yMin] + [$die dy] / 3}]
    set half [expr {round(14.5 * $dbu)}]
    set x1 [expr {$centre_x - $half}]
    set y1 [expr {$centre_y - $half}]
    set x2 [expr {$centre_x + $half}]
    set y2 [expr {$centre_y + $half}]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend inside [$inst getName]
        }
    }
    figure keepout_box_um [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    figure keepout_cells [llength $inside]
    if {[llength $inside] > 0} {
        fail "keep-out: [llength $inside] cells over the monitor box, for example [lrange $inside 0 4]"
    }
}

# clock tree
# The tree's buffers are named clkbuf by the tree builder, so a database without them has no tree yet.
set tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree
    }
}
figure clock_tree_buffers $tree
if {$tree == 0} {
    figure clock_skew_ps N/A
    figure clock_insertion_min_ps N/A
    figure clock_insertion_max_ps N/A
} else {
    source scripts/platform.tcl
    suppress_message STA 1212
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    if {$design eq "lsq_top"} {
        set views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/flow/lsq_slice/views"}]
        set view_corner [dict get {SS slow FF fast TT typical} $corner]
        read_liberty $views/lsq_slice_$view_corner.lib
    }
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]
    if {![file exists $sdc]} {
        fail "clock figures: no SDC $sdc"
    } else {
        source [platform_dir]/setRC.tcl
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement

        # register clock pins of the level's own flops, memories and slices aside
        set arrivals {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[regexp {^(fake|lsq_slice)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            fail "clock figures: no clocked register pins found"
        } else {
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            figure clock_corner $corner
            figure clock_parasitics placement_estimate
            figure clock_registers [llength $arrivals]
            figure clock_insertion_min_ps [format %.1f $low]
            figure clock_insertion_max_ps [format %.1f $high]
            figure clock_skew_ps [format %.1f [expr {$high - $low}]]
        }
    }
}

if {$failures > 0} {
    exit 1
}
