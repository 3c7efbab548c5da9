include = "signoff/rob_top.limits.toml"
design = "design.json"

# Layout results and partition views, which -D top_results=FOLDER and
# -D channel_views=FOLDER take from other folders
[vars]
top_results = "build/layout/rob_top/results/asap7/rob_top/base"
channel_views = "build/layout/rob_channel"

[files]
synth = "build/synth/rob_top/synth.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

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
lef = "$channel_views/rob_channel.lef"
gds = "$channel_views/rob_channel.gds"
lib = { slow = "$channel_views/rob_channel_slow.lib", typical = "$channel_views/rob_channel_typical.lib", fast = "$channel_views/rob_channel_fast.lib" }
