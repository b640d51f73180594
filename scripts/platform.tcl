proc platform_dir {} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    return $flow_home/platforms/asap7
}

# Returns the ASAP7 Liberty files of one corner (SS, FF or TT) for the three threshold flavours, and the
# memory macros' views, which have a typical corner only.
proc liberty_files {corner} {
    set dir [platform_dir]/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_64x21 fakeregfile_64x64} {
        lappend files $dir/$macro.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            error "missing Liberty file $file"
        }
    }
    return $files
}
