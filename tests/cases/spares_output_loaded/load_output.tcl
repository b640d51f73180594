# the nearest logic inverter's input moves onto the output of spare_g000_nand2x1_0, as an ECO would take it
read_db $::env(DB)
set block [ord::get_db_block]
set spare [$block findInst spare_g000_nand2x1_0]
lassign [$spare getLocation] spare_x spare_y

set nearest NULL
set best 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match INVx* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}

set input [$nearest findITerm A]
$input disconnect
$spare setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_net]
[$spare findITerm Y] connect $net
$input connect $net
$spare setDoNotTouch 1
puts "[$spare getName]/Y drives [$nearest getName]/A on [$net getName]"
write_db $::env(OUT)
