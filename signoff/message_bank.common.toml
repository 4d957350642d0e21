design = "designs/message_bank.json"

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

# Ports of the common cluster interface that the bank has no use for.
[[allow]]
what = "unread_input"
names = ["c0_post_in_first", "c1_post_in_first", "c2_post_in_first", "c3_post_in_first",
         "c0_post_in_last", "c1_post_in_last", "c2_post_in_last", "c3_post_in_last",
         "c0_post_in_slot", "c1_post_in_slot", "c2_post_in_slot", "c3_post_in_slot",
         "c0_msg_in_last", "c1_msg_in_last", "c2_msg_in_last", "c3_msg_in_last"]
reason = "the bank writes posteriors and record bytes at addresses from the sequencer's command register and the records' first flag, so the clusters' posterior framing flags and the records' last flag repeat what it already has (interface, clusters to bank and sequencer)"

[[allow]]
what = "unread_input"
names = ["c1_msg_in_info[8]", "c1_msg_in_info[9]", "c1_msg_in_info[10]", "c1_msg_in_info[11]",
         "c1_msg_in_info[12]", "c1_msg_in_info[13]", "c1_msg_in_info[14]", "c1_msg_in_info[15]",
         "c1_msg_in_info[16]", "c1_msg_in_info[17]", "c2_msg_in_info[8]", "c2_msg_in_info[9]",
         "c2_msg_in_info[10]", "c2_msg_in_info[11]", "c2_msg_in_info[12]", "c2_msg_in_info[13]",
         "c2_msg_in_info[14]", "c2_msg_in_info[15]", "c2_msg_in_info[16]", "c2_msg_in_info[17]",
         "c3_msg_in_info[8]", "c3_msg_in_info[9]", "c3_msg_in_info[10]", "c3_msg_in_info[11]",
         "c3_msg_in_info[12]", "c3_msg_in_info[13]", "c3_msg_in_info[14]", "c3_msg_in_info[15]",
         "c3_msg_in_info[16]", "c3_msg_in_info[17]"]
reason = "the clusters run in step, so cluster 0's window map a and b of a returned turbo step stands for all four; each cluster's own row byte [7:0] is read (interface, clusters to bank and sequencer)"
