# a window of a routed DEF with only the named nets' wires drawn and the named instances highlighted; the other
# wires and the supply grid are dropped in this session, since they would hide them
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REGION_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] in $::env(REGION_NETS)} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $::env(REGION_INSTS) {
  select -type Inst -name $name -highlight 1
}
save_image -area $::env(REGION_AREA) -resolution $::env(REGION_RESOLUTION) $::env(IMAGE)
