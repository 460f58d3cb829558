# deliberate faults for the floorplan check: a 10 um halo and signals routed up to TopMetal1
set floorplan_utilization 0.56
set floorplan_aspect 1.5
set floorplan_core_margin 4.0
set macro_halo 10.0
set routing_layers {Metal2 TopMetal1}
