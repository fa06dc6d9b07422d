# macro clocks and clock gate balance
# The macros hang two levels above the leaves, which clocks them at about
# the registers' mean, and the gated branches are delayed to the free one.
attach_macro_clocks BUFx8_ASAP7_75t_L 2
global_connect
set_propagated_clock [all_clocks]

# useful skew
# The output stage's grant register (free_valid) starts the longest paths,
# into the output register's route and the read pointers, which sit behind
# the output clock gate or on the free branch. The grant is clocked about
# half a level early and the output gate's registers about one buffer late,
# both within the port registers' window.
balance_clock_gates clk BUFx2_ASAP7_75t_L {u_out.u_out_gate.u_icg 20}
advance_register_clocks {u_out.free_valid*} BUFx2_ASAP7_75t_L
global_connect
detailed_placement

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
