include = "signoff/lane_cluster.limits.toml"
design = "designs/lane_cluster.json"

[files]
synth = "build/lane_cluster/1_synth.v"
def = "build/lane_cluster/final.def"
gds = "build/lane_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_cluster.shift.sdc"]

# Every partition port is registered inside; the top's wire takes the rest of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["ctrl_param_data[15]", "ctrl_param_data[31]"]
reason = "no cluster parameter register has a field at bit 15 or bit 31 (interface, cluster parameter registers)"
