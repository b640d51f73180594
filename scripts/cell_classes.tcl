# usage: DB=database.odb openroad -exit -no_init scripts/cell_classes.tcl
# Clock and hold buffers are known by the names that the tree, the clock scripts and repair give them,
# and other buffers by their masters, so buffers of synthesis count as buffers too. Fill and decaps
# are left out.
read_db $::env(DB)
set counts [dict create taps 0 macros 0 spares 0 clock 0 hold 0 buffers 0 logic 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* $master]} {
        continue
    } elseif {$type in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
        set class taps
    } elseif {$type eq "BLOCK"} {
        set class macros
    } elseif {[string match spare_g* $name]} {
        set class spares
    } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf|memory_clock_buffer)|_clk_delay_} $name]} {
        set class clock
    } elseif {[string match hold* $name]} {
        set class hold
    } elseif {[regexp {^(BUFx|HB)} $master]} {
        set class buffers
    } else {
        set class logic
    }
    dict incr counts $class
}
set total 0
dict for {class count} $counts {
    puts "$class $count"
    incr total $count
}
puts "total $total"
