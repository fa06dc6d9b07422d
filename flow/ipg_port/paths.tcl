# named paths
# The worst setup path of each known critical path at the slow corner.
proc worst_named_path {label args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "path %-28s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "path %-28s slack %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst_named_path "decision loop" -to [get_pins -hier u_route.u_decide.*/D]
worst_named_path "xb_ready" -from [get_ports xb_ready]
worst_named_path "bank mux" -through [get_pins -hier u_vcbuf.g_bank*.u_macro/rdata_out*]
worst_named_path "table read" -through [get_pins -hier u_route.u_table.u_macro/rd_out*]
worst_named_path "macro inputs" -to [get_pins -hier u_vcbuf.g_bank*.u_macro/*_in*]
worst_named_path "cfg_valid" -from [get_ports cfg_valid]
worst_named_path "occ_level" -from [get_ports occ_level*]
worst_named_path "outputs" -to [all_outputs]
