include = ["signoff/hasp_fec.limits.toml", "signoff/hasp_fec.bumps.toml", "signoff/hasp_fec.common.toml"]

[files]
synth = "build/hasp_fec/1_synth.v"
def = "build/hasp_fec/final.def"
gds = "build/hasp_fec/final.gds"

# The port budgets stay in each revision's own file, behind the locked limits' entries, so that
# every port keeps the entry that binds it.

# The HARQ buffer's ready comes from its own register over the same short wire as the decoded
# bits, so it takes their 320 ps.
[[timing.port]]
name = "m_bits_tready"
modes = ["func"]
input_ns = [0.0, 0.320]

# Ports that the specification leaves open: scan, resets and the LLR stream's ready.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "message_bank"
lef = "build/message_bank/message_bank.lef"
gds = "build/message_bank/final.gds"
lib = { slow = "build/message_bank/message_bank_slow.lib", fast = "build/message_bank/message_bank_fast.lib", typical = "build/message_bank/message_bank_typical.lib" }
