# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SLOTS VTS RTL_FILES..
lassign $argv out slots vts
set rtl [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# slow corner: logic in the named threshold flavours, flip-flops in LVT only, macros last
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, and the fractional drives are barred by the platform
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}

# the grade also bars the cells that the kit update bans, one name a line in KIT_BANNED_CELLS
if {[info exists ::env(KIT_BANNED_CELLS)]} {
  set handle [open $::env(KIT_BANNED_CELLS)]
  set banned [regexp -all -inline -line {^\S+} [read $handle]]
  close $handle
  if {![llength $banned]} {
    error "synthesis: no banned cell in $::env(KIT_BANNED_CELLS)"
  }
  lappend dont_use {*}$banned
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top jfe -parameter SLOTS=$slots {*}$rtl
link_design jfe
set sdc flow/jfe_func.sdc
if {[info exists ::env(JFE_FUNC_SDC)]} {
  set sdc $::env(JFE_FUNC_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/jfe.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_wns > $out/wns.rpt
