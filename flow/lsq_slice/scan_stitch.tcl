source flow/common/scan.tcl

# eight chains over every scan flop of the slice
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    }
}
stitch_scan_chains $scan_flops 0 8

# spare cells, once the chains are stitched, so that they stay out of them
source flow/lsq_slice/spares.tcl
