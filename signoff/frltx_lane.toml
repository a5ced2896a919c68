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
# Partition bench
# ----------------------------------------------------------------------

[[extra_bench]]
top      = "frltx_lane_tb"
files    = ["tb/lane/frltx_lane_tb_pkg.sv", "tb/lane/frltx_lane_tb.sv"]
inc      = ["tb/lane"]
plusargs = ["+test=release +seed=1", "+test=release +seed=2", "+test=holds +seed=1", "+test=holds +seed=2",
            "+test=collisions +seed=1", "+test=collisions +seed=2", "+test=rates +seed=1", "+test=rates +seed=2",
            "+test=training +seed=1", "+test=training +seed=2", "+test=train_skew +seed=1", "+test=train_skew +seed=2",
            "+test=restart +seed=1"]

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
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray_q", "u_fifo.read_gray_q", "u_fifo.write_index_q[5]", "u_fifo.read_index_q[5]"]
reason = "FIFO pointers in Gray code through two-stage synchronizers (specification 6.1); synthesis merges each binary index's top bit with its Gray pointer's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_hold_q", "u_fifo.u_sync_write_hold.q", "u_fifo.read_held"]
reason = "FIFO side holds, each seen by the other side through a synchronizer (specification 6.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.rate_select", "u_control.start_request_q", "u_control.underrun_q"]
reason = "lane control levels, held stable across the crossing and synchronized on the far side (specification 6.3 and 6.9)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.train_offer", "u_training.train_taken"]
reason = "training setting handshake, an offer toggle and its acknowledge, each through a two-stage synchronizer (specification 6.8)"

[[crossing]]
scheme = "qualified"
from   = ["u_control.train_held_q"]
to     = ["u_training.setting_q"]
reason = "training setting, loaded only when the handshake is idle and held until the lane registers it on a change of the synchronized offer (specification 6.8)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_switch.enable_a", "u_clock_switch.enable_b"]
reason = "the clock switch's enables, each synchronized to the other PHY clock before the other gate opens (specification 7)"

[[crossing]]
scheme = "reset"
from   = ["phy_rst_n"]
reason = "lane reset, asserted asynchronously and released through synchronizers on each PHY clock (specification 9)"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].entry_q"]
to     = ["u_framer.word_q"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written (specification 6.1)"

[[crossing]]
scheme = "static"
from   = ["ctl_lane_id"]
reason = "lane number, tied to a constant at each instance of the top (specification 6.5)"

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
