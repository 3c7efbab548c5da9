[tasks]
proof
refuted

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc yices

[script]
proof: read_slang scheduler_buffer.sv kit_cells.sv rob_clock_gate.sv rob_channel_scheduler.sv --top scheduler_buffer
refuted: read_slang -D CLAIM_PORT_RESET scheduler_buffer.sv kit_cells.sv rob_clock_gate.sv rob_channel_scheduler.sv --top scheduler_buffer
prep -top scheduler_buffer

[files]
scheduler_buffer.sv
kit_cells.sv
../rtl/rob_clock_gate.sv
../rtl/rob_channel_scheduler.sv
