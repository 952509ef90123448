# the [frozen] table is written by scripts/eco/frozen_except.py from the start and final layouts (make eco-lp2-frozen-table)
include = ["signoff/trk_top.limits.toml", "signoff/trk_top_lp_eco3.frozen.toml"]
design = "designs/trk_top_lp_eco3.json"
related_clocks = [["clk", "axi_clk"]]

# the patched RTL's synthesis, against which equivalence compares the ECO's netlist
[files]
synth = "build/eco3/synth/synth.v"
def = "build/trk_top_lp_eco3/final.def"
gds = "build/trk_top_lp_eco3/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_top.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "afe_digitizer"
lef = "views/afe_digitizer.lef"
lib = { slow = "views/afe_digitizer_slow.lib", typical = "views/afe_digitizer_typ.lib", fast = "views/afe_digitizer_fast.lib" }
model = ["tb/trk_bench_pkg.sv", "tb/afe_digitizer_model.sv"]

# release 1.2's partition, whose own run gives its power and its pass
[[macro]]
name = "trk_part"
lef = "build/trk_part_lp/views/trk_part.lef"
gds = "build/trk_part_lp/final.gds"
lib = { slow = "build/trk_part_lp/views/trk_part_slow.lib", typical = "build/trk_part_lp/views/trk_part_typ.lib", fast = "build/trk_part_lp/views/trk_part_fast.lib" }
report = "build/signoff/trk_part_lp/report.json"

[[timing.analog_port]]
name = ["rf_in_p", "rf_in_n"]
reason = "the antenna inputs run straight to the digitizer's analog pins and carry no digital timing"

# the test modes keep the functional budgets, with every port on clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["meas_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["epoch_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["fwd_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["irq"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray_q*", "u_capture.active_q*"]
reason = "the written chunk count in Gray code and the capture status, from the sample clock to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_replay.read_gray_q*"]
reason = "the replayed chunk count in Gray code, from clk to the sample clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.*"]
to = ["u_capture.u_afe_en_sync.*", "u_capture.u_capture_en_sync.*"]
reason = "the digitizer and capture enables, register levels from clk to the sample clock"

[[crossing]]
scheme = "qualified"
from = ["u_capture.gap_flags_q*"]
reason = "a chunk's gap flag is set before its first word is written and read only after the chunk has been published through the Gray-coded count"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*"]
reason = "each partition synchronizes rst_n again at its own clock, and its own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
to = ["u_core_reset.*", "u_smp_reset.*", "u_ctrl.u_axi.u_reset_sync.*"]
modes = ["func"]
reason = "rst_n enters clk and smp_clk only through the reset synchronizers u_core_reset and u_smp_reset, and axi_rst_n enters axi_clk only through the slave's u_reset_sync; the core's reset reaches axi_clk only as data through the slave's two-flop u_core_reset_sync, and the AXI reset reaches clk only as data through the register file's two-flop u_axi_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed so that scan controls the reset pins, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture"]
reason = "in capture the reset synchronizers are bypassed as in shift, and the tester holds both resets inactive while a pattern is captured"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement, and the RTL ties scan_out low"

# the digitizer draws 8 mA from its own 1.2 V supply
[power]
macro_mw.afe_digitizer = 9.6

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch ahead of the falling-edge capture flops in scan chain order, open while clk is low"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word selects nothing"

# release 1.2's power goal
# the top's own logic at most 11.09 mW, 10% below release 1.1's 12.32 mW, with four partitions at their own goal of
# 9.27 mW and the digitizer's stated 9.6 mW
[[goal]]
figure = "power_mw"
max = 57.7

# bounds of the change, from the ECO's patch of 49 gates and one register on 62 changed endpoints
# the patch's cells and its tie cell, the 9 buffers of the old cones that the repair may put back on the new ones,
# about 8 buffers for the slave's reset net, which reaches 44 registers where it reached 3, at the fanout limit
# of 8, and a fifth more
[[goal]]
figure = "cells_added"
max = 85

# the repair may resize start cells on paths below the setup margin, and legalize them where they stand
[[goal]]
figure = "cells_moved"
max = 5

# the patch's 50 nets and the 62 endpoints' nets, each with about one neighbour that detailed routing takes up,
# and a tenth more
[[goal]]
figure = "nets_rerouted"
max = 250
