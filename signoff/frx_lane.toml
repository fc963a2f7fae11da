include = "signoff/frx_lane.limits.toml"
design = "designs/frx_lane.json"

[vars]
synth = "build/synth"
layout = "build/flow/frx_lane"

[files]
synth = "$synth/frx_lane.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Views of the layout
# The flow builds on the PDK's own technology and cell LEF, whose via rules
# and wide-metal spacing differ from the flow scripts' copy, so sign-off
# reads the same two files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# The lane is tested where it stands, so the bench also builds the top's table SRAM
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# Port budgets of the lane
# The core side is registered at both ends with up to 1,500 um of wire
# between, and the top keeps 60% of the period on its side of the pin.
[[timing.port]]
name = ["rx_data", "rx_k"]
modes = ["func"]
input_ns = [0.0, 3.2]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["head_*", "beat_*", "lookup_*", "counter_*", "lane_up"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[mode]]
name = "func"
sdc = ["constraints/frx_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_lane.sdc"]

# Crossings in shift
[[crossing]]
scheme = "other"
from = ["rst_rx_n", "rst_core_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset wrapper passes each reset pin straight to its domain, so the tester controls every reset"

# Crossings in functional use
[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_core_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*write_pointer_gray*", "*read_pointer_gray*"]
reason = "10-bit Gray pointers that change by one count per cycle, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*_sync.stage1*"]
reason = "flush handshake, live flag, link state and event toggles, each a level that a two-flop synchronizer takes"

[[crossing]]
scheme = "qualified"
from = ["*slot_status*"]
reason = "a slot's status is written before the write pointer that crosses passes the slot, and is read only once the synchronized pointer has passed it"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
modes = ["func"]
reason = "test controls timed from core_clk that also reach the receive side; both are 0 in functional use"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into the two chains after placement"
