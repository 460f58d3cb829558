# clocks
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_dem -period 10.0 [get_ports clk_dem]
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_dem]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dem}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
# BDF_SCAN_FREE leaves scan_en and test_mode free for the flow, so that it also repairs the shift paths. Sign-off
# never sets it.
set scan_free [expr {[info exists ::env(BDF_SCAN_FREE)] && $::env(BDF_SCAN_FREE)}]
if {!$scan_free} {
  # functional mode: the tester holds scan_en and test_mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] bdf_common.sdc]
set_load 0.010 [all_outputs]

# symbols
# sym_* come straight from the top's west pins, valid 0.4 to 3.5 ns after clk_dem there, and the top's tree delays
# clk_dem by up to 2.4 ns on its way to this port. Against the clock at this port the window is taken as -2.0 to
# 3.5 ns, which the falling-edge capture holds for a partition insertion delay up to about 2.9 ns.
set symbol_inputs [get_ports {sym_valid sym_i* sym_q* sym_slot sym_tag*}]
set_input_delay -clock clk_dem -max 3.5 $symbol_inputs
set_input_delay -clock clk_dem -min -2.0 $symbol_inputs

# link and registers
# These ports face the top's link receiver and register logic beside the east edge. Of the 7.8 ns that a clk_core
# cycle leaves after uncertainty and derate, 3.4 ns go to the top (its register, the wire to the pin and one gate of
# handshake) and the rest to the partition. The minimum delays assume a top register clocked at this partition's
# mean arrival, with 0.1 ns of clock to output or of hold.
set core_side [at_mean_arrival clk_core]
set link_inputs [get_ports {bst_ready cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set link_outputs [get_ports {bst_valid bst_data* bst_first bst_last bst_abort bst_term* bst_len* bst_snr* cfg_rdata*}]
set_input_delay {*}$core_side -max 3.4 $link_inputs
set_input_delay {*}$core_side -min 0.1 $link_inputs
set_output_delay {*}$core_side -max 3.4 $link_outputs
set_output_delay {*}$core_side -min -0.1 $link_outputs

# scan chains
# Every chain starts on the falling-edge symbol capture flops and leaves through a clk_core lockup latch, so scan_in
# is timed on clk_dem and scan_out on clk_core. Neither carries data in functional mode, and the small outside
# delays leave room to cross the partition.
set_input_delay {*}[at_mean_arrival clk_dem] -max 1.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_dem] -min 0.1 [get_ports scan_in*]
set_output_delay {*}$core_side -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_side -min -0.1 [get_ports scan_out*]

if {$scan_free} {
  # scan_en and test_mode change only between tester cycles, so they are bounded like the resets, without a hold check
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# resets
# rst_core_n and rst_dem_n are asynchronous and reach only their own bdf_reset_sync pair. They are referred to their
# own clock with no delay, and their paths are then bounded to 8.0 ns like the crossings, without a hold check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_dem 0.0 [get_ports rst_dem_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_dem_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dem_n}]

# crossings
# clk_dem and clk_core are asynchronous. A crossing ends on the first stage of a bdf_sync, or it starts at a register
# held stable behind a synchronized level: a buffer's terminal, length and SNR code on their way to clk_core, and the
# configuration transfer register on its way to clk_dem. These have no reset, so no reset of their own domain
# changes them while the other side may take them. Each such path is bounded to 8.0 ns without clock latency and
# has no hold check.
set sync_inputs [get_pins *.stage1*/D]
set held_for_core [get_cells {u_pingpong*/burst_terminal* u_pingpong*/burst_length* u_pingpong*/burst_snr*}]
set held_for_dem [get_cells u_registers/transfer*]

# synchronizer inputs, both directions
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dem] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_dem] -to $sync_inputs
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# held burst fields into clk_core
set_max_delay 8.0 -ignore_clock_latency -from $held_for_core -to [get_clocks clk_core]
set_false_path -hold -from $held_for_core -to [get_clocks clk_core]

# configuration transfer into clk_dem
set_max_delay 8.0 -ignore_clock_latency -from $held_for_dem -to [get_clocks clk_dem]
set_false_path -hold -from $held_for_dem -to [get_clocks clk_dem]

# scan hop between domains
# Once stitched, the chains pass from clk_dem to clk_core behind a lockup latch. With scan_en low that hop carries
# no data, but the flops' scan data checks do not depend on scan_en, so the hop is bounded like a crossing.
set lockup_latches [all_registers -clock clk_dem -level_sensitive -cells]
if {[llength $lockup_latches]} {
  # lockup latch to the first clk_core flop of a chain
  set_max_delay 8.0 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
  set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
}
