# synthesis
set synth_flatten {bdf_sync bdf_reset_sync bdf_clock_gate bdf_ram_2p_512x32}
set synth_blackboxes {}

# floorplan
set floorplan_utilization 0.56
set floorplan_aspect 1.5
# The outline: 56% of the core holds the routed standard-cell and macro area at RTL freeze (420,563 and
# 301,300 um2, fifth sign-off run), at 1.5:1. Sized from the synthesized area (the two settings above), the
# core came out at 57.3% placed and 61.1% routed, since the tree, repairs and hold cells add 4 points.
# Core 1,381.92 x 922.32 um (2,879 sites, 244 rows), die 1,390.56 x 937.44 um = 1,303,567 um2.
set floorplan_core {1381.92 922.32}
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

# clock tree: clk_core's registers are brought to clk_dem's insertion delay by buffers at the clk_core port,
# so that the two trees end at one insertion target: in scan shift one clock drives both ports, and every path
# between the domains then sees no difference of latency (the fifth run had 1.43 against 1.95 ns). The SRAM
# taps, chosen before, move with their tree and keep their lead.
set cts_follow {clk_core clk_dem}

# routing
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
