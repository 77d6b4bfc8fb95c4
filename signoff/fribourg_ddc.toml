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

# CORNERS AND MODES
# The lane's timing model is written for one mode, so each mode of the top reads the lane's
# view of the same mode. Liberty of a macro is given by corner name, so the shift mode is timed
# at the kit's other names of the same corners: WC loads the SS libraries, TC the TT ones and
# BC the FF ones, with the same extraction rules, and each takes the lane's shift view.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "WC"

[[corner]]
name = "TC"

[[corner]]
name = "BC"

[[mode]]
name = "func"
sdc = ["constraints/fribourg_ddc.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/fribourg_ddc.shift.sdc"]
corners = ["WC", "TC", "BC"]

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
scheme = "reset"
from = ["lane_rst_n_*"]
to = ["u_receiver*.u_hold_catch"]
stages = 3
reason = "each lane's reset sets its receiver's hold-off catch flop at once, so a pulse of any width is held off, and the hold-off passes the catch flop and two core_clk synchronizer flops"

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
lib = { SS = "$build/ddc_lane/views/ddc_lane_SS.lib", TT = "$build/ddc_lane/views/ddc_lane_TT.lib", FF = "$build/ddc_lane/views/ddc_lane_FF.lib", WC = "$build/ddc_lane/views/ddc_lane_shift_SS.lib", TC = "$build/ddc_lane/views/ddc_lane_shift_TT.lib", BC = "$build/ddc_lane/views/ddc_lane_shift_FF.lib" }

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
# both directions, each bump over a pad taken as 16 um along its strap (the plan gives no pad
# size). A single point per bump read 3.69% in signoff-top-5.
# Generated by flow/fribourg_ddc/bump_sources.py: each bump site fed over a 16 um pad on its pair of straps.
sources.VDD = [["M9", 17.58, 17.0], ["M9", 17.58, 21.0], ["M9", 17.58, 25.0], ["M9", 17.58, 29.0], ["M9", 17.58, 33.0], ["M9", 23.58, 17.0], ["M9", 23.58, 21.0], ["M9", 23.58, 25.0], ["M9", 23.58, 29.0], ["M9", 23.58, 33.0], ["M9", 17.58, 67.0], ["M9", 17.58, 71.0], ["M9", 17.58, 75.0], ["M9", 17.58, 79.0], ["M9", 17.58, 83.0], ["M9", 23.58, 67.0], ["M9", 23.58, 71.0], ["M9", 23.58, 75.0], ["M9", 23.58, 79.0], ["M9", 23.58, 83.0], ["M9", 17.58, 117.0], ["M9", 17.58, 121.0], ["M9", 17.58, 125.0], ["M9", 17.58, 129.0], ["M9", 17.58, 133.0], ["M9", 23.58, 117.0], ["M9", 23.58, 121.0], ["M9", 23.58, 125.0], ["M9", 23.58, 129.0], ["M9", 23.58, 133.0], ["M9", 17.58, 167.0], ["M9", 17.58, 171.0], ["M9", 17.58, 175.0], ["M9", 17.58, 179.0], ["M9", 17.58, 183.0], ["M9", 23.58, 167.0], ["M9", 23.58, 171.0], ["M9", 23.58, 175.0], ["M9", 23.58, 179.0], ["M9", 23.58, 183.0], ["M9", 17.58, 217.0], ["M9", 17.58, 221.0], ["M9", 17.58, 225.0], ["M9", 17.58, 229.0], ["M9", 17.58, 233.0], ["M9", 23.58, 217.0], ["M9", 23.58, 221.0], ["M9", 23.58, 225.0], ["M9", 23.58, 229.0], ["M9", 23.58, 233.0], ["M9", 67.58, 17.0], ["M9", 67.58, 21.0], ["M9", 67.58, 25.0], ["M9", 67.58, 29.0], ["M9", 67.58, 33.0], ["M9", 73.58, 17.0], ["M9", 73.58, 21.0], ["M9", 73.58, 25.0], ["M9", 73.58, 29.0], ["M9", 73.58, 33.0], ["M9", 67.58, 67.0], ["M9", 67.58, 71.0], ["M9", 67.58, 75.0], ["M9", 67.58, 79.0], ["M9", 67.58, 83.0], ["M9", 73.58, 67.0], ["M9", 73.58, 71.0], ["M9", 73.58, 75.0], ["M9", 73.58, 79.0], ["M9", 73.58, 83.0], ["M9", 67.58, 117.0], ["M9", 67.58, 121.0], ["M9", 67.58, 125.0], ["M9", 67.58, 129.0], ["M9", 67.58, 133.0], ["M9", 73.58, 117.0], ["M9", 73.58, 121.0], ["M9", 73.58, 125.0], ["M9", 73.58, 129.0], ["M9", 73.58, 133.0], ["M9", 67.58, 167.0], ["M9", 67.58, 171.0], ["M9", 67.58, 175.0], ["M9", 67.58, 179.0], ["M9", 67.58, 183.0], ["M9", 73.58, 167.0], ["M9", 73.58, 171.0], ["M9", 73.58, 175.0], ["M9", 73.58, 179.0], ["M9", 73.58, 183.0], ["M9", 67.58, 217.0], ["M9", 67.58, 221.0], ["M9", 67.58, 225.0], ["M9", 67.58, 229.0], ["M9", 67.58, 233.0], ["M9", 73.58, 217.0], ["M9", 73.58, 221.0], ["M9", 73.58, 225.0], ["M9", 73.58, 229.0], ["M9", 73.58, 233.0], ["M9", 117.58, 17.0], ["M9", 117.58, 21.0], ["M9", 117.58, 25.0], ["M9", 117.58, 29.0], ["M9", 117.58, 33.0], ["M9", 123.58, 17.0], ["M9", 123.58, 21.0], ["M9", 123.58, 25.0], ["M9", 123.58, 29.0], ["M9", 123.58, 33.0], ["M9", 117.58, 67.0], ["M9", 117.58, 71.0], ["M9", 117.58, 75.0], ["M9", 117.58, 79.0], ["M9", 117.58, 83.0], ["M9", 123.58, 67.0], ["M9", 123.58, 71.0], ["M9", 123.58, 75.0], ["M9", 123.58, 79.0], ["M9", 123.58, 83.0], ["M9", 117.58, 117.0], ["M9", 117.58, 121.0], ["M9", 117.58, 125.0], ["M9", 117.58, 129.0], ["M9", 117.58, 133.0], ["M9", 123.58, 117.0], ["M9", 123.58, 121.0], ["M9", 123.58, 125.0], ["M9", 123.58, 129.0], ["M9", 123.58, 133.0], ["M9", 117.58, 167.0], ["M9", 117.58, 171.0], ["M9", 117.58, 175.0], ["M9", 117.58, 179.0], ["M9", 117.58, 183.0], ["M9", 123.58, 167.0], ["M9", 123.58, 171.0], ["M9", 123.58, 175.0], ["M9", 123.58, 179.0], ["M9", 123.58, 183.0], ["M9", 117.58, 217.0], ["M9", 117.58, 221.0], ["M9", 117.58, 225.0], ["M9", 117.58, 229.0], ["M9", 117.58, 233.0], ["M9", 123.58, 217.0], ["M9", 123.58, 221.0], ["M9", 123.58, 225.0], ["M9", 123.58, 229.0], ["M9", 123.58, 233.0], ["M9", 167.58, 17.0], ["M9", 167.58, 21.0], ["M9", 167.58, 25.0], ["M9", 167.58, 29.0], ["M9", 167.58, 33.0], ["M9", 173.58, 17.0], ["M9", 173.58, 21.0], ["M9", 173.58, 25.0], ["M9", 173.58, 29.0], ["M9", 173.58, 33.0], ["M9", 167.58, 67.0], ["M9", 167.58, 71.0], ["M9", 167.58, 75.0], ["M9", 167.58, 79.0], ["M9", 167.58, 83.0], ["M9", 173.58, 67.0], ["M9", 173.58, 71.0], ["M9", 173.58, 75.0], ["M9", 173.58, 79.0], ["M9", 173.58, 83.0], ["M9", 167.58, 117.0], ["M9", 167.58, 121.0], ["M9", 167.58, 125.0], ["M9", 167.58, 129.0], ["M9", 167.58, 133.0], ["M9", 173.58, 117.0], ["M9", 173.58, 121.0], ["M9", 173.58, 125.0], ["M9", 173.58, 129.0], ["M9", 173.58, 133.0], ["M9", 167.58, 167.0], ["M9", 167.58, 171.0], ["M9", 167.58, 175.0], ["M9", 167.58, 179.0], ["M9", 167.58, 183.0], ["M9", 173.58, 167.0], ["M9", 173.58, 171.0], ["M9", 173.58, 175.0], ["M9", 173.58, 179.0], ["M9", 173.58, 183.0], ["M9", 167.58, 217.0], ["M9", 167.58, 221.0], ["M9", 167.58, 225.0], ["M9", 167.58, 229.0], ["M9", 167.58, 233.0], ["M9", 173.58, 217.0], ["M9", 173.58, 221.0], ["M9", 173.58, 225.0], ["M9", 173.58, 229.0], ["M9", 173.58, 233.0], ["M9", 217.58, 17.0], ["M9", 217.58, 21.0], ["M9", 217.58, 25.0], ["M9", 217.58, 29.0], ["M9", 217.58, 33.0], ["M9", 223.58, 17.0], ["M9", 223.58, 21.0], ["M9", 223.58, 25.0], ["M9", 223.58, 29.0], ["M9", 223.58, 33.0], ["M9", 217.58, 67.0], ["M9", 217.58, 71.0], ["M9", 217.58, 75.0], ["M9", 217.58, 79.0], ["M9", 217.58, 83.0], ["M9", 223.58, 67.0], ["M9", 223.58, 71.0], ["M9", 223.58, 75.0], ["M9", 223.58, 79.0], ["M9", 223.58, 83.0], ["M9", 217.58, 117.0], ["M9", 217.58, 121.0], ["M9", 217.58, 125.0], ["M9", 217.58, 129.0], ["M9", 217.58, 133.0], ["M9", 223.58, 117.0], ["M9", 223.58, 121.0], ["M9", 223.58, 125.0], ["M9", 223.58, 129.0], ["M9", 223.58, 133.0], ["M9", 217.58, 167.0], ["M9", 217.58, 171.0], ["M9", 217.58, 175.0], ["M9", 217.58, 179.0], ["M9", 217.58, 183.0], ["M9", 223.58, 167.0], ["M9", 223.58, 171.0], ["M9", 223.58, 175.0], ["M9", 223.58, 179.0], ["M9", 223.58, 183.0], ["M9", 217.58, 217.0], ["M9", 217.58, 221.0], ["M9", 217.58, 225.0], ["M9", 217.58, 229.0], ["M9", 217.58, 233.0], ["M9", 223.58, 217.0], ["M9", 223.58, 221.0], ["M9", 223.58, 225.0], ["M9", 223.58, 229.0], ["M9", 223.58, 233.0], ["M9", 267.58, 17.0], ["M9", 267.58, 21.0], ["M9", 267.58, 25.0], ["M9", 267.58, 29.0], ["M9", 267.58, 33.0], ["M9", 273.58, 17.0], ["M9", 273.58, 21.0], ["M9", 273.58, 25.0], ["M9", 273.58, 29.0], ["M9", 273.58, 33.0], ["M9", 267.58, 67.0], ["M9", 267.58, 71.0], ["M9", 267.58, 75.0], ["M9", 267.58, 79.0], ["M9", 267.58, 83.0], ["M9", 273.58, 67.0], ["M9", 273.58, 71.0], ["M9", 273.58, 75.0], ["M9", 273.58, 79.0], ["M9", 273.58, 83.0], ["M9", 267.58, 117.0], ["M9", 267.58, 121.0], ["M9", 267.58, 125.0], ["M9", 267.58, 129.0], ["M9", 267.58, 133.0], ["M9", 273.58, 117.0], ["M9", 273.58, 121.0], ["M9", 273.58, 125.0], ["M9", 273.58, 129.0], ["M9", 273.58, 133.0], ["M9", 267.58, 167.0], ["M9", 267.58, 171.0], ["M9", 267.58, 175.0], ["M9", 267.58, 179.0], ["M9", 267.58, 183.0], ["M9", 273.58, 167.0], ["M9", 273.58, 171.0], ["M9", 273.58, 175.0], ["M9", 273.58, 179.0], ["M9", 273.58, 183.0], ["M9", 267.58, 217.0], ["M9", 267.58, 221.0], ["M9", 267.58, 225.0], ["M9", 267.58, 229.0], ["M9", 267.58, 233.0], ["M9", 273.58, 217.0], ["M9", 273.58, 221.0], ["M9", 273.58, 225.0], ["M9", 273.58, 229.0], ["M9", 273.58, 233.0], ["M9", 317.58, 17.0], ["M9", 317.58, 21.0], ["M9", 317.58, 25.0], ["M9", 317.58, 29.0], ["M9", 317.58, 33.0], ["M9", 323.58, 17.0], ["M9", 323.58, 21.0], ["M9", 323.58, 25.0], ["M9", 323.58, 29.0], ["M9", 323.58, 33.0], ["M9", 317.58, 67.0], ["M9", 317.58, 71.0], ["M9", 317.58, 75.0], ["M9", 317.58, 79.0], ["M9", 317.58, 83.0], ["M9", 323.58, 67.0], ["M9", 323.58, 71.0], ["M9", 323.58, 75.0], ["M9", 323.58, 79.0], ["M9", 323.58, 83.0], ["M9", 317.58, 117.0], ["M9", 317.58, 121.0], ["M9", 317.58, 125.0], ["M9", 317.58, 129.0], ["M9", 317.58, 133.0], ["M9", 323.58, 117.0], ["M9", 323.58, 121.0], ["M9", 323.58, 125.0], ["M9", 323.58, 129.0], ["M9", 323.58, 133.0], ["M9", 317.58, 167.0], ["M9", 317.58, 171.0], ["M9", 317.58, 175.0], ["M9", 317.58, 179.0], ["M9", 317.58, 183.0], ["M9", 323.58, 167.0], ["M9", 323.58, 171.0], ["M9", 323.58, 175.0], ["M9", 323.58, 179.0], ["M9", 323.58, 183.0], ["M9", 317.58, 217.0], ["M9", 317.58, 221.0], ["M9", 317.58, 225.0], ["M9", 317.58, 229.0], ["M9", 317.58, 233.0], ["M9", 323.58, 217.0], ["M9", 323.58, 221.0], ["M9", 323.58, 225.0], ["M9", 323.58, 229.0], ["M9", 323.58, 233.0], ["M9", 367.58, 17.0], ["M9", 367.58, 21.0], ["M9", 367.58, 25.0], ["M9", 367.58, 29.0], ["M9", 367.58, 33.0], ["M9", 373.58, 17.0], ["M9", 373.58, 21.0], ["M9", 373.58, 25.0], ["M9", 373.58, 29.0], ["M9", 373.58, 33.0], ["M9", 367.58, 67.0], ["M9", 367.58, 71.0], ["M9", 367.58, 75.0], ["M9", 367.58, 79.0], ["M9", 367.58, 83.0], ["M9", 373.58, 67.0], ["M9", 373.58, 71.0], ["M9", 373.58, 75.0], ["M9", 373.58, 79.0], ["M9", 373.58, 83.0], ["M9", 367.58, 117.0], ["M9", 367.58, 121.0], ["M9", 367.58, 125.0], ["M9", 367.58, 129.0], ["M9", 367.58, 133.0], ["M9", 373.58, 117.0], ["M9", 373.58, 121.0], ["M9", 373.58, 125.0], ["M9", 373.58, 129.0], ["M9", 373.58, 133.0], ["M9", 367.58, 167.0], ["M9", 367.58, 171.0], ["M9", 367.58, 175.0], ["M9", 367.58, 179.0], ["M9", 367.58, 183.0], ["M9", 373.58, 167.0], ["M9", 373.58, 171.0], ["M9", 373.58, 175.0], ["M9", 373.58, 179.0], ["M9", 373.58, 183.0], ["M9", 367.58, 217.0], ["M9", 367.58, 221.0], ["M9", 367.58, 225.0], ["M9", 367.58, 229.0], ["M9", 367.58, 233.0], ["M9", 373.58, 217.0], ["M9", 373.58, 221.0], ["M9", 373.58, 225.0], ["M9", 373.58, 229.0], ["M9", 373.58, 233.0], ["M9", 417.58, 17.0], ["M9", 417.58, 21.0], ["M9", 417.58, 25.0], ["M9", 417.58, 29.0], ["M9", 417.58, 33.0], ["M9", 423.58, 17.0], ["M9", 423.58, 21.0], ["M9", 423.58, 25.0], ["M9", 423.58, 29.0], ["M9", 423.58, 33.0], ["M9", 417.58, 67.0], ["M9", 417.58, 71.0], ["M9", 417.58, 75.0], ["M9", 417.58, 79.0], ["M9", 417.58, 83.0], ["M9", 423.58, 67.0], ["M9", 423.58, 71.0], ["M9", 423.58, 75.0], ["M9", 423.58, 79.0], ["M9", 423.58, 83.0], ["M9", 417.58, 117.0], ["M9", 417.58, 121.0], ["M9", 417.58, 125.0], ["M9", 417.58, 129.0], ["M9", 417.58, 133.0], ["M9", 423.58, 117.0], ["M9", 423.58, 121.0], ["M9", 423.58, 125.0], ["M9", 423.58, 129.0], ["M9", 423.58, 133.0], ["M9", 417.58, 167.0], ["M9", 417.58, 171.0], ["M9", 417.58, 175.0], ["M9", 417.58, 179.0], ["M9", 417.58, 183.0], ["M9", 423.58, 167.0], ["M9", 423.58, 171.0], ["M9", 423.58, 175.0], ["M9", 423.58, 179.0], ["M9", 423.58, 183.0], ["M9", 417.58, 217.0], ["M9", 417.58, 221.0], ["M9", 417.58, 225.0], ["M9", 417.58, 229.0], ["M9", 417.58, 233.0], ["M9", 423.58, 217.0], ["M9", 423.58, 221.0], ["M9", 423.58, 225.0], ["M9", 423.58, 229.0], ["M9", 423.58, 233.0], ["M9", 467.58, 17.0], ["M9", 467.58, 21.0], ["M9", 467.58, 25.0], ["M9", 467.58, 29.0], ["M9", 467.58, 33.0], ["M9", 473.58, 17.0], ["M9", 473.58, 21.0], ["M9", 473.58, 25.0], ["M9", 473.58, 29.0], ["M9", 473.58, 33.0], ["M9", 467.58, 67.0], ["M9", 467.58, 71.0], ["M9", 467.58, 75.0], ["M9", 467.58, 79.0], ["M9", 467.58, 83.0], ["M9", 473.58, 67.0], ["M9", 473.58, 71.0], ["M9", 473.58, 75.0], ["M9", 473.58, 79.0], ["M9", 473.58, 83.0], ["M9", 467.58, 117.0], ["M9", 467.58, 121.0], ["M9", 467.58, 125.0], ["M9", 467.58, 129.0], ["M9", 467.58, 133.0], ["M9", 473.58, 117.0], ["M9", 473.58, 121.0], ["M9", 473.58, 125.0], ["M9", 473.58, 129.0], ["M9", 473.58, 133.0], ["M9", 467.58, 167.0], ["M9", 467.58, 171.0], ["M9", 467.58, 175.0], ["M9", 467.58, 179.0], ["M9", 467.58, 183.0], ["M9", 473.58, 167.0], ["M9", 473.58, 171.0], ["M9", 473.58, 175.0], ["M9", 473.58, 179.0], ["M9", 473.58, 183.0], ["M9", 467.58, 217.0], ["M9", 467.58, 221.0], ["M9", 467.58, 225.0], ["M9", 467.58, 229.0], ["M9", 467.58, 233.0], ["M9", 473.58, 217.0], ["M9", 473.58, 221.0], ["M9", 473.58, 225.0], ["M9", 473.58, 229.0], ["M9", 473.58, 233.0], ["M9", 517.58, 17.0], ["M9", 517.58, 21.0], ["M9", 517.58, 25.0], ["M9", 517.58, 29.0], ["M9", 517.58, 33.0], ["M9", 523.58, 17.0], ["M9", 523.58, 21.0], ["M9", 523.58, 25.0], ["M9", 523.58, 29.0], ["M9", 523.58, 33.0], ["M9", 517.58, 67.0], ["M9", 517.58, 71.0], ["M9", 517.58, 75.0], ["M9", 517.58, 79.0], ["M9", 517.58, 83.0], ["M9", 523.58, 67.0], ["M9", 523.58, 71.0], ["M9", 523.58, 75.0], ["M9", 523.58, 79.0], ["M9", 523.58, 83.0], ["M9", 517.58, 117.0], ["M9", 517.58, 121.0], ["M9", 517.58, 125.0], ["M9", 517.58, 129.0], ["M9", 517.58, 133.0], ["M9", 523.58, 117.0], ["M9", 523.58, 121.0], ["M9", 523.58, 125.0], ["M9", 523.58, 129.0], ["M9", 523.58, 133.0], ["M9", 517.58, 167.0], ["M9", 517.58, 171.0], ["M9", 517.58, 175.0], ["M9", 517.58, 179.0], ["M9", 517.58, 183.0], ["M9", 523.58, 167.0], ["M9", 523.58, 171.0], ["M9", 523.58, 175.0], ["M9", 523.58, 179.0], ["M9", 523.58, 183.0], ["M9", 517.58, 217.0], ["M9", 517.58, 221.0], ["M9", 517.58, 225.0], ["M9", 517.58, 229.0], ["M9", 517.58, 233.0], ["M9", 523.58, 217.0], ["M9", 523.58, 221.0], ["M9", 523.58, 225.0], ["M9", 523.58, 229.0], ["M9", 523.58, 233.0], ["M9", 567.58, 17.0], ["M9", 567.58, 21.0], ["M9", 567.58, 25.0], ["M9", 567.58, 29.0], ["M9", 567.58, 33.0], ["M9", 573.58, 17.0], ["M9", 573.58, 21.0], ["M9", 573.58, 25.0], ["M9", 573.58, 29.0], ["M9", 573.58, 33.0], ["M9", 567.58, 67.0], ["M9", 567.58, 71.0], ["M9", 567.58, 75.0], ["M9", 567.58, 79.0], ["M9", 567.58, 83.0], ["M9", 573.58, 67.0], ["M9", 573.58, 71.0], ["M9", 573.58, 75.0], ["M9", 573.58, 79.0], ["M9", 573.58, 83.0], ["M9", 567.58, 117.0], ["M9", 567.58, 121.0], ["M9", 567.58, 125.0], ["M9", 567.58, 129.0], ["M9", 567.58, 133.0], ["M9", 573.58, 117.0], ["M9", 573.58, 121.0], ["M9", 573.58, 125.0], ["M9", 573.58, 129.0], ["M9", 573.58, 133.0], ["M9", 567.58, 167.0], ["M9", 567.58, 171.0], ["M9", 567.58, 175.0], ["M9", 567.58, 179.0], ["M9", 567.58, 183.0], ["M9", 573.58, 167.0], ["M9", 573.58, 171.0], ["M9", 573.58, 175.0], ["M9", 573.58, 179.0], ["M9", 573.58, 183.0], ["M9", 567.58, 217.0], ["M9", 567.58, 221.0], ["M9", 567.58, 225.0], ["M9", 567.58, 229.0], ["M9", 567.58, 233.0], ["M9", 573.58, 217.0], ["M9", 573.58, 221.0], ["M9", 573.58, 225.0], ["M9", 573.58, 229.0], ["M9", 573.58, 233.0], ["M9", 617.58, 17.0], ["M9", 617.58, 21.0], ["M9", 617.58, 25.0], ["M9", 617.58, 29.0], ["M9", 617.58, 33.0], ["M9", 623.58, 17.0], ["M9", 623.58, 21.0], ["M9", 623.58, 25.0], ["M9", 623.58, 29.0], ["M9", 623.58, 33.0], ["M9", 617.58, 67.0], ["M9", 617.58, 71.0], ["M9", 617.58, 75.0], ["M9", 617.58, 79.0], ["M9", 617.58, 83.0], ["M9", 623.58, 67.0], ["M9", 623.58, 71.0], ["M9", 623.58, 75.0], ["M9", 623.58, 79.0], ["M9", 623.58, 83.0], ["M9", 617.58, 117.0], ["M9", 617.58, 121.0], ["M9", 617.58, 125.0], ["M9", 617.58, 129.0], ["M9", 617.58, 133.0], ["M9", 623.58, 117.0], ["M9", 623.58, 121.0], ["M9", 623.58, 125.0], ["M9", 623.58, 129.0], ["M9", 623.58, 133.0], ["M9", 617.58, 167.0], ["M9", 617.58, 171.0], ["M9", 617.58, 175.0], ["M9", 617.58, 179.0], ["M9", 617.58, 183.0], ["M9", 623.58, 167.0], ["M9", 623.58, 171.0], ["M9", 623.58, 175.0], ["M9", 623.58, 179.0], ["M9", 623.58, 183.0], ["M9", 617.58, 217.0], ["M9", 617.58, 221.0], ["M9", 617.58, 225.0], ["M9", 617.58, 229.0], ["M9", 617.58, 233.0], ["M9", 623.58, 217.0], ["M9", 623.58, 221.0], ["M9", 623.58, 225.0], ["M9", 623.58, 229.0], ["M9", 623.58, 233.0], ["M9", 667.58, 17.0], ["M9", 667.58, 21.0], ["M9", 667.58, 25.0], ["M9", 667.58, 29.0], ["M9", 667.58, 33.0], ["M9", 673.58, 17.0], ["M9", 673.58, 21.0], ["M9", 673.58, 25.0], ["M9", 673.58, 29.0], ["M9", 673.58, 33.0], ["M9", 667.58, 67.0], ["M9", 667.58, 71.0], ["M9", 667.58, 75.0], ["M9", 667.58, 79.0], ["M9", 667.58, 83.0], ["M9", 673.58, 67.0], ["M9", 673.58, 71.0], ["M9", 673.58, 75.0], ["M9", 673.58, 79.0], ["M9", 673.58, 83.0], ["M9", 667.58, 117.0], ["M9", 667.58, 121.0], ["M9", 667.58, 125.0], ["M9", 667.58, 129.0], ["M9", 667.58, 133.0], ["M9", 673.58, 117.0], ["M9", 673.58, 121.0], ["M9", 673.58, 125.0], ["M9", 673.58, 129.0], ["M9", 673.58, 133.0], ["M9", 667.58, 167.0], ["M9", 667.58, 171.0], ["M9", 667.58, 175.0], ["M9", 667.58, 179.0], ["M9", 667.58, 183.0], ["M9", 673.58, 167.0], ["M9", 673.58, 171.0], ["M9", 673.58, 175.0], ["M9", 673.58, 179.0], ["M9", 673.58, 183.0], ["M9", 667.58, 217.0], ["M9", 667.58, 221.0], ["M9", 667.58, 225.0], ["M9", 667.58, 229.0], ["M9", 667.58, 233.0], ["M9", 673.58, 217.0], ["M9", 673.58, 221.0], ["M9", 673.58, 225.0], ["M9", 673.58, 229.0], ["M9", 673.58, 233.0], ["M9", 717.58, 17.0], ["M9", 717.58, 21.0], ["M9", 717.58, 25.0], ["M9", 717.58, 29.0], ["M9", 717.58, 33.0], ["M9", 723.58, 17.0], ["M9", 723.58, 21.0], ["M9", 723.58, 25.0], ["M9", 723.58, 29.0], ["M9", 723.58, 33.0], ["M9", 717.58, 67.0], ["M9", 717.58, 71.0], ["M9", 717.58, 75.0], ["M9", 717.58, 79.0], ["M9", 717.58, 83.0], ["M9", 723.58, 67.0], ["M9", 723.58, 71.0], ["M9", 723.58, 75.0], ["M9", 723.58, 79.0], ["M9", 723.58, 83.0], ["M9", 717.58, 117.0], ["M9", 717.58, 121.0], ["M9", 717.58, 125.0], ["M9", 717.58, 129.0], ["M9", 717.58, 133.0], ["M9", 723.58, 117.0], ["M9", 723.58, 121.0], ["M9", 723.58, 125.0], ["M9", 723.58, 129.0], ["M9", 723.58, 133.0], ["M9", 717.58, 167.0], ["M9", 717.58, 171.0], ["M9", 717.58, 175.0], ["M9", 717.58, 179.0], ["M9", 717.58, 183.0], ["M9", 723.58, 167.0], ["M9", 723.58, 171.0], ["M9", 723.58, 175.0], ["M9", 723.58, 179.0], ["M9", 723.58, 183.0], ["M9", 717.58, 217.0], ["M9", 717.58, 221.0], ["M9", 717.58, 225.0], ["M9", 717.58, 229.0], ["M9", 717.58, 233.0], ["M9", 723.58, 217.0], ["M9", 723.58, 221.0], ["M9", 723.58, 225.0], ["M9", 723.58, 229.0], ["M9", 723.58, 233.0], ["M9", 767.58, 17.0], ["M9", 767.58, 21.0], ["M9", 767.58, 25.0], ["M9", 767.58, 29.0], ["M9", 767.58, 33.0], ["M9", 773.58, 17.0], ["M9", 773.58, 21.0], ["M9", 773.58, 25.0], ["M9", 773.58, 29.0], ["M9", 773.58, 33.0], ["M9", 767.58, 67.0], ["M9", 767.58, 71.0], ["M9", 767.58, 75.0], ["M9", 767.58, 79.0], ["M9", 767.58, 83.0], ["M9", 773.58, 67.0], ["M9", 773.58, 71.0], ["M9", 773.58, 75.0], ["M9", 773.58, 79.0], ["M9", 773.58, 83.0], ["M9", 767.58, 117.0], ["M9", 767.58, 121.0], ["M9", 767.58, 125.0], ["M9", 767.58, 129.0], ["M9", 767.58, 133.0], ["M9", 773.58, 117.0], ["M9", 773.58, 121.0], ["M9", 773.58, 125.0], ["M9", 773.58, 129.0], ["M9", 773.58, 133.0], ["M9", 767.58, 167.0], ["M9", 767.58, 171.0], ["M9", 767.58, 175.0], ["M9", 767.58, 179.0], ["M9", 767.58, 183.0], ["M9", 773.58, 167.0], ["M9", 773.58, 171.0], ["M9", 773.58, 175.0], ["M9", 773.58, 179.0], ["M9", 773.58, 183.0], ["M9", 767.58, 217.0], ["M9", 767.58, 221.0], ["M9", 767.58, 225.0], ["M9", 767.58, 229.0], ["M9", 767.58, 233.0], ["M9", 773.58, 217.0], ["M9", 773.58, 221.0], ["M9", 773.58, 225.0], ["M9", 773.58, 229.0], ["M9", 773.58, 233.0]]
sources.VSS = [["M9", 30.08, 42.0], ["M9", 30.08, 46.0], ["M9", 30.08, 50.0], ["M9", 30.08, 54.0], ["M9", 30.08, 58.0], ["M9", 36.08, 42.0], ["M9", 36.08, 46.0], ["M9", 36.08, 50.0], ["M9", 36.08, 54.0], ["M9", 36.08, 58.0], ["M9", 30.08, 92.0], ["M9", 30.08, 96.0], ["M9", 30.08, 100.0], ["M9", 30.08, 104.0], ["M9", 30.08, 108.0], ["M9", 36.08, 92.0], ["M9", 36.08, 96.0], ["M9", 36.08, 100.0], ["M9", 36.08, 104.0], ["M9", 36.08, 108.0], ["M9", 30.08, 142.0], ["M9", 30.08, 146.0], ["M9", 30.08, 150.0], ["M9", 30.08, 154.0], ["M9", 30.08, 158.0], ["M9", 36.08, 142.0], ["M9", 36.08, 146.0], ["M9", 36.08, 150.0], ["M9", 36.08, 154.0], ["M9", 36.08, 158.0], ["M9", 30.08, 192.0], ["M9", 30.08, 196.0], ["M9", 30.08, 200.0], ["M9", 30.08, 204.0], ["M9", 30.08, 208.0], ["M9", 36.08, 192.0], ["M9", 36.08, 196.0], ["M9", 36.08, 200.0], ["M9", 36.08, 204.0], ["M9", 36.08, 208.0], ["M9", 30.08, 242.0], ["M9", 30.08, 246.0], ["M9", 30.08, 250.0], ["M9", 30.08, 254.0], ["M9", 30.08, 257.5], ["M9", 36.08, 242.0], ["M9", 36.08, 246.0], ["M9", 36.08, 250.0], ["M9", 36.08, 254.0], ["M9", 36.08, 257.5], ["M9", 80.08, 42.0], ["M9", 80.08, 46.0], ["M9", 80.08, 50.0], ["M9", 80.08, 54.0], ["M9", 80.08, 58.0], ["M9", 86.08, 42.0], ["M9", 86.08, 46.0], ["M9", 86.08, 50.0], ["M9", 86.08, 54.0], ["M9", 86.08, 58.0], ["M9", 80.08, 92.0], ["M9", 80.08, 96.0], ["M9", 80.08, 100.0], ["M9", 80.08, 104.0], ["M9", 80.08, 108.0], ["M9", 86.08, 92.0], ["M9", 86.08, 96.0], ["M9", 86.08, 100.0], ["M9", 86.08, 104.0], ["M9", 86.08, 108.0], ["M9", 80.08, 142.0], ["M9", 80.08, 146.0], ["M9", 80.08, 150.0], ["M9", 80.08, 154.0], ["M9", 80.08, 158.0], ["M9", 86.08, 142.0], ["M9", 86.08, 146.0], ["M9", 86.08, 150.0], ["M9", 86.08, 154.0], ["M9", 86.08, 158.0], ["M9", 80.08, 192.0], ["M9", 80.08, 196.0], ["M9", 80.08, 200.0], ["M9", 80.08, 204.0], ["M9", 80.08, 208.0], ["M9", 86.08, 192.0], ["M9", 86.08, 196.0], ["M9", 86.08, 200.0], ["M9", 86.08, 204.0], ["M9", 86.08, 208.0], ["M9", 80.08, 242.0], ["M9", 80.08, 246.0], ["M9", 80.08, 250.0], ["M9", 80.08, 254.0], ["M9", 80.08, 257.5], ["M9", 86.08, 242.0], ["M9", 86.08, 246.0], ["M9", 86.08, 250.0], ["M9", 86.08, 254.0], ["M9", 86.08, 257.5], ["M9", 130.08, 42.0], ["M9", 130.08, 46.0], ["M9", 130.08, 50.0], ["M9", 130.08, 54.0], ["M9", 130.08, 58.0], ["M9", 136.08, 42.0], ["M9", 136.08, 46.0], ["M9", 136.08, 50.0], ["M9", 136.08, 54.0], ["M9", 136.08, 58.0], ["M9", 130.08, 92.0], ["M9", 130.08, 96.0], ["M9", 130.08, 100.0], ["M9", 130.08, 104.0], ["M9", 130.08, 108.0], ["M9", 136.08, 92.0], ["M9", 136.08, 96.0], ["M9", 136.08, 100.0], ["M9", 136.08, 104.0], ["M9", 136.08, 108.0], ["M9", 130.08, 142.0], ["M9", 130.08, 146.0], ["M9", 130.08, 150.0], ["M9", 130.08, 154.0], ["M9", 130.08, 158.0], ["M9", 136.08, 142.0], ["M9", 136.08, 146.0], ["M9", 136.08, 150.0], ["M9", 136.08, 154.0], ["M9", 136.08, 158.0], ["M9", 130.08, 192.0], ["M9", 130.08, 196.0], ["M9", 130.08, 200.0], ["M9", 130.08, 204.0], ["M9", 130.08, 208.0], ["M9", 136.08, 192.0], ["M9", 136.08, 196.0], ["M9", 136.08, 200.0], ["M9", 136.08, 204.0], ["M9", 136.08, 208.0], ["M9", 130.08, 242.0], ["M9", 130.08, 246.0], ["M9", 130.08, 250.0], ["M9", 130.08, 254.0], ["M9", 130.08, 257.5], ["M9", 136.08, 242.0], ["M9", 136.08, 246.0], ["M9", 136.08, 250.0], ["M9", 136.08, 254.0], ["M9", 136.08, 257.5], ["M9", 180.08, 42.0], ["M9", 180.08, 46.0], ["M9", 180.08, 50.0], ["M9", 180.08, 54.0], ["M9", 180.08, 58.0], ["M9", 186.08, 42.0], ["M9", 186.08, 46.0], ["M9", 186.08, 50.0], ["M9", 186.08, 54.0], ["M9", 186.08, 58.0], ["M9", 180.08, 92.0], ["M9", 180.08, 96.0], ["M9", 180.08, 100.0], ["M9", 180.08, 104.0], ["M9", 180.08, 108.0], ["M9", 186.08, 92.0], ["M9", 186.08, 96.0], ["M9", 186.08, 100.0], ["M9", 186.08, 104.0], ["M9", 186.08, 108.0], ["M9", 180.08, 142.0], ["M9", 180.08, 146.0], ["M9", 180.08, 150.0], ["M9", 180.08, 154.0], ["M9", 180.08, 158.0], ["M9", 186.08, 142.0], ["M9", 186.08, 146.0], ["M9", 186.08, 150.0], ["M9", 186.08, 154.0], ["M9", 186.08, 158.0], ["M9", 180.08, 192.0], ["M9", 180.08, 196.0], ["M9", 180.08, 200.0], ["M9", 180.08, 204.0], ["M9", 180.08, 208.0], ["M9", 186.08, 192.0], ["M9", 186.08, 196.0], ["M9", 186.08, 200.0], ["M9", 186.08, 204.0], ["M9", 186.08, 208.0], ["M9", 180.08, 242.0], ["M9", 180.08, 246.0], ["M9", 180.08, 250.0], ["M9", 180.08, 254.0], ["M9", 180.08, 257.5], ["M9", 186.08, 242.0], ["M9", 186.08, 246.0], ["M9", 186.08, 250.0], ["M9", 186.08, 254.0], ["M9", 186.08, 257.5], ["M9", 230.08, 42.0], ["M9", 230.08, 46.0], ["M9", 230.08, 50.0], ["M9", 230.08, 54.0], ["M9", 230.08, 58.0], ["M9", 236.08, 42.0], ["M9", 236.08, 46.0], ["M9", 236.08, 50.0], ["M9", 236.08, 54.0], ["M9", 236.08, 58.0], ["M9", 230.08, 92.0], ["M9", 230.08, 96.0], ["M9", 230.08, 100.0], ["M9", 230.08, 104.0], ["M9", 230.08, 108.0], ["M9", 236.08, 92.0], ["M9", 236.08, 96.0], ["M9", 236.08, 100.0], ["M9", 236.08, 104.0], ["M9", 236.08, 108.0], ["M9", 230.08, 142.0], ["M9", 230.08, 146.0], ["M9", 230.08, 150.0], ["M9", 230.08, 154.0], ["M9", 230.08, 158.0], ["M9", 236.08, 142.0], ["M9", 236.08, 146.0], ["M9", 236.08, 150.0], ["M9", 236.08, 154.0], ["M9", 236.08, 158.0], ["M9", 230.08, 192.0], ["M9", 230.08, 196.0], ["M9", 230.08, 200.0], ["M9", 230.08, 204.0], ["M9", 230.08, 208.0], ["M9", 236.08, 192.0], ["M9", 236.08, 196.0], ["M9", 236.08, 200.0], ["M9", 236.08, 204.0], ["M9", 236.08, 208.0], ["M9", 230.08, 242.0], ["M9", 230.08, 246.0], ["M9", 230.08, 250.0], ["M9", 230.08, 254.0], ["M9", 230.08, 257.5], ["M9", 236.08, 242.0], ["M9", 236.08, 246.0], ["M9", 236.08, 250.0], ["M9", 236.08, 254.0], ["M9", 236.08, 257.5], ["M9", 280.08, 42.0], ["M9", 280.08, 46.0], ["M9", 280.08, 50.0], ["M9", 280.08, 54.0], ["M9", 280.08, 58.0], ["M9", 286.08, 42.0], ["M9", 286.08, 46.0], ["M9", 286.08, 50.0], ["M9", 286.08, 54.0], ["M9", 286.08, 58.0], ["M9", 280.08, 92.0], ["M9", 280.08, 96.0], ["M9", 280.08, 100.0], ["M9", 280.08, 104.0], ["M9", 280.08, 108.0], ["M9", 286.08, 92.0], ["M9", 286.08, 96.0], ["M9", 286.08, 100.0], ["M9", 286.08, 104.0], ["M9", 286.08, 108.0], ["M9", 280.08, 142.0], ["M9", 280.08, 146.0], ["M9", 280.08, 150.0], ["M9", 280.08, 154.0], ["M9", 280.08, 158.0], ["M9", 286.08, 142.0], ["M9", 286.08, 146.0], ["M9", 286.08, 150.0], ["M9", 286.08, 154.0], ["M9", 286.08, 158.0], ["M9", 280.08, 192.0], ["M9", 280.08, 196.0], ["M9", 280.08, 200.0], ["M9", 280.08, 204.0], ["M9", 280.08, 208.0], ["M9", 286.08, 192.0], ["M9", 286.08, 196.0], ["M9", 286.08, 200.0], ["M9", 286.08, 204.0], ["M9", 286.08, 208.0], ["M9", 280.08, 242.0], ["M9", 280.08, 246.0], ["M9", 280.08, 250.0], ["M9", 280.08, 254.0], ["M9", 280.08, 257.5], ["M9", 286.08, 242.0], ["M9", 286.08, 246.0], ["M9", 286.08, 250.0], ["M9", 286.08, 254.0], ["M9", 286.08, 257.5], ["M9", 330.08, 42.0], ["M9", 330.08, 46.0], ["M9", 330.08, 50.0], ["M9", 330.08, 54.0], ["M9", 330.08, 58.0], ["M9", 336.08, 42.0], ["M9", 336.08, 46.0], ["M9", 336.08, 50.0], ["M9", 336.08, 54.0], ["M9", 336.08, 58.0], ["M9", 330.08, 92.0], ["M9", 330.08, 96.0], ["M9", 330.08, 100.0], ["M9", 330.08, 104.0], ["M9", 330.08, 108.0], ["M9", 336.08, 92.0], ["M9", 336.08, 96.0], ["M9", 336.08, 100.0], ["M9", 336.08, 104.0], ["M9", 336.08, 108.0], ["M9", 330.08, 142.0], ["M9", 330.08, 146.0], ["M9", 330.08, 150.0], ["M9", 330.08, 154.0], ["M9", 330.08, 158.0], ["M9", 336.08, 142.0], ["M9", 336.08, 146.0], ["M9", 336.08, 150.0], ["M9", 336.08, 154.0], ["M9", 336.08, 158.0], ["M9", 330.08, 192.0], ["M9", 330.08, 196.0], ["M9", 330.08, 200.0], ["M9", 330.08, 204.0], ["M9", 330.08, 208.0], ["M9", 336.08, 192.0], ["M9", 336.08, 196.0], ["M9", 336.08, 200.0], ["M9", 336.08, 204.0], ["M9", 336.08, 208.0], ["M9", 330.08, 242.0], ["M9", 330.08, 246.0], ["M9", 330.08, 250.0], ["M9", 330.08, 254.0], ["M9", 330.08, 257.5], ["M9", 336.08, 242.0], ["M9", 336.08, 246.0], ["M9", 336.08, 250.0], ["M9", 336.08, 254.0], ["M9", 336.08, 257.5], ["M9", 380.08, 42.0], ["M9", 380.08, 46.0], ["M9", 380.08, 50.0], ["M9", 380.08, 54.0], ["M9", 380.08, 58.0], ["M9", 386.08, 42.0], ["M9", 386.08, 46.0], ["M9", 386.08, 50.0], ["M9", 386.08, 54.0], ["M9", 386.08, 58.0], ["M9", 380.08, 92.0], ["M9", 380.08, 96.0], ["M9", 380.08, 100.0], ["M9", 380.08, 104.0], ["M9", 380.08, 108.0], ["M9", 386.08, 92.0], ["M9", 386.08, 96.0], ["M9", 386.08, 100.0], ["M9", 386.08, 104.0], ["M9", 386.08, 108.0], ["M9", 380.08, 142.0], ["M9", 380.08, 146.0], ["M9", 380.08, 150.0], ["M9", 380.08, 154.0], ["M9", 380.08, 158.0], ["M9", 386.08, 142.0], ["M9", 386.08, 146.0], ["M9", 386.08, 150.0], ["M9", 386.08, 154.0], ["M9", 386.08, 158.0], ["M9", 380.08, 192.0], ["M9", 380.08, 196.0], ["M9", 380.08, 200.0], ["M9", 380.08, 204.0], ["M9", 380.08, 208.0], ["M9", 386.08, 192.0], ["M9", 386.08, 196.0], ["M9", 386.08, 200.0], ["M9", 386.08, 204.0], ["M9", 386.08, 208.0], ["M9", 380.08, 242.0], ["M9", 380.08, 246.0], ["M9", 380.08, 250.0], ["M9", 380.08, 254.0], ["M9", 380.08, 257.5], ["M9", 386.08, 242.0], ["M9", 386.08, 246.0], ["M9", 386.08, 250.0], ["M9", 386.08, 254.0], ["M9", 386.08, 257.5], ["M9", 430.08, 42.0], ["M9", 430.08, 46.0], ["M9", 430.08, 50.0], ["M9", 430.08, 54.0], ["M9", 430.08, 58.0], ["M9", 436.08, 42.0], ["M9", 436.08, 46.0], ["M9", 436.08, 50.0], ["M9", 436.08, 54.0], ["M9", 436.08, 58.0], ["M9", 430.08, 92.0], ["M9", 430.08, 96.0], ["M9", 430.08, 100.0], ["M9", 430.08, 104.0], ["M9", 430.08, 108.0], ["M9", 436.08, 92.0], ["M9", 436.08, 96.0], ["M9", 436.08, 100.0], ["M9", 436.08, 104.0], ["M9", 436.08, 108.0], ["M9", 430.08, 142.0], ["M9", 430.08, 146.0], ["M9", 430.08, 150.0], ["M9", 430.08, 154.0], ["M9", 430.08, 158.0], ["M9", 436.08, 142.0], ["M9", 436.08, 146.0], ["M9", 436.08, 150.0], ["M9", 436.08, 154.0], ["M9", 436.08, 158.0], ["M9", 430.08, 192.0], ["M9", 430.08, 196.0], ["M9", 430.08, 200.0], ["M9", 430.08, 204.0], ["M9", 430.08, 208.0], ["M9", 436.08, 192.0], ["M9", 436.08, 196.0], ["M9", 436.08, 200.0], ["M9", 436.08, 204.0], ["M9", 436.08, 208.0], ["M9", 430.08, 242.0], ["M9", 430.08, 246.0], ["M9", 430.08, 250.0], ["M9", 430.08, 254.0], ["M9", 430.08, 257.5], ["M9", 436.08, 242.0], ["M9", 436.08, 246.0], ["M9", 436.08, 250.0], ["M9", 436.08, 254.0], ["M9", 436.08, 257.5], ["M9", 480.08, 42.0], ["M9", 480.08, 46.0], ["M9", 480.08, 50.0], ["M9", 480.08, 54.0], ["M9", 480.08, 58.0], ["M9", 486.08, 42.0], ["M9", 486.08, 46.0], ["M9", 486.08, 50.0], ["M9", 486.08, 54.0], ["M9", 486.08, 58.0], ["M9", 480.08, 92.0], ["M9", 480.08, 96.0], ["M9", 480.08, 100.0], ["M9", 480.08, 104.0], ["M9", 480.08, 108.0], ["M9", 486.08, 92.0], ["M9", 486.08, 96.0], ["M9", 486.08, 100.0], ["M9", 486.08, 104.0], ["M9", 486.08, 108.0], ["M9", 480.08, 142.0], ["M9", 480.08, 146.0], ["M9", 480.08, 150.0], ["M9", 480.08, 154.0], ["M9", 480.08, 158.0], ["M9", 486.08, 142.0], ["M9", 486.08, 146.0], ["M9", 486.08, 150.0], ["M9", 486.08, 154.0], ["M9", 486.08, 158.0], ["M9", 480.08, 192.0], ["M9", 480.08, 196.0], ["M9", 480.08, 200.0], ["M9", 480.08, 204.0], ["M9", 480.08, 208.0], ["M9", 486.08, 192.0], ["M9", 486.08, 196.0], ["M9", 486.08, 200.0], ["M9", 486.08, 204.0], ["M9", 486.08, 208.0], ["M9", 480.08, 242.0], ["M9", 480.08, 246.0], ["M9", 480.08, 250.0], ["M9", 480.08, 254.0], ["M9", 480.08, 257.5], ["M9", 486.08, 242.0], ["M9", 486.08, 246.0], ["M9", 486.08, 250.0], ["M9", 486.08, 254.0], ["M9", 486.08, 257.5], ["M9", 530.08, 42.0], ["M9", 530.08, 46.0], ["M9", 530.08, 50.0], ["M9", 530.08, 54.0], ["M9", 530.08, 58.0], ["M9", 536.08, 42.0], ["M9", 536.08, 46.0], ["M9", 536.08, 50.0], ["M9", 536.08, 54.0], ["M9", 536.08, 58.0], ["M9", 530.08, 92.0], ["M9", 530.08, 96.0], ["M9", 530.08, 100.0], ["M9", 530.08, 104.0], ["M9", 530.08, 108.0], ["M9", 536.08, 92.0], ["M9", 536.08, 96.0], ["M9", 536.08, 100.0], ["M9", 536.08, 104.0], ["M9", 536.08, 108.0], ["M9", 530.08, 142.0], ["M9", 530.08, 146.0], ["M9", 530.08, 150.0], ["M9", 530.08, 154.0], ["M9", 530.08, 158.0], ["M9", 536.08, 142.0], ["M9", 536.08, 146.0], ["M9", 536.08, 150.0], ["M9", 536.08, 154.0], ["M9", 536.08, 158.0], ["M9", 530.08, 192.0], ["M9", 530.08, 196.0], ["M9", 530.08, 200.0], ["M9", 530.08, 204.0], ["M9", 530.08, 208.0], ["M9", 536.08, 192.0], ["M9", 536.08, 196.0], ["M9", 536.08, 200.0], ["M9", 536.08, 204.0], ["M9", 536.08, 208.0], ["M9", 530.08, 242.0], ["M9", 530.08, 246.0], ["M9", 530.08, 250.0], ["M9", 530.08, 254.0], ["M9", 530.08, 257.5], ["M9", 536.08, 242.0], ["M9", 536.08, 246.0], ["M9", 536.08, 250.0], ["M9", 536.08, 254.0], ["M9", 536.08, 257.5], ["M9", 580.08, 42.0], ["M9", 580.08, 46.0], ["M9", 580.08, 50.0], ["M9", 580.08, 54.0], ["M9", 580.08, 58.0], ["M9", 586.08, 42.0], ["M9", 586.08, 46.0], ["M9", 586.08, 50.0], ["M9", 586.08, 54.0], ["M9", 586.08, 58.0], ["M9", 580.08, 92.0], ["M9", 580.08, 96.0], ["M9", 580.08, 100.0], ["M9", 580.08, 104.0], ["M9", 580.08, 108.0], ["M9", 586.08, 92.0], ["M9", 586.08, 96.0], ["M9", 586.08, 100.0], ["M9", 586.08, 104.0], ["M9", 586.08, 108.0], ["M9", 580.08, 142.0], ["M9", 580.08, 146.0], ["M9", 580.08, 150.0], ["M9", 580.08, 154.0], ["M9", 580.08, 158.0], ["M9", 586.08, 142.0], ["M9", 586.08, 146.0], ["M9", 586.08, 150.0], ["M9", 586.08, 154.0], ["M9", 586.08, 158.0], ["M9", 580.08, 192.0], ["M9", 580.08, 196.0], ["M9", 580.08, 200.0], ["M9", 580.08, 204.0], ["M9", 580.08, 208.0], ["M9", 586.08, 192.0], ["M9", 586.08, 196.0], ["M9", 586.08, 200.0], ["M9", 586.08, 204.0], ["M9", 586.08, 208.0], ["M9", 580.08, 242.0], ["M9", 580.08, 246.0], ["M9", 580.08, 250.0], ["M9", 580.08, 254.0], ["M9", 580.08, 257.5], ["M9", 586.08, 242.0], ["M9", 586.08, 246.0], ["M9", 586.08, 250.0], ["M9", 586.08, 254.0], ["M9", 586.08, 257.5], ["M9", 630.08, 42.0], ["M9", 630.08, 46.0], ["M9", 630.08, 50.0], ["M9", 630.08, 54.0], ["M9", 630.08, 58.0], ["M9", 636.08, 42.0], ["M9", 636.08, 46.0], ["M9", 636.08, 50.0], ["M9", 636.08, 54.0], ["M9", 636.08, 58.0], ["M9", 630.08, 92.0], ["M9", 630.08, 96.0], ["M9", 630.08, 100.0], ["M9", 630.08, 104.0], ["M9", 630.08, 108.0], ["M9", 636.08, 92.0], ["M9", 636.08, 96.0], ["M9", 636.08, 100.0], ["M9", 636.08, 104.0], ["M9", 636.08, 108.0], ["M9", 630.08, 142.0], ["M9", 630.08, 146.0], ["M9", 630.08, 150.0], ["M9", 630.08, 154.0], ["M9", 630.08, 158.0], ["M9", 636.08, 142.0], ["M9", 636.08, 146.0], ["M9", 636.08, 150.0], ["M9", 636.08, 154.0], ["M9", 636.08, 158.0], ["M9", 630.08, 192.0], ["M9", 630.08, 196.0], ["M9", 630.08, 200.0], ["M9", 630.08, 204.0], ["M9", 630.08, 208.0], ["M9", 636.08, 192.0], ["M9", 636.08, 196.0], ["M9", 636.08, 200.0], ["M9", 636.08, 204.0], ["M9", 636.08, 208.0], ["M9", 630.08, 242.0], ["M9", 630.08, 246.0], ["M9", 630.08, 250.0], ["M9", 630.08, 254.0], ["M9", 630.08, 257.5], ["M9", 636.08, 242.0], ["M9", 636.08, 246.0], ["M9", 636.08, 250.0], ["M9", 636.08, 254.0], ["M9", 636.08, 257.5], ["M9", 680.08, 42.0], ["M9", 680.08, 46.0], ["M9", 680.08, 50.0], ["M9", 680.08, 54.0], ["M9", 680.08, 58.0], ["M9", 686.08, 42.0], ["M9", 686.08, 46.0], ["M9", 686.08, 50.0], ["M9", 686.08, 54.0], ["M9", 686.08, 58.0], ["M9", 680.08, 92.0], ["M9", 680.08, 96.0], ["M9", 680.08, 100.0], ["M9", 680.08, 104.0], ["M9", 680.08, 108.0], ["M9", 686.08, 92.0], ["M9", 686.08, 96.0], ["M9", 686.08, 100.0], ["M9", 686.08, 104.0], ["M9", 686.08, 108.0], ["M9", 680.08, 142.0], ["M9", 680.08, 146.0], ["M9", 680.08, 150.0], ["M9", 680.08, 154.0], ["M9", 680.08, 158.0], ["M9", 686.08, 142.0], ["M9", 686.08, 146.0], ["M9", 686.08, 150.0], ["M9", 686.08, 154.0], ["M9", 686.08, 158.0], ["M9", 680.08, 192.0], ["M9", 680.08, 196.0], ["M9", 680.08, 200.0], ["M9", 680.08, 204.0], ["M9", 680.08, 208.0], ["M9", 686.08, 192.0], ["M9", 686.08, 196.0], ["M9", 686.08, 200.0], ["M9", 686.08, 204.0], ["M9", 686.08, 208.0], ["M9", 680.08, 242.0], ["M9", 680.08, 246.0], ["M9", 680.08, 250.0], ["M9", 680.08, 254.0], ["M9", 680.08, 257.5], ["M9", 686.08, 242.0], ["M9", 686.08, 246.0], ["M9", 686.08, 250.0], ["M9", 686.08, 254.0], ["M9", 686.08, 257.5], ["M9", 730.08, 42.0], ["M9", 730.08, 46.0], ["M9", 730.08, 50.0], ["M9", 730.08, 54.0], ["M9", 730.08, 58.0], ["M9", 736.08, 42.0], ["M9", 736.08, 46.0], ["M9", 736.08, 50.0], ["M9", 736.08, 54.0], ["M9", 736.08, 58.0], ["M9", 730.08, 92.0], ["M9", 730.08, 96.0], ["M9", 730.08, 100.0], ["M9", 730.08, 104.0], ["M9", 730.08, 108.0], ["M9", 736.08, 92.0], ["M9", 736.08, 96.0], ["M9", 736.08, 100.0], ["M9", 736.08, 104.0], ["M9", 736.08, 108.0], ["M9", 730.08, 142.0], ["M9", 730.08, 146.0], ["M9", 730.08, 150.0], ["M9", 730.08, 154.0], ["M9", 730.08, 158.0], ["M9", 736.08, 142.0], ["M9", 736.08, 146.0], ["M9", 736.08, 150.0], ["M9", 736.08, 154.0], ["M9", 736.08, 158.0], ["M9", 730.08, 192.0], ["M9", 730.08, 196.0], ["M9", 730.08, 200.0], ["M9", 730.08, 204.0], ["M9", 730.08, 208.0], ["M9", 736.08, 192.0], ["M9", 736.08, 196.0], ["M9", 736.08, 200.0], ["M9", 736.08, 204.0], ["M9", 736.08, 208.0], ["M9", 730.08, 242.0], ["M9", 730.08, 246.0], ["M9", 730.08, 250.0], ["M9", 730.08, 254.0], ["M9", 730.08, 257.5], ["M9", 736.08, 242.0], ["M9", 736.08, 246.0], ["M9", 736.08, 250.0], ["M9", 736.08, 254.0], ["M9", 736.08, 257.5], ["M9", 755.08, 42.0], ["M9", 755.08, 46.0], ["M9", 755.08, 50.0], ["M9", 755.08, 54.0], ["M9", 755.08, 58.0], ["M9", 761.08, 42.0], ["M9", 761.08, 46.0], ["M9", 761.08, 50.0], ["M9", 761.08, 54.0], ["M9", 761.08, 58.0], ["M9", 755.08, 92.0], ["M9", 755.08, 96.0], ["M9", 755.08, 100.0], ["M9", 755.08, 104.0], ["M9", 755.08, 108.0], ["M9", 761.08, 92.0], ["M9", 761.08, 96.0], ["M9", 761.08, 100.0], ["M9", 761.08, 104.0], ["M9", 761.08, 108.0], ["M9", 755.08, 142.0], ["M9", 755.08, 146.0], ["M9", 755.08, 150.0], ["M9", 755.08, 154.0], ["M9", 755.08, 158.0], ["M9", 761.08, 142.0], ["M9", 761.08, 146.0], ["M9", 761.08, 150.0], ["M9", 761.08, 154.0], ["M9", 761.08, 158.0], ["M9", 755.08, 192.0], ["M9", 755.08, 196.0], ["M9", 755.08, 200.0], ["M9", 755.08, 204.0], ["M9", 755.08, 208.0], ["M9", 761.08, 192.0], ["M9", 761.08, 196.0], ["M9", 761.08, 200.0], ["M9", 761.08, 204.0], ["M9", 761.08, 208.0], ["M9", 755.08, 242.0], ["M9", 755.08, 246.0], ["M9", 755.08, 250.0], ["M9", 755.08, 254.0], ["M9", 755.08, 257.5], ["M9", 761.08, 242.0], ["M9", 761.08, 246.0], ["M9", 761.08, 250.0], ["M9", 761.08, 254.0], ["M9", 761.08, 257.5]]

# The design's bench list holds twelve runs at most, so the runs that do not fit stand here, on the same bench.
[[extra_bench]]
top = "fribourg_ddc_tb"
files = ["tb/fribourg_ddc_tb.sv"]
plusargs = ["+test=rejoin_on_tick"]

[[extra_bench]]
top = "fribourg_ddc_tb"
files = ["tb/fribourg_ddc_tb.sv"]
plusargs = ["+test=short_lane_reset"]

# The lane is a hardened block with a bench and a mutant draw of its own (signoff/ddc_lane.toml);
# the top's draw is kept to the top's own logic, the shared ring node and the wrappers.
[[mutants.keep]]
module = "ddc_lane"
reason = "hardened lane, mutated and caught at its own level by the lane bench"

# FAULTS
# One-line faults that the bench must catch on their own.
[[fault]]
patch = "tests/faults/word_ack_high_in_core_reset.patch"
fails = "bench"
