include = "signoff/bdf_group.limits.toml"
design = "signoff/designs/bdf_group.json"

[files]
synth = "build/bdf_group/1_synth.v"
odb = "build/bdf_group/6_final.odb"
gds = "build/bdf_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdf_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdf_group.shift.sdc"]

# port budgets in functional mode
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [-2.0, 3.5]
against = "pin"

[[timing.port]]
name = "bst_*"
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [-0.1, 3.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [-0.1, 3.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.1, 1.0]

# tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-0.1, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's memories, for the bench only
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "the scan chains' lockup latches, one after each change of clock domain and at each exit from a partition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with its enable on scan_en and its scan input on its own output; the chains, lockup latches and scan ports are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = [
  "dem_settled_reg", "dem_answer_reg", "core_settled_reg", "core_answer_reg",
  "u_pingpong*.ready_reg", "u_pingpong*.done_reg", "u_pingpong*.count_gray[*]_reg", "u_pingpong*.release_request_reg",
  "u_registers.request_reg", "u_registers.ack_reg", "u_registers.copy_valid_reg",
  "u_writer.stored_toggle_reg", "u_writer.dropped_toggle_reg", "u_peak_search.slot_missed_toggle_reg",
]
reason = "reset handshake, ownership and copy handshake levels, event toggles and the Gray-coded word counts, each through its own bdf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_pingpong*.burst_terminal[*]_reg", "u_pingpong*.burst_length[*]_reg", "u_pingpong*.burst_snr[*]_reg"]
reason = "a buffer's terminal, length and SNR code are held while its ready or done level is high and have no reset, and clk_core takes them under the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_registers.transfer[*]_reg"]
reason = "the transfer register has no reset and is frozen before the copy request rises, and clk_dem clocks its copy only under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dem_n"]
modes = ["func"]
reason = "each raw reset reaches only its own bdf_reset_sync pair"

# the partition at its own ports, where the top's bench cannot look
[[extra_bench]]
top = "bdf_group_tb"
files = [
  "rtl/bdf_sync.sv", "rtl/bdf_reset_sync.sv", "rtl/bdf_clock_gate.sv", "rtl/bdf_ram_2p_512x32.sv",
  "rtl/bdf_symbol_capture.sv", "rtl/bdf_uw_correlator.sv", "rtl/bdf_peak_search.sv", "rtl/bdf_burst_framer.sv",
  "rtl/bdf_descrambler.sv", "rtl/bdf_pilot_strip.sv", "rtl/bdf_snr_estimator.sv", "rtl/bdf_llr_writer.sv",
  "rtl/bdf_pingpong_control.sv", "rtl/bdf_link_transmit.sv", "rtl/bdf_group_registers.sv", "rtl/bdf_group.sv",
  "tb/bdf_group_tb.sv",
]
plusargs = ["+dem_phase=3.3", "+dem_phase=7.9"]
