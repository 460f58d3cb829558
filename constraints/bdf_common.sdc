# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers
# BDF_TIMING_VIEWS leaves the drivers out, because write_timing_model counts the clock port's driver into every arc
# of the partition's views.
if {![info exists ::env(BDF_TIMING_VIEWS)] || !$::env(BDF_TIMING_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
