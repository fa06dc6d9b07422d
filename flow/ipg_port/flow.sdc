source $::env(PORT_FUNC_SDC)

# The flow times scan_en as a free input, so that the shift paths get hold
# repair as well. The functional mode holds it low, and the shift mode times
# it free against the 10 ns clock.
unset_case_analysis [get_ports scan_en]

# scan_en switches only while clk runs at the shift period, and the scan shift
# simulation asserts that it holds for four 909 ps cycles before every rising
# edge. Four cycles less the 450 ps input delay leave 3,186 ps, less than the
# 5,250 ps that the shift mode leaves after its 4,750 ps budget, so the flow
# repairs scan_en no looser than sign-off times it. Hold stays on the
# launching edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# The flow's repair keeps a net to 32 loads, as the top's flow does. In port
# run 25 two placement buffers drove 34 and 59 loads and their nets reached
# 378 and 323 ps of slew at sign-off once routed.
set_max_fanout 32 [current_design]
