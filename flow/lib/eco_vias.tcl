# Supply via ECO on a routed block: a via of the power grid whose M4 pad is
# an even multiple of M4's minimum width high breaks the deck's M4.W.3. With
# the straps 0.312 um wide, the macro grid's vias onto the macros' M4 bars
# came out 0.096 um high (1,998 markers in the top's drc, port run 23), so
# each such via is replaced by a copy whose pad is 24 nm lower. Only supply
# metal changes, inside the old pad, so the wires and the extraction stand.
# Writes the next variant's 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_results $::env(ECO_RESULTS_DIR)
set eco_round $::env(ECO_ROUND)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set step [$m4 getWidth]

# vias to replace, with their copies
set copies [dict create]
foreach via [$block getVias] {
  set bad 0
  foreach box [$via getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$box getTechLayer] eq $m4 && $height % (2 * $step) == 0 && $height <= 20 * $step} {
      set bad 1
    }
  }
  if {!$bad} {
    continue
  }
  set copy [odb::dbVia_create $block [$via getName]_m4]
  foreach box [$via getBoxes] {
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$box getTechLayer] eq $m4} {
      set y0 [expr {$y0 + $step / 2}]
      set y1 [expr {$y1 - $step / 2}]
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1
  }
  dict set copies [$via getName] $copy
  utl::info FLW 971 "ECO round $eco_round: via [$via getName] gets the copy [$copy getName] with its M4 pad $step dbu lower."
}

# their uses in the supply nets
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set old {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [dict exists $copies [[$box getBlockVia] getName]]} {
        lappend old $box
      }
    }
    foreach box $old {
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $copies [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
utl::info FLW 972 "ECO round $eco_round: [dict size $copies] vias copied, $replaced supply vias replaced."

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
