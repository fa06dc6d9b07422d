source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 scan_flops 0 \
  clock_gates 0 macros 0 taps 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match {TAPCELL*} $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    BUF* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    SDF* { dict incr counts flops; dict incr counts scan_flops }
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set cells [dict get $counts cells]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]

puts "stage $stage"
puts [format "cells %d (%d without buffers), buffers %d, inverters %d" $cells \
  [expr {$cells - [dict get $counts buffers]}] [dict get $counts buffers] [dict get $counts inverters]]
puts [format "flops %d (%d scan), clock gates %d, macros %d, taps %d" [dict get $counts flops] \
  [dict get $counts scan_flops] [dict get $counts clock_gates] [dict get $counts macros] [dict get $counts taps]]
if {$cells} {
  puts [format "vt LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
    [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}
puts [format "area cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
if {$core_area > 0} {
  puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
}
foreach master_name {fakeregfile_128x64} {
  if {[[ord::get_db] findMaster $master_name] ne "NULL"} {
    puts "withdrawn macro $master_name is loaded"
  }
}

# timing
if {[$core dx] > 0 && [llength [get_cells -quiet *]]} {
  # Extracted parasitics are read for each corner, since one read serves
  # only the first.
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
  } elseif {![string match 1_* $stage]} {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts "$check $corner: worst slack $worst ps"
    }
  }
  report_tns -digits 1
  if {[info exists ::env(REPORT_PATHS_TCL)]} {
    source $::env(REPORT_PATHS_TCL)
  }
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
}

if {![string match 1_* $stage]} {
  write_def $::env(REPORTS_DIR)/$stage.def
}
