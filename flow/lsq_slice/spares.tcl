source flow/common/spares.tcl

# group
# Two scan flops, the gates that the slice's netlist and the counter ECO used most, and a strong buffer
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
    {OA21x2_ASAP7_75t_L 1}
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
set ::spare_pitch 22.0
set ::spare_min_cells 10
# queue control is the queue's own logic without its field storage and its selects
set ::spare_dense_units {u_queue/* u_predictor/* u_drain/*}
set ::spare_dense_except {u_queue/g_field* u_queue/u_*}
set ::spare_dense_cells 600

# exclusions
# The channels between the macro columns are under 10 um wide and the gaps between stacked macros 13.6 um,
# so 7 um around each macro covers both. The pin rows are the port buffers along the east edge.
set ::spare_macro_clearance 7.0
set ::spare_blockage_clearance 2.0
set ::spare_pin_clearance 6.0
set ::spare_excluded_boxes {}

# Both flops of a group take the slice's clock ahead of the tree, so that the tree balances them.
proc slice_spare_clocks {x y} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    return [list $net]
}
set ::spare_flop_clocks slice_spare_clocks

insert_spares
