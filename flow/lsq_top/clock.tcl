# gated subtrees
# Each clock gate's subtree is built with a buffer at every branching point (CTS_ARGS). Built stock, an
# ingress entry's gate drove its 16 leaf buffers over one unbuffered net of 71 by 34 um, which the
# placement estimate put under 25 ps and the routed layout at up to 227 ps, so those registers were
# clocked some 210 ps late (top-run-4). The flow stops here if a net below a gate drives more than 8
# buffers or spreads them over more than 60 um.
set block [ord::get_db_block]
set queue {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
    if {[llength $xs] > 8 || $span > 60.0} {
        error "[$net getName] below a clock gate drives [llength $xs] buffers over [format %.0f $span] um"
    }
}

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

# slice clock pins
# The tree builder balances each slice's clock pin to the longest clock path of the slice's timing model,
# while the slice's registers stand nearer the pin on average: 486 against 327 ps at SS in slice-run-4,
# where the slices' registers then led the spine's by some 160 ps and most slice-to-spine bits needed
# hold buffers (5,621 in the spine, top-run-4). Each slice's pin is delayed until its registers' mean
# arrival meets the spine's. The latency is the mean over the 5,623 registers of the routed slice with its
# extracted wires at SS (slice-run-5, whose model gives 214 to 274 ps).
set slice_register_latency 308.3
set core [mean_arrival clk]
foreach slice [lsort [get_cells -filter "ref_name == lsq_slice" *]] {
    set name [get_full_name $slice]
    set pin_iterm [[$block findInst $name] findITerm clk]
    lassign [$pin_iterm getAvgXY] found x y
    set added 0
    while {true} {
        set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $slice_register_latency}]
        if {$core - $arrival <= 10.0} {
            break
        }
        if {$added >= 20} {
            error "$name registers still [format %.1f [expr {$core - $arrival}]] ps early after $added delay buffers"
        }
        set buffer [odb::dbInst_create $block $delay_master ${name}_clk_delay_$added]
        set net [odb::dbNet_create $block ${name}_clk_delay_net_$added]
        $net setSigType CLOCK
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set driver_net [$pin_iterm getNet]
        $pin_iterm disconnect
        $pin_iterm connect $net
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        incr added
        estimate_parasitics -placement
    }
    puts "clock: $added delay buffers at $name/clk, registers at [format %.1f $arrival] ps against [format %.1f $core] ps"
}
global_connect

source flow/common/post_cts.tcl
