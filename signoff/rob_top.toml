include = "signoff/rob_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rob_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partitions, by the abstract that the partition's layout writes
[[macro]]
name = "rob_channel"
lef = "build/layout/rob_channel/rob_channel.lef"
