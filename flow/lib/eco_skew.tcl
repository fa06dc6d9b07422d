# Skew ECO on a routed block: where setup is still missed once every cell
# on the path is of the fastest Vt, the launching register is made one
# flavour faster, or the clock buffer that drives the capturing register one
# flavour slower, or the one that drives the launching register one flavour
# faster. The Vt round leaves registers alone. A move stays only if it
# raises the worst setup slack, or keeps it and brings the endpoints below
# the setup margin nearer to it in all, and keeps hold at its margin. A swap
# keeps every wire, so the extraction stands. Writes the next variant's
# 6_1_fill.odb.
#
# With the worst slack alone as the score, a move that mends one of two
# endpoints short by the same amount cannot stay; port run 28 eco5 ended
# with two such endpoints at sign-off (xb_ready into u_out.rp[4][2] and
# u_out.xb_flit[12], -0.6 ps at SS). The round runs again after the hold
# round, whose routing moves setup by some ps (flow/flow.mk).
source $::env(FLOW_LIB_DIR)/eco_session.tcl
source $::env(FLOW_LIB_DIR)/clock_lib.tcl
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
# The round aims at the Vt round's setup margin (flow/lib/eco.tcl), not at
# zero: port run 28 eco5 read -0.07 ps in this session, whose extraction is
# the flow's, and -0.6 ps at sign-off, and the hold round after this one
# lost 0.65 ps in its routing.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]

proc skew_report {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
skew_report "before"

# the clock buffer that drives a register's clock pin
proc clock_driver {register} {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$pin eq ""} {
    return NULL
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [$driver instance]]
}

# one flavour slower (-1) or faster (+1), or NULL where there is none

set moves 0
for {set pass 1} {$pass <= 12} {incr pass} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= $setup_margin} {
    break
  }
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    if {![$end_pin is_top_level_port]} {
      set capture [clock_driver [$end_pin instance]]
      if {$capture ne "NULL"} {
        lappend candidates [list $capture -1]
      }
    }
    if {![$start_pin is_top_level_port]} {
      lappend candidates [list [sta::sta_to_db_inst [$start_pin instance]] 1]
      set launch [clock_driver [$start_pin instance]]
      if {$launch ne "NULL"} {
        lappend candidates [list $launch 1]
      }
    }
  }
  # score: the worst setup slack, then the shortfall against the margin (ps)
  set best ""
  set best_setup $setup
  set best_tns [margin_tns $setup_margin]
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate inst step
    set master [vt_flavour_master $inst $step]
    if {$master eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    set trial_setup [sta::worst_slack -max]
    set trial_hold [sta::worst_slack -min]
    set trial_tns [margin_tns $setup_margin]
    $inst swapMaster $old
    if {$trial_hold < min($hold, $hold_margin)} {
      continue
    }
    if {$trial_setup > $best_setup + 0.01 || ($trial_setup >= $best_setup && $trial_tns > $best_tns + 0.01)} {
      set best $candidate
      set best_setup $trial_setup
      set best_tns $trial_tns
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst step
  $inst swapMaster [vt_flavour_master $inst $step]
  incr moves
  utl::info FLW 961 [format "ECO round %s, pass %d: %s to %s, worst setup %.1f ps, %.1f ps short of the margin in all, worst hold %.1f ps." \
    $eco_round $pass [$inst getName] [[$inst getMaster] getName] [sta::worst_slack -max] \
    [margin_tns $setup_margin] [sta::worst_slack -min]]
}
utl::info FLW 962 "ECO round $eco_round: $moves registers and clock buffers of another Vt."

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
skew_report "after"
