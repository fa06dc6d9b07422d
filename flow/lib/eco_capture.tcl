# Capture ECO on a routed block: a register whose captured setup path is
# short of the margin, while the paths that it launches have the slack to
# spare, gets a clock buffer of its own in front of its clock pin, fed from
# its leaf net, so that it captures one buffer later. A buffer stays if it
# raises the worst setup slack, or keeps it and brings the endpoints below
# the margin nearer to it in all, while hold stays at its margin. The
# buffers are legalised and their nets routed again, as the hold round
# routes its pads (eco_session.tcl). Writes the next variant's 6_1_fill.odb.
#
# It is the routed block's counterpart of the clock tree stage's early
# launching registers (flow/lib/clock.tcl). After the skew round that
# follows the hold round, port run 29 read +0.17 ps in its session on
# xb_ready into u_out.rp[4][2], every cell of the path of the fastest Vt.
# One drive strength up on any of its seven cells lost 2.2 to 9.8 ps, and
# the slower leaf buffer broke u_out.fix_hit_q (-0.36 ps); the register
# itself launched with 31.7 ps to spare, and a buffer in front of its clock
# pin alone read +15.5 ps on its captured path and +13.8 ps on its launched
# one in a probe on the round's database.
source $::env(FLOW_LIB_DIR)/eco_session.tcl
# The round aims at 6 ps, twice the other rounds' setup margin. Sign-off
# counts the port budgets from the register nearest the mean clock
# arrival, as this session does, but the two pick their own: in port run 29
# this session read +3.1 ps on xb_ready into u_out.rp[4][3] and +3.06 ps on
# cfg_wdata[33], and sign-off -0.1 ps on both, its reference register's
# late clock 3.0 ps after that of the register it had picked in run 28.
set setup_margin [expr {[info exists ::env(ECO_CAPTURE_MARGIN)] ? $::env(ECO_CAPTURE_MARGIN) : 6.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set ::capture_master BUFx2_ASAP7_75t_L

proc capture_report {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
capture_report "before"

# the worst setup slack of the paths that a register launches, in ps, or
# an empty string where it launches none
proc capture_launch_slack {name} {
  set path_end [lindex [find_timing_paths -path_delay max -from [get_pins $name/CLK] -group_path_count 1] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}

# A buffer in front of one register's clock pin, fed from its leaf net.
# Returns the leaf net, the buffer, whose name and its net's name
# insert_buffer may extend, and the register's clock pin.
proc capture_insert {name buffer_name} {
  set clock_pin [get_pins $name/CLK]
  set leaf [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::capture_master -net [get_nets -of_objects $clock_pin] \
    -load_pins [list $clock_pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  return [list $leaf [sta::sta_to_db_inst $buffer] [sta::sta_to_db_pin $clock_pin]]
}

# The clock pin goes back to the leaf net, and the buffer and its net go.
proc capture_remove {name leaf buffer iterm} {
  set own [[$buffer findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $leaf
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $own
}

# The buffers are chosen on the timer first, then taken out, and put in
# again once the incremental global route has started, so that it routes
# only the kept ones.
set chosen {}
set tried {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= $setup_margin} {
    break
  }
  # registers whose captured paths are short, read before the next search
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getName] ni $registers && [$inst getName] ni $tried} {
      lappend registers [$inst getName]
    }
  }
  set moved 0
  foreach name $registers {
    lappend tried $name
    set launch [capture_launch_slack $name]
    if {$launch ne "" && $launch < 2 * $setup_margin} {
      continue
    }
    set short [margin_tns $setup_margin]
    set buffer_name eco_capture_[expr {[llength $chosen] + 1}]
    lassign [capture_insert $name $buffer_name] leaf buffer iterm
    set trial_setup [sta::worst_slack -max]
    set trial_hold [sta::worst_slack -min]
    set trial_short [margin_tns $setup_margin]
    if {$trial_hold >= min($hold, $hold_margin)
        && ($trial_setup > $setup + 0.01 || ($trial_setup >= $setup && $trial_short > $short + 0.01))} {
      lappend chosen [list $name $leaf $buffer $iterm]
      utl::info FLW 994 [format "ECO round %s, pass %d: %s clocked through %s, worst setup %.1f ps, %.1f ps short of the margin in all, worst hold %.1f ps." \
        $eco_round $pass $name [$buffer getName] $trial_setup $trial_short $trial_hold]
      set moved 1
      break
    }
    capture_remove $name $leaf $buffer $iterm
  }
  if {!$moved} {
    break
  }
}
utl::info FLW 995 "ECO round $eco_round: [llength $chosen] registers clocked through a buffer of their own."

if {[llength $chosen]} {
  foreach entry [lreverse $chosen] {
    capture_remove {*}$entry
  }
  eco_remove_fill
  global_route -start_incremental
  set touched {}
  set index 0
  foreach entry $chosen {
    lassign [capture_insert [lindex $entry 0] eco_capture_[incr index]] leaf buffer iterm
    lappend touched $leaf [[$buffer findITerm Y] getNet]
  }
  eco_place_and_route $touched
}

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
capture_report "after"
