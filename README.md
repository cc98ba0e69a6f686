# Dracaena-ACQ

Dracaena-ACQ is the parallel-code-phase acquisition engine of a 130 nm GNSS receiver. It finds
Galileo E1 and GPS L1C pilots with 1,024-point transforms of 2.046 Msps snapshots, cancels the
BOC(1,1) side peaks with the ASPeCT combine (BOC power minus a programmable multiple of the
PRN-only power), accumulates a code-phase by Doppler surface, keeps the 16 best candidates, and
confirms E1 candidates against all 25 rotations of the secondary code. It is one flat block,
`dracaena_acq`, on sky130_fd_sc_hd (sky130A) with ten SRAM macros, built for 81.84 MHz at
ss_100C_1v60 with the fab's yield-approved cell list.

![Routed layout](runs/021-routed.png)

The picture is the routed design of run 021 after its post-route ECO and before fill, drawn by
`scripts/layout_png.py` from the ECO stage's database: cell and macro outlines with the met3
signal wires in blue. The four 512x32 banks of SIG, BOC, PRN and SURF stand in two rows, the
snapshot buffer at the west end and the candidate history at the east end of the central
channel, and the logic fills the channel between them.

The table holds every target of the specification, the specification's limits locked in
`signoff/dracaena_acq.limits.toml` included, with the figure measured against it. Layout and
sign-off figures come from run 021 unless the row names another run: the layout of the fixed
RTL with the spacing rule on the upper clock tree nets (flow of commit `cd818dd`), signed by
`make signoff SIGNOFF_ARGS=--record THREADS=14` at commit `7bdaeb3`, whose sign-off run ended
**SIGNOFF PASS** with every check of the project's own passing (record
`runs/021-spaced-tree-nets.rst`, figures in `runs/signoff.csv`). Run 022 rebuilt the same layout
from a fresh clone of commit `251131e` and an empty build folder and signed it again with the
same figures (record `runs/022-clean-checkout-signoff.rst`). "Estimate" in the last column means that the figure rests on the
typical-only SRAM views or on the specification's SRAM currents.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function against the reference model | every bench run passes | every bench run passes (17 of 17 items, the runs 78 s in all) at commit `7bdaeb3`. The checks for requests that meet failed in `test=registers` and in `test=flagged_first fault=last` until the register-port and replica fixes of `51a002e` and `1e7c06b` | run 021 bench check | closed |
| Coverage of the RTL | 90% of lines and of branches | 98.68% of lines and 97.59% of branches | run 021 coverage check | closed |
| Mutants caught | 85% over all, 70% in control | 29 of 30 and 17 of 20 (96.7% and 85%). The survivors are 0, 104, 109 and 111. Of these, 0, 109 and 111 change no port by a reading of the RTL, and 104 needs a search of 4,096 steps (`tb/README.rst`) | run 021 mutants check | closed |
| Equivalence, structure, gate-level runs | `signoff` equiv, structure and gatesim pass | equiv 6 of 6, structure 7 of 7, gatesim 24 of 24 (every run from three random starts and from all ones, on the synthesized and the final netlist of the fixed RTL). Run 016, whose netlists predate the RTL fixes, passed 20 of 24 | run 021 | closed |
| Netlist against the RTL | `signoff` rtl passes | 6 of 6 items, every register proved | run 021 rtl check | closed |
| Four-state check after reset | no unknown control output | PASS on the final netlist, 200 core cycles after reset | run 021, `scripts/xcheck.sh` | closed |
| Step time | at most 12,500 core cycles from the time reference to the end of the combine pass (goal `bench_step_cycles`) | 11,701 cycles | run 008 bench check and goals | closed |
| Step phases | forward and inverse about 5,200 cycles each (10 stages of at most 522, drain under 10 cycles), cross about 1,050, combine about 260 | 5,196, 5,193, 1,036 and 267 cycles | unit simulation, on unit benches that are not in the repository | closed |
| Step rate | stride S even and at least 314 samples (12,560 cycles), one step every 153.5 us, a full E1 search of 16 windows and 64 bins at M = 4 in about 629 ms | `test=workload` runs S = 314 without an overrun. `test=stride_clamp` reads STRIDE 312 and 313 back as 314, and reports a boundary that comes during a step with the overrun bit. The full search time is derived, not measured | run 008 bench check | closed |
| Lag latency of the combine | each lag's surface write exactly 7 cycles after its path-array read | An assertion in `rtl/acq_combine.sv` reports any surface write more than 7 cycles after its read. It is active in every bench run, and every run passed. It bounds the latency from above only, and the exact figure of 7 is not measured | run 008 bench check | closed |
| Report latency | beat 0 on `rpt_tdata` exactly L = 12,544 core cycles after the step's time reference while TREADY is high (`REPORT_LATENCY`, frozen with the RTL), the step's result handed to the report unit within the 44 cycles left after the step | L + 9.004 to L + 9.998 cycles from the `smp_clk` edge that took the boundary sample, inside the window of L + 9.0003 to L + 10.0003 that the sample crossing allows (the specification's Report latency section). The bench checks that window on every on-time packet and fails a block whose latency is one cycle longer (`+stream_delay=1`, in `tb/README.rst`). The earlier L + 8.95 to L + 10.02 came from timestamps truncated to whole nanoseconds | bench at commit `16778d0` | closed |
| Memory port use | one operation per macro port and cycle, no address read and written in one cycle, reads of fixed two-cycle latency | assertions in the SRAM wrappers and `acq_spectral` active in every run, and transform results equal to the model's | run 008 bench check | closed |
| Sample FIFO | 16 entries, of which forward stage 0 fills at most 15 at 2.046 Msps | no sample-gap flag at the real sample rate in `test=workload`. A forced overflow in `test=restart` is flagged and restarts the search as specified. The fill level itself is not measured | run 008 bench check | closed |
| Confirm dwell | S = 372 with 22 slots, start chips from 32 to 3,804, each candidate's steps exactly 8,184 samples apart over 25 periods, code Doppler correction held to 64 half chips | `test=confirm case=confirm_drift` passes with corrections up to 7 half chips, slots, spacing, corrected start chips and results against the model. Every E1 confirm request starts at chip 3,836 or below in every run. The 41 cycles of the drift computation in acq_code_drift are not measured on their own | run 008 bench check | closed |
| Restart after a sample gap | the rule of the specification | `test=restart` matches the model's restarted search, and `test=resets` finds one restart bit for each `smp_rst_n` pulse | run 008 bench check | closed |
| Resets | own active-low reset per domain, asserted asynchronously and released through reset_sync. `smp_rst_n` and `reg_rst_n` reach `core_clk` logic only through sync_reset, as a synchronous reset, and no reset of either side replays an access or gives a false acknowledge | every raw reset is held to its synchronizer (crossings check), recovery and removal pass at every corner, and `test=resets` passes. The core-reset sweep of `test=registers` (24 points) passes since the register-port fix of `51a002e`, on the RTL and on both netlists of run 021 | run 021 crossings, slack, bench and gatesim checks | closed |
| Word width and surface | W = 12 (12 to 16 allowed), signed 32-bit surface with saturation, M clamped so that M full-scale passes fit in 31 bits | W = 12 with a correlator SNR loss of 0.026 dB in the model. `test=fullscale` at M = 31 equals the model with no wrap | run 001, run 008 bench check | closed |
| Combine weight | p(l) = \|Y_B(l)\|² − (w/8)·\|Y_P(l)\|² with w programmable from 8 to 12 (β from 1.0 to 1.5), signed surface words | WEIGHT clamps to 8 to 12 in `test=registers`, and the cases at w = 8 (`workload`), 10 (`dwell`) and 12 (`l1c`) match the model | run 008 bench check | closed |
| Cell count | about 72,000 cells at W = 12 (corrected from the first 38,000), a ceiling of 76,000 in the specification's limits | 75,276 cells after synthesis, 72,216 without buffers and ties, 91,105 placed cells on the final layout (the size check allows up to 114,000) | run 021 size check | closed |
| Die area | at most 7,963,000 um2 (goal `die_area_um2`) | 3,561.32 x 2,235.84 um = 7,962,541.7 um2, 458 um2 inside. The goal was added to the specification's limits after run 008 (commit `2ac4b8d`), so that run's goals check judged only the step time | run 008 placement check | closed |
| Outline and utilization | core at 1.6:1 and 44% starting utilization, fixed at RTL freeze | core 3,541.08 x 2,214.08 um (7.840 mm2, 1.599:1), 44.09% at run 006's placement and 44.06% at run 008's | runs 006 and 008, `scripts/check_floorplan.tcl` | closed |
| Macro rows and channels | ten macros in two rows with the north row mirrored (MX) so that port 1 faces the central channel, edge channels of 40 um, outer channels of about 100 um | the floorplan and scan check passes every item on run 008's stitched database (outline, utilization, keep-outs, pin sides, macro orientation, layers, chains). Edge channels 39.6 and 40.0 um | run 008, run 006 for the channel widths | closed |
| Pins | west 31 (sample stream, replica), east 67 (report stream), north 97 (register port, scan, clocks, resets) | 31 on met3, 67 on met3 and 97 on met2, every pin inside the die with its outer side on the die edge, where run 008's `core_clk` pin stood 0.5 um outside it | run 021, `scripts/pin_table.tcl` | closed |
| Signal layers | met1 to met4 only, nothing routed over a macro (the specification's `top_layer`) | 0 nets above met4, 0 opens and 0 shorts of 92,213 signal nets, 4,663 mm of wire: 1,712.9 mm on met1, 1,569.3 on met2, 987.2 on met3 and 393.8 on met4, 651,397 vias | run 021 routing check | closed |
| Supply layers and pins | met1 rails, met4 straps in the channels, met5 straps over the core joined to the macro rings, supply pins only at the met5 strap ends of the west and east edges (the specification's `top_supply_layer`) | the grid check finds both nets fed and nothing cut off, and no supply net lies above met5. The abstract has 40 `vccd1` and 41 `vssd1` met5 strap ends on each of the west and east edges | run 008 grid and routing checks, run 011 view check | closed |
| Global routing at the SRAM edges | no overflow, each SRAM top edge 5.7 um above a global-routing tile boundary | 196 one-track overflows, most in tiles of capacity 0 along the top edge of the candidate history, with the edges 0.8 um above a boundary. Detailed routing ended with 0 violations, opens and shorts. Run 010's floorplan (commit `059e651`) gives 0 overflows on its placement and its repaired database, routed without timing, and every route of run 015's routing stage (first route, after repair, after antenna repair) ends with 0 on every layer. The routing stages now stop on any overflow, which stopped run 018 on 12 overflows that the antenna diodes left in the peak-list logic. Run 019's routability-driven placement routes clean before the antenna repair, and a new route clears the 14 that the repair leaves | run 008 routing, runs 010, 012, 015, 018 and 019 | closed |
| Antennas | no violation | none on the final layout. Detailed routing took the nets over the ratio from 303 to 23, 6 and 0 in three rounds, and the ECO repaired the 2 that its route left. Run 008 left one net (462.6 against 400) | run 021 antenna check | closed |
| DRC, LVS | clean | DRC passes with 0 violations (3 of 3 items, SRAMs as black boxes, density not checked), and LVS passes 11 of 11 items, on the final layout | run 021 drc and lvs checks | closed |
| Clocks | `core_clk` 81.84 MHz (12.218 ns), `smp_clk` 16.368 MHz (61.094 ns), `reg_clk` 40 MHz (25.0 ns), asynchronous to each other in `func` | the SDC's periods pass against the design's targets, and the bench applied 12.22, 61.09 and 25.0 ns. The crossings check passes 11 of 11 items over 402 crossings | run 008 sdc, bench and crossings checks | closed |
| Modes | `func`, and `shift` with one 20 MHz tester clock (50 ns) on all three clock ports, timed as synchronous | both modes pass the sdc check at all three corners. In `shift`, setup +21.260 ns at ss and hold +0.042 ns at ff (`u_reg_port.access_wdata[0]` to `u_regfile.pending_wdata[0]`, the block's worst hold) | run 021 sdc and slack checks | closed |
| Crossing bounds | every crossing path bounded by `set_max_delay` of 12.218 ns with hold cut | 16 exceptions with reasons over 305 endpoints, every bound 12.218 ns. The constrained check passes all 19 items, `scan_in[7]` into the last chain's `smp_clk` flops included, which run 008 left unbounded | run 021 exceptions and constrained checks | closed |
| Clock insertion delay at ss | at most 3.5 ns routed and extracted, 3.1 ns aimed for at the placement estimate | `core_clk` 3.265 ns on the final layout (mean 2.822 ns, skew 0.760 ns), 0.235 ns inside. The latest pin, `u_combine.offer_power[24]`, sits behind the combine group's gate copy beside HIST. Five trees missed the limit before it: run 008's trunk 3.844 ns routed, run 012's first H-tree 3.600 ns at the placement estimate, run 013's tree 4.051 and 4.040 ns routed (runs 015 and 016), run 017's tree 3.697 ns at the global-route estimate, and the present tree without the spacing rule 3.506 ns (run 019, a probe before its ECO) and 3.518 ns (run 020). The spacing rule on the root and level-1 to level-4 nets (run 021) cut the coupling on the long runs. `smp_clk` 1.373 ns, `reg_clk` 1.425 ns. The 3.1 ns aim at the placement estimate is not met: the tree stage's latency report gives 3.47 ns, as for run 020's tree, since the estimate does not see the rule | run 021, `scripts/clock_insertion.tcl` with sign-off's SPEF; runs 008, 012, 013, 015, 016, 017, 019 and 020 | closed |
| core_clk H-tree | `clkinv_8` root and H-tree levels, own branches for the outer channels, only `clkinv_8`, `clkbuf_8`, `clkbuf_4` and the gate copies on the tree, root and level nets on met3 and met4 | laid out and routed in run 015, with the cell-list check passing at every checkpoint. The double-width rule on the root and level nets kept the first global route of run 012 in its congestion passes (GRT-0273) and was taken off at commit `ea00159`. Since commit `cd818dd` the root and level-1 to level-4 nets carry a spacing rule of one free track on each side at the default width, and run 021's global routes have no overflow | runs 012, 013, 015 and 021 | closed |
| Clock gates | `sdlclkp_4` gates for the transform, cross-spectrum, combine, peak and confirm groups, opened by `scan_en` | five `clock_gate` instances in the RTL and five gates after synthesis. The shift passes through every chain of the final netlist, gated flops included | run 001, run 008 scan shift | closed |
| Clock pin slew | at most 150 ps at tt (sign-off clocks check) | 140.7 ps, 0 of 8,337 pins over | run 021 clocks check | closed |
| Port register skew | within 0.5 ns of the mean of all `core_clk` registers at ss and tt (sign-off clocks check) | 0.343 ns at ss (worst `u_report.rpt_tdata[59]`, 0 of 118 port registers over), 0.220 ns at tt, 0.149 ns at ff. Run 020 had 0.470 ns at ss, run 016 0.517 ns, run 008 1.034 ns | run 021 clocks check | closed |
| Derates, uncertainty, drivers and loads | 5% OCV, 10% on the SRAMs, 0.37 ns setup and 50 ps hold uncertainty, every input driven by a `buf_4` and every port loaded with 20 fF | the sdc check finds them in both modes at all three corners | run 008 sdc check | closed |
| Setup at ss | no violation with extracted parasitics (11.3 ns a datapath stage, 4.8 ns for an SRAM read from the falling edge) | +0.130 ns in `func` (sequencer, `assign_state[0]` to `multiply_bin[2]`), all 45 slack items pass in both modes at every corner. Before the ECO the routed layout missed by 0.203 ns on that path, against +0.010 ns at the global-route estimate, which put too little capacitance on the long met3 and met4 nets of the path's select buffers (review item C2, record of run 022). Run 008 had -0.509 ns | run 021 slack check | closed |
| Hold at ss and ff | no violation | +0.042 ns at ff in `shift` (`u_reg_port.access_wdata[0]` to `u_regfile.pending_wdata[0]`), +0.082 ns at ff in `func` (`u_peak.held_power[14]` to `u_peak.applied_power[14]`), +0.401 ns at ss | run 021 slack check | closed |
| Port budget, `smp_*` | 24.4 ns outside, 36.7 ns left to the block, minimum 0 ns | met. Setup +34.110 ns at ss (`smp_data[4]`), hold +0.451 ns at ss and +0.111 ns at ff (`smp_data[5]`) | run 021 slack check, and the read-back of its views by interface (record of run 022) | closed |
| Port budget, `rep_*` | 4.9 ns outside in and out, 7.3 ns left to the block | met. Setup +4.359 ns from `rep_req_ready` and +4.154 ns to `rep_req_start[13]` at ss, hold +0.113 ns from `rep_last` and +0.405 ns to `rep_ready` at ff | run 021 slack check, and the read-back of its views by interface (record of run 022) | closed |
| Port budget, `rpt_*` | 5.5 ns outside in and out, 6.7 ns left to the block, `rpt_tready` the tightest input | met. Setup +0.323 ns from `rpt_tready` and +1.549 ns to `rpt_tdata[29]` at ss, the worst port paths of the block, hold +0.346 ns from `rpt_tready` and +0.461 ns to `rpt_tdata[0]` at ff | run 021 slack check, and the read-back of its views by interface (record of run 022) | closed |
| Port budget, `reg_*` | 12.5 ns outside in and out, 12.5 ns left to the block | met. Setup +10.043 ns from `reg_addr[5]` and +10.484 ns to `reg_rdata[2]` at ss, hold +0.244 ns from `reg_wdata[14]` and +0.328 ns to `reg_rdata[24]` at ff | run 021 slack check, and the read-back of its views by interface (record of run 022) | closed |
| Port budget in `shift` | 20 ns outside on every port, 30 ns left to the block | met, worst output setup +24.832 ns at ss (`rpt_tdata[29]`) | run 021 slack check | closed |
| Slew, load | 0.75 ns on every pin, the SRAM address and mask pins included (a macro-pin exception with its reason), and Liberty's load limits | 0 pins over at every corner in both modes, and no pin over its load (electrical 19 of 19 items). The routed layout had 30 slew pins before the ECO, 29 in run 020, 142 in run 019 and 1,479 in run 008 | run 021 electrical check | closed |
| SRAM read capture | capture flop within 80 um of `dout`, which drives at most 27.6 fF | placement moves the captures in front of the `dout1` pins (20.7 um at most on run 006's database). `dout1[1]` of `u_spectral.u_boc1` drives 26.49 fF against 27.56 fF at ff | run 006, run 008 electrical check | estimate |
| Power | about 150 mW at tt (planned), SRAM currents of 6 mA for a 512x32 and 3 mA for a 1024x8 | 184.3 mW at tt on `test=workload`, of which 131.9 mW in the SRAMs and 26.9 mW in the clock network | run 021 power check | estimate |
| Static IR drop | 3% per rail from the met5 pins (planned under 1.5%) | 0.540% (9.72 mV) on `vssd1` and 0.521% (9.39 mV) on `vccd1` | run 021 ir check | estimate |
| Scan | full scan, 8 chains within 5%, a lockup latch at each change of clock, no chain ending on a synchronizer's first stage | 8 chains, seven of 1,042 flops and one of 1,041, with 2 lockup latches, traced by the floorplan and scan check, which also finds no chain ending on a synchronizer's first stage. The shift through every chain of the final netlist passes (809 output bits and 133,360 flop states without an error). A capture cycle has not been simulated | run 021, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` | closed |
| Cell list | approved cells only at every checkpoint, and only the listed clock cells on clock nets | PASS at every checkpoint of run 021, the tree, ECO and final checkpoints included (720,612 instances with fill, 2,680 on clock nets) | runs 008, 016, 020 and 021, `scripts/cell_list.py` | closed |
| Placement, macros, grid, parasitics, corners, sdc, exceptions, routing, crossings | `signoff` passes them | all pass. Crossings 11 of 11 items over 402 crossings, constrained 19 of 19, exceptions 16 with reasons over 305 endpoints | run 021 | closed |

## Status

Dracaena-ACQ is **signed off** at run 021. RTL freeze is declared at commit `7eb01e8`, and since
then an RTL change needs a reason from a report, a review or a failing test. The report latency
L = 12,544 core cycles is frozen with it, and the outline was fixed at the frozen RTL's derived
core (recorded in run 006).

Run 021 is the last full run. Its flow (commit `cd818dd`) differs from run 020's only in the tree
stage, which gives the root and the level-1 to level-4 clock nets a spacing rule; its stages from
the clock tree on were built from run 020's scan checkpoint, and `make signoff
SIGNOFF_ARGS=--record THREADS=14` at commit `7bdaeb3` ran the sign-off command and the project's
own checks on the result. The sign-off command ended **SIGNOFF PASS**, with 29 checks passing and
nothing on its pending list: setup (+0.130 ns at ss), hold (+0.042 ns at ff), slew and load, port
skew (0.343 ns), DRC, LVS, antennas, IR drop, routing, crossings, the constraints, the bench,
coverage, mutants and the gate-level runs of both netlists. Every check of the project's own
passes, each with its bad input failing as it must: the clock insertion check (3.265 ns at ss
against 3.5 ns, skew 0.760 ns), the scan shift, the four-state check, the floorplan and scan
check, and the cell-list check at every checkpoint. `signoff/pending` lists nothing.

Run 022 repeats that sign-off in one step from a clean checkout: `make signoff SIGNOFF_ARGS=--record THREADS=14` in a fresh
clone of commit `251131e` with an empty build folder ended SIGNOFF PASS (29 checks) with every
check of the project's own passing and make exiting 0, in 157 minutes. Every stage's netlist
and the final DEF came out with the same SHA-256 as run 021's, and `runs/signoff.csv` with the
same figures (record `runs/022-clean-checkout-signoff.rst`). An earlier `make gds` of commit
`cd818dd` in an empty build folder had shown the same (record of run 021).

Release 1.1 is run 021's layout, and its release run ends SIGNOFF PASS (Release).

The flow takes about 1.5 hours from synthesis to GDS on this machine (run 022: 5,373 s of
stages, of which placement 14 minutes, the routing stage 12, detailed routing 44 on 14 threads
and the ECO 14), and the sign-off run about an hour, most of it in the gate-level runs (3,402 s
in run 022).

Weaknesses that stay listed: the global-route estimate of setup missed the routed figure by
0.213 ns in run 021 (+0.010 against -0.203 ns before the ECO), outside the 0.1 ns aim of review
item C2, and its insertion by 0.171 ns, outside the 0.15 ns aim. Its one capacitance figure per
layer is 23% under the signal nets' own on met3 and 10% over the clock nets', so over the 20
worst paths it is unbiased but scatters from -0.44 to +0.47 ns (record of run 022, which also
corrects run 021's record: the spacing rule was not the cause). A trial with separate clock and
signal figures (`scripts/estimate_split_trial.tcl`) meets both aims on run 021's routed
database (0.030 and 0.015 ns) but is not yet in the routing stage, which needs a new layout and
sign-off. The tree meets 3.5 ns routed but not the 3.1 ns aim at the placement estimate; the
ECO's setup repair sizes only (RSZ-0074 on buffering moves); the repair on the last global route
runs in a second OpenROAD session (EST-0104 in the first); the hand-off Liberty models ignore
the derates and read `scan_out` setup in `func` 2.9 ns more pessimistic than flat timing (cause
not looked into); the CI scan stage skips repair; and the CI time depends on the machine.

The review findings and their tests are in `doc/design_review.rst`.

## Test

```
make -j4 test
```

runs what CI runs (`.ci/run`, which first installs what the checks use). The Makefile's CI
comments give the four lanes and their cores: the mutants on twelve, the bench on one, coverage
on one, and the flow on one, which runs synthesis, floorplan and power grid, the CI placement
(`CI_FLOW=1`, global placement without timing reweighting, then the electrical repair), scan
stitching, and the cell-list, floorplan, early and four-state checks with their bad cases on
that database. `build/` should be a link to a folder outside the checkout (for example under
/var/cache).

`.ci/run` took 13.4 minutes (805 s) from a fresh clone, an empty build folder and an empty
`HOME` at commit `ba3233b`, on this machine with nothing else running, every lane passing (the
mutants at 29 of 30 and 17 of 20, in 804 s, which set the time; the bench 391 s, coverage
437 s). At commit `6d22106` it took 13.9 minutes (832 s) the same way, every lane passing (mutants
832 s, bench 391 s, coverage 441 s), and at commit `ece15d0`, whose checks are the same, 16.3
minutes (975 s: mutants 974 s, bench 449 s, coverage 490 s) with nothing else running, so the
time varies by about 15% from run to run. At commit `0566e2b` it took 12.5 minutes (753 s). The CI that ran at the landing of commit `46b12a9`, whose checks are the same, took
26.1 minutes (1,565 s), and the bench runs take about half as long on this session's machine
as on the earlier one (81 s against 147 to 180 s at sign-off), so the time depends on the
machine. The lanes were last timed one by one when `.ci/run` took 22.9 minutes (1,375 s) from
an empty build folder and an empty `HOME` at commit `82f320d`, on this machine (15 cores), with the global-routing stage of the flow
(up to eight threads) running beside it. Every lane passed, the mutants at 29 of 30 and 17 of 20
with the same four survivors as before. The mutant lane sets that time (1,372 s: building the
mutated testbench, the unmutated runs, then the 52 mutants on twelve cores). The coverage lane
took 840 s and the bench lane 709 s; the flow lane's stages took 116 s (synthesis), 41 s
(floorplan and power grid), 366 s (CI placement) and 29 s (scan) before its checks. There the aim
of about 20 minutes was missed by three to six minutes, and most of the time goes into building the
testbench, once in each of the three function lanes, and into the mutant runs. At commit
`366a7b3`, with the mutants on seven cores, CI took 30.2 minutes (1,813 s).
At commit `a25f69f` CI took 18.3 minutes, when the mutant lane stopped after its unmutated runs
because `test=registers` failed, and 48 minutes at the landing before the lanes were split. Two
things are left out of the CI floorplan check: the CI scan stage skips its repair (441 buffers
and 185 upsized cells, 0.11 points of utilization), and timing, which no CI check judges.

```
make signoff
```

rebuilds the block from a clean checkout to GDS (synthesis, floorplan, power grid, placement,
scan, clock tree, repair, global and detailed routing, post-route ECO, fill and the GDS merge),
with each stage saved as `build/flow/STAGE.odb` and redone only when the content of its inputs
changes. The ECO stage also keeps each routed round (`build/flow/eco_round_N.odb`) with a stamp
of the content it rests on, so that a stopped stage starts again at its first unsaved round. It then runs `signoff run signoff/dracaena_acq.toml` on all of it, followed by the
project's own checks on the final layout: the scan shift through every chain, the clock
insertion delay and skew at ss with the extracted parasitics, the four-state check, the
floorplan and scan check, and each check's bad input. `FLOW_DIR` moves the flow to another
folder, and `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. In run 020
the stages took 5,200 s in all (synthesis 75 s, placement 1,075, scan 125, tree 62, repair 69,
global routing 576, detailed routing with its three antenna rounds 2,451, ECO 688, fill and GDS
about a minute). Run 021's stages from the tree on took 3,755 s (tree 66, repair 68, global
routing 671, detailed routing 2,199, ECO 735, fill 16), and its sign-off run took 57 minutes, most
of it in the gate-level runs (3,033 s).

Each stage has its own target (`make synth` to `make gds`), and `make early`, `make bench`,
`make cases`, `make xcheck`, `make scan-shift` and `make clock-insertion` run parts of the checks on their own.
`make handoff` writes the views for chip integration (GDS, abstract LEF, netlists, scan chain
list, and a Liberty model, SPEF and the SDC of both modes at each corner) from the final layout
into `FLOW_DIR/handoff`, and fails on a missing or malformed view. `make handoff-readback` reads
them back in fresh OpenROAD sessions at ss and ff (run 011). `make clock-latency` and `make
pin-table` give the insertion delays and the pin table of the integration notes.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's
sign-off, and only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, GNU make, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. The sky130hd platform files of
OpenROAD-flow-scripts in `$FLOW_HOME` are read for the technology LEF and the RC settings. The
flow itself is the project's own Tcl.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with `dracaena_acq.sv` as the top |
| `tb/` | the self-checking top-level testbench and its notes |
| `model/` | the bit-exact reference model, the case generator and the scaling and drift studies |
| `tests/` | model cases, the four-state check, the hand-off wrapper and the bad inputs of the project's own checks |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | one script for each stage from synthesis to the final layout, the hand-off views, and their make rules |
| `scripts/` | the project's own checks (cell list, floorplan and scan, four-state, scan shift, clock insertion, hand-off views and read-back), the estimate correlation and RC fit, and the pictures, congestion maps, clock latency and pin table |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, integration notes and the design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `.ci/` | the CI entry |

## Release

Release 1.1 is the layout of run 021 (flow of commit `cd818dd`, signed at commit `7bdaeb3`,
record `runs/021-spaced-tree-nets.rst`), and it is **signed off**. The recorded sign-off run ended
SIGNOFF PASS with every check of the project's own passing, and `signoff run
signoff/dracaena_acq.toml --release` on the same layout at commit `9db715c` ended SIGNOFF PASS
with 30 checks, the record check included, and nothing open. The hand-off views of that layout
(`make handoff`) pass their check and read back with the sign-off slacks (run 021's record), and
by interface with the port slacks of the integration notes (run 022's record). Run 022 rebuilt
the same layout, bit for bit, from a fresh clone and an empty build folder, and its recorded
sign-off ended SIGNOFF PASS with every own check passing.

Release 1.0, the layout of run 020 (commit `b1170f4`), was not signed off: the project's clock
insertion check read 3.518 ns at ss against 3.5 ns. Release 1.1 closes that item (3.265 ns) and
replaces it. The earlier candidate, run 016's layout, kept the two netlist faults that the RTL
fixes of `51a002e` and `1e7c06b` remove.
