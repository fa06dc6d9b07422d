source $::env(FLOW_LIB_DIR)/scan.tcl

# scan flops
scan_swap_flops scan_en
