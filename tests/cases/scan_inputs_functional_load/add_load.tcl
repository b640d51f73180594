# Hangs an AND2 gate on the net of scan_in[0] in DB and writes the copy to OUT, so that a scan input
# reaches a functional load.
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master scan_case_gate]
[$gate findITerm A] connect [[$block findBTerm {scan_in[0]}] getNet]
puts "added [$gate getName] on [[$block findBTerm {scan_in[0]}] getNet] "
write_db $::env(OUT)
