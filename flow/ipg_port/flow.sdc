source $::env(PORT_FUNC_SDC)

# The flow times scan_en as a free input, so that the shift paths get hold
# repair as well. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# In the flow, scan_en is timed as the shift mode times it, over the 10 ns
# shift cycle, since it only changes between shift and capture.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
