# Run as: openroad -exit -no_splash scripts/count_instances.tcl, with
# MEASURE_PORT_DB and MEASURE_TOP_DB in the environment.

set root [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "instances: error: $message"
  exit 1
}

source [file join [file dirname [info script]] spec_text.tcl]

# planned sizes
# Rows of the table of planned and measured instances, and the macro counts.
set spec [read_text $root/doc/specification.rst]
set plan_port [spec_number {\* - ``ipg_port``, synthesis\s*\n\s*- ([0-9,]+)} "planned partition size"]
set plan_top [spec_number {\* - ``ipg_top``, own logic, synthesis\s*\n\s*- ([0-9,]+)} "planned top size"]
set plan_block [spec_number {\* - Whole block, routed\s*\n\s*- ([0-9,]+)} "planned block size"]
set plan_flit [spec_number {A partition holds (\d+) ``fakeregfile_64x64``} "flit macro count"]
set plan_table [spec_number {and (\d+) ``fakeram7_256x34``, and the\s+block} "table macro count"]

# Counts one level's own instances by kind. A level's macros are the
# blocks in its database, SRAMs in the partition and partitions in the top.
proc count_level {level path} {
  if {$path eq "" || ![file readable $path]} {
    stop "$level: cannot read the database '$path'"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    stop "$level: $path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    stop "$path holds [$block getName], not $level"
  }
  set counts [dict create cells 0 taps 0 fill 0 unplaced 0]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
    if {[$master isBlock]} {
      dict incr macros $name
    } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} {
      dict incr counts taps
    } else {
      dict incr counts cells
    }
  }
  if {[dict get $counts cells] == 0} {
    stop "$level: $path holds no standard cell"
  }
  dict set counts macros $macros
  return $counts
}

proc macro_count {counts name} {
  set macros [dict get $counts macros]
  return [expr {[dict exists $macros $name] ? [dict get $macros $name] : 0}]
}

foreach name {MEASURE_PORT_DB MEASURE_TOP_DB} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set port [count_level ipg_port $::env(MEASURE_PORT_DB)]
set top [count_level ipg_top $::env(MEASURE_TOP_DB)]
set failures 0

# structure
set copies [macro_count $top ipg_port]
set flit [macro_count $port fakeregfile_64x64]
set table [macro_count $port fakeram7_256x34]
set others [expr {[dict size [dict get $port macros]] - ($flit > 0) - ($table > 0) + \
  [dict size [dict get $top macros]] - ($copies > 0)}]
foreach {what found expected} [list "partitions in the top" $copies 8 \
    "fakeregfile_64x64 in a partition" $flit $plan_flit "fakeram7_256x34 in a partition" $table $plan_table \
    "other macros" $others 0] {
  if {$found != $expected} {
    puts "instances: FAIL $found $what, expected $expected"
    incr failures
  }
}
foreach {level counts} [list ipg_port $port ipg_top $top] {
  if {[dict get $counts unplaced]} {
    puts "instances: FAIL $level has [dict get $counts unplaced] unplaced instances"
    incr failures
  }
}

# table
# Cells are standard cells without taps and fill, as the plan counts them.
proc row {label cells taps fill macros plan} {
  set placed [expr {$cells + $taps + $fill + $macros}]
  set ratio ""
  if {$plan ne ""} {
    set ratio [format "%.2f" [expr {$cells / double($plan)}]]
  }
  puts [format "instances: %-22s %9d %8d %9d %7d %10d %10s %6s" $label $cells $taps $fill $macros $placed \
    $plan $ratio]
}

set port_macros [expr {$flit + $table}]
puts [format "instances: %-22s %9s %8s %9s %7s %10s %10s %6s" level cells taps fill macros placed plan ratio]
row "ipg_port" [dict get $port cells] [dict get $port taps] [dict get $port fill] $port_macros $plan_port
row "8 x ipg_port" [expr {8 * [dict get $port cells]}] [expr {8 * [dict get $port taps]}] \
  [expr {8 * [dict get $port fill]}] [expr {8 * $port_macros}] ""
row "ipg_top, own" [dict get $top cells] [dict get $top taps] [dict get $top fill] 0 $plan_top
row "whole block" [expr {8 * [dict get $port cells] + [dict get $top cells]}] \
  [expr {8 * [dict get $port taps] + [dict get $top taps]}] \
  [expr {8 * [dict get $port fill] + [dict get $top fill]}] [expr {8 * $port_macros}] $plan_block

if {$failures} {
  puts "instances: FAIL, $failures problems"
  exit 1
}
puts "instances: passed"
