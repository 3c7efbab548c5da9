[tasks]
lines
atomics
rate
clocks
writes
reuse

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
lines: read_slang return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
atomics: read_slang -D RETURN_ATOMICS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
rate: read_slang -D RETURN_RATE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
clocks: read_slang -D RETURN_CLOCKS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
writes: read_slang -D RETURN_CLOCKS -D RETURN_NO_READS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
reuse: read_slang -D RETURN_CLOCKS -D RETURN_REUSE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
prep -top return_buffer

[files]
return_buffer.sv
kit_cells.sv
../rtl/rob_clock_gate.sv
../rtl/rob_return_crossbar.sv
