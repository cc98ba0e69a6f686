# Dracaena-ACQ

Dracaena-ACQ is the parallel-code-phase acquisition engine of a 130 nm GNSS receiver. It finds
Galileo E1 and GPS L1C pilots with 1,024-point transforms of 2.046 Msps snapshots, cancels the
BOC(1,1) side peaks with the ASPeCT combine (BOC power minus a programmable multiple of the
PRN-only power), accumulates a code-phase by Doppler surface, keeps the 16 best candidates, and
confirms E1 candidates against all 25 rotations of the secondary code. It is one flat block,
`dracaena_acq`, on sky130_fd_sc_hd with ten SRAM macros, built for 81.84 MHz at ss_100C_1v60
with the fab's yield-approved cell list.

![Placed layout](runs/004-placement.png)

The picture is the placed design of run 004 (cell and macro outlines; the faint grid is the tap cells): the four 512x32 banks of
SIG, BOC, PRN and SURF in two rows, the snapshot buffer at the west end and the candidate
history at the east end of the central channel, and the logic between them.

## Status

**Not signed off.** The design is placed at full size; the clock tree, routing, GDS and the
full `signoff` run have not been done yet. RTL freeze has not been declared, so the report
latency L and the outline are not frozen. The figures below come from commit `e282712`
and the runs named in each row.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function against the reference model | 11 bench runs pass | 11 of 11 pass | `signoff` bench check | closed |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 (survivors in `tb/README.rst`) | `signoff` mutants check | closed, survivors open |
| Step time (`bench_step_cycles`) | at most 12,500 cycles | 11,701 cycles | `signoff` bench, workload run | closed |
| Core clock setup, ss_100C_1v60, placed | within 5% of 12.218 ns (≥ -0.61 ns) | -0.159 ns, two endpoints (TNS -0.190 ns) | run 004 (`build/flow/place.log`) | open (within the 5% trial target) |
| Hold at ss and ff | no violation | not measured | needs the clock tree | open |
| Cell count at first synthesis | W nearest 38,000 cells | 71,532 at W = 12 (81,770 at W = 14) | run 001 | closed (size corrected) |
| Cell list | approved cells only, every checkpoint | PASS at synthesis, floorplan, grid, placement | `scripts/cell_list.py` | open until the tree and routing |
| Outline and utilization | 1.6:1, 44% | 1.600:1, 44.06% of 7.711 mm2 | run 004, `scripts/check_floorplan.tcl` | closed at placement (outline not frozen) |
| Constraints and taps (`--early`) | PARTIAL with no failure | SIGNOFF PARTIAL, 5 checks passed, none failed | run 004 | closed |
| Clock insertion delay | at most 3.5 ns | 3.778 ns estimated along the planned trunk, over the limit | `flow/clock_estimate.tcl`, run 004 | open (review R13) |
| Static IR drop | 3% per rail | not measured | needs routing | open |
| DRC, LVS, antennas | clean | not run | needs routing | open |
| Four-state check after reset | no unknown control output | PASS on the synthesized netlist | `scripts/xcheck.sh` | closed |
| Scan | 8 chains within 5%, shift through every chain | 7,520 scan flops placed, chains not stitched | run 004 | open |

Open items are listed with their figures in `signoff/pending`, and the review findings with
their tests in `doc/design_review.rst`.

## Test

```
make test
```

runs what CI runs (`.ci/run`): `signoff run signoff/dracaena_acq.toml --only lock,design,bench,mutants`,
the flow through placement (`make place`, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro, an unconnected supply or a cell off the approved list),
`signoff run --early` on the placed database, and the floorplan and cell-list checks, each of
which is also run once on its own bad input. `build/` should be a link to a folder outside the
checkout (for example under /var/cache). A clean run of `.ci/run` took 29 minutes on this
machine (15 cores): the bench and mutant checks take about 20 minutes beside the flow, whose
global placement takes about 16. The bench's runs take about 150 s in all, over the 40 s
that `signoff` suggests, because the confirm dwell alone simulates 25 periods of 4 ms.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cases`
(regenerates `tests/cases/` from the reference model), `make xcheck`.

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
| `flow/` | synthesis, floorplan, power grid and placement scripts and their make rules |
| `scripts/` | the cell-list script, the floorplan check, the four-state check and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
