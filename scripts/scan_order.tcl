# Run as: DB=database.odb OUT=order.txt [SLICE_CHAINS=chains.txt] openroad -no_init -exit scripts/scan_order.tcl
# Writes a line for each scan flop of the level: chain, position from scan_in, inversions modulo 2 from
# scan_in to its SI pin, and name. A slice takes its chain's length from the table that SLICE_CHAINS names.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL scan order: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# flops in shift order
set ports [scan_in_ports $block]
set lines {}
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    foreach flop [lindex [follow_chain $block $port] 3] {
        lappend lines "$chain [join $flop]"
    }
}
set channel [open $::env(OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "scan order: [$block getName], [llength $lines] flops listed in [llength $ports] chains"
