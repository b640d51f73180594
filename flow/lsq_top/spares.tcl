source flow/common/spares.tcl

# group
# Two scan flops, the gates that the spine's netlist and the counter ECO used most, and a strong buffer
# that takes over a load in place of an upsize, in LVT, the threshold that timing repair takes on critical
# paths. Each tie cell takes at most eight inputs.
set ::spare_kinds {
    {SDFHx1_ASAP7_75t_L 2}
    {INVx1_ASAP7_75t_L 2}
    {BUFx2_ASAP7_75t_L 1}
    {BUFx4_ASAP7_75t_L 1}
    {NAND2x1_ASAP7_75t_L 2}
    {NOR2x1_ASAP7_75t_L 1}
    {AND3x1_ASAP7_75t_L 1}
    {AO21x1_ASAP7_75t_L 1}
    {OAI22x1_ASAP7_75t_L 1}
    {XNOR2x2_ASAP7_75t_L 1}
}
set ::spare_tie TIELOx1_ASAP7_75t_L
set ::spare_tie_pin L
set ::spare_ties 4
set ::spare_tie_fanout 8
set ::spare_clock_pin CLK
set ::spare_flop_pattern SDFH*
set ::spare_site_width 0.054

# grid
set ::spare_pitch 24.0
set ::spare_min_cells 3
set ::spare_dense_units {
    u_spine/u_axi_regs/* u_spine/u_counters/* u_spine/u_commit_seq/* u_spine/u_store_tracker/* u_spine/u_l2_arbiter/*
}
set ::spare_dense_except {}
set ::spare_dense_cells 800

# exclusions
# The spine has no macro channel, and the channels between the slices have no rows. The keep-out's
# blockage holds its halo already. The via stacks of the M7 strap pairs down to the rails left faults
# with the pins of cells under them, so a group keeps 0.5 um clear of each pair.
set ::spare_macro_clearance 2.0
set ::spare_blockage_clearance 1.0
set ::spare_pin_clearance 0.0
set ::spare_excluded_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7" || [$sbox getDX] > [$sbox getDY]} {
                continue
            }
            set box [spare_grow [spare_bbox_um $sbox] 0.5]
            lappend ::spare_excluded_boxes $box
        }
    }
}

# The tree balances the flops with the registers, so that a used flop keeps the usual skew. Near the AXI
# registers one flop of each group takes axi_clk.
set ::spare_axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend ::spare_axi_flops [list [spare_um $x] [spare_um $y]]
}
proc top_spare_clocks {x y} {
    set block [ord::get_db_block]
    set clk [[$block findBTerm clk] getNet]
    foreach flop $::spare_axi_flops {
        lassign $flop flop_x flop_y
        if {abs($flop_x - $x) + abs($flop_y - $y) < $::spare_pitch} {
            return [list $clk [[$block findBTerm axi_clk] getNet]]
        }
    }
    return [list $clk]
}
set ::spare_flop_clocks top_spare_clocks

insert_spares
