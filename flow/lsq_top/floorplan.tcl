source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set spine_centre [expr {$die_width / 2}]

# monitor keep-out
# The chip's thermal and process monitor (25 um square with a 2 um halo) sits in the spine one third up
# from the south edge. No cell is placed over it and M1 to M5 are closed to routing.
set keepout [list [expr {$spine_centre - 14.5}] [expr {$die_height / 3 - 14.5}] \
    [expr {$spine_centre + 14.5}] [expr {$die_height / 3 + 14.5}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Removes the rows' sites inside the box, so that neither cells, taps nor the M1 and M2 rails reach over it.
proc cut_rows_at {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [expr {$origin_x + [$row getSiteCount] * $step}]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $origin_x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $step
        }
        set east_x [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_end - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL $east_sites $step
        }
    }
}
cut_rows_at $x1 $y1 $x2 $y2

# south row
# The south row's VSS rail would lie on the die edge, where pdngen drops its via stacks (PDN-0195), and
# in top-run-3 it left 71 buffers and tie cells by the south pins without VSS. The row is removed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
cut_rows_at 0 0 [$die xMax] $row_height

# channels
# The channels between the north and south slices carry only wires, so their rows are removed outside
# the spine.
set slice [[ord::get_db] findMaster lsq_slice]
set spine_west [$slice getWidth]
set spine_east [expr {[$die xMax] - [$slice getWidth]}]
set channel_south [$slice getHeight]
# the north pair's south edge, as flow/lsq_top/macros.tcl places it
set channel_north [expr {round(0.192 * ceil((double($channel_south) / $dbu + 7.8) / 0.192) * $dbu)}]
cut_rows_at 0 $channel_south $spine_west $channel_north
cut_rows_at $spine_east $channel_south [$die xMax] $channel_north

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend bits [list $index $name]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Returns whether x lies on one of the spine's M7 strap pairs or within the clearance beside it. Pins
# there met the straps and their via stacks in 34 of the router's markers and a short of scan_out[2]
# to VSS (top-run-5), so the pin slots skip them.
source flow/lsq_top/straps.tcl
proc on_strap {x} {
    set clearance 0.4
    set pair [expr {2 * $::spine_strap_width + $::spine_strap_spacing}]
    # pdngen's offset places the first strap's centre line
    set start [expr {$::spine_strap_offset - $::spine_strap_width / 2}]
    set into [expr {fmod($x - $start + $clearance, $::spine_strap_pitch)}]
    if {$into < 0} {
        set into [expr {$into + $::spine_strap_pitch}]
    }
    return [expr {$into < $pair + 2 * $clearance}]
}

# Places the pins from x along the edge at y, in the given direction, on every second M5 track (96 nm)
# and every second M7 track (128 nm), four M5 and three M7 pins in each 384 nm, off the straps.
proc place_edge_pins {names x y direction} {
    set slots {}
    for {set step 0} {[llength $slots] < [llength $names]} {incr step} {
        foreach offset {0.000 0.096 0.192 0.288} {
            set along [expr {$x + $direction * (0.384 * $step + $offset)}]
            set pin_x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            if {![on_strap $pin_x]} {
                lappend slots [list $pin_x M5 0.024]
            }
        }
        foreach offset {0.048 0.176 0.304} {
            set along [expr {$x + $direction * (0.384 * $step + $offset)}]
            set pin_x [expr {0.016 + 0.064 * round(($along - 0.016) / 0.064)}]
            if {![on_strap $pin_x]} {
                lappend slots [list $pin_x M7 0.032]
            }
        }
    }
    set order [expr {$direction > 0 ? "-increasing" : "-decreasing"}]
    set slots [lrange [lsort -real $order -index 0 $slots] 0 [expr {[llength $names] - 1}]]
    foreach name $names slot $slots {
        lassign $slot pin_x layer width
        place_pin -pin_name $name -layer $layer -location [list $pin_x $y] -pin_size [list $width 0.400]
    }
}

# north edge of the spine
# The compute array's ports, port 0 to the west, with block control and events in the middle.
set north [ports_matching {
    req0_* rsp0_* req1_* rsp1_*
    blk_valid blk_ready blk_cmd* blk_slot* blk_store_mask* blk_evt_*
    req2_* rsp2_* req3_* rsp3_*
}]
set north_y [expr {$die_height - 0.200}]
place_edge_pins $north [expr {$spine_centre - 0.384 * [llength $north] / 14.0}] $north_y 1

# south edge of the spine
# clk sits at the middle of the edge. The core-domain groups run west from it and the AXI domain east.
set south_y 0.200
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($spine_centre - 0.012) / 0.048)}] $south_y] \
    -pin_size {0.024 0.400}
place_edge_pins [ports_matching {rst_n scan_en scan_in* l2_fill_* l2_req_*}] [expr {$spine_centre - 0.5}] $south_y -1
place_edge_pins [ports_matching {axi_clk axi_rst_n test_mode scan_out* s_axi_*}] [expr {$spine_centre + 0.5}] $south_y 1

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed of [llength [$block getBTerms]] ports"
}
puts "pins: [llength $north] on the north edge, [expr {$placed - [llength $north]}] on the south edge"
