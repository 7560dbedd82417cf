include = ["signoff/fse_tile.limits.toml", "signoff/fse_tile.bumps.toml", "signoff/fse_tile_eco.frozen.toml"]
name = "fse_tile-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/fse_tile_eco/synth.v"
def = "build/fse_tile_eco/final.def"
gds = "build/fse_tile_eco/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fse_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fse_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fse_front"
lef = "build/views/fse_front.lef"
gds = "build/fse_front/final.gds"
lib = { slow = "build/views/fse_front_slow.lib", typical = "build/views/fse_front_typical.lib", fast = "build/views/fse_front_fast.lib" }

[[macro]]
name = "fse_lane"
lef = "build/views/fse_lane.lef"
gds = "build/fse_lane/final.gds"
lib = { slow = "build/views/fse_lane_slow.lib", typical = "build/views/fse_lane_typical.lib", fast = "build/views/fse_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by location after the floorplan, and the ECO splices its new flops into the top's chains"

# SCAN PINS IN FUNC AND THE CLOCK PIN
# The scan pins keep the west edge's budget in func; the constraints leave the chain ends' paths to
# scan_out untimed there, since the tester reads them only while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# WEST AND EAST PINS IN SHIFT
# Shift keeps the functional budgets on the data pins, which are idle there.
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# RESERVED EVENT BITS
[[allow]]
what = "unread_input"
names = ["ev_data[241]", "ev_data[242]", "ev_data[243]", "ev_data[244]", "ev_data[245]", "ev_data[246]", "ev_data[247]", "ev_data[248]", "ev_data[249]", "ev_data[250]", "ev_data[251]", "ev_data[252]", "ev_data[253]", "ev_data[254]", "ev_data[255]"]
reason = "bits 255:241 of an event word are reserved and ignored, as the interface description states (Event word, Gate event)"

# SCAN INPUTS IN FUNC
# The equivalence proof holds scan_en at 0 and finds every output independent of scan_in there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_front.scan_in", "u_lane*.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs are read only while scan_en is 1, which func holds at 0, so scan_in is static in func; the constraints cut its setup paths there"

# REVISION 1 ON RELEASE 1.0
# The ECO changes the function, so the netlist, its logic and the cells on the base layers differ
# from the start by design. What it must keep is the ports and pins, the outline, every placed cell
# of release 1.0 in its place and the clock tree of release 1.0.
[frozen]
start = "build/fse_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision 1 adds a register with its logic on free sites, so netlist, logic and base_layers change by design; the count's 32 flops and their clock gate are the clock tree's only new sinks and cell"

# ECO TARGETS
# Set from the logic patch before the first layout run: 435 new cells (32 flops, one clock gate and
# 402 gates), with room for the repair's buffers on the new paths; the gates that fed the 110 moved
# pins and now drive nothing are the only cells removed, and no cell of release 1.0 moves. The
# rerouted nets are the patch's 438 new nets and the nets whose pins it changes.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
