source flow/load.tcl
read_db $out/2_floorplan.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)

# every switching port gets its own buffer
buffer_ports
global_connect

set options [list -density $place_density]
if {$place_routability_driven} {
  lappend options -routability_driven
}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
global_connect

# ties and other one-pin loads cling to the macro pins inside the halo until they are legalized
detailed_placement

write_db $out/3_gpl.odb
