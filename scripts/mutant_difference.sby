[options]
mode bmc
depth 12

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read -formal miter.sv
prep -top miter
async2sync

[files]
gold.il
gate.il
miter.sv
