# A partition of five cells, four of them SLVT (80%), written to $BAD_OUT.
# check_vt must fail on it.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ipg_port]
$block setDieArea [odb::Rect x 0 0 10000 10000]

foreach {name master} {
  slow_0 INVx1_ASAP7_75t_SL slow_1 INVx1_ASAP7_75t_SL slow_2 BUFx2_ASAP7_75t_SL
  slow_3 NAND2xp5_ASAP7_75t_SL plain_0 INVx1_ASAP7_75t_R
} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation 1000 1000
  $inst setPlacementStatus PLACED
}
write_db $::env(BAD_OUT)
