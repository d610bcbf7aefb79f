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
read_slang bank_xbar.v bank_xbar_mutant.v miter_bank_xbar.sv --top miter_bank_xbar
prep -top miter_bank_xbar

[files]
bank_xbar.v
bank_xbar_mutant.v
miter_bank_xbar.sv
