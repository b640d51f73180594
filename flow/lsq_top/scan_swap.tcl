source flow/common/scan.tcl

# The synchronizers' first stages stay plain flops: a scan path would give them a second load.
swap_scan_flops scan_en {*first_stage*}
