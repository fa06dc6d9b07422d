# Buffers that the flow adds in or east of the top region join its group before
# each legalization. The legalizer would otherwise move them out of it.
proc join_top_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion top_logic]
  if {$region eq "NULL"} {
    error "join_top_region: no top_logic region"
  }
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup top_logic]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getRegion] ne "NULL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 934 "$joined new cells joined the top region."
}
