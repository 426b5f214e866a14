include = "signoff/wou_slice.limits.toml"
design = "designs/wou_slice.json"

[files]
synth = "build/wou_slice/synth/synth.v"
odb = "build/wou_slice/final.odb"
gds = "build/wou_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wou_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_slice.shift.sdc"]

# port budgets, derived in the budget document from the worst of the eight placements
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.07, 0.79]
[[timing.port]]
name = "req_data"
modes = ["func"]
input_ns = [0.035, 0.79]
[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.755]
[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 0.83]
[[timing.port]]
name = "rel_ready"
modes = ["func"]
input_ns = [0.0, 0.56]
[[timing.port]]
name = "rel_valid"
modes = ["func"]
output_ns = [0.0, 0.66]
[[timing.port]]
name = "rel_data"
modes = ["func"]
output_ns = [0.0, 0.66]
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.58]
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.58]
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.59]
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.67]
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.72]
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.72]
# the request inputs' shift entries stand ahead of the catch-all, which binds the rest
[[timing.port]]
name = "req_valid"
modes = ["shift"]
input_ns = [0.07, 2.4]
[[timing.port]]
name = "req_data"
modes = ["shift"]
input_ns = [0.035, 2.4]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan by the flow's own odb scripts"

[[allow]]
what = "unread_input"
names = ["cfg_window[4]", "cfg_window[9]"]
reason = "each port's window is 2 to 16, and the slice keeps the window less two in four bits, in which the value's bit 4 never counts"
