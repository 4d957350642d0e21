include = ["signoff/hasp_fec.limits.toml", "signoff/hasp_fec_b.bumps.toml", "signoff/hasp_fec.common.toml"]

[files]
synth = "build/hasp_fec_b/1_synth.v"
def = "build/hasp_fec_b/final.def"
gds = "build/hasp_fec_b/final.gds"

# Revision B lays out the top again from revision A's frozen netlist, on the same die, with the
# notch floor 9.45 um (35 rows) further south.
[frozen]
start = "build/hasp_fec/final.def"
keep = ["logic", "ports", "pins", "pin_order"]
except = ["m_bits_*"]
reason = "revision B is the late change (specification, Late change): the top keeps revision A's logic, ports and pin order, and every pin on the west, north and south edges keeps its exact shape; the m_bits_* pins are the only exception, because they stand on the notch floor, which moves 9.45 um (35 rows) south, so they move south with it at the same x and in the same order"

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

# The bank of revision B, with its own whole sign-off run for the levels check.
[[macro]]
name = "message_bank"
lef = "build/message_bank_b/message_bank.lef"
gds = "build/message_bank_b/final.gds"
lib = { slow = "build/message_bank_b/message_bank_slow.lib", fast = "build/message_bank_b/message_bank_fast.lib", typical = "build/message_bank_b/message_bank_typical.lib" }
report = "build/signoff/message_bank_b/report.json"
