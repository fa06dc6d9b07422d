set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# top region
# The top's own logic is held east of the channel after u_port7. Port,
# repair and clock buffers come later and join no group.
set last [[$block findInst u_port7] getBBox]
set channel [expr {[[[$block findInst u_port1] getBBox] xMin] - [[[$block findInst u_port0] getBBox] xMax]}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$last xMax] + $channel}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region top_logic]

set members 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 933 "Held $members cells in the top region."
