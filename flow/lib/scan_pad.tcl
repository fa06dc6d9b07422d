# Puts buffers in front of each scan input whose hold slack, at the worst
# corner loaded, is below margin (ps), beside its pin, one at a time until
# it reads at the margin or has max_pads of them. Returns the number of
# buffers. The hold repair, left to itself, pads a scan hop on the net that
# the register's output shares with its functional load, which then carries
# the pads' delay too: in top N15a four pads on the shared net of a tracker
# register put about 100 ps into the occupancy broadcast to u_port0, which
# missed setup by 160.1 ps once routed. Padded at the scan input first, the
# hop leaves the repair nothing to do there.
proc scan_pad_inputs {margin master_name max_pads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  set added 0
  set pins 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    incr pins
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set count 0} {$count < $max_pads && $slack < $margin} {incr count} {
      set name scan_pad_$added
      insert_buffer -buffer_cell $lib_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name $name -net_name ${name}_net
      incr added
      set slack [get_property $pin slack_min]
    }
  }
  utl::info FLW 989 "Padded $pins scan inputs below $margin ps of hold with $added buffers."
  return $added
}
