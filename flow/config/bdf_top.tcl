# synthesis
set synth_flatten {bdf_sync bdf_reset_sync bdf_clock_gate bdf_ram_1p_512x64 bdf_ram_1p_256x32}
set synth_blackboxes {bdf_group}

# floorplan
set floorplan_die {2800 3560}
set floorplan_core_margin 4.0
set group_west_offset 40.0
set group_channel 20.0
set macro_halo 20.0
# each pair's channel carries both banks' pins (about 400 nets) out of its two mouths on Metal3 and
# Metal5; at 100 um the west mouth of a middle pair overflowed, so the channel is 130 um
set bank_pair_channel 130.0
set bank_pair_gap 60.0
set routing_layers {Metal2 TopMetal1}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.55
set place_timing_driven 1
set place_routability_driven 1
# at the top's scale single cells are not drawn, so the picture shows their density
set image_density_map 1

# routing
# the banks leave only Metal5 and TopMetal1 to cross the column, so those
# layers keep nearly all their tracks; never 0, which the router reads as unblocked
# With Metal3 at 0.5, 14 tiles still overflowed after 50 iterations, all at the west mouth of the
# middle pair's channel, where the crossbar's read data turns into the channel.
set grt_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# clock tree: buffers ahead of an SRAM clock pin whose tap comes earlier than the registers less the lead
set sram_lead_buffers 1

# global route: margins for the first route's misses (326 pins over the slew limit and 196 nets over the
# antenna ratio, where the router's wires came out longer than the guides)
set grt_repair_margin 20
set grt_antenna_margin 20

# clock tree: buffers on long clock wires after the tree is built
set cts_repair_clock_nets 1

# detailed route: one round of antenna repair on the routed wires, and a second route where diodes went in
set drt_antenna_repair 1

# ECO: slew and capacitance repair on the routed wires before setup repair in the functional pass
set eco_repair_design 1
