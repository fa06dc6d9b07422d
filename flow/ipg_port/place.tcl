source $::env(FLOW_LIB_DIR)/scan.tcl

# The detailed placer takes every placement blockage as a hard one and
# rejects the taps under the half-density corners, so they go once global
# placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains
# Eight chains by placement, from scan_in on the west edge to scan_out on
# the east edge. The flops are legalized with the rest in detailed placement.
scan_stitch_chains 8 scan_in scan_out
estimate_parasitics -placement

# supplies of the cells that placement added
global_connect
