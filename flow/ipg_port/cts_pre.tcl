source $::env(FLOW_LIB_DIR)/clock.tcl

detach_macro_clocks
