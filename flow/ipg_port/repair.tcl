# setup repair
# The stock placement stage repairs only slew and load. A first setup repair
# here keeps the clock tree stage from starting far from timing.
repair_timing_helper -setup -skip_last_gasp
global_connect
report_worst_slack -max
report_tns
