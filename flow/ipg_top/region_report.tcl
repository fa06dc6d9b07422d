source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# regions
# The top region lies east of the channel after u_port7. Channels lie between
# partitions, and the margins north and south of them.
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipg_port"} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set first [lindex $partitions 0]
set last [lindex $partitions end]
set channel [expr {[[lindex $partitions 1] xMin] - [$first xMax]}]
set region_x0 [expr {[$last xMax] + $channel}]

proc region_of {x y} {
  upvar 1 partitions partitions region_x0 region_x0
  if {$x >= $region_x0} {
    return top
  }
  set first [lindex $partitions 0]
  if {$y < [$first yMin] || $y > [$first yMax]} {
    return margins
  }
  return channels
}

# cell area by region
set area [dict create top 0.0 channels 0.0 margins 0.0]
set count [dict create top 0 channels 0 margins 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set area $region [expr {[dict get $area $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr count $region
}

# free row area by region
set rows [dict create top 0.0 channels 0.0 margins 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set site_width [[$row getSite] getWidth]
  set height [expr {[$box dy] / double($dbu)}]
  lassign [list [$box xMin] [$box xMax]] x0 x1
  # a row may run through several regions; split it at the top region's edge
  foreach {from to} [list $x0 [expr {min($x1, $region_x0)}] [expr {max($x0, $region_x0)}] $x1] {
    if {$to <= $from} {
      continue
    }
    set region [region_of [expr {($from + $to) / 2}] $y]
    dict set rows $region [expr {[dict get $rows $region] + ($to - $from) / double($dbu) * $height}]
  }
}

puts "stage $stage"
puts [format "top region x %.3f to %.3f um, channels %.3f um" [expr {$region_x0 / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$channel / double($dbu)}]]
foreach region {top channels margins} {
  set free [dict get $rows $region]
  puts [format "%-8s cells %6d, area %8.1f um2, rows %8.1f um2, utilization %.1f%%" $region \
    [dict get $count $region] [dict get $area $region] $free \
    [expr {$free > 0 ? 100.0 * [dict get $area $region] / $free : 0.0}]]
}
