# u_slice2 loses scan_in[5], the end of top chain 21, so the top check must count 63 of 64 ports
read_db $::env(DB)
set pin [[[ord::get_db_block] findInst u_slice2] findITerm "scan_in\[5\]"]
$pin disconnect
write_db $::env(OUT)
