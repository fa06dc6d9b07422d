source $::env(FLOW_LIB_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macro corners go on the placement site in x, and in y on a multiple of
# 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet, so the macros'
# M4 pins lie on tracks.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# flit macros
# Two columns of four on the west side face each other across the datapath
# channel. Each row holds the two halves of one bank, the low flit half in
# the west column, with bank 0 at the north, next to the receive stage.
set flit_macros [macros_of fakeregfile_64x64]
if {[llength $flit_macros] != 8} {
  error "floorplan: [llength $flit_macros] fakeregfile_64x64 macros, expected 8"
}
# The banks are 2.24 um apart. Only M5 crosses a macro, and it runs north to
# south, so those gaps are the column's only east-west routes between its
# ends. The row halo of 1.08 um leaves no rows in them.
set flit_master [[ord::get_db] findMaster fakeregfile_64x64]
set flit_width [expr {[$flit_master getWidth] / double($dbu)}]
set flit_height [expr {[$flit_master getHeight] / double($dbu)}]
set flit_pitch [snap [expr {$flit_height + 2.16}] 2.16]
set channel 18.0
set column_height [expr {3 * $flit_pitch + $flit_height}]
set column_y0 [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] 2.16]
set west_x $core_x0
set east_x [expr {$core_x0 + [snap [expr {$flit_width + $channel}] 0.054]}]

foreach name $flit_macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_(low|high)\.} $name -> bank half]} {
    error "floorplan: no bank and half in the name $name"
  }
  set y [expr {$column_y0 + (3 - $bank) * $flit_pitch}]
  if {$half eq "low"} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# route table
# On the east side in R0, with its pins facing west toward the route logic.
# The strip between it and the east edge holds the occ_level and cfg_ input
# registers, which must sit at the pins.
set table_macros [macros_of fakeram7_256x34]
if {[llength $table_macros] != 1} {
  error "floorplan: [llength $table_macros] fakeram7_256x34 macros, expected 1"
}
set table_master [[ord::get_db] findMaster fakeram7_256x34]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set east_strip 12.0
set table_x [expr {$core_x0 + [snap [expr {$core_x1 - $east_strip - $table_width - $core_x0}] 0.054]}]
set table_y [snap [expr {($core_y0 + $core_y1 - $table_height) / 2}] 2.16]
place_macro -macro_name [lindex $table_macros 0] -location [list $table_x $table_y] -orientation R0

foreach name [concat $flit_macros $table_macros] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 903 [format "%s at (%.3f %.3f) (%.3f %.3f) %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# scan flops
scan_swap_flops scan_en

# pin corners of the south bank
# Below the south bank the read data of both columns meets the xb_flit
# registers at the south pins. Global routing overflowed at the foot of the
# east column's pin edge (port run 15, 14 gcells on M2 to M4), so placement
# fills the rows below the west column's pin corner to half. The east
# column's foot is thinned below.
set south_rows_top [expr {$column_y0 - 1.08}]
foreach {x0 x1} [list [expr {$west_x + $flit_width - 4.32}] [expr {$west_x + $flit_width + 2.16}]] {
  set corner [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($south_rows_top * $dbu)}]]
  $corner setMaxDensity 50
  utl::info FLW 907 [format "Partial blockage of 50%% at (%.3f %.3f) (%.3f %.3f)." $x0 $core_y0 $x1 $south_rows_top]
}

# ends and corridor mouths of the east column
# Global routing overflowed at the east flit column (port run 42, 151 gcells
# on M2, M4 and M5): south of it, where the read data meets the xb_flit
# registers; north of it, where the write data comes down; and at the east
# mouths of the corridors between its banks. Placement fills to 40% the
# rows across both ends of the column and 4.32 um beyond its sides, and
# 4.32 um east of each corridor's mouth, 3.24 um either side of it.
set east_x1 [expr {$east_x + $flit_width}]
set column_y1 [expr {$column_y0 + $column_height}]
set thinned [list [expr {$east_x - 4.32}] $core_y0 [expr {$east_x1 + 4.32}] $south_rows_top \
                  [expr {$east_x - 4.32}] [expr {$column_y1 + 1.08}] [expr {$east_x1 + 4.32}] $core_y1]
for {set gap 0} {$gap < 3} {incr gap} {
  set gap_y0 [expr {$column_y0 + $gap * $flit_pitch + $flit_height}]
  set gap_y1 [expr {$column_y0 + ($gap + 1) * $flit_pitch}]
  lappend thinned $east_x1 [expr {$gap_y0 - 3.24}] [expr {$east_x1 + 4.32}] [expr {$gap_y1 + 3.24}]
}
foreach {x0 y0 x1 y1} $thinned {
  set area [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $area setMaxDensity 40
  utl::info FLW 920 [format "Partial blockage of 40%% at (%.3f %.3f) (%.3f %.3f)." $x0 $y0 $x1 $y1]
}
