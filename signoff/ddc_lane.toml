include = "signoff/ddc_lane.limits.toml"
design = "designs/ddc_lane.json"

[files]
synth = "build/ddc_lane/synth/synth.v"
def = "build/ddc_lane/final/final.def"
gds = "build/ddc_lane/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"

# LANE PORT BUDGETS
# The lane's limits lock no port budgets. These follow from the top's, with the
# SerDes window widened by 15 ps on each side for the top's own wiring.

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.135, 0.340]
against = "pin"

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# While shifting, the tester holds or strobes the functional ports on scan_clk with the
# budget of the chain ports.
[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "word_ack"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "word_data*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "word_req"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.offset]]
name = ["u_frontend/u_capture/capture_word*"]
reason = "the SerDes capture registers are clocked about 305 ps late on purpose, so that the fixed data window holds setup at FF and hold at SS (plan, clock trees and skew schedule)"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "lockup latches where a scan chain passes from the lane_clk tree to the ring_clk tree"

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
