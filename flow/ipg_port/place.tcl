source $::env(FLOW_LIB_DIR)/scan.tcl

# scan chains
# Eight chains by placement, from scan_in on the west edge to scan_out on
# the east edge. The flops are legalized with the rest in detailed placement.
scan_stitch_chains 8 scan_in scan_out
estimate_parasitics -placement

# supplies of the cells that placement added
global_connect
