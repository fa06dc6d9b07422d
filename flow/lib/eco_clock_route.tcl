# Clock route ECO on a routed block: a clock net whose driver stands on the
# far side of a macro column from its loads was routed by the global router
# round the column's end, because the channel between two macros read full
# to it. In port run 23 the net from clkbuf_4_2_0 ran 147 um under bank 3
# instead of about 30 um through the channel between banks 2 and 3, and its
# registers came 70 ps late. The net keeps the guides on its loads' side,
# gets one M4 guide along the channel instead of the detour, and the router
# routes it again. Writes the next variant's 6_1_fill.odb.
source $::env(FLOW_LIB_DIR)/eco_session.tcl
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set net_name clknet_4_2_0_clk_regs

proc clock_report {stage} {
  global net_name
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_net -digits 1 $net_name
}
clock_report "before"

set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
  error "eco_clock_route: no clock net $net_name"
}
set driver [[$net getFirstOutput] getInst]

# the channel between the two macros, and the driver beside it
# Names as the database keeps them, with the brackets escaped.
set lower {u_vcbuf.g_bank\[3\].u_high.u_macro}
set upper {u_vcbuf.g_bank\[2\].u_high.u_macro}
set lower_box [[$block findInst $lower] getBBox]
set upper_box [[$block findInst $upper] getBBox]
set channel_bottom [$lower_box yMax]
set channel_top [$upper_box yMin]
set driver_box [$driver getBBox]
if {[$driver_box xMin] < [$upper_box xMax] || [$driver_box yMin] < $channel_top} {
  error "eco_clock_route: $net_name's driver is not beside the channel above $lower"
}

# guides below the lowest load, which form the detour
set gcell 570
set lowest ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set y [[$iterm getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} { set lowest $y }
  }
}
set lowest [expr {($lowest / $gcell) * $gcell}]
set keep {}
set dropped 0
foreach guide [$net getGuides] {
  set box [$guide getBox]
  if {[$box yMin] < $lowest} {
    incr dropped
    continue
  }
  lappend keep [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {!$dropped} {
  error "eco_clock_route: $net_name has no guide below its loads"
}

# the trunk on the loads' side that the channel guide joins
set trunk_x ""
foreach guide $keep {
  lassign $guide layer x0 y0 x1 y1
  if {[$layer getName] eq "M5" && $x1 <= [$upper_box xMin] && $y0 <= $channel_top && $y1 >= $channel_bottom} {
    set trunk_x $x0
  }
}
if {$trunk_x eq ""} {
  error "eco_clock_route: no M5 guide of $net_name on the loads' side reaches the channel"
}

# one gcell row inside the channel, from the trunk to the driver's column
set row [expr {(($channel_bottom + $gcell - 1) / $gcell) * $gcell}]
if {$row + $gcell > $channel_top} {
  error "eco_clock_route: the channel is narrower than a gcell"
}
set driver_pin [[$net getFirstOutput] getBBox]
set driver_column [expr {((([$driver_pin xMin] + [$driver_pin xMax]) / 2) / $gcell) * $gcell}]
proc add_guide {net layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $layer $box 0
}
$net clearGuides
foreach guide $keep {
  add_guide $net {*}$guide
}
add_guide $net $m4 $trunk_x $row [expr {$driver_column + $gcell}] [expr {$row + $gcell}]
utl::info FLW 971 [format "ECO round %s: %s keeps %d guides, drops %d, and crosses at y %.2f to %.2f um." \
  $eco_round $net_name [llength $keep] $dropped [expr {$row / 1000.0}] [expr {($row + $gcell) / 1000.0}]]

odb::dbWire_destroy [$net getWire]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
