# the flow copies this file away, so it names the functional SDC
source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that the shift paths into the scan inputs get
# hold repair. The sign-off modes hold it low or high.
unset_case_analysis [get_ports scan_en]

# scan_en settles within a 10 ns shift cycle and never switches at speed, so the
# flow gives it four functional cycles and keeps the hold check on the first
# edge. It crosses 650 um of channels to u_port0, and each partition spreads it
# to all of its flops, which takes about 480 ps more.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# inputs straight into a partition
# Timed flat, with every register in the mean, u_port0 missed hold by 9.0 ps
# from scan_in and u_port1 by 5.8 ps from rx_flit at the fast corner (port run
# 22, top N8), while the top's timing on the partition's views met it. The
# flow repairs these inputs against a minimum 15 ps earlier.
set_input_delay {*}$outside -min -15 [get_ports {rx_valid[*] rx_vc[*] rx_flit[*] scan_in[*]}]
