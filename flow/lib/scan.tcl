# Replaces every DFFHQN flop by the SDFH of the same drive and Vt, and ties
# its scan enable to the given port. D, CLK and QN keep their nets, so the
# function is unchanged while the enable is low. Returns the flop count.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $enable_port]

  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap_flops: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }
    swap_to_scan $inst $scan_master
    [$inst findITerm SE] connect $enable
    incr count
  }

  # every other flop must already be a scan flop
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      error "scan_swap_flops: [$inst getName] ($master_name) has no scan twin"
    }
  }
  utl::info FLW 901 "Replaced $count flops by scan flops."
  return $count
}

# swapMaster wants the same pins on both masters, so the flop is rebuilt
# under its own name with the new master.
proc swap_to_scan {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  return $scan_inst
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Stitches the scan flops into chains by placement. The flops are split by
# height into one band a chain, and each band is walked from west to east in
# columns, up and down in turn. Chain i runs from the input port in_prefix[i],
# or from the net heads[i] where a list of nets is given, to the output port
# out_prefix[i]. A flop's QN drives the next flop's SI, so the scan data is
# inverted at every stage.
proc scan_stitch_chains {chains in_prefix out_prefix {column_um 4.0} {heads {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan_stitch_chains: $total scan flops for $chains chains"
  }
  set flops [lsort -integer -index 2 $flops]

  set column [expr {round($column_um * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      set along [expr {$index % 2 ? -$y : $y}]
      lappend band [list $inst $index $along]
    }
    # lsort is a merge sort, so the columns keep the order along them
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]

    if {[llength $heads]} {
      set net [lindex $heads $chain]
    } else {
      set net [scan_port_net "$in_prefix\[$chain\]"]
    }
    foreach flop $band {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
    }
    scan_drive_port "$out_prefix\[$chain\]" $net
    lappend lengths [llength $band]
  }
  utl::info FLW 902 "Stitched $total scan flops into $chains chains of [join $lengths {, }]."
  return $lengths
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie cell is removed and the port
# joined to the chain's last net.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set iterms [$old getITerms]
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Puts a buffer of its own between each port whose name matches pattern and
# its chain, next to the port. Inputs drive the buffer, outputs are driven
# by it. The chains are stitched after the stock port buffering, and
# insert_buffer crashes on these nets.
proc scan_buffer_ports {pattern master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    # The port keeps its net, whose name the netlist writes as the port's,
    # and the chain's pins move to a new net behind the buffer. Moving the
    # port to a new net instead left the written netlist's port net driven
    # by the buffer and the chain's first pin undriven (port run 25's
    # sign-off, structure: undriven and drivers).
    set port_net [$bterm getNet]
    set index [regsub -all {\D} $name ""]
    set stem [regsub {\[.*} $name ""]
    set buffer [odb::dbInst_create $block $master "${stem}_buffer_$index"]
    set chain_net [odb::dbNet_create $block "${stem}_chain_$index"]
    set moved {}
    foreach iterm [$port_net getITerms] {
      lappend moved $iterm
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $chain_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $chain_net
    } else {
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $port_net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 903 "Buffered $count scan ports matching $pattern."
  return $count
}
