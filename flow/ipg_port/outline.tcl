# outline
# The height is fixed by the flit macro column, the width follows from the
# synthesized area at the target utilization (cells, taps and macros over
# the core). Flops are counted at the size of their scan twins, which replace
# them after this step.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin 0.54
set height $::env(PORT_DIE_HEIGHT)
set utilization [expr {$::env(PORT_UTILIZATION) / 100.0}]

# taps measured on a placement of this outline
set tap_area 70.0

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set total [expr {$cell_area + $scan_area + $tap_area + $macro_area}]
set core_height [expr {$height - 2 * $margin}]
set core_width [expr {$total / $utilization / $core_height}]

# The die width is a multiple of 0.432 um, where the sites (0.054 um) and the
# M3 and M5 tracks (0.036 and 0.048 um) meet, so that copies placed on that
# grid at the top keep the partition's pins on the top's tracks.
set width [expr {ceil(($core_width + 2 * $margin) / 0.432 - 1e-6) * 0.432}]

# frozen outline
# Once the top is built on the partition's abstract, PORT_DIE_WIDTH holds
# the width, and the derived one is only reported.
if {[info exists ::env(PORT_DIE_WIDTH)] && $::env(PORT_DIE_WIDTH) ne ""} {
  utl::info FLW 906 [format "Derived die width %.3f um, frozen at %s um." $width $::env(PORT_DIE_WIDTH)]
  set width $::env(PORT_DIE_WIDTH)
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

utl::info FLW 904 [format "Cells %.1f um2, scan %.1f um2, taps %.1f um2, macros %.1f um2, total %.1f um2." \
  $cell_area $scan_area $tap_area $macro_area $total]
utl::info FLW 905 [format "Core %.2f x %.2f um at %.0f%%, die %s." \
  $core_width $core_height [expr {100 * $utilization}] $::env(DIE_AREA)]
