source $::env(FLOW_LIB_DIR)/scan_hold.tcl

# hold of the scan hops on the final global route
# In the validation run of the flow the stage's hold repair ended at +10.0
# ps, and scan hops behind the output slot gates read back -10.8 ps at FF
# from the stage's database. The Vt round cannot mend a hop that is a bare
# wire. Every scan input whose hold read 10 ps or more
# there ended at +4.5 ps or more once routed. A repair of every endpoint to
# 15 ps here took 1,276 buffers and left the global route with too much
# congestion (GRT-0232, port run 24), so only scan inputs are padded.
estimate_parasitics -global_routing
set padded [scan_pad_hold 10.0 BUFx2_ASAP7_75t_R]
utl::info FLW 910 "Padded scan inputs with $padded buffers."

# clock nets round macro columns
# The global router counts the narrow channels between the flit banks as
# full and can send a net of the clock tree round the end of a column, at
# several times its length (port run 23, 147 um against about 30 um and
# 70 ps of skew). A net between levels of the tree that a macro column
# parts from one of its loads, and whose guides leave its pins' box through
# the column's end, is given guides through the channel of that column that
# lies nearest its pins instead: an M4 trunk along one gcell row inside the
# channel, an M5 riser from each pin's gcell to the trunk, and the stock
# access stack over each pin. The detailed router then routes it there.
# Leaf nets take the same rule: in port run 26 the leaf net
# clknet_leaf_22_clk_regs, whose two registers u_out.slot_tail[2][7] and
# [2][29] lie beyond a flit column from its driver, routed 38.9 um outside
# its pins' box, carried 22.6 fF of wire and reached those clock pins with
# 139 ps of slew at TT against the sign-off's 60 ps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid_y [[$block getGCellGrid] getGridY]
set ::gcell [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set gcell $::gcell

set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros $::macros

# channels: the gap above each macro up to the nearest macro over it
set channels {}
foreach lower $macros {
  lassign $lower x0 y0 x1 y1
  set top ""
  foreach upper $macros {
    lassign $upper u0 v0 u1 v1
    if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1 && ($top eq "" || $v0 < $top)} {
      set top $v0
    }
  }
  if {$top eq ""} {
    continue
  }
  # one whole gcell row inside the channel, the middle one
  set first [expr {($y1 + $gcell - 1) / $gcell}]
  set last [expr {$top / $gcell - 1}]
  if {$last < $first} {
    continue
  }
  set row [expr {(($first + $last) / 2) * $gcell}]
  lappend channels [list $x0 $y1 $x1 $top $row]
}

proc gcell_of {value} {
  return [expr {($value / $::gcell) * $::gcell}]
}

# whether a macro stands between two points on the line from one to the other in x
proc parted {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign $macro m0 n0 m1 n1
    if {$m0 > min($x0, $x1) && $m1 < max($x0, $x1) && $n0 < max($y0, $y1) && $n1 > min($y0, $y1)} {
      return 1
    }
  }
  return 0
}

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net [[ord::get_db_tech] findLayer $layer] [[ord::get_db_tech] findLayer $via_layer] $box 0
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set pins [list [list $driver_x $driver_y]]
  set crossing 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y]
    incr crossing [parted $driver_x $driver_y $x $y]
  }
  if {!$crossing} {
    continue
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set pin_x0 [tcl::mathfunc::min {*}$xs]
  set pin_x1 [tcl::mathfunc::max {*}$xs]
  set pin_y0 [tcl::mathfunc::min {*}$ys]
  set pin_y1 [tcl::mathfunc::max {*}$ys]

  # how far the guides leave the pins' box up or down
  set detour 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set detour [expr {max($detour, $pin_y0 - [$box yMax], [$box yMin] - $pin_y1)}]
  }
  if {$detour <= 2 * $gcell} {
    continue
  }

  # the channel in the span of the pins nearest them, whose row no macro crosses there
  set best ""
  foreach channel $channels {
    lassign $channel c0 d0 c1 d1 row
    if {$c0 <= $pin_x0 || $c1 >= $pin_x1} {
      continue
    }
    set distance [expr {max(0, $pin_y0 - $row, $row + $gcell - $pin_y1)}]
    if {$distance >= $detour} {
      continue
    }
    set open 1
    foreach macro $macros {
      lassign $macro m0 n0 m1 n1
      if {$m1 > $pin_x0 && $m0 < $pin_x1 && $n0 < $row + $gcell && $n1 > $row} {
        set open 0
      }
    }
    if {$open && ($best eq "" || $distance < $best_distance)} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }

  set old [llength [$net getGuides]]
  $net clearGuides
  set trunk_x0 [gcell_of $pin_x0]
  set trunk_x1 [expr {[gcell_of $pin_x1] + $gcell}]
  add_guide $net M4 M4 $trunk_x0 $best $trunk_x1 [expr {$best + $gcell}]
  foreach pin $pins {
    lassign $pin x y
    set x [gcell_of $x]
    set y [gcell_of $y]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M4 M4 M5} {
      add_guide $net $layer $via_layer $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]
    }
    add_guide $net M5 M5 $x [expr {min($y, $best)}] [expr {$x + $gcell}] [expr {max($y, $best) + $gcell}]
    add_guide $net M4 M5 $x $best [expr {$x + $gcell}] [expr {$best + $gcell}]
  }
  utl::info FLW 975 [format "%s: %d pins, guides %.1f um outside its pins' box, now through the channel at y %.2f um (%d guides, were %d)." \
    [$net getName] [llength $pins] [expr {$detour / double($dbu)}] [expr {$best / double($dbu)}] [llength [$net getGuides]] $old]
  incr rerouted
}
utl::info FLW 976 "$rerouted clock nets given guides through macro channels."
