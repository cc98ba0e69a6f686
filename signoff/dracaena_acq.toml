include = "signoff/dracaena_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# one SDC for both modes, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dracaena_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dracaena_acq.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; held to the SDC design limit"
