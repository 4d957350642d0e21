include = ["signoff/message_bank.limits.toml", "signoff/message_bank.common.toml"]

[files]
synth = "build/message_bank_b/1_synth.v"
def = "build/message_bank_b/final.def"
gds = "build/message_bank_b/final.gds"

# Revision B places the frozen netlist again in an outline 8.10 um less tall (15 row pairs).
[frozen]
start = "build/message_bank/final.def"
keep = ["logic", "ports"]
reason = "revision B is the late change: the bank is laid out again from revision A's frozen netlist at 58% in an outline 8.10 um less tall, 15 row pairs (specification, Late change), so its logic and ports must stay revision A's, while its outline, and with it every pin on its north edge, moves south with the notch floor and is not kept"
