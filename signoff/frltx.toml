# ======================================================================
# frltx.toml               Sign-off configuration of the top level
# ======================================================================

include = "signoff/frltx.limits.toml"
design  = "designs/frltx.json"

[files]
synth = "build/frltx/1_synth.v"
odb   = "build/frltx/6_final.odb"
gds   = "build/frltx/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func_12g"
sdc  = ["constraints/frltx/func_12g.sdc"]

[[mode]]
name = "func_8g"
sdc  = ["constraints/frltx/func_8g.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/frltx/scan_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "frltx_lane"
lef  = "build/frltx_lane/abstract/frltx_lane.lef"
gds  = "build/frltx_lane/6_final.gds"
lib  = { slow = "build/frltx_lane/abstract/frltx_lane_slow.lib", typical = "build/frltx_lane/abstract/frltx_lane_typical.lib", fast = "build/frltx_lane/abstract/frltx_lane_fast.lib" }

# ----------------------------------------------------------------------
# Port budgets of the project
# ----------------------------------------------------------------------

# Scan ports in the functional modes, where scan is idle.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func_12g", "func_8g"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset, synchronized for both edges before it reaches any register (specification 9)"

[[crossing]]
scheme = "other"
from   = ["phy_rst0_n", "phy_rst1_n"]
to     = ["u_lane*.phy_rst_n"]
reason = "lane resets pass straight to the partitions, which synchronize them on each PHY clock (specification 9); the partition's own sign-off checks those synchronizers"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "frltx_port_ctrl"
text   = ["default: begin"]
reason = "the state register is loaded only with the six listed codes, so no input reaches the default arm"
