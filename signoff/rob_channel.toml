include = "signoff/rob_channel.limits.toml"
design = "designs/rob_channel.json"

[files]
synth = "build/synth/rob_channel/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rob_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_channel.sdc"]

# Port budgets of the partition, derived from the top's in the constraints page
[[timing.port]]
name = ["top_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
