# The partition's timing view of one corner, and with VIEW_LEF its abstract.
# One corner is loaded, because with several the fast view takes the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
if {[llength $::env(CORNERS)] != 1} {
  error "views: load exactly one corner (CORNERS=$::env(CORNERS))"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(PORT_VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The view carries the tree's own latency, and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ipg_port_$view_corner -cell_name ipg_port $view_dir/ipg_port_$view_corner.lib
utl::info FLW 921 "Wrote $view_dir/ipg_port_$view_corner.lib from $stage."

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ipg_port.lef
  utl::info FLW 922 "Wrote $view_dir/ipg_port.lef from $stage."
}
