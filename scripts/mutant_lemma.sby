[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read -formal miter.sv
prep -top miter
async2sync
opt_clean

[files]
gold.il
miter.sv
