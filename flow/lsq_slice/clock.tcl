# memory clocks
# The tree builder puts macros on a tree of their own, clocked well apart from the flops, which costs hold
# buffers on every macro input. The macros are taken off the clock here and hung on the nearest register
# leaf of the same clock net once the tree is built (flow/common/post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins held off the tree"
