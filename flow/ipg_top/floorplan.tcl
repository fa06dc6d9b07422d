set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions
# One row from west to east, all R0. Offsets are multiples of 0.432 um in x
# (sites 0.054, M3 tracks 0.036, M5 tracks 0.048) and 2.16 um in y (row pairs
# 0.54, M4 tracks 0.048), so the partitions' rails, pins and straps fall on
# the top's rows and tracks.
set port_master [[ord::get_db] findMaster ipg_port]
if {$port_master eq "NULL"} {
  error "floorplan: no ipg_port abstract is loaded"
}
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set margin 2.16
set west_margin 2.16
set x_grid 0.432
set pitch [expr {floor(($port_width + 10.0) / $x_grid + 1e-6) * $x_grid}]
if {abs($die_height - $port_height - 2 * $margin) > 0.001} {
  error [format "floorplan: die height %.3f for a partition of %.3f um, expected %.3f" \
    $die_height $port_height [expr {$port_height + 2 * $margin}]]
}

for {set index 0} {$index < 8} {incr index} {
  set x [expr {$west_margin + $index * $pitch}]
  place_macro -macro_name u_port$index -location [list $x $margin] -orientation R0
  set inst [$block findInst u_port$index]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 921 [format "u_port%d at (%.3f %.3f) (%.3f %.3f)" $index \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# top region
# East of u_port7, one channel away, up to the east edge.
set region_x0 [expr {$west_margin + 8 * $pitch}]
utl::info FLW 922 [format "channels %.3f um, top region x %.3f to %.3f um (%.3f um wide)" \
  [expr {$pitch - $port_width}] $region_x0 $die_width [expr {$die_width - $region_x0}]]

# pins over the partitions
# Each top port on these edges has one partition pin on its net. It is placed
# on the same track at the die edge, so the two are joined straight on M3.
proc partition_pin_center {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "floorplan: port [$bterm getName] has no net"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ipg_port"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "floorplan: [$iterm getName] has no shape"
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [list [um $x] [um $y] $box]
  }
  error "floorplan: port [$bterm getName] reaches no partition pin"
}

proc place_over_partition {pattern edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [partition_pin_center $bterm] x y box
    set layer [[$box getTechLayer] getName]
    set width [um [expr {min([$box getDX], [$box getDY])}]]
    set length [um [expr {max([$box getDX], [$box getDY])}]]
    switch $edge {
      north { set location [list $x [um [$die yMax]]]; set size [list $width $length] }
      south { set location [list $x [um [$die yMin]]]; set size [list $width $length] }
      west { set location [list [um [$die xMin]] $y]; set size [list $length $width] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr count
  }
  return $count
}

# mac links, north
set placed [place_over_partition {rx_*} north]

# crossbar, south
incr placed [place_over_partition {xb_*} south]

# scan inputs, west, beside the first partition's scan inputs
incr placed [place_over_partition {scan_in[*]} west]
utl::info FLW 923 "Placed $placed pins over the partitions' pins."

# clock, north
# In the middle of the channel between u_port3 and u_port4, on an M5 track.
set clock_x [expr {[um [[[$block findInst u_port3] getBBox] xMax]] + ($pitch - $port_width) / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# credit events, bus slave, reset and scan, east
# The five credit inputs of each switch output are kept together, in output
# order from south to north, between the scan outputs at both ends.
source $::env(FLOW_LIB_DIR)/pins.tcl
set credit {}
for {set output 0} {$output < 64} {incr output} {
  foreach name {cr_send cr_send_phase cr_return cr_return_phase cr_link_up} {
    lappend credit "$name\[$output\]"
  }
}
set east [concat \
  [port_bits {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  [port_bits {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [port_bits {ahb_hreadyout ahb_hresp ahb_hrdata[*]}] \
  [port_bits {rst_n scan_en}] \
  $credit \
  [port_bits {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
place_edge_pins east M4 $east 2.0 [expr {$die_height - 2.0}]

# every port must be placed here and FIRM, because the flow's pin placer
# moves the others (it took clk to the east edge, beside its loads)
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED}} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}
