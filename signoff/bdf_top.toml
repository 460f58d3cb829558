include = "signoff/bdf_top.limits.toml"
design = "signoff/designs/bdf_top.json"
related_clocks = [["clk_core", "hclk"]]
# the top's drc with the kit's extra rules ran over five hours on one core a deck part and had not
# ended (first whole run); patience multiplies every tool's time-out
patience = 4

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out; the main
# rules run. The tool prints this on every run.
[decks]
extra_rules = false

[files]
synth = "build/bdf_top/1_synth.v"
odb = "build/bdf_top/6_final.odb"
gds = "build/bdf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdf_top.shift.sdc"]

# port budgets beyond the specification's
[[timing.port]]
name = "dec_ready*"
modes = ["func"]
input_ns = [0.5, 3.8]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.5, 9.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.1, 1.0]

# tester budgets in scan shift: inputs applied 1 to 10 ns after the tester clock's rising edge, outputs
# strobed before the next rising edge and valid 10 ns before it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "bdf_group"
lef = "build/bdf_group/views/bdf_group.lef"
gds = "build/bdf_group/6_final.gds"
lib = { slow = "build/bdf_group/views/bdf_group_slow.lib", typical = "build/bdf_group/views/bdf_group_typ.lib", fast = "build/bdf_group/views/bdf_group_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "the scan chains' lockup latches, one after each change of clock domain and at each exit from a partition"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: a slave that takes no burst-dependent action treats NONSEQ and SEQ alike, and IDLE and BUSY alike (OKAY, no transfer), so it reads HTRANS[1] only"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with its enable on scan_en and its scan input on its own output; the chains, lockup latches and scan ports are stitched after global placement"

# The partitions' reset pins: inside the partition each raw reset reaches only its own bdf_reset_sync pair,
# which the partition's own whole run checks; this level cannot see inside it.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dem_n"]
to = ["u_group*.rst_core_n", "u_group*.rst_dem_n"]
modes = ["func"]
reason = "raw resets into the hardened partitions, whose crossing check covers them inside"

# rst_dem_n reaches no register of this level, only the partitions' pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n reaches only the bdf_reset_sync pair of this level here, and the partitions' own reset pins under the entry above"
