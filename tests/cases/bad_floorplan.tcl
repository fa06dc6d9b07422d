# Spoils a placed partition from $BAD_IN and writes it to $BAD_OUT:
# a cell in a macro halo, rx_valid on the south edge, a west flit macro in
# R0, a chain cut at one SI pin, and a flop between scan_en and one SE pin.
# check_floorplan must fail on each.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flits {}
set cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_64x64"} {
    lappend flits [list $inst [[$inst getBBox] xMin]]
  } elseif {[string match SDFH* $master_name]} {
    lappend cells $inst
  }
}
set west [lindex [lsort -integer -index 1 $flits] 0 0]

set box [$west getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]

# cell in the halo, east of a west column macro
[lindex $cells 0] setLocation [expr {$x1 + round(0.2 * $dbu)}] [expr {$y0 + round(2.16 * $dbu)}]

# macro turned
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x0 $y0

# pin on the wrong edge
place_pin -pin_name rx_valid -layer M3 -location {30.0 0.0} -pin_size {0.024 0.2} -force_to_die_boundary

# chain cut
[[lindex $cells 100] findITerm SI] disconnect

# flop on the scan enable
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] bad_enable_flop]
$flop setLocation $x1 $y1
$flop setPlacementStatus PLACED
[$flop findITerm D] connect [[$block findBTerm scan_en] getNet]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
set held [odb::dbNet_create $block bad_enable]
[$flop findITerm QN] connect $held
set victim [[lindex $cells 200] findITerm SE]
$victim disconnect
$victim connect $held

write_db $::env(BAD_OUT)
