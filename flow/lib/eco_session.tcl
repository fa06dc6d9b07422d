# The routed block of an ECO round, with its extraction and constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_results $::env(ECO_RESULTS_DIR)
set eco_round $::env(ECO_ROUND)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# The extraction of the routed block, read into each corner, so that the
# fast corner does not keep the slow delays. Extracting in this session
# would take the router's patches off the wires before the database is
# written (port run 21: 14,313 minimum-area markers on M2 at sign-off).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints take as they are read, so they are read once the extraction
# is in, as sign-off reads them. Read before it, they left the top 12.7 ps
# optimistic on ahb_hready (top N6).
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FLOW_FILE)] ? $::env(SDC_FLOW_FILE) : $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]
