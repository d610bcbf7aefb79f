[tasks]
bmc

[options]
mode bmc
depth 60
multiclock on

[engines]
smtbmc yices

[script]
read_verilog cells.v
read_slang clock_gate.v sync_2ff.v result_fifo.v result_fifo_mutant.v miter_result_fifo.sv --top miter_result_fifo
prep -top miter_result_fifo

[files]
cells.v
clock_gate.v
sync_2ff.v
result_fifo.v
result_fifo_mutant.v
miter_result_fifo.sv
