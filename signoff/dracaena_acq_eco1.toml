# ECO 1 on the release-1.2 layout: the patched RTL and bench, the netlist synthesised from that
# RTL, and the base's final database after the ECO script (make eco-gds)
include = "signoff/dracaena_acq.limits.toml"
name = "dracaena_acq-eco1"
design = "build/eco1/design.json"
patience = 4

[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/layout/final.odb"
gds = "$eco/layout/final.gds"

# Against the base's final database. The two gates of the old newest-result logic that the
# patch frees are removed, and the new register, a scan flop, is a new sink of the confirm
# clear register's clock leaf and follows that register on its scan chain.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_080391_", "_080392_", "u_sequencer.confirm_clear_newest*"]
reason = "the patch frees two gates of the old newest-result logic, and its new register joins the clock tree and the scan chain beside the confirm clear register"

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

# Clock-domain crossings. Every entry is for the func mode; shift only shifts the chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_toggle", "u_reg_port.request_toggle", "u_sample_fifo.read_binary[4]", "u_sample_fifo.read_gray", "u_sample_fifo.u_write_pointer_sync.async_in"]
reason = "toggles of the register handshake and Gray pointers of the sample FIFO, each into a two-flop synchronizer; read_binary[4] is the read pointer's top bit, which equals the Gray top bit and was merged with it in synthesis"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset.stage1", "u_smp_reset.stage2"]
reason = "sample-domain reset synchronizer, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
reason = "register-domain reset synchronizer, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_reg_port.u_core_ready_sync.stage1", "u_reg_port.u_core_ready_sync.stage2"]
reason = "core reset synchronizer, and the register side's copy that holds off requests while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2", "u_smp_reset.stage2"]
reason = "each domain's synchronized reset, taken into the other domains only through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_reg_port.u_core_ready_sync.stage2"]
to = ["scan_out"]
modes = ["func"]
reason = "the last scan chain ends on this reg_clk flop, and scan_out carries no data in func, where scan_en is low; the SDC gives scan_out a core_clk budget only so that every port is constrained"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["u_snapshot.contiguous", "u_snapshot.port0_write_data", "u_snapshot.run_length"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_we", "u_reg_port.access_wdata", "u_reg_port.access_address"]
to = ["u_regfile.pending_we", "u_regfile.pending_wdata", "u_regfile.confirm_index", "u_regfile.pending_address"]
reason = "register access held in reg_clk until acknowledged, taken in core_clk after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in core_clk until the request ends, taken in reg_clk after the synchronized acknowledge toggle"
