include = "signoff/fribourg_ddc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fribourg_ddc/synth/synth.v"
def = "build/fribourg_ddc/final/final.def"
gds = "build/fribourg_ddc/final/final.gds"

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
lef = "build/ddc_lane/views/ddc_lane.lef"
gds = "build/ddc_lane/final/final.gds"
lib = { slow = "build/ddc_lane/views/ddc_lane_SS.lib", typical = "build/ddc_lane/views/ddc_lane_TT.lib", fast = "build/ddc_lane/views/ddc_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"
