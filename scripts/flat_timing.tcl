# Run as: MODE=func CORNER=SS sta -no_init -exit scripts/flat_timing.tcl, one corner a session.
# The netlists, parasitics, SDC and summary file can be named in the environment as set below. NO_SPEF=1
# runs without parasitics, for placed netlists only.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set slice_netlist [setting SLICE_NETLIST build/flow/lsq_slice/final.v]
set top_netlist [setting TOP_NETLIST build/flow/lsq_top/final.v]
set slice_spef [setting SLICE_SPEF build/flow/lsq_slice/final.spef]
set top_spef [setting TOP_SPEF build/flow/lsq_top/final.spef]
set sdc [setting SDC constraints/lsq_top.$mode.sdc]
set out [setting OUT build/checks/flat_timing_${mode}_$corner.txt]
set with_spef [expr {[setting NO_SPEF 0] ne "1"}]

if {$corner ni {SS FF}} {
    stop "CORNER is $corner, not SS or FF"
}
set files [list $slice_netlist $top_netlist $sdc]
if {$with_spef} {
    lappend files $slice_spef $top_spef
}
foreach file $files {
    if {![file exists $file]} {
        stop "missing $file (the levels are not finished, or name the files in the environment)"
    }
}

# libraries and netlists
# The slice is linked from its own netlist, never from its timing model, so the paths inside every copy
# are timed together with the spine's.
source scripts/platform.tcl
suppress_msg 1212
foreach file [liberty_files $corner] {
    read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lsq_top
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
    if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] is_hierarchical] != 1} {
        stop "$slice is not linked to the slice netlist"
    }
}

# parasitics
if {$with_spef} {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}

# constraints
# The clocks are propagated once the levels hold a clock tree.
set tree [llength [get_cells -quiet -hierarchical clkbuf_*]]
if {$tree > 0 && !$with_spef} {
    stop "the netlists hold a clock tree, so they are timed with their parasitics only"
}
if {$tree > 0} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree > 0} {
    set_propagated_clock [all_clocks]
}

# parasitic annotation
# A driver without a load is let through without parasitics: the router has no pin to reach from it, so
# it lays no wire and the extractor writes no net (the clock trees' dummy loads, unused inputs and unused
# macro outputs).
set wired {}
set partial {}
if {$with_spef} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
            set section partial
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend unannotated $name
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            stop "unparsed line in the annotation report: $line"
        }
    }
    if {![info exists unannotated_count] || ![info exists partial_count]
            || [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
        stop "the annotation report does not list the drivers it counts"
    }

    set open {}
    foreach name $unannotated {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "unannotated driver $name is not in the netlists"
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                incr loads
            }
        }
        $connected finish
        if {$loads > 0} {
            lappend wired $name
        } else {
            lappend open $name
        }
    }
    set annotation_list [file rootname $out]_unannotated.txt
    file mkdir [file dirname $out]
    set channel [open $annotation_list w]
    foreach group {wired open partial} label {"with loads" "without a load" "partially annotated"} {
        foreach name [set $group] {
            puts $channel "$label $name"
        }
    }
    close $channel
    set annotation_counts "annotation: $unannotated_count drivers without parasitics, [llength $open] of them without\
        a load; [llength $wired] with loads; $partial_count partially annotated ($annotation_list)"
}

# checks
# The requirements time the core clock at SS for setup and hold, and at FF for hold as well, so the SS
# session judges both checks and the FF session hold. The boundary paths of each copy are those through its
# functional data pins, so the clock, test and scan pins are left out.
proc boundary_pins {slice direction} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $slice/*] {
        if {![regexp {/(clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set kinds [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set lines {}
lappend lines "flat timing, mode $mode, corner $corner ([join $kinds { and }])"
lappend lines "netlists: $top_netlist, $slice_netlist"
lappend lines "parasitics: [expr {$with_spef ? "$top_spef, $slice_spef" : "none, wires ideal"}]"
lappend lines "constraints: $sdc"
if {$with_spef} {
    lappend lines $annotation_counts
}
lappend lines "clocks: [expr {$tree > 0 ? "propagated, $tree tree buffers" : "ideal, no clock tree"}]"

set report [file rootname $out]_paths.rpt
file mkdir [file dirname $out]
close [open $report w]
set unconstrained 0
set failures {}
foreach kind $kinds {
    set check [dict get {setup max hold min} $kind]
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]
    lappend lines [format "worst %s slack: %.1f ps" $kind $worst]
    lappend lines [format "total negative %s slack: %.1f ps" $kind $total]
    set path [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
        lappend lines "worst $kind path: [get_full_name [get_property $path startpoint]] to\
            [get_full_name [get_property $path endpoint]]"
    }
    set channel [open $report a]
    puts $channel "# $kind at $corner in $mode: the ten worst paths, then the worst through each slice boundary"
    close $channel
    report_checks -path_delay $check -sort_by_slack -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $report
    foreach slice $slices {
        foreach {direction pins} [list "spine to slice" [boundary_pins $slice input] \
                "slice to spine" [boundary_pins $slice output]] {
            set paths [find_timing_paths -path_delay $check -through $pins -sort_by_slack -group_path_count 1]
            if {[llength $paths] == 0} {
                lappend lines "$slice $direction ($kind): no constrained path"
                incr unconstrained
                continue
            }
            set path [lindex $paths 0]
            lappend lines [format "%s %s (%s): %.1f ps, %s to %s" $slice $direction $kind \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
            report_checks -path_delay $check -through $pins -format full_clock_expanded -digits 1 >> $report
        }
    }
    if {$worst < 0} {
        lappend failures [format "%s slack %.1f ps at %s" $kind $worst $corner]
    }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "paths: $report"
if {[llength $wired] > 0} {
    lappend failures "unannotated drivers with loads: [llength $wired] ([join [lrange $wired 0 4] {, }])"
}
if {[llength $partial] > 0} {
    lappend failures "partially annotated drivers: [llength $partial] ([join [lrange $partial 0 4] {, }])"
}
if {$unconstrained > 0} {
    lappend failures "$unconstrained slice boundaries without a constrained path"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL flat timing: $failure"
    }
    exit 1
}
puts "PASS flat timing: [join $kinds { and }] at $corner in $mode"
