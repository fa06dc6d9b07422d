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
