# hold off the channel trunks
# A broadcast from the top runs west through one repeater in every channel
# (place.tcl), and each repeater's net also drops into the partition beside
# it. Left to itself, the hold repair pads the short paths into the nearest
# partitions on the trunk, ahead of every later branch: on the views of port
# run 26's clock tree (top trial t1), 302 hold buffers drove a channel
# repeater, and on the broadcast to u_port0 two of them took 76.9 ps at SS
# on the shared nets while the one on u_port7's own drop took 25.8 ps at FF.
# The trunk's nets, and the nets behind its first repeater back through
# buffers and inverters to the register or partition that launches, are
# therefore kept from the repair (dont_touch), and each other load on them,
# a partition pin, a scan input or a top cell, is padded beside its pin
# first, so that the repair finds its hold on a net of its own.

proc is_channel_repeater {inst} {
  return [string match *_channel* [$inst getName]]
}

# the nets of every channel trunk, with the nets behind each first repeater;
# the buffers and inverters passed on the way back go into ::trunk_cells
proc channel_trunk_nets {} {
  set nets [dict create]
  set ::trunk_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_channel_repeater $inst]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[is_channel_repeater $cell] || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        break
      }
      dict set ::trunk_cells [$cell getName] 1
      set net [[$cell findITerm A] getNet]
    }
  }
  return [dict values $nets]
}

# Pads each load of the given nets, other than the trunk's own cells, whose
# hold slack is below margin (ps), with buffers beside its pin, one at a time
# up to max_pads. Returns the number of buffers. Call after channel_trunk_nets.
proc pad_trunk_loads {nets margin master_name max_pads} {
  set block [ord::get_db_block]
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_channel_repeater $inst] && ![dict exists $::trunk_cells [$inst getName]]} {
        lappend loads [$iterm getName]
      }
    }
  }
  set added 0
  set pins 0
  foreach name $loads {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    incr pins
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set count 0} {$count < $max_pads && $slack < $margin} {incr count} {
      set pad trunk_pad_$added
      insert_buffer -buffer_cell $lib_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name $pad -net_name ${pad}_net
      incr added
      set slack [get_property $pin slack_min]
    }
  }
  utl::info FLW 991 "Padded $pins of [llength $loads] loads on the channel trunks below $margin ps of hold with $added buffers."
  return $added
}

proc keep_trunks_from_repair {margin master_name max_pads} {
  set nets [channel_trunk_nets]
  set added [pad_trunk_loads $nets $margin $master_name $max_pads]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 992 "[llength $nets] channel trunk nets kept from the repair."
  return $added
}
