# the flow copies this file away, so it names the functional SDC
source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that the shift paths into the scan inputs get
# hold repair. The sign-off modes hold it low or high.
unset_case_analysis [get_ports scan_en]

# scan_en settles within a 10 ns shift cycle and never switches at speed, so the
# flow gives it two functional cycles and keeps the hold check on the first edge
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
