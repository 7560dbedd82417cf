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

# The lanes' bitmaps, which the top's bench holds around the front end
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by location after the floorplan"

# PARTITION BUDGETS
# Derived in the specification, section Budgets: every port is registered inside, the top's hop
# between two port registers takes the rest of the cycle, and one set serves every placement.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["in_event[0]", "in_event[1]"]
reason = "the event word's kind field, which the top decodes and sends as in_kind; the port keeps the word's bit positions"
