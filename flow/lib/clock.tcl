# The tree builder gives macros a tree of their own, clocked well before
# the registers. Their clock pins are taken off the clock before the tree
# is built, and joined to the nearest leaf of the register tree after.
proc detach_macro_clocks {} {
  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set lib_pins [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {![llength $lib_pins] || ![get_property [lindex $lib_pins 0] is_clock]} {
        continue
      }
      lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 911 "Took [llength $::detached_macro_clocks] macro clock pins off the clock."
}

proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [clock_leaf_buffers [$block findNet $root_name]] {
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_macro_clocks: no leaf buffer under $root_name for $inst_name/$pin_name"
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    utl::info FLW 912 "$inst_name/$pin_name on [$net getName] from [$best getName]."
  }
}

# Buffers reached from the root through buffers only, which drive register
# clock pins. Clock gates are not crossed, so a macro never joins a gated branch.
proc clock_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend nets $out
        foreach load [$out getITerms] {
          if {[is_register_clock $load]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} $master]}]
}
