# layer adjustments
# Over the partitions only M6 (horizontal) and M7 (vertical) are free. They
# carry the broadcast, the configuration bus and the clock trunk across the
# row, with the supply via stacks in between, and keep nearly all their
# tracks. The platform's 0.25 stays on M2 to M5. Set here, the placer never
# sees them.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M7 0.05

# The router halves M6 over every partition, because the M6 end of the
# default V6 via is wider than 0.8 of its pitch and M5 below is obstructed.
# No signal via lands on M5 there, so a negative adjustment gives the
# halving back and keeps the 5% of M7. The adjustment acts on the whole
# layer, so the channels, the margins and the top region count M6 twice.
# A region adjustment of 0.5 over them does not mend this: the router gives
# a region's edge gcells its own reduction, which left the gcells on the
# partitions' sides with one M6 track, and global routing of N9's clock tree
# database ended with 3,033 over capacity, 3,024 of them there (GRT-0116).
set_global_routing_layer_adjustment M6 -0.9

# clock layers
# Clock nets are routed on M6 and M7 only. In top N14a the router took the
# root's drop to the trunk's lower row down the channel on M3, at three
# times the resistance of M6 and M7, and its run to the upper row along the
# margin on M4, so the partitions on the lower row came out 23 to 30 ps
# later at global route, although every path has the same buffers and
# length of wire. Guides that held each trunk net to one M6 row and M7
# risers made it worse once routed (top N14c).
set_routing_layers -signal M2-M7 -clock M6-M7

# margins
# The rows below and above the partitions, and the tracks between them and
# the partitions, are open on M2 to M4. The router took 454 channel nets
# along them on M2 (top N3), where a span costs about 90 ps against 20 on
# M6, so no horizontal wire runs there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipg_port"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {![llength $partitions]} {
  error "grt_pre: no ipg_port instance"
}
lassign [lindex $partitions 0] -> first_y0 -> first_y1
set last_x1 [lindex $partitions end 2]
set margin_x1 [expr {($last_x1 + round(0.432 * $dbu)) / double($dbu)}]
# The adjustment acts on whole gcells. The router takes a region's edge
# gcells, those the box only partly covers, out of its reduction, and a
# second pass at 0.0 closes the row at the die's edge down to one track (top
# N4 had 160 nets along it). An edge gcell that lies inside a partition,
# where the obstruction has left no track, then underflows (GRT-0113,
# "cap, reducedCap: 0, 65524", 1,001 times) and gets some 65,000: with the
# boxes 1.14 um over the partitions, the gcell row at 135.09 um, wholly
# under the partitions' M2 obstruction, carried 9 to 13 nets of the channel
# trunks (top trial t2 on port run 26's clock tree views), each on a detour
# up the channel and along that row that read about 160 ps a span against
# 50 to 80 on M6. The boxes therefore end on the gcell boundary at or past
# the partitions' edge, so that every gcell they touch is closed and none
# inside a partition is an edge gcell. A global route of t2's clock tree
# database then logged no GRT-0113, put no net inside a partition (against
# 9), and 11 nets ran more than 5 um along the margins' outermost gcells
# (against 7). The router's gcell here is 0.57 um from the origin (0, 0),
# as its guides read.
set gcell [expr {round(0.57 * $dbu)}]
set low_edge [expr {(($first_y0 + $gcell - 1) / $gcell) * $gcell}]
set high_edge [expr {($first_y1 / $gcell) * $gcell}]
foreach {y0 y1} [list [$die yMin] $low_edge $high_edge [$die yMax]] {
  set box [list [expr {[$die xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] $margin_x1 [expr {$y1 / double($dbu)}]]
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    set_global_routing_region_adjustment $box -layer $layer -adjustment 0.0
  }
  utl::info FLW 936 [format "No horizontal routing in the margin (%.3f %.3f) (%.3f %.3f)." {*}$box]
}
