source flow/load.tcl
read_db $out/5_1_grt.odb
source flow/setup.tcl

# plain fill only: the kit's decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out/reports/drt_violations.rpt -verbose 1
check_antennas -report_file $out/reports/drt_antenna.rpt

write_db $out/5_route.odb
