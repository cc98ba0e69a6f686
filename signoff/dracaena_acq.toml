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
