include = "signoff/fse_front.limits.toml"
design = "designs/fse_front.json"

[files]
synth = "build/fse_front/synth.v"
def = "build/fse_front/final.def"
gds = "build/fse_front/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fse_front.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fse_front.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by location after the floorplan"
