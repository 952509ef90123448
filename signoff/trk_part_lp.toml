include = "signoff/trk_part.limits.toml"
design = "designs/trk_part.json"

[files]
synth = "build/synth/trk_part_lp/synth.v"
def = "build/trk_part_lp/final.def"
gds = "build/trk_part_lp/final.gds"

# the flow's power grid uses the kit's generated via rules, which only the kit's own LEFs carry
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_part.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# port budgets, derived from the top's links in constraints/trk_part.sdc
[[timing.port]]
name = ["bcast_*", "upd_*", "dump_ready"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["dump_data*", "dump_valid"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n arrives unsynchronized along the strip and is synchronized again at the partition's own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer is bypassed so that scan controls the reset pins, and rst_n is held inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture the reset synchronizer is bypassed as in shift, and the tester holds rst_n inactive while a pattern is captured"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement, and the RTL ties scan_out low"

# the rest of the chip, which the top-level testbench simulates around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "afe_digitizer"
lef = "views/afe_digitizer.lef"
lib = { slow = "views/afe_digitizer_slow.lib", typical = "views/afe_digitizer_typ.lib", fast = "views/afe_digitizer_fast.lib" }
model = ["tb/trk_bench_pkg.sv", "tb/afe_digitizer_model.sv"]

# structure
[[allow]]
what = "unread_input"
names = ["bcast_gap"]
reason = "the broadcast carries the chunk's gap flag for every reader; the top keeps the gap state of each epoch, so the partition has no use for it"

# the partition alone at its ports, for what the top-level bench cannot see there, such as the outputs in the
# first cycles of a reset
[[extra_bench]]
top = "trk_part_tb"
files = ["tb/trk_part_tb.sv"]
plusargs = ["+test=reset"]

# a drop-in for release 1.1's partition: the top's floorplan stands on its outline and pins
[frozen]
start = "build/trk_part/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the new layout keeps release 1.1's outline, pin shapes and pin order, so that the top's floorplan and band stand"

# 5% below release 1.1's 9.758 mW on the same workload, the partition's share of the chip's saving
[[goal]]
figure = "power_mw"
max = 9.27
