# Dracaena-ACQ

Dracaena-ACQ is the parallel-code-phase acquisition engine of a 130 nm GNSS receiver. It finds
Galileo E1 and GPS L1C pilots with 1,024-point transforms of 2.046 Msps snapshots, cancels the
BOC(1,1) side peaks with the ASPeCT combine (BOC power minus a programmable multiple of the
PRN-only power), accumulates a code-phase by Doppler surface, keeps the 16 best candidates, and
confirms E1 candidates against all 25 rotations of the secondary code. It is one flat block,
`dracaena_acq`, on sky130_fd_sc_hd with ten SRAM macros, built for 81.84 MHz at ss_100C_1v60
with the fab's yield-approved cell list.

![Routed layout](runs/007-routed.png)

The picture is the routed design of run 007 before fill, drawn by `scripts/layout_png.py`
from the detailed-routing database: cell and macro outlines with the met3 signal wires in
blue. The four 512x32 banks of SIG, BOC, PRN and SURF stand in two rows, the snapshot buffer
at the west end and the candidate history at the east end of the central channel, and the
logic fills the channel between them.

## Status

**Not signed off.** RTL freeze is declared at commit `7eb01e8`: from then on an RTL change
needs a reason from a report, a review or a failing test. The report latency L = 12,544 core
cycles is frozen with it, and the outline was fixed at the frozen RTL's derived core
(3,541.08 x 2,214.08 um, recorded in run 006).

Run 007 takes the frozen RTL to GDS with the flow of commit `f72240a`, which answers run 006's
misses, on run 006's synthesis. The full `signoff` run on its final layout (`signoff run
signoff/dracaena_acq.toml --record`) had not ended at this commit: the rows below give the
checks that had, and the others stay open. Run 008 repeats the flow from the synthesis of
commit `a2eb2a1`, which names every register as the RTL does, and its sign-off run was
going when this was written. Figures come from run 007 unless a row says otherwise.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function against the reference model | every bench run passes | 12 of 12 pass (the runs take 165 s in all) | `signoff` bench check, run 007 | closed |
| Coverage of the RTL | 90% of lines and of branches | passes; 98.52% of lines and 97.46% of branches on `ae58793`, whose RTL and bench are unchanged | `signoff` coverage check, run 007 | closed |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 15 of 20 on `ae58793` (survivors in `tb/README.rst`); run 007's check had not ended | `signoff` mutants check | closed, survivors open |
| Step time (`bench_step_cycles`) | at most 12,500 cycles | 11,701 cycles | `signoff` bench, workload run | closed |
| Cell count | W nearest 38,000 cells | 75,319 at W = 12 with the named-register synthesis (run 008), 75,403 before | synthesis | closed (size corrected) |
| Cell list | approved cells only, every checkpoint | PASS at every checkpoint of runs 007 and 008 | `scripts/cell_list.py` in each stage | closed |
| Outline and utilization | 1.6:1, 44% | 1.599:1, 44.09% of 7.840 mm2, fixed at freeze | run 006, `scripts/check_floorplan.tcl` | closed |
| Scan | 8 chains within 5%, shift through every chain | 8 chains of 1,043 and 1,044, 2 lockup latches; the shift passes through every chain on the final netlist | run 007, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` | closed |
| Clock insertion delay at ss | at most 3.5 ns | core_clk 3.604 ns on the routed layout with extracted parasitics (3.093 ns at the placement estimate), skew 1.445 ns; smp_clk 1.354 ns, reg_clk 1.455 ns | `scripts/clock_insertion.tcl` on run 007 | open |
| Setup at ss | no violation with extracted parasitics | -0.370 ns in func, 4 endpoints in the sequencer's window logic (TNS -1.115 ns); -0.008 ns at the global-route estimate | `signoff` slack check, run 007 | open |
| Hold at ss and ff | no violation | -0.006 ns at ff on one scan path (u_confirm.read_data[4] into u_combine.history_base[6]), in func and shift; shift at ss now passes (+0.169 ns, -0.706 ns in run 006) | `signoff` slack check, run 007 | open |
| Slew, load | Liberty's and the SDC's limits | 1,120 pins over 0.75 ns at ss: the clock trunk runs (worst clock_branch_41/A 1.253 ns) and nets loaded with antenna diodes; no SRAM read pin over its load (3 in run 006) | `signoff` electrical check, run 007 | open |
| Power | the workload on the final netlist | 176.67 mW at tt (run 006) | `signoff` power check | closed (estimate: typical-only SRAM views) |
| Routing and antennas | no overflow, no violation | 119 one-track overflows in global routing, 32 of them in tiles of capacity 0 along the top edge of the candidate history; detailed routing ends with 0 violations; no antenna violation after three repair rounds (72 nets before them, 678 in run 006) | run 007, `signoff` antenna check | open (overflow) |
| Placement, grid, parasitics, corners | `signoff` placement, grid, parasitics and corners pass | all pass on the final layout | `signoff`, run 007 | closed |
| Equivalence, structure | `signoff` equiv and structure pass | pass on the final layout (6 of 6 and 7 of 7 items) | `signoff`, run 007 | closed |
| Netlist against the RTL | `signoff` rtl passes | run 006's synthesis left 2,991 of 8,239 registers unpaired; with the named-register synthesis of run 008 every register (8,374) and macro input is proved on the synthesized netlist | `signoff` rtl check on a floorplan database of commit `a2eb2a1`'s synthesis | open until run 008's final layout |
| Clock-domain crossings | `signoff` crossings passes | 9 of 10 items; the one left is chain 7's end on a reg_clk flop into scan_out, which carries no data in func and is now listed | `signoff` crossings, run 007 | open until run 008 |
| Static IR drop | 3% per rail | 0.52% on vccd1, 0.53% on vssd1 at 176.7 mW (run 006) | `signoff` ir and power checks | closed (estimate: SRAM power is the specification's current) |
| Clock slew and port skew | clock pins at most 150 ps at tt; port registers within 0.5 ns of the mean | not yet judged at this commit; at the placement estimate no clock pin is over 150 ps at tt (5,097 in run 006) and the port drivers lie within 0.33 ns | `signoff` clocks check, run 007 | open |
| Constraints | every input and output constrained | scan ports now carry a func budget with setup cut; passes at `signoff run --early` | `signoff` constrained check | open until the full run |
| DRC, LVS | clean | LVS passes on run 007's GDS (11 of 11 items, SRAMs as black boxes); DRC had not ended | `signoff` decks on run 007's GDS | open (DRC) |
| Four-state check after reset | no unknown control output | PASS on the synthesized netlist of run 008 and on the final netlist of run 007 | `scripts/xcheck.sh` | closed |

Open items are listed with their figures in `signoff/pending`, and the review findings with
their tests in `doc/design_review.rst`.

## Test

```
make test
```

runs what CI runs (`.ci/run`): `signoff run signoff/dracaena_acq.toml --only
lock,design,bench,coverage,mutants`, the flow through placement and scan stitching (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro, an unconnected supply or a cell off the approved list, and `make scan`), `signoff run
--early` on the placed database, the floorplan and scan check (outline, utilization, keep-outs,
pin sides, macro orientation, layers and the eight chains, traced in the database), the
cell-list check and the four-state check, each of which is also run once on its own bad input.
`build/` should be a link to a folder outside the checkout (for example under /var/cache). The
bench's twelve runs take about 165 s in all, over the 40 s that `signoff` suggests, because the
confirm dwell alone simulates 25 periods of 4 ms, and placement alone takes about 25 minutes,
so CI takes well over the 20 minutes aimed at (39 minutes at the last landing that CI ran).

```
make signoff
```

rebuilds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement,
scan, clock tree, repair, global and detailed routing, fill and the GDS merge, each stage
saved as `build/flow/STAGE.odb` and redone only when the content of its inputs changes), runs
`signoff run signoff/dracaena_acq.toml` on all of it, and then the project's own checks on the
final layout: the scan shift through every chain (`scripts/scan_shift.sh`), the clock insertion
delay and skew at ss with the extracted parasitics (`scripts/clock_insertion.tcl`), the
four-state check, the floorplan and scan check, and each check's bad input. `FLOW_DIR` moves
the flow to another folder (the sign-off configuration follows it), and
`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. In run 007 the flow took
about four hours on this machine (placement 25 minutes, global routing 34, detailed routing 62
and three antenna rounds 60), and the sign-off run over two more.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make
cts`, `make repair`, `make groute`, `make droute`, `make final`, `make gds`, `make cases`
(regenerates `tests/cases/` from the reference model), `make xcheck`, `make scan-shift`, `make
clock-insertion`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, GNU make, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. The sky130hd platform files of
OpenROAD-flow-scripts in `$FLOW_HOME` are read for the technology LEF and the RC settings; the
flow itself is the project's own Tcl.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dracaena_acq.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model cases, the four-state check and the bad inputs of the project's own checks |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | one script for each stage from synthesis to the final layout, and their make rules |
| `scripts/` | the cell-list script, the floorplan and scan check, the four-state check, the scan shift simulation, the clock insertion measurement and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
