source flow/common/scan.tcl

# spine chains
# Chains 32 to 37 take the core domain's scan flops and 38 and 39 the AXI domain's, so that no chain
# changes clock. Chains 0 to 31 run inside the slices.
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
    lappend axi_flops [[sta::sta_to_db_inst $cell] getName]
}
set core_flops {}
set axi_scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[$inst getName] in $axi_flops} {
            lappend axi_scan_flops [$inst getName]
        } else {
            lappend core_flops [$inst getName]
        }
    }
}
stitch_scan_chains $core_flops 32 6
stitch_scan_chains $axi_scan_flops 38 2

# spare cells, once the chains are stitched, so that they stay out of them
source flow/lsq_top/spares.tcl
