# Run as: openroad -exit -no_splash scripts/check_floorplan.tcl, with
# CHECK_LEVEL (ipg_port or ipg_top), CHECK_STAGE (floorplan, place or route),
# CHECK_DB and CHECK_FLOORPLAN_DB in the environment.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok $message"
}

proc stop {message} {
  puts "check_floorplan: error: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [info script]] spec_text.tcl]

# a figure from the specification, found by a pattern with one group
proc spec_figure {pattern what} {
  if {![regexp -line -- $pattern $::spec -> value]} {
    stop "the specification gives no $what"
  }
  return $value
}

# a plain 'export NAME = value' of the flow's configuration
proc flow_setting {name} {
  if {![regexp -line -- "^export $name\\s*\\??=\\s*(.*\\S)\\s*$" $::config -> value]} {
    stop "the flow configuration sets no $name"
  }
  return $value
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set level [need_env CHECK_LEVEL]
set stage [need_env CHECK_STAGE]
if {$level ni {ipg_port ipg_top}} {
  stop "CHECK_LEVEL must be ipg_port or ipg_top, not $level"
}
if {$stage ni {floorplan place route}} {
  stop "CHECK_STAGE must be floorplan, place or route, not $stage"
}
set spec [read_text $root/doc/specification.rst]
set config [read_text $root/flow/$level/config.mk]
set database [need_env CHECK_DB]
if {![file readable $database]} {
  stop "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level at $stage, [file normalize $database]"

# utilization
# Cells (taps included) and macros over the core area, read from the
# floorplan database before placement adds repair buffers.
proc utilization {floorplan_block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_box [$floorplan_block getCoreArea]
  set core_area [expr {[$core_box dx] * double([$core_box dy]) / $::dbu / $::dbu}]
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

set floorplan_path [need_env CHECK_FLOORPLAN_DB]
if {![file readable $floorplan_path]} {
  stop "cannot read $floorplan_path"
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
lassign [utilization [[$floorplan_db getChip] getBlock]] start_pct cell_area macro_area core_area
set now_pct [lindex [utilization $block] 0]
if {$level eq "ipg_port"} {
  set target_pct [spec_figure {Core area at ([0-9.]+)% utilization} "partition utilization"]
  set tolerance_pct 1.0
  set line [format "utilization %.1f%% at the floorplan (target %s%% +- %.1f), cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%% now" \
    $start_pct $target_pct $tolerance_pct $cell_area $macro_area $core_area $now_pct]
  if {abs($start_pct - $target_pct) <= $tolerance_pct} {
    pass $line
  } else {
    fail $line
  }
} else {
  puts [format "check_floorplan: note utilization %.1f%% at the floorplan, %.1f%% now (no target at the top)" \
    $start_pct $now_pct]
}

# macro keep-outs
# The halo is the flow's own, the margin by which rows are cut around a
# macro, so no standard cell may overlap it. Before placement only fixed
# cells such as taps count, because the floorplan leaves tie cells at their
# loads' pins until they are legalized.
set halo_x [expr {round([flow_setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([flow_setting MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {$stage eq "floorplan" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] at [box_text $cell] is inside the halo of [$macro getName]"
      }
    }
  }
}
set line [format "keep-outs: %d cells inside the %.3f x %.3f um halos of %d macros" \
  $intruders [um $halo_x] [um $halo_y] [llength $macros]]
if {$intruders == 0} {
  pass $line
} else {
  fail $line
}

# pin sides
# The first pattern that matches a port gives its edge and, in the
# partition, its layer.
if {$level eq "ipg_port"} {
  set sides {
    rx_* north M3  xb_* south M3
    occ_* east M4  cfg_* east M4  clk east M4  rst_n east M4  scan_en east M4  scan_out* east M4
    scan_in* west M4
  }
} else {
  set sides {
    rx_* north *  clk north *  xb_* south *
    cr_* east *  ahb_* east *  rst_n east *  scan_en east *  scan_out* east *
    scan_in* west *
  }
}
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach {pattern edge layer} $sides {
    if {[string match $pattern $name]} {
      set rule [list $edge $layer]
      break
    }
  }
  if {$rule eq {}} {
    fail "port $name has no side in the specification"
    incr wrong
    continue
  }
  lassign $rule edge layer
  set found {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      if {[$shape yMax] == [$die yMax]} { lappend found north }
      if {[$shape yMin] == [$die yMin]} { lappend found south }
      if {[$shape xMax] == [$die xMax]} { lappend found east }
      if {[$shape xMin] == [$die xMin]} { lappend found west }
    }
  }
  incr counted
  if {[lsort -unique $found] ne $edge} {
    set problem "is on '[lsort -unique $found]', not $edge"
  } elseif {$layer ne "*" && [lsort -unique $layers] ne $layer} {
    set problem "is on [lsort -unique $layers], not $layer"
  } else {
    continue
  }
  incr wrong
  fail "port $name $problem"
}
if {$wrong == 0} {
  pass "pin sides: $counted signal ports on their edges"
} else {
  fail "pin sides: $wrong of $counted ports misplaced"
}

# macro orientation
# A macro faces the side on which the centre of its signal pins lies.
proc facing {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc expect_macro {inst orient side} {
  set line "[$inst getName] [$inst getOrient] facing [facing $inst]"
  if {[$inst getOrient] eq $orient && [facing $inst] eq $side} {
    pass "macro $line"
  } else {
    fail "macro $line, expected $orient facing $side"
  }
}

if {$level eq "ipg_port"} {
  set flits [instances_of fakeregfile_64x64]
  set columns [lsort -integer -unique [lmap inst $flits {[$inst getBBox] xMin}]]
  if {[llength $flits] != 8 || [llength $columns] != 2} {
    fail "[llength $flits] flit macros in [llength $columns] columns, expected 8 in 2"
  } else {
    set west {}
    set east {}
    foreach inst $flits {
      if {[[$inst getBBox] xMin] == [lindex $columns 0]} {
        lappend west $inst
        expect_macro $inst MY east
      } else {
        lappend east $inst
        expect_macro $inst R0 west
      }
    }
    if {[llength $west] != 4} {
      fail "flit columns hold [llength $west] and [llength $east] macros, expected 4 each"
    }

    # datapath channel, within one placement site of the specification
    set gap [um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
    set target [spec_figure {^\s*\* - Datapath channel\s*\n\s*- ([0-9.]+) um} "datapath channel width"]
    set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set line [format "datapath channel %.3f um (specification %s um +- %.3f)" $gap $target $site]
    if {abs($gap - $target) <= $site} {
      pass $line
    } else {
      fail $line
    }
  }
  set tables [instances_of fakeram7_256x34]
  if {[llength $tables] != 1} {
    fail "[llength $tables] table macros, expected 1"
  }
  foreach inst $tables {
    expect_macro $inst R0 west
  }
} else {
  set ports [lsort -integer -index 1 [lmap inst [instances_of ipg_port] {list $inst [[$inst getBBox] xMin]}]]
  if {[llength $ports] != 8} {
    fail "[llength $ports] partitions, expected 8"
  }
  set limit [spec_figure {channels of ([0-9.]+) um between them} "channel between partitions"]
  set previous {}
  foreach entry $ports {
    set inst [lindex $entry 0]
    if {[$inst getOrient] ne "R0"} {
      fail "partition [$inst getName] is [$inst getOrient], not R0"
    }
    if {$previous ne {}} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set line [format "channel %s to %s %.3f um (at most %s)" [$previous getName] [$inst getName] $gap $limit]
      if {$gap <= $limit + 1e-6 && $gap >= 0} {
        pass $line
      } else {
        fail $line
      }
    }
    set previous $inst
  }
}

# routing layers
# Wires above the top layer are signoff's routing check, so only the flow's
# setting is compared with the specification here.
set pattern [format {^\s*\* - ``%s``\s*\n\s*- M1 to (M[0-9])} $level]
set top_layer [spec_figure $pattern "signal layers of $level"]
set setting [flow_setting MAX_ROUTING_LAYER]
if {$setting eq $top_layer} {
  pass "MAX_ROUTING_LAYER $setting, the specification's top signal layer"
} else {
  fail "MAX_ROUTING_LAYER $setting, the specification's top signal layer is $top_layer"
}

# scan
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The chain elements that a net reaches through buffers and inverters: a
# scan flop's SI, a partition's scan_in[i] or a scan_out port.
proc chain_loads {start} {
  set found {}
  set nets [list $start]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {[is_buffer $master]} {
        lappend nets {*}[output_nets $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# The start of the path that drives a net through buffers and inverters:
# the scan_en port, or the first other cell found.
proc enable_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return scan_en
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "no driver on [$net getName]"
    }
    set master [$driver getMaster]
    if {![is_buffer $master]} {
      set kind [expr {[$master isSequential] ? "flop" : "cell"}]
      return "$kind [$driver getName] ([$master getName])"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "buffer [$driver getName] with an open input"
    }
  }
}

if {$stage eq "floorplan"} {
  puts "check_floorplan: note scan not checked, the chains are stitched at global placement"
} else {
  set scan_flops {}
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL"} {
      dict set scan_flops $inst 0
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr plain_flops
      if {$plain_flops <= 5} {
        fail "[$inst getName] ([$master getName]) is a flop without scan"
      }
    }
  }
  if {$plain_flops == 0} {
    pass "full scan: [dict size $scan_flops] scan flops, no other flop"
  }

  # eight chains, scan_in[i] to scan_out[i]
  set partitions [llength [instances_of ipg_port]]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain: no net on scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set where "scan_in\[$chain\]"
    set length 0
    set blocks 0
    set order {}
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain: $where drives [llength $loads] chain elements ([lrange $loads 0 2])"
        break
      }
      lassign [lindex $loads 0] kind inst index
      if {$kind eq "port"} {
        if {$inst ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $inst"
        } elseif {$blocks != $partitions} {
          fail "chain $chain passes $blocks of $partitions partitions"
        } elseif {$order ne [lsort -dictionary $order]} {
          fail "chain $chain passes the partitions in the order $order"
        } elseif {$partitions} {
          pass "chain $chain: $length flops and $blocks partitions to scan_out\[$chain\]"
        } else {
          pass "chain $chain: $length flops to scan_out\[$chain\]"
        }
        break
      }
      if {$kind eq "block"} {
        if {$index != $chain} {
          fail "chain $chain enters [$inst getName] on scan_in\[$index\]"
          break
        }
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          fail "chain $chain: no net on [$inst getName]/scan_out\[$chain\]"
          break
        }
        incr blocks
        lappend order [$inst getName]
        set net [$iterm getNet]
        set where "[$inst getName]/scan_out\[$chain\]"
        continue
      }
      if {[dict get $scan_flops $inst]} {
        fail "chain $chain: [$inst getName] is already in a chain"
        break
      }
      if {$blocks < $partitions} {
        fail "chain $chain: [$inst getName] comes before the partitions"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set nets [output_nets $inst]
      if {[llength $nets] != 1} {
        fail "chain $chain: [$inst getName] has [llength $nets] output nets"
        break
      }
      set net [lindex $nets 0]
      set where [$inst getName]
    }
  }
  set left [llength [lmap {inst used} $scan_flops {if {$used} continue; set inst}]]
  if {$left == 0} {
    pass "every scan flop is in a chain"
  } else {
    fail "$left scan flops are in no chain"
  }

  # scan_en reaches every SE and TE pin through buffers only (DR-10)
  set sources {}
  set enables 0
  set bad 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {SE TE} || ![$iterm isInputSignal]} {
        continue
      }
      incr enables
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set source "an open pin"
      } elseif {[dict exists $sources $net]} {
        set source [dict get $sources $net]
      } else {
        set source [enable_source $net]
        dict set sources $net $source
      }
      if {$source ne "scan_en"} {
        incr bad
        if {$bad <= 10} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is driven from $source, not scan_en"
        }
      }
    }
  }
  if {$bad == 0 && $enables > 0} {
    pass "scan_en reaches all $enables SE and TE pins through buffers only"
  } elseif {$enables == 0} {
    fail "no SE or TE pin found"
  } else {
    fail "$bad of $enables SE and TE pins are not driven from scan_en through buffers"
  }
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures failures"
  exit 1
}
puts "check_floorplan: $level passed"
