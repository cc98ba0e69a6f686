# Dracaena-ACQ

Dracaena-ACQ is the parallel-code-phase acquisition engine of a 130 nm GNSS receiver. It finds
Galileo E1 and GPS L1C pilots with 1,024-point transforms of 2.046 Msps snapshots, cancels the
BOC(1,1) side peaks with the ASPeCT combine (BOC power minus a programmable multiple of the
PRN-only power), accumulates a code-phase by Doppler surface, keeps the 16 best candidates, and
confirms E1 candidates against all 25 rotations of the secondary code. It is one flat block,
`dracaena_acq`, on sky130_fd_sc_hd with ten SRAM macros, built for 81.84 MHz at ss_100C_1v60
with the fab's yield-approved cell list.

![Routed layout](runs/006-routed.png)

The picture is the routed design of run 006 before fill, drawn by `scripts/layout_png.py`
from `build/flow/droute.def`: cell and macro outlines with the met3 signal wires in blue. The
four 512x32 banks of SIG, BOC, PRN and SURF stand in two rows, the snapshot buffer at the west
end and the candidate history at the east end of the central channel, and the logic fills the
channel between them.

## Status

**Not signed off.** RTL freeze is declared at commit `7eb01e8`: from then on an RTL change
needs a reason from a report, a review or a failing test. The report latency L = 12,544 core
cycles is frozen with it, and the outline was fixed at the frozen RTL's derived core
(3,541.08 x 2,214.08 um, recorded in run 006). Run 006 takes the frozen RTL through scan, the
clock tree, repair, global and detailed routing, fill and the GDS (`build/flow/final.gds`)
with `make`. The `signoff` checks ran on it in groups; those that had not ended at this commit are
open, as listed below and in `signoff/pending`. The figures come from commit `baa0576` and the runs
named in each row.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function against the reference model | every bench run passes | 12 of 12 pass | `signoff` bench check on `ae58793` | closed |
| Coverage of the RTL | 90% of lines and of branches | 98.52% of lines, 97.46% of branches | `signoff` coverage check on `ae58793` | closed |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 15 of 20 (survivors in `tb/README.rst`) | `signoff` mutants check on `ae58793` | closed, survivors open |
| Step time (`bench_step_cycles`) | at most 12,500 cycles | 11,701 cycles | `signoff` bench, workload run | closed |
| Cell count | W nearest 38,000 cells | 75,403 at W = 12 after the review's changes (71,532 at the first synthesis) | run 006 | closed (size corrected) |
| Cell list | approved cells only, every checkpoint | PASS at synthesis, floorplan, grid, placement, scan, tree, repair, global and detailed routing and the final layout | `scripts/cell_list.py` in each stage, run 006 | closed |
| Outline and utilization | 1.6:1, 44% | 1.599:1, 44.09% of 7.840 mm2, fixed at freeze | run 006, `scripts/check_floorplan.tcl` | closed |
| Scan | 8 chains within 5%, shift through every chain | 8 chains of 1,043 and 1,044, 2 lockup latches; the shift passes through every chain on the final netlist | run 006, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` | closed |
| Clock insertion delay at ss | at most 3.5 ns | core_clk 3.464 ns on the routed layout with extracted parasitics (3.637 ns with the 5% late derate, which the script does not judge), skew 1.261 ns; smp_clk 2.701 ns, reg_clk 1.480 ns | `scripts/clock_insertion.tcl` on run 006 | closed |
| Core clock setup at ss | no violation with extracted parasitics | +0.454 ns in func (the global-route estimate was -0.724 ns) | `signoff` slack check on run 006 | closed |
| Hold at ss and ff | no violation | func: +0.450 ns at ss, +0.134 ns at ff; shift: -0.706 ns at ss on the sample FIFO's write-pointer synchronizer (9 endpoints) | `signoff` slack check on run 006 | open |
| Slew, load | Liberty's and the SDC's limits | 573 pins over 0.75 ns at ss (lockup latch and smp_clk leaves worst), 3 SRAM read pins over 27.56 fF | `signoff` electrical check on run 006 | open |
| Power | the workload on the final netlist | 176.67 mW at tt | `signoff` power check on run 006 | closed (estimate: typical-only SRAM views) |
| Routing and antennas | no overflow, no violation | 96 one-track overflows in global routing along the top edge of the candidate history; detailed routing ends with 0 violations; `signoff` antenna finds 13 nets over the ratio, all into SRAM inputs (678 before the repair rounds) | run 006, `signoff` antenna check | open |
| Placement, macros, grid, routing, SDC | `signoff` placement, macros, grid, routing, sdc and exceptions pass | all pass on the final layout (routing: no marker, no open, no short) | `signoff` on run 006 | closed |
| Equivalence, structure, gate-level runs | `signoff` equiv, structure and gatesim pass | equiv, structure and gatesim (24 of 24 items) pass on the global-routed netlist | `signoff` on run 006's global route | open until the final layout |
| Netlist against the RTL | `signoff` rtl passes | 2,993 of 8,242 registers not matched; 121 flops carry no RTL name, the likely cause | `signoff` on run 006's global route | open |
| Clock-domain crossings | `signoff` crossings passes | 9 of 10 items; a synchronizer's first stage also drives a lockup latch. The scan stage since passes 10 of 10 on a database stitched from run 006's placement | `signoff` on run 006's global route | open until the next layout |
| Static IR drop | 3% per rail | 0.52% on vccd1, 0.53% on vssd1, fed at the met5 pins of the west and east edges, at 176.7 mW | `signoff` ir and power checks on run 006 | closed (estimate: SRAM power is the specification's current) |
| Clock slew and port skew | clock pins at most 150 ps at tt; port registers within 0.5 ns of the mean | 5,097 of 8,351 clock pins over 150 ps; 5 of 118 port registers up to 0.588 ns off | `signoff` clocks check on run 006 | open |
| Constraints | every input and output constrained | scan_in and scan_out have no delay in func | `signoff` constrained check on run 006 | open |
| DRC, LVS | clean | running at this commit | `signoff` decks on run 006's GDS | open |
| Four-state check after reset | no unknown control output | PASS on the frozen RTL's netlist | `scripts/xcheck.sh` | closed |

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
bench's twelve runs take about 140 s in all, over the 40 s that `signoff` suggests, because the
confirm dwell alone simulates 25 periods of 4 ms, and the mutant check took 40 minutes at `-j
4` on a loaded machine, so CI takes well over the 20 minutes aimed at.

```
make signoff
```

rebuilds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement,
scan, clock tree, repair, global and detailed routing, fill and the GDS merge, each stage
saved as `build/flow/STAGE.odb` and redone only when the content of its inputs changes), runs
`signoff run signoff/dracaena_acq.toml` on all of it, and then the project's own checks on the
final layout: the scan shift through every chain (`scripts/scan_shift.sh`), the clock insertion
delay and skew at ss with the extracted parasitics (`scripts/clock_insertion.tcl`), the
four-state check, the floorplan and scan check, and each check's bad input. From the stage
times of run 006 it takes about four hours on this machine, most of it in routing and sign-off.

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
