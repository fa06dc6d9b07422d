# Run as: sta -no_init -no_splash -exit scripts/read_path.tcl, with READ_LIBS,
# READ_NETLIST, READ_SPEF and READ_SDC in the environment: the partition's
# final netlist, its SS parasitics and functional constraints from its
# sign-off. Reports the read path of a flit from the flit macros' read clock
# to the output register, for the rebank note (doc/rebank.rst). Every line
# for the record starts with "read:"; the full path reports follow.

proc stop {message} {
  puts "read: error $message"
  exit 1
}

foreach name {READ_LIBS READ_NETLIST READ_SPEF READ_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(READ_LIBS) [list $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
if {![link_design ipg_port]} {
  stop "ipg_port does not link"
}
read_spef $::env(READ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)

set macros [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
if {[llength $macros] != 8} {
  stop "found [llength $macros] flit macros, not 8"
}
set read_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
if {![llength $read_pins]} {
  stop "the flit macros have no clock pin"
}
set flit_d [get_pins -quiet u_out.xb_flit*/D]
set skid_d [get_pins -quiet {u_out.g_slot*flit*/D}]
if {![llength $flit_d] || ![llength $skid_d]} {
  stop "no output register or skid entry found"
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args -sort_by_slack]
  if {![llength $paths]} {
    stop "no path for $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

lassign [worst -from $read_pins] slack endpoint
puts [format "read: any path from a flit macro's read, slack %.1f at %s" $slack $endpoint]
lassign [worst -from $read_pins -to $flit_d] slack endpoint
puts [format "read: to the output register xb_flit, slack %.1f at %s" $slack $endpoint]
lassign [worst -from $read_pins -to $skid_d] slack endpoint
puts [format "read: to a skid entry, slack %.1f at %s" $slack $endpoint]
puts "read: paths follow"
report_checks -path_delay max -from $read_pins -to $flit_d -format full -fields {fanout cap slew} -digits 1
