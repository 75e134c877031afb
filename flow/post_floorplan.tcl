source flow/scan.tcl
replace_scan_flops
