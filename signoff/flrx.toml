include = "signoff/flrx.limits.toml"
design = "design.json"

[files]
synth = "build/flrx/synth.v"
def = "build/flrx/8_place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; these pins are held to the constraints' 0.75 ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and scan_out is tied low in the RTL"
