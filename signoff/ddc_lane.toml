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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.u_stage1", "u_lane_reset_sync.u_stage2"]
modes = ["func"]
reason = "the lane reset from the top is asserted at once and released through two lane_clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2", "u_registers.u_shadow_reset_sync.u_stage1", "u_registers.u_shadow_reset_sync.u_stage2"]
modes = ["func"]
reason = "the ring reset is released through two ring_clk stages for the ring node and through two lane_clk stages for the shadow settings"

[[crossing]]
scheme = "synchroniser"
from = ["word_ack"]
to = ["u_port.u_ack_sync.u_stage1"]
reason = "the top's acknowledge of the word handshake comes on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.apply_request"]
to = ["u_registers.u_apply_sync.u_stage1"]
reason = "apply request of the ring registers into the lane domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.apply_ack", "u_registers.loaded", "u_registers.reload_request", "u_registers.drop_sticky"]
to = ["u_registers.u_ack_sync.u_stage1", "u_registers.u_loaded_sync.u_stage1", "u_registers.u_reload_sync.u_stage1", "u_registers.u_drop_sync.u_stage1"]
reason = "apply acknowledge and lane status back into the ring domain, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ctrl_setting", "u_registers.dc_shift_setting", "u_registers.tl_gain_setting", "u_registers.tl_step_setting", "u_registers.frequency_half[*].stored", "u_registers.carrier_en_setting", "u_registers.coefficient_word[*].stored"]
reason = "the ring-side settings hold still while an apply is open, and the shadows load them through clock gates enabled from the synchronized apply request"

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
modes = ["func"]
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

# While shifting, the tester strobes the functional outputs on scan_clk with the budget of
# the chain ports. The functional inputs are asynchronous in that mode.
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

# The design's bench list holds twelve runs at most, so the runs that do not fit stand here, on the same bench.
[[extra_bench]]
top = "ddc_lane_tb"
files = ["tb/ddc_lane_tb.sv"]
plusargs = ["+test=scan_capture"]

# FAULTS
# One-line faults that the bench must catch on their own.
[[fault]]
patch = "tests/faults/tl_step_kept_in_lane_reset.patch"
fails = "bench"
