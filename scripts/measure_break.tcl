# Run as: openroad -exit -no_splash scripts/measure_break.tcl, with BAD_IN,
# BAD_OUT and BAD_KIND in the environment. Writes a copy of a database with
# one fault for the self-test of the measurements.

foreach name {BAD_IN BAD_OUT BAD_KIND} {
  if {![info exists ::env($name)]} {
    puts "measure_break: error: $name is not set"
    exit 1
  }
}
if {![file readable $::env(BAD_IN)]} {
  puts "measure_break: error: cannot read $::env(BAD_IN)"
  exit 1
}
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(BAD_KIND) {
  channel {
    # u_port1 moved 5 um east, which widens the channel to its west
    set inst [$block findInst u_port1]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * $dbu}] $y
    $inst setPlacementStatus $status
  }
  macro {
    # one flit macro less in the partition
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  default {
    puts "measure_break: error: BAD_KIND is channel or macro, not $::env(BAD_KIND)"
    exit 1
  }
}
write_db $::env(BAD_OUT)
puts "measure_break: $::env(BAD_OUT) is $::env(BAD_IN) with a $::env(BAD_KIND) fault"
