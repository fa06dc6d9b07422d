# constraints with the built tree
# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again before the timing repair that the stage skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
