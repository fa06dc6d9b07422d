# Run as: openroad -exit -no_splash scripts/check_vt.tcl, with CHECK_PORT_DB
# and CHECK_TOP_DB in the environment.

set slvt_limit_pct 32.0
set planned_instances 186000
set failures 0

proc stop {message} {
  puts "check_vt: error: $message"
  exit 1
}

# Counts a level's own cells by threshold voltage. Fill, decap and tap cells
# and macros are left out, as are hardened blocks, which count at their own
# level.
proc count_level {name path} {
  if {![info exists ::env($path)] || ![file readable $::env($path)]} {
    stop "no readable $name database in $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($path)
  set block [[$db getChip] getBlock]
  set counts [dict create R 0 L 0 SL 0]
  set unplaced 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq "ipg_port"} {
      incr partitions
    }
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      stop "$name: no threshold voltage in the cell name $master_name"
    }
    dict incr counts $vt
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    stop "$name: no standard cells in $::env($path)"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set state [expr {$unplaced ? "$unplaced unplaced" : "all placed"}]
  set line [format "%s: %d cells (%s), SLVT %d (%.1f%%), LVT %d, RVT %d" $name $total $state \
    [dict get $counts SL] $share [dict get $counts L] [dict get $counts R]]
  if {$share <= $::slvt_limit_pct} {
    puts "check_vt: ok $line, at most $::slvt_limit_pct%"
  } else {
    incr ::failures
    puts "check_vt: FAIL $line, over $::slvt_limit_pct%"
  }
  return [list $total $partitions $unplaced]
}

lassign [count_level ipg_port CHECK_PORT_DB] port_cells - port_unplaced
lassign [count_level ipg_top CHECK_TOP_DB] top_cells partitions top_unplaced
if {$partitions != 8} {
  stop "the top holds $partitions partitions, expected 8"
}

# whole block
set total [expr {8 * $port_cells + $top_cells}]
set kind [expr {$port_unplaced + $top_unplaced ? "instances, not all placed," : "placed instances"}]
puts [format "check_vt: %s 8 x %d + %d = %d, %.2f times the planned %d" \
  $kind $port_cells $top_cells $total [expr {$total / double($planned_instances)}] $planned_instances]

if {$failures} {
  exit 1
}
puts "check_vt: passed"
