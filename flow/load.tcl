set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
source flow/config/kit.tcl
source flow/config/$level.tcl
set_thread_count 8

read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $stdcell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
foreach block $synth_blackboxes {
  read_lef $::env(FLOW_VIEWS)/$block.lef
  read_liberty $::env(FLOW_VIEWS)/${block}_$corner.lib
}
