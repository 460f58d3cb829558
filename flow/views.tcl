source flow/load.tcl
read_db $::env(FLOW_DB)
source flow/setup.tcl

# a routed partition is timed on its tree and extracted wires, a placed one on ideal clocks
set routed [info exists ::env(FLOW_SPEF)]
set ::clock_tree_built $routed
read_sdc $::env(FLOW_SDC)
if {$routed} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

set views [expr {[info exists ::env(FLOW_VIEWS_OUT)] ? $::env(FLOW_VIEWS_OUT) : $::env(FLOW_VIEWS)}]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
