# clock
# One tester clock drives all three clock ports in scan shift.
create_clock -name scan_clk -period 40.0 [get_ports {clk_dem clk_core hclk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# resets held inactive while shifting
set_case_analysis 1 [get_ports {rst_dem_n rst_core_n hresetn}]

source [file join [file dirname [info script]] bdf_common.sdc]
# The partition's abstract gives its input pins no transition limit, so every net of the top, partition
# pins included, is held to the standard cells' own limit (2.507 ns at slow), which the partition's input
# buffers need.
set_max_transition 2.5 [current_design]
set_load 0.020 [all_outputs]

# tester ports
# The tester drives inputs and strobes outputs within a quarter of the 40 ns cycle of the clock at the registers.
set tester_side [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* sym_valid* sym_i* sym_q* sym_slot* sym_tag* dec_ready* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$tester_side -max 10.0 $tester_inputs
set_input_delay {*}$tester_side -min 1.0 $tester_inputs
set_output_delay {*}$tester_side -max 10.0 [all_outputs]
# scan_out is strobed before the next rising edge (specification, Scan), so an output may change from the
# edge on: no hold is asked beyond it. The first top run asked for 1.0 ns, which the tester does not need.
set_output_delay {*}$tester_side -min 0.0 [all_outputs]
