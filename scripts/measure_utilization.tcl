# Run as: openroad -exit -no_splash scripts/measure_utilization.tcl, with
# MEASURE_PORT_DB, MEASURE_PORT_FLOORPLAN_DB, MEASURE_TOP_DB and
# MEASURE_UTILIZATION_TOLERANCE (points) in the environment.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc stop {message} {
  puts "utilization: error: $message"
  exit 1
}

proc fail {message} {
  incr ::failures
  puts "utilization: FAIL $message"
}

proc pass {message} {
  puts "utilization: ok $message"
}

source [file join [file dirname [info script]] spec_text.tcl]

proc open_block {level name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$level: cannot read the database in $name"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($name)
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
    stop "$::env($name) holds no $level"
  }
  return [$chip getBlock]
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / double($dbu) / $dbu}]
}

proc is_fill {master} {
  set name [$master getName]
  return [expr {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard cells, taps and macros over the core area, fill left out, as the
# specification counts utilization.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set spec [read_text $root/doc/specification.rst]
set target_pct [spec_number {Core area at ([0-9.]+)% utilization} "partition utilization"]
set channel_max_um [spec_number {with channels of ([0-9.]+) um between them at most} "channel width"]
if {![info exists ::env(MEASURE_UTILIZATION_TOLERANCE)] || ![string is double -strict $::env(MEASURE_UTILIZATION_TOLERANCE)]} {
  stop "MEASURE_UTILIZATION_TOLERANCE is not a number"
}
set tolerance_pct $::env(MEASURE_UTILIZATION_TOLERANCE)

# partition
# The target holds where the outline is made, so it is judged on the
# floorplan database. The final figure adds repair, tree and hold buffers.
set port_start [utilization [open_block ipg_port MEASURE_PORT_FLOORPLAN_DB]]
set port_block [open_block ipg_port MEASURE_PORT_DB]
set port_final [utilization $port_block]
set line [format "ipg_port %.1f%% at the floorplan, target %s%% +- %.1f, %.1f%% final" \
  $port_start $target_pct $tolerance_pct $port_final]
if {abs($port_start - $target_pct) <= $tolerance_pct} {
  pass $line
} else {
  fail $line
}

# partitions in the top
set top_block [open_block ipg_top MEASURE_TOP_DB]
set dbu [$top_block getDbUnitsPerMicron]
set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "ipg_port"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  stop "the top holds [llength $partitions] partitions, expected 8"
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set names [lmap inst $partitions {$inst getName}]
if {$names ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
  fail "partitions from west to east are $names"
}
set first [[lindex $partitions 0] getBBox]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is in [$inst getOrient], expected R0"
  }
  if {[$box yMin] != [$first yMin] || [$box yMax] != [$first yMax]} {
    fail "[$inst getName] is not in one row with u_port0"
  }
}

# channels
set channels {}
for {set index 1} {$index < 8} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set width [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  lappend channels $width
  set line [format "channel %s to %s %.3f um, at most %s um" [lindex $names [expr {$index - 1}]] \
    [lindex $names $index] $width $channel_max_um]
  if {$width > 0.0 && $width <= $channel_max_um} {
    pass $line
  } else {
    fail $line
  }
}

# top region and channels
# The top region starts one channel east of u_port7 and runs to the core's
# east edge. Cells count where their centre lies, and rows by their length
# inside each area.
set core [$top_block getCoreArea]
set last [[lindex $partitions end] getBBox]
set region_x0 [expr {[$last xMax] + round([lindex $channels end] * $dbu)}]
if {$region_x0 >= [$core xMax]} {
  stop "no room for the top region east of u_port7"
}

proc area_of {x y} {
  upvar #0 partitions partitions region_x0 region_x0
  if {$x >= $region_x0} {
    return region
  }
  set box [[lindex $partitions 0] getBBox]
  if {$y < [$box yMin] || $y > [$box yMax]} {
    return margins
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return over
    }
  }
  return channels
}

set cells [dict create region 0.0 channels 0.0 margins 0.0 over 0.0]
set counts [dict create region 0 channels 0 margins 0 over 0]
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  set box [$inst getBBox]
  set where [area_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cells $where [expr {[dict get $cells $where] + [um2 $top_block [expr {[$master getWidth] * double([$master getHeight])}]]}]
  dict incr counts $where
}
if {[dict get $counts over]} {
  fail "[dict get $counts over] top cells lie over a partition"
}

# row area, each row cut at the partition edges and the region's edge
set rows [dict create region 0.0 channels 0.0 margins 0.0 over 0.0]
set edges [list $region_x0]
foreach inst $partitions {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
foreach row [$top_block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cuts [list [$box xMin] [$box xMax]]
  foreach x $edges {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      lappend cuts $x
    }
  }
  set cuts [lsort -integer -unique $cuts]
  foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
    set where [area_of [expr {($from + $to) / 2}] $y]
    dict set rows $where [expr {[dict get $rows $where] + [um2 $top_block [expr {($to - $from) * double([$box dy])}]]}]
  }
}

if {[dict get $counts region] == 0} {
  fail "the top region holds no cell"
}
foreach where {region channels margins} {
  set free [dict get $rows $where]
  puts [format "utilization: note top %-8s %6d cells, %8.1f um2 in %8.1f um2 of rows, %.1f%% (no target)" $where \
    [dict get $counts $where] [dict get $cells $where] $free \
    [expr {$free > 0 ? 100.0 * [dict get $cells $where] / $free : 0.0}]]
}
puts [format "utilization: note top region x %.3f to %.3f um, ipg_top core %.1f%% with the partitions as macros" \
  [expr {$region_x0 / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [utilization $top_block]]

if {$failures} {
  puts "utilization: FAIL, $failures problems"
  exit 1
}
puts "utilization: passed"
