# synthesis
set synth_flatten {bdf_sync bdf_reset_sync bdf_clock_gate bdf_ram_2p_512x32}
set synth_blackboxes {}

# floorplan
set floorplan_utilization 0.56
set floorplan_aspect 1.5
set floorplan_core_margin 4.0
set macro_halo 20.0
set routing_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.62
set place_timing_driven 1
set place_routability_driven 1
set image_density_map 0

# routing
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
