# The abstract's timing views are written from this file, one corner a session.
# It has no driving cell, which write_timing_model would add to every arc, and no
# uncertainty, which the top applies itself. scan_en is left free so that the
# views keep the scan arcs for the top's shift mode.
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
