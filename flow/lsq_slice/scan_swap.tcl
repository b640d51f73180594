source flow/common/scan.tcl
swap_scan_flops scan_en
