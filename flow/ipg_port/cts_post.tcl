# macro clocks
attach_macro_clocks

# constraints with the built tree
# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again before the timing repair that the stage skipped.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
estimate_parasitics -placement

# timing repair
# Setup repair is bounded, since paths that only the RTL can fix would keep
# it going for a long time.
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
