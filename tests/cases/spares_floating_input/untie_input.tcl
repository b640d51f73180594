# input A of spare_g000_nand2x1_0 comes off its tie net and floats
read_db $::env(DB)
set spare [[ord::get_db_block] findInst spare_g000_nand2x1_0]
set input [$spare findITerm A]
set net [$input getNet]
puts "[$spare getName]/A off [$net getName]"

$spare setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$spare setDoNotTouch 1
$net setDoNotTouch 1
write_db $::env(OUT)
