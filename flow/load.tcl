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
foreach block $synth_blackboxes {
  read_lef $::env(FLOW_VIEWS)/$block.lef
}

# repair sessions load slow and fast together, reports and views one corner
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  read_liberty {*}$scope $stdcell_lib($lib_corner)
  foreach master $sram_masters {
    read_liberty {*}$scope $sram_dir/lib/${master}_$sram_corner($lib_corner).lib
  }
  foreach block $synth_blackboxes {
    read_liberty {*}$scope $::env(FLOW_VIEWS)/${block}_$lib_corner.lib
  }
}
