source $::env(TOP_FLOW_DIR)/region.tcl
join_top_region
