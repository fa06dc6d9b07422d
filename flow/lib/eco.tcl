# Timing ECO on a routed block: repair on global-route parasitics, legalise
# only the new and resized cells, and route the block again. Writes the
# next variant's 6_1_fill.odb, from which the stock final report and GDS
# steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_results $::env(ECO_RESULTS_DIR)
set eco_round $::env(ECO_ROUND)
# Routing the block again lost 18.5 ps of setup and 13.8 ps of hold against
# the global-route estimate that the repair sees (port run 20, from +13.2
# and +10.0 to -5.3 and -3.8 ps). Margins of 40 and 25 ps were worse: the
# hold buffers took the setup repair to -4.9 ps before routing, so the
# round keeps 20 and 10 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# remember what stands
set placed_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers

# slew and capacitance
# Port run 18 left a placement buffer driving 85 loads at 0.40 ns against
# 0.32. This repair runs on placement parasitics ahead of the global route,
# because on the incremental global route it stopped with GRT-0183 (heap
# underflow on one of its new nets, port run 20).
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repairs run on global-route parasitics, from fresh guides, because
# neither the extracted parasitics (EST-0104) nor the incremental router on
# the detailed wires (RSZ-0074) can serve the resizer. The margin covers
# the global route's optimism against extraction.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
puts "eco global route"
report_worst_slack -max
report_worst_slack -min

# setup, then hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 200 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
puts "eco repaired"
report_worst_slack -max
report_worst_slack -min

# legalise the new and resized cells only
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] ne "FIRM"} {
    if {[$inst isFixed]} {
      continue
    }
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set shifted 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 1] ne [$inst getLocation]} {
    incr shifted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 931 "ECO round $eco_round: [llength $moved] new or resized cells, $shifted moved, [dict size $touched] nets touched."

# Every signal wire is taken off and the block routed again along fresh
# guides. Routing only the touched nets stopped with DRT-1231 on the scan
# pin of a flop beside them, whose net was not touched (port run 20).
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 932 "ECO round $eco_round: wires of $destroyed nets taken off."
global_connect
global_route -congestion_iterations 100
detailed_route -output_drc $eco_results/eco_${eco_round}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc

# timing after the round, from a fresh extraction
# One extraction serves both corners, read into each, so the fast corner
# does not keep the slow delays.
define_process_corner -ext_model_index 0 X
set spef $eco_results/eco_$eco_round.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco after"
report_worst_slack -max
report_worst_slack -min
report_tns
