[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_rtlil eqdemap.il
read -formal norm_energy_clamp.sv
prep -top norm_energy_clamp
async2sync

[files]
eqdemap.il
norm_energy_clamp.sv
