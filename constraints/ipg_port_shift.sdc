create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads, as the top's port buffers and repeaters
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional ports keep their functional budgets, because the logic around
# the partition does not change with the mode.

# Input budgets are derived from flat timing of the whole block (make
# flat-timing, lines "budget"): the latest arrival at SS and the earliest at
# SS or FF at each partition's pins, counted from the mean clock arrival at
# that partition's own registers, worst over the eight copies and over the
# tops t3 and N17 eco1b, whose trunks have the spacing rule. They hold the
# top's budget, its port buffer and repeaters, the offset of the partitions'
# clock from the block's mean and the OCV of the trunk that a partition does
# not share with that mean. The latest arrival is less 9.5 ps, the smaller of
# the two measured gaps between flat timing and the partition's own timing of
# the same paths (cfg_wdata into u_port0 9.5 ps, xb_ready into u_port1
# 12.3 ps, port run 27 eco5 with top N17 eco1b): this SDC adds the input
# delay to the reference register's late clock arrival, which already holds
# part of the OCV that the flat figure counts. Each is rounded outward to
# 5 ps. The output budgets are tighter than the flat figures and stay.
# Specification, Port budgets, gives each figure and its top.

# mac links, north
# in: latest 527.1 (N17 eco1b), earliest 4.7 (t3, FF); out: the top's 360 ps
# plus 40 ps, against a flat output delay of at most 362 ps (N17 eco1b)
set rx_in [get_ports {rx_valid rx_vc[*] rx_flit[*]}]
set rx_out [get_ports {rx_credit_valid rx_credit_vc[*] rx_link_up}]
set_input_delay {*}$outside -max 520 $rx_in
set_input_delay {*}$outside -min 0 $rx_in
set_output_delay {*}$outside -max 400 $rx_out
set_output_delay {*}$outside -min 0 $rx_out

# crossbar, south
# in: latest 569.4 (t3), earliest -21.2 (N17 eco1b, SS); out: the top's 500 ps
# plus 40 ps, against a flat output delay of at most 502 ps (N17 eco1b)
set xb_in [get_ports xb_ready]
set xb_out [get_ports {xb_valid xb_port[*] xb_vc[*] xb_flit[*] xb_link_up}]
set_input_delay {*}$outside -max 560 $xb_in
set_input_delay {*}$outside -min -25 $xb_in
set_output_delay {*}$outside -max 540 $xb_out
set_output_delay {*}$outside -min 0 $xb_out

# occupancy broadcast and configuration bus, east
# These cross up to 650 um of repeated top wiring between a top register and a
# partition register. Inputs: latest 782.8 ps (N17 eco1b, u_port0). Their
# earliest arrival stays at 60 ps, not the flat figure (11.4 in t3, 17.5 in
# N17 eco1b): with a window as wide as the cycle the partition's own clock
# spread broke hold at its edge registers (port run 8). The top meets hold at
# these pins against the partition's views, and flat timing checks it.
# Outputs get 700 ps, which leaves the partition the scan flop's QN, its
# inverter and the port buffer; the far return path to the top is no longer
# than the broadcast, which needs about 700 ps including its launch.
set top_in [get_ports {occ_level[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set top_out [get_ports {cfg_rvalid cfg_rdata[*] cfg_busy}]
set_input_delay {*}$outside -max 775 $top_in
set_input_delay {*}$outside -min 60 $top_in
set_output_delay {*}$outside -max 700 $top_out
set_output_delay {*}$outside -min 0 $top_out

# scan chains, west and east
# in: the top's 4000 ps plus the 138.0 ps that the top's wiring adds in
# functional mode (latest 548.0 ps against the top's 410, N17 eco1b), less
# the 9.5 ps; earliest -22.6 ps (N17 eco1b); out: the top's 4000 ps plus 40 ps
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4130 $scan_in
set_input_delay {*}$outside -min -25 $scan_in
set_output_delay {*}$outside -max 4040 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# scan enable, east
# scan_en switches between shift and capture cycles, so it is left free here
# and its paths to every SE and TE pin are timed against the 10 ns clock. It
# crosses up to 650 um of top wiring from the east edge: latest 4918.4 ps
# (t3, SS, the latest of the scan group) less the 9.5 ps, earliest as the
# scan inputs.
set_input_delay {*}$outside -max 4910 [get_ports scan_en]
set_input_delay {*}$outside -min -25 [get_ports scan_en]
