include = ["signoff/message_bank.limits.toml", "signoff/message_bank.common.toml"]

[files]
synth = "build/message_bank/1_synth.v"
def = "build/message_bank/final.def"
gds = "build/message_bank/final.gds"
