# The first global route of flow/grt.tcl on a tree stage's database ($FLOW_OUT/4_cts.odb), with its partition
# diodes and antenna repair, saved as $FLOW_OUT/5_1_first.odb; then the timing there and, run with -gui
# (QT_QPA_PLATFORM=offscreen), the global route's heatmap of each layer as CSV (reports/heat_LAYER.csv, percent of each
# tile's capacity) where ROUTE_HEATMAPS=1. Diagnostic, outside the flow, with the grt stage's environment (see the Makefile).
set grt_lines [split [read [open flow/grt.tcl]] "\n"]
set stop [lsearch -glob $grt_lines "repair_antennas *"]
if {$stop < 0} {
  error "route_first: no antenna repair found in flow/grt.tcl"
}
eval [join [lrange $grt_lines 0 [expr {$stop - 1}]] "\n"]
if {[info exists ::env(ROUTE_HEATMAPS)] && $::env(ROUTE_HEATMAPS)} {
  foreach layer {TopMetal1 Metal5 Metal4 Metal3 Metal2} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $out/reports/heat_$layer.csv
  }
}
repair_antennas $diode_cell -iterations 3 \
  {*}[expr {[info exists grt_antenna_margin] ? [list -ratio_margin $grt_antenna_margin] : {}}]
global_connect
write_db $out/5_1_first.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/reports/first_drv.rpt
puts "route_first: done"
exit
