source flow/load.tcl
read_db $out/5_1_grt.odb
source flow/setup.tcl

# plain fill only: the kit's decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# A level may cap the router's passes and have the violations written after each: the top's route came
# down to 567 violations in 12 passes and then by only a few tens a pass, four to fifteen minutes each.
set drt_options {}
if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
  lappend drt_options -droute_end_iter $::env(FLOW_DRT_END_ITER) -drc_report_iter_step 1
}
detailed_route -output_drc $out/reports/drt_violations.rpt -verbose 1 {*}$drt_options
# A level may ask for one round of diodes on the routed wires and a second route where they went in: the top's
# first route left 196 nets over the antenna ratio.
# The fill goes first, since the diodes need room (with it in place the placement of the diodes failed,
# DPL-0036), and comes back after them. The routed database is kept before the repair.
if {[info exists drt_antenna_repair] && $drt_antenna_repair && [check_antennas]} {
  write_db $out/5_2_route_before_antennas.odb
  remove_fillers
  if {[repair_antennas $diode_cell -iterations 1]} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/reports/drt_violations_antenna.rpt -verbose 1 {*}$drt_options
  } else {
    filler_placement $fill_cells
    global_connect
  }
}
check_antennas -report_file $out/reports/drt_antenna.rpt

write_db $out/5_route.odb
