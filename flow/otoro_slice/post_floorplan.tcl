source $::env(OTORO_SCRIPTS)/scan_swap.tcl
otoro_scan_swap scan_en
