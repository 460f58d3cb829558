source flow/load.tcl
# FLOW_FINAL_IN: the routed database to finish, by default the ECO stage's
set final_in [expr {[info exists ::env(FLOW_FINAL_IN)] ? $::env(FLOW_FINAL_IN) : "$out/5_3_eco.odb"}]
read_db [expr {$corner eq "slow" ? $final_in : "$out/6_final.odb"}]
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl

# database and DEF before extraction, which drops the router's patches
if {$corner eq "slow"} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "final: %d standard cells, %.0f um2, of which %d hold cells, %.0f um2 (%.2f%%)" $cells $area \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
}

# one extraction, written for every corner
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/6_final_nominal.spef
  foreach spef_corner $corner_names {
    corner_spef $out/6_final_nominal.spef $out/6_final_$spef_corner.spef $spef_corner
  }
  file delete $out/6_final_nominal.spef
}
# extraction alone does not annotate the timer: without reading the SPEF back the report timed the wires without parasitics
read_spef $out/6_final_$corner.spef
source flow/timing_report.tcl
timing_report $out/reports/route_timing_$corner.rpt extraction
report_clock_skew > $out/reports/route_skew_$corner.rpt
report_clock_latency > $out/reports/route_latency_$corner.rpt
