[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 2
bmc: mode bmc
bmc: depth 8

[engines]
smtbmc yices

[script]
read_verilog cells.v
read_slang clock_gate.v scan_unit.v scan_unit_mutant.v miter_scan_unit.sv --top miter_scan_unit
prep -top miter_scan_unit
flatten
formalff -declockgate
memory_map -rom-only
opt_clean

[files]
cells.v
clock_gate.v
scan_unit.v
scan_unit_mutant.v
miter_scan_unit.sv
