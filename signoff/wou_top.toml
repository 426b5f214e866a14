include = "signoff/wou_top.limits.toml"
design = "designs/wou_top.json"

[files]
synth = "build/wou_top/synth/synth.v"
odb = "build/wou_top/final.odb"
gds = "build/wou_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wou_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wou_top.shift.sdc"]

# budgets that the specification leaves to the project
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "wou_slice"
lef = "build/wou_slice/wou_slice.lef"
gds = "build/wou_slice/final.gds"
lib = { slow = "build/wou_slice/wou_slice_ss.lib", fast = "build/wou_slice/wou_slice_ff.lib", typical = "build/wou_slice/wou_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan by the flow's own odb scripts"

[[allow]]
what = "unread_input"
names = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]"]
reason = "bits 25 to 16 of a configuration packet are a reserved field that the decoder ignores (interface specification, Configuration)"
