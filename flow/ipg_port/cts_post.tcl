source $::env(FLOW_LIB_DIR)/scan.tcl

# macro clocks and clock gate balance
# The macros hang two levels above the leaves, which clocks them at about
# the registers' mean, and the gated branches are delayed to the free one.
attach_macro_clocks BUFx8_ASAP7_75t_L 2
global_connect
set_propagated_clock [all_clocks]

# useful skew
# The gated branches are delayed to the free mean, each moved by the useful
# skew of its registers, and registers whose launched paths miss while their
# captured paths have the slack to spare are clocked early. In port run 14
# the decision gate delayed to the free mean took rt_valid, which starts most
# of the long paths through the output stage's arbitration, 24 ps late. The
# constraints are read with the tree first, so that the port budgets count
# from the built tree's mean.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_gates clk BUFx2_ASAP7_75t_L
advance_launching_registers BUFx2_ASAP7_75t_L

# scan ports
# Each chain ends on a flop whose output also feeds logic, and starts on a
# flop that the port would drive over the whole wire, so every scan port
# gets a buffer of its own.
scan_buffer_ports scan_out* BUFx2_ASAP7_75t_L
scan_buffer_ports scan_in* BUFx2_ASAP7_75t_L
global_connect
detailed_placement

# constraints with the built tree
# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again before the timing repair that the stage skipped.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
estimate_parasitics -placement

# design and timing repair
# Slew is repaired with a 10% margin, because 30 pins ended 2% over the
# 320 ps limit in port run 11. Setup repair is bounded, since paths that
# only the RTL can fix would keep it going for a long time: on the RTL of
# port run 39 its worst slack stayed within 1 ps of -58 ps from iteration
# 220 to 920, one iteration taking about 4 s (PORT_CTS_REPAIR_ITERATIONS).
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -setup -max_iterations $::env(PORT_CTS_REPAIR_ITERATIONS)
repair_timing_helper -hold
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
