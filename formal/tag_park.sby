[tasks]
proof
pdr
refuted
reach

[options]
proof: mode prove
proof: depth 6
pdr: mode prove
pdr: timeout 1800
refuted: mode bmc
refuted: depth 56
reach: mode cover
reach: depth 40
multiclock on

[engines]
proof: smtbmc yices
pdr: abc pdr
refuted: smtbmc yices
reach: smtbmc yices

[script]
proof: read_slang -D PARK_INVARIANTS tag_park.sv kit_cells.sv rob_clock_gate.sv rob_request_ingress.sv rob_tag_pool.sv rob_tag_state.sv rob_dispatch.sv --top tag_park
pdr: read_slang tag_park.sv kit_cells.sv rob_clock_gate.sv rob_request_ingress.sv rob_tag_pool.sv rob_tag_state.sv rob_dispatch.sv --top tag_park
refuted: read_slang -D NO_PROTOCOL -D PARK_TAG=0 tag_park.sv kit_cells.sv rob_clock_gate.sv rob_request_ingress.sv rob_tag_pool.sv rob_tag_state.sv rob_dispatch.sv --top tag_park
reach: read_slang -D PARK_COVER -D PARK_TAG=0 tag_park.sv kit_cells.sv rob_clock_gate.sv rob_request_ingress.sv rob_tag_pool.sv rob_tag_state.sv rob_dispatch.sv --top tag_park
prep -top tag_park

[files]
tag_park.sv
kit_cells.sv
../rtl/rob_clock_gate.sv
../rtl/rob_request_ingress.sv
../rtl/rob_tag_pool.sv
../rtl/rob_tag_state.sv
../rtl/rob_dispatch.sv
