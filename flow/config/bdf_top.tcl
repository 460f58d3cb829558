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
# The column stands 300 um east of the stack, and the room east of it holds the decoder ports' fences, with a
# 15 um channel along the edge for the port buffers. The fences share the column's height, one beside each pair
# of banks: stacked about the middle at 45% (1,301 um), the four ports' read data met at the column's middle and
# global routing still overflowed 30,218 times after three passes, most on Metal4.
set port_fence_gap 10.0
set port_fence_edge 15.0
set routing_layers {Metal2 TopMetal1}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.55
# a buffer beside each SRAM input pin driven from over 100 um away
set macro_pin_driver sg13g2_buf_4
set macro_pin_reach 100.0
set place_timing_driven 1
set place_routability_driven 1
# at the top's scale single cells are not drawn, so the picture shows their density
set image_density_map 1

# routing
# the banks leave only Metal5 and TopMetal1 to cross the column, so those layers keep nearly all their tracks
# (the router floors each edge's reduced capacity, so TopMetal1's three 2.28 um tracks in a 7.2 um tile become
# two at 0.05, about what its width and spacing of 3.28 um allow)
# With Metal3 at 0.5, 14 tiles still overflowed after 50 iterations, all at the west mouth of the
# middle pair's channel, where the crossbar's read data turns into the channel.
# On the sixth partition's taller stack, with Metal3 at 0.3, 4 edges on Metal5 stayed over after 50 passes, and
# congested edges carried into the repairs stopped the stage; Metal3 at 0.2 gives the horizontal layers more room.
# With the fitted wire capacitance (kit settings) placement buffered more long nets, and the first global route
# ended its 50 passes with 14 vertical edges one track over (43 on Metal4), in one row of the strip between the
# third partition and bank 4, while Metal2 stood at 41% of its derated tracks: Metal2 at 0.55 gives each
# vertical edge one more Metal2 track than 0.65.
# On the twentieth pass's placement the first route needed 27 overflow passes and took 86 nets round the bank
# column at over three times their half-perimeter (setup -7.45 ns at slow): the strips beside the column were
# full on Metal2 and Metal4, which carry them upright, at mid-height, and the router pushed nets out of the
# column's TopMetal1 as well. Metal2 at 0.4 (9 of 15 tracks a tile, against 6 at 0.55) with the column's
# TopMetal1 uncut (below) routed the same placement after 5 passes, 6,978,060 um against 7,505,856, no net over
# three times its half-perimeter, -2.60 ns before any repair (runs/route_bdf_top_21.rst).
set grt_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# global route: clock nets on Metal4 to TopMetal1. On Metal2 upwards, the fifth pass's tree, balanced at the
# placement estimate (registers 4.07 to 4.72 ns), came out 0.29 ns later at the median and up to 1.52 ns later on
# the global routes, which took leaf and trunk wires round the banks (974 clock pins over 0.5 ns later); with
# Metal4 upwards the same tree shifted 0.03 ns at the median and 135 pins over 0.5 ns, and worst hold before repair
# went from -1.00 to -0.45 ns (one global route and estimate of the tree stage's database, slow corner).
set clock_routing_layers {Metal4 TopMetal1}

# clock tree: buffers 250 um apart on the trunks, since at the kit's 100 um the top's register tree was 16 levels
# deep over 2.5 mm of average sink wire, with 4.7 to 6.4 ns of insertion at the placement estimate
set cts_buffer_distance 250

# clock tree: subtrees balanced to the 95th percentile of the registers' arrivals after the tree is built
set cts_balance_percentile 95
set cts_balance_cell sg13g2_buf_8

# clock tree: each SRAM clock pin takes a tap within 800 um, so that no tap wire crosses the bank column (the
# fifth pass's taps lay 350 to 709 um from their pins but bank3's 1,690 um; at 300 um none was in reach, and the
# nearest taps left bank5 and the BTP SRAM 0.2 ns after their registers instead of 0.8 ns before)
set sram_tap_reach 800

# clock tree: a buffer of its own beside each SRAM clock pin that its tap drives from afar or with other loads
set sram_clock_driver sg13g2_buf_8

# clock tree: buffers ahead of an SRAM clock pin whose tap comes earlier than the registers less the lead
set sram_lead_buffers 1

# global route: margins for the first route's misses (326 pins over the slew limit and 196 nets over the
# antenna ratio, where the router's wires came out longer than the guides)
set grt_repair_margin 20
set grt_antenna_margin 20

# clock tree: no repair_clock_nets in the tree stage. On the ninth pass it ran with a maximum wire length of
# 1,737 um and added no repeater, while 37 clock nets over 800 um of half perimeter were left (up to 2.2 mm); the
# split step's buffer among a far leaf's loads (flow/cts.tcl) serves those instead. No clock net changes after
# the tree stage: repeaters added by the ECO unbalanced the tree (skew 1.847 ns on that run).
set cts_repair_clock_nets 0

# detailed route: one round of antenna repair on the routed wires, and a second route where diodes went in
set drt_antenna_repair 1

# ECO: slew and capacitance repair on the routed wires before setup repair in the functional pass
set eco_repair_design 1

# clock tree: nets over the fanout limit, and leaves whose loads spread over 300 um, are split into groups with
# a buffer each (flow/cts.tcl): the sixth pass's roots of decoder port 0's row clocks drove 16 buffers and leaves
# of its load clock reached registers 900 um apart, 862 ps of clock slew at typical
set cts_split_span 300

# global route: the trees balanced again on the routes' parasitics to the 99th percentile of the sinks' arrivals
# (flow/clock_balance.tcl); the sixth pass's crossbar read-data registers came 1.8 ns after the earliest
# registers once routed, against 0.65 ns at the placement estimate
set grt_clock_balance_percentile 99

# global route: setup repair with a margin of 0.3 ns, since the sixth pass read -0.443 ns here and -1.736 ns
# routed and extracted
set grt_setup_margin 0.3

# global placement: each register that drives an output port through buffers alone goes beside the port's pin
# when placed over 200 um away (flow/gpl.tcl). None qualifies on the eleventh pass (0 moved): the dec_term
# registers, up to 1,900 um off on the tenth, are read by the scheduler too, and copies of such registers at the
# pins made global-route timing worse (runs/grt_bdf_top_11.rst, branch io-dup)
set io_register_reach 200

# clock tree: a clock gate whose registers lie on both sides of a gap over 400 um (the bank column) gets a
# clone for the far side (flow/cts.tcl); the tenth pass's port 0 load clock served both sides from the column
set cts_gate_clone_gap 400

# global placement: each tie whose one load is an SRAM or partition pin goes back beside that pin before
# legalization (flow/gpl.tcl); the thirteenth placement left bank 4's bit-mask ties up to 1,692 um away
set tie_beside_macro_pins 1

# global route: no further cut of TopMetal1 over the bank column (grt_macro_adjustments, flow/grt.tcl). The
# thirteenth to twentieth passes halved it there, since its tracks are closer than its width and spacing; that
# left one track a tile (7.2 um) over the banks, and on the twentieth pass's placement the first route carried
# 4,327 um of TopMetal1 guides inside the column, where the layer could hold about 240,000. Uncut, with Metal2 at
# 0.4, the same route carried 125,078 um there (runs/route_bdf_top_21.rst).

# ECO: the second functional pass puts a buffer beside each SRAM output pin whose routed net comes within 10% of
# the pin's capacitance limit (flow/eco.tcl); the fifteenth pass left three DOUT pins at up to 67.47 fF against 64
set eco_macro_output_driver sg13g2_buf_4
set eco_macro_output_margin 10
