include = "signoff/dracaena_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The layout is made with run-time copies of the SRAM LEFs that give each input an
# antenna gate area, which the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

# The specification's current estimates for the SRAMs (6 mA for a 512x32, 3 mA for a
# 1024x8, at 1.8 V), added to what their views give, so the drop is not understated.
[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 10.8, "sky130_sram_1kbyte_1rw1r_8x1024_8" = 5.4 }
