# clock
# One tester clock drives both clock ports in scan shift.
create_clock -name scan_clk -period 40.0 [get_ports {clk_dem clk_core}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# resets held inactive while shifting
set_case_analysis 1 [get_ports {rst_dem_n rst_core_n}]

source [file join [file dirname [info script]] bdf_common.sdc]
set_load 0.010 [all_outputs]

# tester ports
# The tester drives inputs and strobes outputs within a quarter of the 40 ns cycle of the clock at the registers.
set tester_side [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* sym_valid sym_i* sym_q* sym_slot sym_tag* bst_ready cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$tester_side -max 10.0 $tester_inputs
set_input_delay {*}$tester_side -min 1.0 $tester_inputs
set_output_delay {*}$tester_side -max 10.0 [all_outputs]

# The outputs feed the top's registers on the same tester clock, not the tester,
# so their hold budget is the functional one.
set_output_delay {*}$tester_side -min -0.1 [all_outputs]
