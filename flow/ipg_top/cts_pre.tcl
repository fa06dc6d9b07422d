# top region
# The region only steers global placement. It is released before the tree,
# because the legalizer after clock_tree_synthesis would push the new clock
# buffers out of it.
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup top_logic]
odb::dbRegion_destroy [$block findRegion top_logic]
