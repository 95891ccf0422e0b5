# Esposende-HZM bank partition sign-off
include = "signoff/hzm_bank.limits.toml"
design = "designs/hzm_bank.json"

[files]
synth = "build/hzm_bank/1_synth.v"
odb = "build/hzm_bank/6_final.odb"
gds = "build/hzm_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/hzm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hzm_bank_shift.sdc"]

# Boundary budget, the project's own
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Memories of the partition
[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# Staging memory of the top, which the bench around the partition instantiates
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, joins the clock gates' test enables to scan_en and stitches the four chains after synthesis"

# Structure
[[allow]]
what = "constant_output"
names = ["lb_data[59]", "lb_data[60]", "lb_data[61]", "lb_data[62]", "lb_data[63]"]
reason = "an address beat ends at bit 44 and a data beat never carries the error bit or the unused entry bits to memory, so bits 63:59 of every line-bus beat are 0"

[[allow]]
what = "unread_input"
names = ["fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"]
reason = "a filled entry takes its error bit from fb_error and keeps bits 63:59 zero, so these fill-bus bits are never read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, and test_mode stays a pin so that every partition copy is wired alike at the top"

[power]
mode = "func"
# Power over the window in which the peak run measures its accepted rate, which scales the IR figure
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
