include = "signoff/fribourg_ddc.limits.toml"
design = "design.json"
patience = 3

# The build folder, which a trial outside build/ gives with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/fribourg_ddc/synth/synth.v"
def = "$build/fribourg_ddc/final/final.def"
gds = "$build/fribourg_ddc/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fribourg_ddc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fribourg_ddc.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
modes = ["func"]
reason = "the core reset is asserted at once and released through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2", "u_top_registers.u_copy_reset_sync.u_stage1", "u_top_registers.u_copy_reset_sync.u_stage2"]
modes = ["func"]
reason = "the ring reset is released through two ring_clk stages for the ring node and two core_clk stages for the core copies"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n_*"]
to = ["u_receiver*.u_hold_sync.u_stage1"]
reason = "each lane's reset is also the receiver's hold-off level, which passes two core_clk flops, assertion included"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.word_req"]
to = ["u_receiver*.u_req_sync.u_stage1"]
reason = "the lane's word request of the four-phase handshake, a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.word_data"]
to = ["u_receiver*.word"]
reason = "the lane holds its word register still from the request until the acknowledge, and the receiver loads it when the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["u_receiver*.word_ack"]
to = ["u_lane*.word_ack"]
reason = "the acknowledge enters the hardened lane, whose own synchronizer (u_port.u_ack_sync) passes the lane's sign-off"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_*", "ring_rst_n"]
to = ["u_lane*.lane_rst_n", "u_lane*.ring_rst_n"]
reason = "the resets enter the hardened lanes, whose own reset synchronizers pass the lane's sign-off"

[[crossing]]
scheme = "static"
from = ["scan_in", "u_lane*.scan_out"]
to = ["u_lane*.scan_in"]
reason = "the chains only move data in shift mode, where every flop is on scan_clk; in functional mode scan_en holds every scan flop on D"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_registers.apply_request"]
to = ["u_top_registers.u_apply_sync.u_stage1"]
reason = "apply request of the ring registers into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_registers.apply_ack", "u_read_scheduler.aligned", "u_top_registers.overflow_sticky", "u_top_registers.drift_sticky", "u_top_registers.underflow_sticky"]
reason = "apply acknowledge and sticky status back into the ring domain, each a level held until the ring side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_top_registers.ctrl_setting", "u_top_registers.playout_setting", "u_top_registers.delay_setting", "u_top_registers.idle_setting"]
reason = "the ring-side settings hold still while an apply is open, and the core copies and the sticky clear take them only in the cycle that the synchronized apply request opens"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "ddc_lane"
lef = "$build/ddc_lane/views/ddc_lane.lef"
gds = "$build/ddc_lane/final/final.gds"
lib = { slow = "$build/ddc_lane/views/ddc_lane_SS.lib", typical = "$build/ddc_lane/views/ddc_lane_TT.lib", fast = "$build/ddc_lane/views/ddc_lane_FF.lib" }

# While shifting, the tester strobes the functional outputs on scan_clk with the budget of the
# chain ports. The functional inputs are asynchronous in that mode.
[[timing.port]]
name = "bb_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain of the top's own segment passes from the core_clk tree to the ring_clk tree"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
# Each SRAM at the plan's 5 mW at full load, so power and drop figures that rest on it are
# estimates.
macro_mw.fakeram_256x128 = 5.0
# The plan's bumps feed each rail on a 50 um grid on the M9 straps, the two rails 25 um apart in
# both directions.
sources.VDD = [["M9", 8.68, 25.0], ["M9", 8.68, 75.0], ["M9", 8.68, 125.0], ["M9", 8.68, 175.0], ["M9", 8.68, 225.0], ["M9", 58.68, 25.0], ["M9", 58.68, 75.0], ["M9", 58.68, 125.0], ["M9", 58.68, 175.0], ["M9", 58.68, 225.0], ["M9", 108.68, 25.0], ["M9", 108.68, 75.0], ["M9", 108.68, 125.0], ["M9", 108.68, 175.0], ["M9", 108.68, 225.0], ["M9", 158.68, 25.0], ["M9", 158.68, 75.0], ["M9", 158.68, 125.0], ["M9", 158.68, 175.0], ["M9", 158.68, 225.0], ["M9", 208.68, 25.0], ["M9", 208.68, 75.0], ["M9", 208.68, 125.0], ["M9", 208.68, 175.0], ["M9", 208.68, 225.0], ["M9", 258.68, 25.0], ["M9", 258.68, 75.0], ["M9", 258.68, 125.0], ["M9", 258.68, 175.0], ["M9", 258.68, 225.0], ["M9", 308.68, 25.0], ["M9", 308.68, 75.0], ["M9", 308.68, 125.0], ["M9", 308.68, 175.0], ["M9", 308.68, 225.0], ["M9", 358.68, 25.0], ["M9", 358.68, 75.0], ["M9", 358.68, 125.0], ["M9", 358.68, 175.0], ["M9", 358.68, 225.0], ["M9", 408.68, 25.0], ["M9", 408.68, 75.0], ["M9", 408.68, 125.0], ["M9", 408.68, 175.0], ["M9", 408.68, 225.0], ["M9", 458.68, 25.0], ["M9", 458.68, 75.0], ["M9", 458.68, 125.0], ["M9", 458.68, 175.0], ["M9", 458.68, 225.0], ["M9", 508.68, 25.0], ["M9", 508.68, 75.0], ["M9", 508.68, 125.0], ["M9", 508.68, 175.0], ["M9", 508.68, 225.0], ["M9", 558.68, 25.0], ["M9", 558.68, 75.0], ["M9", 558.68, 125.0], ["M9", 558.68, 175.0], ["M9", 558.68, 225.0], ["M9", 608.68, 25.0], ["M9", 608.68, 75.0], ["M9", 608.68, 125.0], ["M9", 608.68, 175.0], ["M9", 608.68, 225.0], ["M9", 658.68, 25.0], ["M9", 658.68, 75.0], ["M9", 658.68, 125.0], ["M9", 658.68, 175.0], ["M9", 658.68, 225.0], ["M9", 708.68, 25.0], ["M9", 708.68, 75.0], ["M9", 708.68, 125.0], ["M9", 708.68, 175.0], ["M9", 708.68, 225.0], ["M9", 758.68, 25.0], ["M9", 758.68, 75.0], ["M9", 758.68, 125.0], ["M9", 758.68, 175.0], ["M9", 758.68, 225.0]]
sources.VSS = [["M9", 31.08, 50.0], ["M9", 31.08, 100.0], ["M9", 31.08, 150.0], ["M9", 31.08, 200.0], ["M9", 31.08, 250.0], ["M9", 81.08, 50.0], ["M9", 81.08, 100.0], ["M9", 81.08, 150.0], ["M9", 81.08, 200.0], ["M9", 81.08, 250.0], ["M9", 131.08, 50.0], ["M9", 131.08, 100.0], ["M9", 131.08, 150.0], ["M9", 131.08, 200.0], ["M9", 131.08, 250.0], ["M9", 181.08, 50.0], ["M9", 181.08, 100.0], ["M9", 181.08, 150.0], ["M9", 181.08, 200.0], ["M9", 181.08, 250.0], ["M9", 231.08, 50.0], ["M9", 231.08, 100.0], ["M9", 231.08, 150.0], ["M9", 231.08, 200.0], ["M9", 231.08, 250.0], ["M9", 281.08, 50.0], ["M9", 281.08, 100.0], ["M9", 281.08, 150.0], ["M9", 281.08, 200.0], ["M9", 281.08, 250.0], ["M9", 331.08, 50.0], ["M9", 331.08, 100.0], ["M9", 331.08, 150.0], ["M9", 331.08, 200.0], ["M9", 331.08, 250.0], ["M9", 381.08, 50.0], ["M9", 381.08, 100.0], ["M9", 381.08, 150.0], ["M9", 381.08, 200.0], ["M9", 381.08, 250.0], ["M9", 431.08, 50.0], ["M9", 431.08, 100.0], ["M9", 431.08, 150.0], ["M9", 431.08, 200.0], ["M9", 431.08, 250.0], ["M9", 481.08, 50.0], ["M9", 481.08, 100.0], ["M9", 481.08, 150.0], ["M9", 481.08, 200.0], ["M9", 481.08, 250.0], ["M9", 531.08, 50.0], ["M9", 531.08, 100.0], ["M9", 531.08, 150.0], ["M9", 531.08, 200.0], ["M9", 531.08, 250.0], ["M9", 581.08, 50.0], ["M9", 581.08, 100.0], ["M9", 581.08, 150.0], ["M9", 581.08, 200.0], ["M9", 581.08, 250.0], ["M9", 631.08, 50.0], ["M9", 631.08, 100.0], ["M9", 631.08, 150.0], ["M9", 631.08, 200.0], ["M9", 631.08, 250.0], ["M9", 681.08, 50.0], ["M9", 681.08, 100.0], ["M9", 681.08, 150.0], ["M9", 681.08, 200.0], ["M9", 681.08, 250.0], ["M9", 731.08, 50.0], ["M9", 731.08, 100.0], ["M9", 731.08, 150.0], ["M9", 731.08, 200.0], ["M9", 731.08, 250.0], ["M9", 756.08, 50.0], ["M9", 756.08, 100.0], ["M9", 756.08, 150.0], ["M9", 756.08, 200.0], ["M9", 756.08, 250.0]]

# The lane is a hardened block with a bench and a mutant draw of its own (signoff/ddc_lane.toml);
# the top's draw is kept to the top's own logic, the shared ring node and the wrappers.
[[mutants.keep]]
module = "ddc_lane"
reason = "hardened lane, mutated and caught at its own level by the lane bench"
