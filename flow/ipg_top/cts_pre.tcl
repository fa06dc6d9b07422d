source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# top region
# The region only steers global placement. It is released before the tree,
# because the legalizer after clock_tree_synthesis would push the new clock
# buffers out of it.
odb::dbGroup_destroy [$block findGroup top_logic]
odb::dbRegion_destroy [$block findRegion top_logic]

# partitions and channels, west to east
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipg_port"} {
    lappend ports [list $inst [[$inst getBBox] xMin]]
  }
}
set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
if {[llength $ports] != 8} {
  error "clock trunk: [llength $ports] partitions, expected 8"
}
set channel [expr {[[[lindex $ports 1] getBBox] xMin] - [[[lindex $ports 0] getBBox] xMax]}]
set channel_x {}
foreach port $ports {
  lappend channel_x [expr {[[$port getBBox] xMax] + $channel / 2}]
}
lassign [[[lindex $ports 0] findITerm clk] getAvgXY] found pin_x pin_y

# buffers on clk
# Placement repair buffers the clock net as a long wire. Those buffers go, so
# that the trunk starts at the pin.
set clock_net [[$block findBTerm clk] getNet]
set removed 0
while 1 {
  set buffer ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer eq ""} {
    break
  }
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  incr removed
}
utl::info FLW 940 "Removed $removed buffers from clk."

# top loads
# Every load of clk but the partitions' clock pins moves to clk_top, which
# the tap at the west edge of the top region drives.
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $ports [$iterm getInst]] < 0} {
    $iterm disconnect
    $iterm connect $top_net
  } else {
    $iterm disconnect
  }
}

# trunk
# The root sits under the clk pin, in the channel between u_port3 and
# u_port4, and drives the hub at the height of the partitions' clock pins.
# From the hub one chain runs west and one east, a buffer in each channel.
set trunk_cell BUFx12_ASAP7_75t_L
set tap_cell BUFx4_ASAP7_75t_L
set hub 3
set trunk_y [expr {$pin_y + round(1.08 * $dbu)}]
set top_y [expr {[[[lindex $ports 0] getBBox] yMax] - round(1.08 * $dbu)}]
set root_net [clock_buffer clkbuf_trunk_root $trunk_cell $clock_net clk_trunk [lindex $channel_x $hub] $top_y]
set trunk_nets [dict create]
dict set trunk_nets $hub [clock_buffer clkbuf_trunk_$hub $trunk_cell $root_net clk_trunk_$hub \
  [lindex $channel_x $hub] $trunk_y]
for {set index [expr {$hub - 1}]} {$index >= 0} {incr index -1} {
  dict set trunk_nets $index [clock_buffer clkbuf_trunk_$index $trunk_cell \
    [dict get $trunk_nets [expr {$index + 1}]] clk_trunk_$index [lindex $channel_x $index] $trunk_y]
}
for {set index [expr {$hub + 1}]} {$index < 8} {incr index} {
  dict set trunk_nets $index [clock_buffer clkbuf_trunk_$index $trunk_cell \
    [dict get $trunk_nets [expr {$index - 1}]] clk_trunk_$index [lindex $channel_x $index] $trunk_y]
}

# taps
# One beside each partition's clock pin, and one for the top's registers
# at the west edge of the top region.
for {set index 0} {$index < 8} {incr index} {
  set port [lindex $ports $index]
  set net [clock_buffer clkbuf_tap_$index $tap_cell [dict get $trunk_nets $index] clk_port_$index \
    [expr {[[$port getBBox] xMax] + round(1.0 * $dbu)}] $pin_y]
  [$port findITerm clk] connect $net
}
set region_x [expr {[[[lindex $ports end] getBBox] xMax] + $channel}]
clock_buffer clkbuf_tap_top $trunk_cell [dict get $trunk_nets 7] clk_top \
  [expr {$region_x + round(1.0 * $dbu)}] $pin_y
global_connect
utl::info FLW 941 "Clock trunk of [expr {[dict size $trunk_nets] + 1}] buffers and 9 taps."

# tree of the top's registers
# Given the clk pin as the root, the builder would buffer the trunk again,
# and with -clk_nets it leaves the gated branches unbalanced. While it runs,
# the clock is defined at the output of the top's tap instead, so it builds
# and balances a stock tree below the tap and leaves the trunk alone. The
# clock moves back to the pin after the tree (cts_post.tcl).
set period [get_property [get_clocks clk] period]
delete_clock [all_clocks]
create_clock -name clk -period $period [get_pins clkbuf_tap_top/Y]
