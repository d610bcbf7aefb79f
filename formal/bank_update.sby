[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 1
bmc: mode bmc
bmc: depth 8

[engines]
prove: smtbmc z3
bmc: smtbmc yices

[script]
read_verilog cells.v
read_slang clock_gate.v bank_ram.v bank_update.v bank_update_mutant.v miter_bank_update.sv --top miter_bank_update -G BANK=@BANK@
prep -top miter_bank_update
flatten
memory_map
opt -fast
formalff -declockgate
opt_clean

[files]
cells.v
clock_gate.v
bank_ram.v
bank_update.v
bank_update_mutant.v
miter_bank_update.sv
