[tasks]
lines pdr
atomics pdr
rate pdr
clocks pdr
writes pdr
reuse pdr
reuse_trace
reuse_rate pdr
reuse_rate_induction

[options]
pdr: mode prove
reuse_rate_induction: mode prove
reuse_trace: mode bmc
reuse_trace: depth 60
reuse_rate: timeout 1500
reuse_rate_induction: depth 16
multiclock on

[engines]
pdr: abc pdr
reuse_trace: smtbmc yices
reuse_rate_induction: smtbmc yices

[script]
lines: read_slang return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
atomics: read_slang -D RETURN_ATOMICS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
rate: read_slang -D RETURN_RATE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
clocks: read_slang -D RETURN_CLOCKS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
writes: read_slang -D RETURN_CLOCKS -D RETURN_NO_READS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
reuse: read_slang -D RETURN_CLOCKS -D RETURN_REUSE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
reuse_trace: read_slang -D RETURN_CLOCKS -D RETURN_REUSE -D RETURN_REUSE_TRACE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
reuse_rate: read_slang -D RETURN_RATE -D RETURN_REUSE return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
reuse_rate_induction: read_slang -D RETURN_RATE -D RETURN_REUSE -D RETURN_INVARIANTS return_buffer.sv kit_cells.sv rob_clock_gate.sv rob_return_crossbar.sv --top return_buffer
prep -top return_buffer

[files]
return_buffer.sv
kit_cells.sv
../rtl/rob_clock_gate.sv
../rtl/rob_return_crossbar.sv
