source flow/load.tcl
read_db $out/3_place.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set views $::env(FLOW_VIEWS)
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
