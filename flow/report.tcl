source flow/load.tcl
read_db $out/3_place.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl
estimate_parasitics -placement
report_design_area

source flow/timing_report.tcl
timing_report $out/reports/place_timing.rpt
