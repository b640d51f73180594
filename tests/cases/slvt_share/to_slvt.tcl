# Swaps every second logic cell of DB for its SLVT twin and writes the copy to OUT, which puts the share
# near 50%.
read_db $::env(DB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    incr count
    set twin [$db findMaster ${stem}SL]
    if {$count % 2 == 0 && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "swapped $swapped of $count cells to SLVT"
write_db $::env(OUT)
