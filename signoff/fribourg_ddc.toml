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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# The lane is a hardened block with a bench and a mutant draw of its own (signoff/ddc_lane.toml);
# the top's draw is kept to the top's own logic, the shared ring node and the wrappers.
[[mutants.keep]]
module = "ddc_lane"
reason = "hardened lane, mutated and caught at its own level by the lane bench"
