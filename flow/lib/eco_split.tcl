# Slew ECO on a routed block: a net whose loads see a slew over the limit
# while its driver is already of the fastest Vt gets a second driver of the
# same cell for its farther loads, beside them and fed from the first
# driver's input. Only the new cell is placed, and only the nets that it
# touches are routed again. Writes the next variant's 6_1_fill.odb.
#
# The wire, not the driver, makes these slews: in port run 23 a BUFx10 of
# SLVT drove 99 loads over about 100 um of M2 to M4, and the loads saw 345
# ps against 320 ps while the driver's own slew was 96 ps.
source $::env(FLOW_LIB_DIR)/eco_session.tcl
set dbu [$block getDbUnitsPerMicron]

proc split_report {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
split_report "before"

# nets to split
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set nets [dict create]
foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$driver_inst getMaster] getName]
  if {![string match *_SL $master] || [regexp {^(clkbuf|clkload|delaybuf|cts)} [$driver_inst getName]]} {
    continue
  }
  if {[llength [get_pins -of_objects [$driver instance] -filter "direction==input"]] != 1} {
    continue
  }
  dict set nets [get_full_name $net] [get_full_name $driver]
}
utl::info FLW 951 "ECO round $eco_round: [dict size $nets] nets to split."

# A round with nothing to split passes the database on as it is, since the
# router can stop on a pin without access point even where no net has
# changed (DRT-1231).
if {[dict size $nets]} {
  eco_remove_fill

  # Every routed wire stays, so the global router is told what changes.
  global_route -start_incremental
  set touched {}
  set index 0
  dict for {net_name driver_name} $nets {
    set net [get_nets $net_name]
    set driver [get_pins $driver_name]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set driver_box [$driver_inst getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    set input_pin [get_pins -of_objects [$driver instance] -filter "direction==input"]
    set input_net [sta::sta_to_db_net [get_nets -of_objects $input_pin]]

    # farther half of the loads, by distance from the driver
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set box [[sta::sta_to_db_inst [$load instance]] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $driver_y)}]
      lappend loads [list $distance [get_full_name $load] [$box xMin] [$box yMin]]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0.0
    set y 0.0
    set far_pins {}
    foreach load $far {
      lappend far_pins [get_pins [lindex $load 1]]
      set x [expr {$x + [lindex $load 2]}]
      set y [expr {$y + [lindex $load 3]}]
    }
    set x [expr {$x / [llength $far] / $dbu}]
    set y [expr {$y / [llength $far] / $dbu}]

    set name split_[incr index]
    set lib_cell [get_lib_cells */[[$driver_inst getMaster] getName]]
    insert_buffer -buffer_cell [lindex $lib_cell 0] -net $net -load_pins $far_pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $far_pins 0]]]
    set new_inst [[$new_net getFirstOutput] getInst]
    utl::info FLW 955 "ECO round $eco_round: inserted [$new_inst getName] ([[$new_inst getMaster] getName]) driving [$new_net getName]."
    foreach iterm [$new_inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    utl::info FLW 952 [format "ECO round %s: %s takes %d of the %d loads of %s, at (%.2f %.2f)." \
      $eco_round $name [llength $far] [llength $loads] $net_name $x $y]
    lappend touched [sta::sta_to_db_net $net] $input_net $new_net
  }

  eco_place_and_route $touched
}

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
