# bounded timing repair after global route
# The stock step repairs setup until every endpoint meets or no move helps.
# Where paths miss by more than the repair can mend it runs for hours: in
# port run 37 it took 30 minutes for 230 iterations over 1,414 violating
# endpoints and stayed between -67 and -70 ps. The step's repair is bounded
# as the tree's is (PORT_GRT_REPAIR_ITERATIONS); hold repair is not.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -max_iterations $::env(PORT_GRT_REPAIR_ITERATIONS) {*}$args
  }
}
