# axi_clk insertion delay
# The tree builder gives the few AXI registers a short tree, some 300 ps earlier than the core registers
# behind the slices' latency. Paths between the two domains are timed synchronously, so the AXI tree is
# delayed at its root until its mean arrival at the spine's registers meets that of clk. Otherwise every
# AXI-to-core bit would need hold buffers for the tree skew.
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC)
estimate_parasitics -placement

proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no timed register of $clock"
    }
    return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set root_net [[$block findBTerm axi_clk] getNet]
set core [mean_arrival clk]
set axi [mean_arrival axi_clk]
puts "clock: mean arrival clk [format %.1f $core] ps, axi_clk [format %.1f $axi] ps"
set added 0
while {$core - $axi > 10.0} {
    if {$added >= 60} {
        error "axi_clk still [format %.1f [expr {$core - $axi}]] ps early after $added delay buffers"
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set first [[lindex $loads 0] getInst]
    set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$added]
    set net [odb::dbNet_create $block axi_clk_delay_net_$added]
    $net setSigType CLOCK
    lassign [$first getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    incr added
    estimate_parasitics -placement
    set axi [mean_arrival axi_clk]
}
global_connect
puts "clock: $added delay buffers at the axi_clk root, mean arrival axi_clk [format %.1f $axi] ps"

source flow/common/post_cts.tcl
