# ======================================================================
# frltx_lane.toml          Sign-off configuration of the lane partition
# ======================================================================

include = "signoff/frltx_lane.limits.toml"
design  = "designs/frltx_lane.json"

[files]
synth = "build/frltx_lane/1_synth.v"
odb   = "build/frltx_lane/6_final.odb"
gds   = "build/frltx_lane/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func_12g"
sdc  = ["constraints/frltx_lane/func_12g.sdc"]

[[mode]]
name = "func_8g"
sdc  = ["constraints/frltx_lane/func_8g.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/frltx_lane/scan_shift.sdc"]

# ----------------------------------------------------------------------
# Macros of the shared bench
# ----------------------------------------------------------------------

# The partition is tested in place in the top-level bench, which
# instantiates the SRAM models.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------

# core_clk ports: the top takes 60% of the period.
[[timing.port]]
name      = ["core_rst_n", "fifo_*", "ctl_rate_sel", "ctl_flush", "ctl_train_*", "ctl_start_req",
             "ctl_lane_ready", "ctl_overflow", "ctl_underrun", "scan_mode", "scan_en", "scan_in*", "scan_out*"]
modes     = ["func_12g", "func_8g"]
input_ns  = [0.0, 0.5658]
output_ns = [0.0, 0.5658]

# phy_data: the top's pin budget less 250 ps of the top's lane clock
# distribution and 60 ps of route, counted from the clock pin.
[[timing.port]]
name      = ["phy_data*"]
modes     = ["func_12g"]
output_ns = [-0.100, 1.810]
against   = "pin"

[[timing.port]]
name      = ["phy_data*"]
modes     = ["func_8g"]
output_ns = [-0.100, 2.560]
against   = "pin"

# rel_start: 30% in the sending lane, 40% at the top, 30% in the receiver.
[[timing.port]]
name      = ["rel_start_*"]
modes     = ["func_12g"]
input_ns  = [0.0, 2.100]
output_ns = [0.0, 2.100]

[[timing.port]]
name      = ["rel_start_*"]
modes     = ["func_8g"]
input_ns  = [0.0, 3.150]
output_ns = [0.0, 3.150]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join the core_clk and lane clock parts of each scan chain"
