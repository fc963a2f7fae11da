# Top views, modes and crossings, shared by the release and its ECOs

# Views of the layout
# The flow builds on the PDK's own technology and cell LEF, whose via rules
# and wide-metal spacing differ from the flow scripts' copy, so sign-off
# reads the same two files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

[[macro]]
name = "frx_lane"
lef = "$lane/views/frx_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/frx_lane_slow.lib", typical = "$lane/views/frx_lane_typ.lib", fast = "$lane/views/frx_lane_fast.lib" }
report = "build/signoff/frx_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/frx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_top.sdc"]

# Crossings in shift
[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset wrapper passes each reset pin straight to its domain, so the tester controls every reset"

# Crossings in functional use
# Each lane takes the raw reset pins and releases them through reset
# synchronizers of its own, which the lane's own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_core_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane releases its resets through its own reset synchronizers, checked by the lane's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*_sync.stage1*"]
reason = "configuration and access handshakes, whose request and acknowledge are levels that a two-flop synchronizer takes"

[[crossing]]
scheme = "qualified"
from = ["*transfer_*", "*access_*"]
reason = "configuration and access words are held while their request crosses, and are taken only once the synchronized request is seen"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into five chains after placement"
