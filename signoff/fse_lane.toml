include = "signoff/fse_lane.limits.toml"
design = "designs/fse_lane.json"

[files]
synth = "build/fse_lane/synth.v"
def = "build/fse_lane/final.def"
gds = "build/fse_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fse_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fse_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by location after the floorplan"
