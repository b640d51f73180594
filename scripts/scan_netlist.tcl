# Run as: DB=database.odb OUT=folder openroad -no_init -exit scripts/scan_netlist.tcl
# Writes OUT/DESIGN.v and OUT/DESIGN_chains.txt, one line a chain: scan_in index, flops, inversions
# modulo 2 and the scan_out index that the chain reaches (-1 for none). At the top, SLICE_CHAINS names the
# slice's chain table, which is followed through each slice instance.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL scan netlist: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
file mkdir $::env(OUT)
write_verilog $::env(OUT)/$design.v

source [file join [file dirname [info script]] scan_trace.tcl]

# chains
set table {}
foreach port [scan_in_ports $block] {
    regexp {\[(\d+)\]} $port -> chain
    lassign [follow_chain $block $port] flops inversions end
    lappend table "$chain $flops $inversions $end"
}
set channel [open $::env(OUT)/${design}_chains.txt w]
puts $channel [join $table "\n"]
close $channel
puts "scan netlist: $design, [llength $table] chains, [join $table {; }]"
if {[llength $table] == 0} {
    puts "FAIL scan netlist: $design has no scan_in port"
    exit 1
}
