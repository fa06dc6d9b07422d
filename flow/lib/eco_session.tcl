# The routed block of an ECO round, with its extraction and constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_results $::env(ECO_RESULTS_DIR)
set eco_round $::env(ECO_ROUND)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Each cell's master as the round found it, so that legalisation can tell the
# cells that the round added or resized from those it left alone.
set ::eco_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}

# The extraction of the routed block, read into each corner, so that the
# fast corner does not keep the slow delays. Extracting in this session
# would take the router's patches off the wires before the database is
# written (port run 21: 14,313 minimum-area markers on M2 at sign-off).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints take as they are read, so they are read once the extraction
# is in, as sign-off reads them. Read before it, they left the top 12.7 ps
# optimistic on ahb_hready (top N6).
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FLOW_FILE)] ? $::env(SDC_FLOW_FILE) : $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]

# Rounds that add cells take the fill out first, so that the new cells find
# room, and put it back once routed.
proc eco_remove_fill {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
}

# Takes the wires off the given nets, leaving their guides.
proc eco_unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Routes the nets without wires along their guides, the touched nets of the
# round. Two cases route more nets:
# - The router stops with DRT-1231 where it finds no access point on a pin
#   of a net that keeps its wire, on a net the round did not touch (port run
#   25 eco2, the scan enable of u_out.slot_route[0][240]). That net joins
#   the touched ones, every one of them loses its wire again, and the router
#   starts over. In port run 25's eco2, running again on what the stopped
#   router had left instead ended with 102 violations that no pass changed.
# - The router ends with violations. The nets that its report names lose
#   their wires and are routed again.
# The router runs at most five times; any other error stops the round, and
# violations left after the fifth are reported (FLW-0957) for sign-off.
proc eco_detailed_route {touched} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set redo $touched
  for {set attempt 1} {1} {incr attempt} {
    eco_unroute $redo
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
      }
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$message: no instance $inst_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "$message: $pin_name has no net"
      }
      utl::warn FLW 956 "ECO round $::env(ECO_ROUND): $pin_name has no access point; [$net getName] is routed again with the round's nets (attempt $attempt)."
      lappend touched $net
      set redo $touched
      continue
    }

    # nets named by the router's violations
    set nets {}
    set count 0
    if {![file exists $report]} {
      return
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
              set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              lappend nets $net
            }
          }
        }
      }
    }
    close $file
    if {!$count} {
      return
    }
    set nets [lsort -unique $nets]
    if {$attempt >= 5 || ![llength $nets]} {
      utl::warn FLW 957 "ECO round $::env(ECO_ROUND): the router left $count violations."
      return
    }
    utl::warn FLW 958 "ECO round $::env(ECO_ROUND): the router left $count violations; their [llength $nets] nets are routed again (attempt $attempt)."
    set redo $nets
  }
}

# the sum of the amounts by which endpoints fall short of the margin, in ps
# (zero or negative)
proc margin_tns {margin} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set sum [expr {$sum + [get_property $path_end slack] - $margin}]
  }
  return $sum
}

# Legal places for the new cells, then the touched nets, those of every
# cell that the legaliser moved with them, are routed again; every other
# wire stays. Only the cells that the round added or resized may move: the
# others are locked while the legaliser runs. In port run 25's trial x4 the
# legaliser also moved 331 of the routed cells, and since only their SIGNAL
# nets were routed again, their scan enable and clock wires stayed at the old
# pin places; detailed routing then stopped with DRT-1231 on such a pin
# (u_out.slot_route[0][240]$_DFFE_PP_/SE) and left 102 violations. Every net
# of a moved cell but its supplies is now routed again. Called inside
# global_route -start_incremental, with the nets that the round made or
# changed. Returns the number of nets routed again.
proc eco_place_and_route {touched} {
  set block [ord::get_db_block]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [$inst getLocation]
    if {[dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 990 "ECO round $::env(ECO_ROUND): [llength $locked] unchanged cells locked, [expr {[dict size $before] - [llength $locked]}] others free to legalise."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  utl::info FLW 987 "ECO round $::env(ECO_ROUND): $moved placed cells moved in legalisation."
  check_placement -verbose

  set touched [lsort -unique $touched]
  eco_unroute $touched
  global_route -end_incremental
  eco_detailed_route $touched
  utl::info FLW 988 "ECO round $::env(ECO_ROUND): [llength $touched] nets routed again."
  filler_placement $::env(FILL_CELLS)
  return [llength $touched]
}
