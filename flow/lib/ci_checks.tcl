# Failures are lines starting with "ci_checks: fail". The tool messages that
# ci_verdict.sh judges are printed between section markers.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "ci_checks: fail: $message"
}

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# The flow's SDC is read afresh. OpenSTA only warns where a name in it
# matches nothing.
puts "ci_checks: section sdc"
read_sdc $::env(SDC_FLOW_FILE)
puts "ci_checks: section end"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
puts "ci_checks: section setup"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
puts "ci_checks: section end"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId]} {
      set obox [$other getBBox]
      if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] &&
          [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}
foreach master_name {fakeregfile_128x64} {
  if {[[ord::get_db] findMaster $master_name] ne "NULL"} {
    fail "the withdrawn macro $master_name is in the database"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "macro [$inst getName] is off the placement grid"
  }
}

# Cells are legal only from detailed placement on.
if {![string match {3_[1-4]*} $stage]} {
  set placement [check_placement -verbose]
  if {$placement != 0} {
    fail "check_placement: $placement violations"
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins on no net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    fail "$net_name has no block pin"
  }
  # Before detailed placement the cells are off the rows, so only the grid
  # itself is checked.
  set grid_args [expr {[string match {3_[1-4]*} $stage] ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

puts "ci_checks: done, $failures failures"
