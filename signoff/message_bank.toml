include = "signoff/message_bank.limits.toml"
design = "designs/message_bank.json"

[files]
synth = "build/message_bank/1_synth.v"
def = "build/message_bank/final.def"
gds = "build/message_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/message_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/message_bank.shift.sdc"]

# Every partition port is registered inside; the top's wire takes the rest of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

# The bank at its own ports, where the tile's ports cannot see it.
[[extra_bench]]
top = "message_bank_ports_tb"
files = ["tests/extra/message_bank_ports_tb.sv"]
plusargs = ["+test=tail_word +seed=1", "+test=items +seed=2"]
