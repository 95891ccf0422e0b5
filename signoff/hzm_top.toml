# Esposende-HZM top sign-off
include = ["signoff/hzm_top.limits.toml", "signoff/hzm_top.bumps.toml"]
design = "designs/hzm_top.json"
patience = 2

# Views of the placed partition; an early run can point at another copy
[vars]
bank_views = "build/hzm_bank"

[files]
synth = "build/hzm_top/1_synth.v"
odb = "build/hzm_top/6_final.odb"
gds = "build/hzm_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/hzm_top_func.sdc"]

[[mode]]
name = "bank_off"
sdc = ["flow/sdc/hzm_top_bank_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hzm_top_shift.sdc"]

# Power-management handshake
# pm_off_ack and pm_pwr_req fall at once from pm_rst_n through the sequencer's reset synchronizer, and that path's 1 ns bound
# counts their output delay.
[[timing.port]]
name = "pm_*"
modes = ["func", "bank_off"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports outside shift, checked for hold alone
[[timing.port]]
name = "scan_*"
modes = ["func", "bank_off"]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# Bank partition
[[macro]]
name = "hzm_bank"
lef = "$bank_views/hzm_bank.lef"
gds = "build/hzm_bank/6_final.gds"
lib = { slow = "$bank_views/hzm_bank_SS.lib", typical = "$bank_views/hzm_bank_TT.lib", fast = "$bank_views/hzm_bank_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, joins the clock gates' test enables to scan_en and stitches the top's eight chains onto scan_in[23:16] and scan_out[23:16], which the RTL leaves unread and tied low"

# Constant AXI fields
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen"]
reason = "every transaction is one beat, so the burst length is always 0"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize"]
reason = "every beat carries a whole 32-byte line, so the size is always 5"

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_arburst"]
reason = "every transaction is an aligned INCR burst of one beat"

[[allow]]
what = "constant_output"
names = ["axi_wstrb"]
reason = "every write stores a whole line, so every byte strobe is 1"

[[allow]]
what = "constant_output"
names = ["axi_wlast"]
reason = "the only beat of every write is its last"

# Unread AXI fields
[[allow]]
what = "unread_input"
names = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]"]
reason = "every write carries ID {bank, 4'b0000}, so only the bank bits of a write response are read"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "an error is SLVERR or DECERR, the two responses with bit 1 set, so bit 0 is never read"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is one beat, so RLAST carries nothing"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["pm_pwr_ack"]
reason = "the regulator raises and drops its acknowledge with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_seq.clock_request", "u_pm_seq.reset_request", "u_pm_seq.clamp_request", "u_pm_seq.drain_request", "u_pm_ctrl.u_sync_clock.q", "u_pm_ctrl.u_sync_reset.q", "u_pm_ctrl.clamp_ack", "u_flush.drain_ack"]
reason = "each sequencer request and each core acknowledge is a level that holds until the other side has answered it"

[[crossing]]
scheme = "reset"
from = ["pm_rst_n"]
reason = "the power-management reset clears a synchronizer on pm_clk and one on clk at once, and each releases it on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_seq.u_sync_reset.second"]
reason = "the core's copy of pm_rst_n is released through its own synchronizer on clk only after the sequencer's synchronized reset has risen, a level that then holds"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset clears its synchronizer on clk at once and is released through it, and the ports are gated by the synchronizer's output alone"

[[crossing]]
scheme = "static"
from = ["u_bank*.lb_data[59]", "u_bank*.lb_data[60]", "u_bank*.lb_data[61]", "u_bank*.lb_data[62]", "u_bank*.lb_data[63]"]
reason = "the partition ties bits 63:59 of its line bus low, so its timing view gives them no clock"

# IR drop at the peak workload
# The feed points under the bumps come from signoff/hzm_top.bumps.toml, which is a copy of the
# build/hzm_top/bumps.toml that flow/scripts/top_pdn.tcl writes. The rebuilt check fails when the two differ.
[power]
mode = "func"
# Power over the window in which the peak run measures its accepted rate, which scales the IR figure
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[rebuilt]]
committed = "signoff/hzm_top.bumps.toml"
built = "build/hzm_top/bumps.toml"
