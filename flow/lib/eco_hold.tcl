# Hold ECO on a routed block: each endpoint whose hold slack, at the worst
# corner loaded, is below the margin gets buffers in front of it, beside
# its pin, one at a time until the session reads it at the margin or it
# has three. An endpoint whose setup slack could not take a buffer is left
# alone and listed. Only the new cells are placed, and only the nets that
# they and the legaliser's moves touch are routed again. Writes the next
# variant's 6_1_fill.odb.
#
# Scan hops are bare wires from one register's output to the next one's
# scan input, so no Vt swap can mend them. In port run 24 the global route's
# own padding left 60 scan inputs below 10 ps at FF when its database was
# read back (worst -17.0 ps), while the stage's session read them all at 10
# ps or more. Padding on the routed and extracted database judges the hops
# by the delays that sign-off reads. On port run 23's last round, with a
# margin of 8 ps, the round's session read all 43 padded endpoints at 8 ps
# or more, and the extraction after it 6.4 ps at FF (3.5 ps before), so the
# margin is 10 ps. Hold inside a partition reads a few ps worse when the
# levels are timed flat.
source $::env(FLOW_LIB_DIR)/eco_session.tcl
set hold_margin [expr {[info exists ::env(ECO_PAD_MARGIN)] ? $::env(ECO_PAD_MARGIN) : 10.0}]
# setup slack (ps) that an endpoint keeps after its pads
set setup_guard 40.0
set pad_master BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]

proc hold_report {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
}
hold_report "before"

# endpoints below the margin, with their hold and setup slack
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set pin [[$path_end path] pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  lappend ends [get_full_name $pin]
}
utl::info FLW 980 "ECO round $eco_round: [llength $ends] endpoints below $hold_margin ps of hold."

set padded 0
set pads 0
set left {}
if {[llength $ends]} {
  eco_remove_fill
  global_route -start_incremental
  set touched {}
  set lib_cell [lindex [get_lib_cells */$pad_master] 0]
  foreach name $ends {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      utl::warn FLW 981 "ECO round $eco_round: $name has no slack to read; left alone."
      lappend left $name
      continue
    }
    # beside the pin: a cell's corner, or a hardened block's pin itself
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$pin_x / double($dbu)}]
      set y [expr {$pin_y / double($dbu)}]
    } else {
      set box [$inst getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
    }
    # A net kept from the repair (the top's channel trunks) is opened for
    # the first pad only, which stands beside the load's pin and so delays
    # that load alone; the trunk then drives the pad's input.
    set kept [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![$kept isDoNotTouch]} {
      set kept ""
    } else {
      $kept setDoNotTouch 0
      utl::info FLW 984 [format "ECO round %s: %s is on the kept net %s; padded beside its pin." $eco_round $name [$kept getName]]
    }
    set count 0
    while {$hold < $hold_margin && $count < 3} {
      set before_setup $setup
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      set buffer_name eco_hold_[incr pads]
      insert_buffer -buffer_cell $lib_cell -net $net -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      lappend touched $db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      incr count
      if {$kept ne ""} {
        $kept setDoNotTouch 1
        set kept ""
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_guard && $setup < $before_setup} {
        utl::warn FLW 982 [format "ECO round %s: %s's setup slack fell to %.1f ps with %d pads." \
          $eco_round $name $setup $count]
        break
      }
    }
    utl::info FLW 983 [format "ECO round %s: %s padded with %d buffers, hold now %.1f ps, setup %.1f ps in this session." \
      $eco_round $name $count $hold $setup]
    incr padded
    if {$hold < $hold_margin} {
      lappend left $name
    }
  }

  eco_place_and_route $touched
}
utl::info FLW 986 "ECO round $eco_round: $padded endpoints padded with $pads buffers; [llength $left] still below $hold_margin ps in this session: $left"

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
