# Dracaena-ACQ

Dracaena-ACQ is the parallel-code-phase acquisition engine of a 130 nm GNSS receiver. It finds
Galileo E1 and GPS L1C pilots with 1,024-point transforms of 2.046 Msps snapshots, cancels the
BOC(1,1) side peaks with the ASPeCT combine (BOC power minus a programmable multiple of the
PRN-only power), accumulates a code-phase by Doppler surface, keeps the 16 best candidates, and
confirms E1 candidates against all 25 rotations of the secondary code. It is one flat block,
`dracaena_acq`, on sky130_fd_sc_hd (sky130A) with ten SRAM macros, built for 81.84 MHz at
ss_100C_1v60 with the fab's yield-approved cell list.

The block as delivered is release 1.4: release 1.2's layout (run 024) with ECO 1, which keeps
the newest confirm result of beat 1 across the end of a continuous round, with its new register
a scan flop on chain 6 (run 027). `rtl/` and
`tb/` hold release 1.2, from which make builds the base layout. The ECO's RTL and bench are
those folders with the patches of `eco/eco1` applied, which make writes into `build/eco1`, and
`make eco-gds` edits the base's final database with them. `signoff/dracaena_acq_eco1.toml` signs
the result.

![Routed layout](runs/027-routed.png)

The picture is the routed design of run 027 after its post-route ECO and before fill, drawn by
`scripts/layout_png.py` from the ECO stage's database: cell and macro outlines with the met3
signal wires in blue. The four 512x32 banks of SIG, BOC, PRN and SURF stand in two rows, the
snapshot buffer at the west end and the candidate history at the east end of the central
channel, and the logic fills the channel between them. ECO 1 adds 19 cells and removes 2 of
release 1.2's, so it looks the same as run 024.

## ECO 1

In a continuous search with CONFIRM the packets are the only way to the confirm results, and
ECO 1 lets the last result of each round reach them (review item F4, records of runs 026 and
027).
`eco/eco1/rtl.patch` gives the newest result of beat 1 a clear of its own
(`confirm_clear_newest`), which START and a restart's first step raise but a round end does not.
`eco/eco1/tb.patch` adds a continuous confirm search to `test=l1c` and rounds the bench's
near-edge period to 12,218 ps. `make eco-gds` synthesises the patched RTL, copies the cones of the two changed
registers into run 024's final database with `scripts/eco_cones.py` (8 gates and the new
register, with 2 gates of the old logic removed), places and routes them, and runs the flow's
post-route ECO and final stages on the result in `build/eco1/layout`. The new register is the
scan flop that the flow's scan replacement gives its synthesised master (`sdfrbp_1` for
`dfrtp_1`), on the clock leaf, reset and scan enable of `u_sequencer.confirm_clear`, and
`eco/eco1/edit.tcl` stitches it right after that register on chain 6. The edit writes the ECO's
chain list, `build/eco1/layout/scan_chains.txt`, which the ECO's own checks and hand-off views
use.

The table gives ECO 1's own targets: the specification's limits, the same as release 1.2's,
and the [frozen] table of `signoff/dracaena_acq_eco1.toml`. Its figures come from run 027,
`make eco-signoff THREADS=14 ECO_SIGNOFF_ARGS=--record` at commit `87db0d3` (record
`runs/027-eco1-scan-chain.rst`, figures in `runs/signoff.csv` under `dracaena_acq-eco1`), which
ended **SIGNOFF PASS** with 30 checks, and every own check passed. The first row names run 026's
bench check, whose RTL and bench are run 027's.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Confirm results of a continuous round | every result that the confirm unit computes reaches beat 1 of a later packet (the specification's Confirm dwell) | `test=l1c` runs the `confirm` case with CONTINUOUS, and every packet of the second round carries the first round's last result (candidate 15, rotation 6, magnitude 250). It fails on release 1.2's RTL. The CONFIRM registers, STATUS and the list read 0 after the round end, which fails on a hand-changed RTL that keeps them | run 026 bench check | closed |
| Function against the reference model | every bench run passes | 17 of 17 items | run 027 bench check | closed |
| Coverage of the RTL | 90% of lines and of branches | 98.75% of lines and 97.61% of branches | run 027 coverage check | closed |
| Mutants caught | 85% over all, 70% in control | 29 of 30 and 18 of 20, with 93, 95 and 109 set aside by the tool and the survivors 0, 104 and 111. CI at run 026's commit drew 17 of 20, with 109 a survivor | run 027 mutants check, CI of run 026 | closed |
| Equivalence, netlist against the RTL, structure, gate-level runs | `signoff` equiv, rtl, structure and gatesim pass | equiv 6 of 6 against the patched RTL's synthesis (with `scan_en` = 0), rtl 6 of 6, structure 7 of 7, gatesim 24 of 24 | run 027 | closed |
| Frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.2's final layout kept, but for the two freed gates and the new register | frozen 7 of 7. 19 cells added (9 by the edit, 10 by the repair), 2 removed, none resized or moved, 134 nets rerouted | run 027 frozen check | closed |
| Setup at ss, hold at ff | no violation | setup +0.150 ns (`u_peak.valid[12]` to `u_sequencer.start_count[21]`, +0.158 ns in release 1.2), hold +0.080 ns at ff in both modes, all 45 slack items in both modes | run 027 slack check | closed |
| Clock insertion delay at ss, port skew | at most 3.5 ns, and 0.5 ns at ss and tt | 3.364 ns over 8,056 `core_clk` pins, port skew 0.415 ns at ss, 0.248 ns at tt and 0.170 ns at ff | run 027, `scripts/clock_insertion.tcl` with the run's SPEF, clocks check | closed |
| Slew, load, antennas | no violation | electrical 19 of 19, antenna 1 of 1. The ECO's repair took 33 slew and 4 load pins after the first route to none | run 027 | closed |
| Routing, DRC, LVS | clean on met1 to met4 | 0 violations, 4,708 mm of wire and 654,768 vias, DRC 3 of 3 and LVS 11 of 11 (719,766 instances) | run 027 | closed |
| Static IR drop, power | 3% per rail | 0.541% on `vssd1` and 0.523% on `vccd1`, 184.9 mW at tt on `test=workload` | run 027 ir and power checks | estimate |
| Cell list | approved cells only | PASS on the edit, ECO and final checkpoints | run 027, `scripts/cell_list.py` | closed |
| Scan | full scan, 8 chains within 5% | every flop on a chain: the floorplan and scan check on the ECO's final database traces 8,339 of 8,339 flops, all scan flops, on 8 chains of 1,043, 1,043, 1,042, 1,042, 1,042, 1,042, 1,043 and 1,042 (within 5%). The new register is on chain 6 after `u_sequencer.confirm_clear`. The shift through every chain of the ECO's netlist with its chain list passes (813 output bits and 133,424 flop states without an error). On run 026's layout the same check fails (8,338 of 8,339) | run 027, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` | closed |

## Targets of release 1.2

The table holds every target of the specification for release 1.2, the base of ECO 1, whose own
table above gives the figures that the ECO moves. Each target, the specification's limits
locked in `signoff/dracaena_acq.limits.toml` included, stands with the figure measured against
it. Layout and sign-off figures come from run 024 unless the row names another run: the layout
of the RTL in `rtl/` (the register port and clears mended at commit `2e9cb1a`) with the flow of commit
`59d30d6`, signed by `make signoff SIGNOFF_ARGS=--record THREADS=12` at that commit and by the
release run at commit `fe7dee2` (record `runs/024-resistance-aware-routes.rst`, figures in
`runs/signoff.csv`). Rows that name run 021 give figures of release 1.1, the signed-off layout
of the RTL before the mend. "Estimate" in the last column means that the figure rests on the
typical-only SRAM views or on the specification's SRAM currents.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function against the reference model | every bench run passes | every bench run passes (17 of 17 items, the runs 118 s in all) at commit `59d30d6`. The bench of commit `73ea080`, whose confirm run also checks the clears at the first step of a restarted round, passes the sign-off bench check (17 of 17 items) and CI; it was not run on the netlists. The cases for the clears at START and at a restart fail on the released RTL, as does the core-reset sweep's point set against a port that acknowledges one edge late (record of run 023) | run 024 bench check | closed |
| Coverage of the RTL | 90% of lines and of branches | 98.22% of lines and 97.24% of branches | run 024 coverage check | closed |
| Mutants caught | 85% over all, 70% in control | 29 of 30 and 17 of 20 (96.7% and 85%). The survivors are 0, 104, 109 and 111. Of these, 0, 109 and 111 change no port by a reading of the RTL, and 104 needs a search of 4,096 steps (`tb/README.rst`) | run 024 mutants check | closed |
| Equivalence, structure, gate-level runs | `signoff` equiv, structure and gatesim pass | equiv 6 of 6, structure 7 of 7, gatesim 24 of 24 (every run from three random starts and from all ones, on the synthesized and the final netlist) | run 024 | closed |
| Netlist against the RTL | `signoff` rtl passes | 6 of 6 items, every register proved | run 024 rtl check | closed |
| Four-state check after reset | no unknown control output | PASS on the final netlist, 200 core cycles after reset | run 024, `scripts/xcheck.sh` | closed |
| Step time | at most 12,500 core cycles from the time reference to the end of the combine pass (goal `bench_step_cycles`) | 11,701 cycles | run 008 bench check and goals | closed |
| Step phases | forward and inverse about 5,200 cycles each (10 stages of at most 522, drain under 10 cycles), cross about 1,050, combine about 260 | 5,196, 5,193, 1,036 and 267 cycles | unit simulation, on unit benches that are not in the repository | closed |
| Step rate | stride S even and at least 314 samples (12,560 cycles), one step every 153.5 us, a full E1 search of 16 windows and 64 bins at M = 4 in about 629 ms | `test=workload` runs S = 314 without an overrun. `test=stride_clamp` reads STRIDE 312 and 313 back as 314, and reports a boundary that comes during a step with the overrun bit. The full search time is derived, not measured | run 008 bench check | closed |
| Lag latency of the combine | each lag's surface write exactly 7 cycles after its path-array read | An assertion in `rtl/acq_combine.sv` reports any surface write more than 7 cycles after its read. It is active in every bench run, and every run passed. It bounds the latency from above only, and the exact figure of 7 is not measured | run 008 bench check | closed |
| Report latency | beat 0 on `rpt_tdata` exactly L = 12,544 core cycles after the step's time reference while TREADY is high (`REPORT_LATENCY`, frozen with the RTL), the step's result handed to the report unit within the 44 cycles left after the step | L + 9.004 to L + 9.998 cycles from the `smp_clk` edge that took the boundary sample, inside the window of L + 9.0003 to L + 10.0003 that the sample crossing allows (the specification's Report latency section). The bench checks that window on every on-time packet and fails a block whose latency is one cycle longer (`+stream_delay=1`, in `tb/README.rst`). The earlier L + 8.95 to L + 10.02 came from timestamps truncated to whole nanoseconds | bench at commit `16778d0` | closed |
| Memory port use | one operation per macro port and cycle, no address read and written in one cycle, reads of fixed two-cycle latency | assertions in the SRAM wrappers and `acq_spectral` active in every run, and transform results equal to the model's | run 008 bench check | closed |
| Sample FIFO | 16 entries, of which forward stage 0 fills at most 15 at 2.046 Msps | no sample-gap flag at the real sample rate in `test=workload`. A forced overflow in `test=restart` is flagged and restarts the search as specified. The fill level itself is not measured | run 008 bench check | closed |
| Confirm dwell | S = 372 with 22 slots, start chips from 32 to 3,804, each candidate's steps exactly 8,184 samples apart over 25 periods, code Doppler correction held to 64 half chips | `test=confirm case=confirm_drift` passes with corrections up to 7 half chips, slots, spacing, corrected start chips and results against the model. Every E1 confirm request starts at chip 3,836 or below in every run. The 41 cycles of the drift computation in acq_code_drift are not measured on their own | run 008 bench check | closed |
| Restart after a sample gap | the rule of the specification | `test=restart` matches the model's restarted search, and `test=resets` finds one restart bit for each `smp_rst_n` pulse | run 008 bench check | closed |
| Resets | own active-low reset per domain, asserted asynchronously and released through reset_sync. `smp_rst_n` and `reg_rst_n` reach `core_clk` logic only through sync_reset, as a synchronous reset, and no reset of either side replays an access or gives a false acknowledge | every raw reset is held to its synchronizer (crossings check), recovery and removal pass at every corner, and `test=resets` passes. No reset-state flop is taken as data in its own clock domain without a synchronizer stage (`make reset-data`, which reports 38 such flops on the released RTL). The core-reset sweep of `test=registers` (33 points) passes on the RTL and on both netlists. `reg_ack` can rise at the first `reg_clk` edge after `core_rst_n` falls, for an access performed before the reset, as the interface's Resets section says | run 024 crossings, slack, bench and gatesim checks | closed |
| Word width and surface | W = 12 (12 to 16 allowed), signed 32-bit surface with saturation, M clamped so that M full-scale passes fit in 31 bits | W = 12 with a correlator SNR loss of 0.026 dB in the model. `test=fullscale` at M = 31 equals the model with no wrap | run 001, run 008 bench check | closed |
| Combine weight | p(l) = \|Y_B(l)\|² − (w/8)·\|Y_P(l)\|² with w programmable from 8 to 12 (β from 1.0 to 1.5), signed surface words | WEIGHT clamps to 8 to 12 in `test=registers`, and the cases at w = 8 (`workload`), 10 (`dwell`) and 12 (`l1c`) match the model | run 008 bench check | closed |
| Cell count | about 72,000 cells at W = 12 (corrected from the first 38,000), a ceiling of 76,000 in the specification's limits | 75,301 cells after synthesis, 72,255 without buffers and ties, 719,743 instances with fill on the final layout (the size check allows up to 114,000 cells) | run 024 size and lvs checks | closed |
| Die area | at most 7,963,000 um2 (goal `die_area_um2`) | 3,561.32 x 2,235.84 um = 7,962,541.7 um2, 458 um2 inside. The goal was added to the specification's limits after run 008 (commit `2ac4b8d`), so that run's goals check judged only the step time | run 008 placement check | closed |
| Outline and utilization | core at 1.6:1 and 44% starting utilization, fixed at RTL freeze | core 3,541.08 x 2,214.08 um (7.840 mm2, 1.599:1), 44.09% at run 006's placement and 44.06% at run 008's | runs 006 and 008, `scripts/check_floorplan.tcl` | closed |
| Macro rows and channels | ten macros in two rows with the north row mirrored (MX) so that port 1 faces the central channel, edge channels of 40 um, outer channels of about 100 um | the floorplan and scan check passes every item on run 008's stitched database (outline, utilization, keep-outs, pin sides, macro orientation, layers, chains). Edge channels 39.6 and 40.0 um | run 008, run 006 for the channel widths | closed |
| Pins | west 31 (sample stream, replica), east 67 (report stream), north 97 (register port, scan, clocks, resets) | 31 on met3, 67 on met3 and 97 on met2, every pin inside the die with its outer side on the die edge, where run 008's `core_clk` pin stood 0.5 um outside it | run 024 (the pins of run 021), `scripts/pin_table.tcl` | closed |
| Signal layers | met1 to met4 only, nothing routed over a macro (the specification's `top_layer`) | 0 nets above met4, 0 opens and 0 shorts of 92,454 signal nets, 4,705 mm of wire: 1,736.3 mm on met1, 1,578.1 on met2, 991.2 on met3 and 399.3 on met4, 654,448 vias | run 024 routing check | closed |
| Supply layers and pins | met1 rails, met4 straps in the channels, met5 straps over the core joined to the macro rings, supply pins only at the met5 strap ends of the west and east edges (the specification's `top_supply_layer`) | the grid check finds both nets fed and nothing cut off, and no supply net lies above met5. The abstract has 40 `vccd1` and 41 `vssd1` met5 strap ends on each of the west and east edges | run 008 grid and routing checks, run 011 view check | closed |
| Global routing at the SRAM edges | no overflow, each SRAM top edge 5.7 um above a global-routing tile boundary | 196 one-track overflows, most in tiles of capacity 0 along the top edge of the candidate history, with the edges 0.8 um above a boundary. Detailed routing ended with 0 violations, opens and shorts. Run 010's floorplan (commit `059e651`) gives 0 overflows on its placement and its repaired database, routed without timing, and every route of run 015's routing stage (first route, after repair, after antenna repair) ends with 0 on every layer. The routing stages now stop on any overflow, which stopped run 018 on 12 overflows that the antenna diodes left in the peak-list logic. Run 019's routability-driven placement routes clean before the antenna repair, and a new route clears the 14 that the repair leaves. The last routes of runs 023 and 024 have none either | run 008 routing, runs 010, 012, 015, 018, 019, 023 and 024 | closed |
| Antennas | no violation | none on the final layout. Detailed routing took the nets over the ratio from 372 to 34 and 2 in three rounds, and the ECO repaired the one left | run 024 antenna check | closed |
| DRC, LVS | clean | DRC passes with 0 violations (3 of 3 items, SRAMs as black boxes, density not checked), and LVS passes 11 of 11 items (719,743 instances, 93,005 nets, 197 ports), on the final layout | run 024 drc and lvs checks | closed |
| Clocks | `core_clk` 81.84 MHz (12.218 ns), `smp_clk` 16.368 MHz (61.094 ns), `reg_clk` 40 MHz (25.0 ns), asynchronous to each other in `func` | the SDC's periods pass against the design's targets, and the bench applied 12.22, 61.09 and 25.0 ns. The crossings check passes 11 of 11 items over 402 crossings (run 024) | run 008 sdc and bench checks, run 024 crossings check | closed |
| Modes | `func`, and `shift` with one 20 MHz tester clock (50 ns) on all three clock ports, timed as synchronous | both modes pass the sdc check at all three corners. In `shift`, setup +21.056 ns at ss and hold +0.080 ns at ff (`u_combine.value_odd[4]` to `u_combine.u_power_prn_odd.power[0]`, the same path and slack as in `func`) | run 024 sdc and slack checks | closed |
| Crossing bounds | every crossing path bounded by `set_max_delay` of 12.218 ns with hold cut | 16 exceptions with reasons over 316 endpoints, every bound 12.218 ns. The constrained check passes all 19 items | run 024 exceptions and constrained checks | closed |
| Clock insertion delay at ss | at most 3.5 ns routed and extracted, 3.1 ns aimed for at the placement estimate | `core_clk` 3.364 ns on the final layout (mean 2.882 ns, skew 0.921 ns), latest pin `u_combine.history_base[2]`. Run 023 had 3.670 ns, because the routing stage's last full route took the level-3 net `clock_tree_112_out` about 1,430 um round HIST's crowded north-west corner. Since commit `59d30d6` every global route of that stage is resistance-aware, and the net keeps to HIST's west face (0.147 pF of wire against 0.302 pF). Run 021 had 3.265 ns with the same tree builder; five trees missed before it (runs 008, 012, 013, 017 and 019 to 020, in the review's row C1). `smp_clk` 1.458 ns, `reg_clk` 1.446 ns. The tree stage's estimate gives 3.117 ns mean and 3.43 ns for the latest port register | run 024, `scripts/clock_insertion.tcl` with sign-off's SPEF; runs 008 to 023 | closed |
| core_clk H-tree | `clkinv_8` root and H-tree levels, own branches for the outer channels, only `clkinv_8`, `clkbuf_8`, `clkbuf_4` and the gate copies on the tree, root and level nets on met3 and met4 | laid out and routed in run 015, with the cell-list check passing at every checkpoint. The double-width rule on the root and level nets kept the first global route of run 012 in its congestion passes (GRT-0273) and was taken off at commit `ea00159`. Since commit `cd818dd` the root and level-1 to level-4 nets carry a spacing rule of one free track on each side at the default width, and run 021's global routes have no overflow. Since commit `4f145b2` a leaf whose clusters fall into more than four groups of 200 um is grouped over up to 400 um, so that its level-5 net drives at most four taps (run 023). Since commit `59d30d6` every global route of the routing stage is resistance-aware, which keeps the tree's nets from detours round the macros (run 024) | runs 012, 013, 015, 021, 023 and 024 | closed |
| Clock gates | `sdlclkp_4` gates for the transform, cross-spectrum, combine, peak and confirm groups, opened by `scan_en` | five `clock_gate` instances in the RTL and five gates after synthesis. The shift passes through every chain of the final netlist, gated flops included | run 001, run 008 scan shift | closed |
| Clock pin slew | at most 150 ps at tt (sign-off clocks check) | 142.3 ps, 0 of 8,340 pins over | run 024 clocks check | closed |
| Port register skew | within 0.5 ns of the mean of all `core_clk` registers at ss and tt (sign-off clocks check) | 0.415 ns at ss, 0 of 118 port registers over (the latest, `u_report.rpt_tdata[2]`, at 3.297 ns against a mean of 2.882 ns), 0.248 ns at tt and 0.170 ns at ff. Run 023 had 0.732 ns at ss behind the level-3 net round HIST (row Clock insertion delay at ss); run 021 had 0.343 ns | run 024 clocks check | closed |
| Derates, uncertainty, drivers and loads | 5% OCV, 10% on the SRAMs, 0.37 ns setup and 50 ps hold uncertainty, every input driven by a `buf_4` and every port loaded with 20 fF | the sdc check finds them in both modes at all three corners | run 008 sdc check | closed |
| Setup at ss | no violation with extracted parasitics (11.3 ns a datapath stage, 4.8 ns for an SRAM read from the falling edge) | +0.158 ns in `func` (`u_peak.valid[12]` to `u_sequencer.start_count[21]`), all 45 slack items pass in both modes at every corner. The routed layout had +0.159 ns before the ECO by the ECO stage's extraction and +0.009 ns at the global-route estimate | run 024 slack check | closed |
| Hold at ss and ff | no violation | +0.080 ns at ff in `func` and in `shift` (`u_combine.value_odd[4]` to `u_combine.u_power_prn_odd.power[0]`), +0.451 ns at ss | run 024 slack check | closed |
| Port budget, `smp_*` | 24.4 ns outside, 36.7 ns left to the block, minimum 0 ns | met. Setup +34.109 ns at ss (`smp_data[4]`), hold +0.474 ns at ss and +0.122 ns at ff (`smp_data[0]`) | run 024 slack check, and the read-back of its hand-off views by interface (`make handoff-readback`, flat `func`) | closed |
| Port budget, `rep_*` | 4.9 ns outside in and out, 7.3 ns left to the block | met. Setup +4.059 ns from `rep_req_ready` and +4.306 ns to `rep_req_start[3]` at ss, hold +0.143 ns from `rep_last` and +0.371 ns to `rep_ready` at ff | run 024 slack check, and the read-back of its hand-off views by interface (`make handoff-readback`, flat `func`) | closed |
| Port budget, `rpt_*` | 5.5 ns outside in and out, 6.7 ns left to the block, `rpt_tready` the tightest input | met. Setup +0.851 ns from `rpt_tready` and +2.978 ns to `rpt_tlast` at ss, hold +0.248 ns from `rpt_tready` and +0.458 ns to `rpt_tdata[10]` at ff | run 024 slack check, and the read-back of its hand-off views by interface (`make handoff-readback`, flat `func`) | closed |
| Port budget, `reg_*` | 12.5 ns outside in and out, 12.5 ns left to the block | met. Setup +10.119 ns from `reg_req` and +10.543 ns to `reg_rdata[3]` at ss, hold +0.252 ns from `reg_wdata[29]` and +0.303 ns to `reg_rdata[0]` at ff | run 024 slack check, and the read-back of its hand-off views by interface (`make handoff-readback`, flat `func`) | closed |
| Port budget in `shift` | 20 ns outside on every port, 30 ns left to the block | met, worst output setup +25.043 ns at ss (`scan_out[2]`) | run 024 slack check | closed |
| Slew, load | 0.75 ns on every pin, the SRAM address and mask pins included (a macro-pin exception with its reason), and Liberty's load limits | 0 pins over at every corner in both modes, and no pin over its load (electrical 19 of 19 items). The routed layout had 33 slew pins before the ECO | run 024 electrical check | closed |
| SRAM read capture | capture flop within 80 um of `dout`, which drives at most 27.6 fF | placement moves the captures in front of the `dout1` pins (20.7 um at most on run 006's database). `dout1[1]` of `u_spectral.u_boc1` drives 26.49 fF against 27.56 fF at ff | run 006, run 008 electrical check | estimate |
| Power | about 150 mW at tt (planned), SRAM currents of 6 mA for a 512x32 and 3 mA for a 1024x8 | 184.9 mW at tt on `test=workload` | run 024 power check | estimate |
| Static IR drop | 3% per rail from the met5 pins (planned under 1.5%) | 0.541% (9.74 mV) on `vssd1` and 0.523% (9.41 mV) on `vccd1` | run 024 ir check | estimate |
| Scan | full scan, 8 chains within 5%, a lockup latch at each change of clock, no chain ending on a synchronizer's first stage | 8 chains, two of 1,043 flops and six of 1,042, with 2 lockup latches, traced by the floorplan and scan check, which also finds no chain ending on a synchronizer's first stage. The shift through every chain of the final netlist passes (814 output bits and 133,408 flop states without an error). A capture cycle has not been simulated | run 024, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` | closed |
| Cell list | approved cells only at every checkpoint, and only the listed clock cells on clock nets | PASS at every checkpoint of run 023, the tree checkpoint included, and of run 024 from the routing stage on, the ECO and final checkpoints included | runs 008, 016, 020, 021, 023 and 024, `scripts/cell_list.py` | closed |
| Placement, macros, grid, parasitics, corners, sdc, exceptions, routing, crossings | `signoff` passes them | all pass. Crossings 11 of 11 items over 402 crossings, constrained 19 of 19, exceptions 16 with reasons over 316 endpoints | run 024 | closed |

## Status

ECO 1 on release 1.2's layout is **signed off** as release 1.4 (run 027): `make eco-signoff` at
commit `87db0d3` ended SIGNOFF PASS with 30 checks under `signoff/dracaena_acq_eco1.toml`, every
own check passed on the ECO's layout, the floorplan and scan check on its final database
included, and the sign-off command's release run on the same layout ended SIGNOFF PASS with
nothing open. Every target of its table is met. The ECO's RTL is `rtl/` with `eco/eco1/rtl.patch`, and its bench is
`tb/` with `eco/eco1/tb.patch`, whose notes stand in the patched `tb/README.rst` that make writes
into `build/eco1/tb`. The documents in `doc/` describe the block with ECO 1.

The RTL in `rtl/` is **signed off** on run 024's layout, which is release 1.2. RTL freeze
was declared at commit `7eb01e8`, and since then an RTL change needs a reason from a report, a
review or a failing test. The report latency L = 12,544 core cycles is frozen with it, and the
outline was fixed at the frozen RTL's derived core (recorded in run 006).

Commit `2e9cb1a` changed the frozen RTL for three faults (review items F1 to F3). The register
side of the handshake took the core-reset copy from reset_sync as data in 35 `reg_clk` flops,
START cleared the candidate list and the confirm results about 36 core cycles late, and a
restart after a sample gap cleared them at the gap instead of at the first step of the new
round. Run 023 laid the mended RTL out from an empty build folder and missed two clock figures
at ss: the `core_clk` port skew (0.732 ns against 0.5 ns, which failed sign-off) and the
project's clock insertion check (3.670 ns against 3.5 ns). Both came from one level-3 tree net,
`clock_tree_112_out`, which the routing stage's last full route took about 1,430 um round HIST's
crowded north-west corner, although the routes before it had kept it beside HIST (record
`runs/023-mended-rtl-layout.rst`).

Commit `59d30d6` makes every global route of the routing stage resistance-aware, so that the
router weighs the tree nets' resistance and keeps them from such detours. Run 024 took run
023's database after the tree stage and its repair and laid it out again from the routing
stage (`make gds THREADS=12`). `make signoff SIGNOFF_ARGS=--record THREADS=12` at that commit
passed every check but one item: the pending row that run 023 had left for the port skew,
which now passes (0.415 ns at ss), so the command asked for the row to go and ended SIGNOFF
FAIL on it. Every own check passed, the clock insertion check with 3.364 ns. With both rows
gone from `signoff/pending` (commit `fe7dee2`), the release run on the same layout ended
**SIGNOFF PASS** with 30 checks, the record check included, and nothing open (record
`runs/024-resistance-aware-routes.rst`). A plain `make signoff THREADS=14` on the same layout
at commit `b082ae2` then ended SIGNOFF PASS with 30 checks, and every own check passed.
Run 025 rebuilt that layout from an empty build folder at commit `3164f16` on a new machine,
with the same figures at every stage, and the sign-off command's logic, layout, decks, timing
and record groups and every own check passed on it (record
`runs/025-rebuild-on-new-machine.rst`).

Release 1.1, run 021's layout of the RTL before the mend, was signed off in the same way
(clock insertion 3.265 ns, port skew 0.343 ns), and run 022 rebuilt it bit for bit from a
fresh clone and an empty build folder (record `runs/022-clean-checkout-signoff.rst`). It
carries faults F1 to F3, and release 1.2 replaces it.

The flow takes about 1.5 hours from synthesis to GDS on this machine (run 022: 5,373 s of
stages, of which placement 14 minutes, the routing stage 12, detailed routing 44 on 14 threads
and the ECO 14). In run 024 the resistance-aware routing stage took 27 minutes, detailed routing
43 and the ECO 15. The sign-off run takes about an hour, most of it in the gate-level runs
(3,402 s in run 022, 3,730 s in run 024).

Weaknesses that stay listed: the tree stage balances the port registers and bounds its nets'
loads at the placement estimate, which does not see a tree net that the router takes round a
macro (run 023's misses, which the resistance-aware routes of run 024 avoid but no check of the
tree stage foresees, and sign-off holds the tree nets to the LEF's spacing, not to their spacing
rule); the bench observes the restart's clear of the confirm results but not START's
(the bench's one confirm dwell with results can show only one of the two), and the confirm
run's sample gap drops the model comparison of candidates 14 and 15's results; the core half's acknowledge toggle samples `access_done`, which falls between edges
when the core reset asserts (either outcome is handled, but the flop can go metastable; found
by reasoning, not tested); the sign-off crossings check does not judge a reset-state flop used
as data in its own clock domain, which `make reset-data` checks on the RTL only. On run 021's
layout, the global-route estimate of setup missed the routed figure by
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

ECO 1 adds these. The ECO's first route left 33 slew and 4 load pins (27 and 4 in run 026)
that its repair cleared, and their nets were not traced.
The continuous case of `test=l1c` checks only the first packet of the second round, because STOP
follows it, and it rests on the `confirm` case ending with candidate 15's 25th step (it fails if
the case changes). The `l1c` run now simulates 107 ms, like `confirm_drift`, so CI takes about
40 minutes on this machine. `test=confirm` alone, outside the twelve runs, fails its check of
the second dwell's first step, which is set for `confirm_drift`. The mutant check set mutant
109 aside in runs 026 and 027 and kept it as a survivor in CI at run 026's commit, so its
control score was 18 or 17 of 20.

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
that database, and the reset-data check on the RTL with its bad input. The three function lanes
check the ECO's RTL and bench (the patched copies in `build/eco1`), and the flow lane release
1.2's RTL. `build/` should be a link to a folder outside the checkout (for example under
/var/cache).

At commit `557da2d`, with ECO 1's bench, whose `l1c` run now simulates 107 ms, `.ci/run` took
39.6 minutes (2,373 s) from a fresh clone, an empty build folder and an empty `HOME`, every lane
passing (the mutants 2,370 s, 29 of 30 and 17 of 20 with the same four survivors, bench
1,048 s, coverage 1,104 s), with run 026's sign-off run beside it. That misses the aim of about
20 minutes by about 20 minutes, most of it the longer `l1c` run in every mutant's bench.

At commit `3164f16` `.ci/run` took 25.6 minutes (1,536 s) from a fresh clone, an empty build
folder and an empty `HOME`, every lane passing (the mutants 1,534 s), on a new machine that
laid out run 025 about half as fast as the one before, with a sign-off run beside it (record of
run 025). At commit `eb66bca`, with the bench's new checks of a restarted round's first step,
it took 26.4 minutes (1,583 s) the same way, every lane passing (the mutants 1,580 s, 29 of 30
and 17 of 20 with the same survivors, bench 782 s, coverage 822 s), with the sign-off run
beside its first ten minutes. These two miss the aim of about 20 minutes on this machine. At commit `f2b48f7`, with the reset-data check and the new bench cases, `.ci/run` took 12.7
minutes (762 s) from a fresh clone, an empty build folder and an empty `HOME`, every lane
passing (mutants 761 s, bench 369 s, coverage 380 s), with a sign-off clocks check beside its
first minutes. `.ci/run` took 13.4 minutes (805 s) from a fresh clone, an empty build folder and an empty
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
floorplan and scan check, the reset-data check on the RTL, and each check's bad input. `FLOW_DIR` moves the flow to another
folder, and `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. In run 020
the stages took 5,200 s in all (synthesis 75 s, placement 1,075, scan 125, tree 62, repair 69,
global routing 576, detailed routing with its three antenna rounds 2,451, ECO 688, fill and GDS
about a minute). Run 021's stages from the tree on took 3,755 s (tree 66, repair 68, global
routing 671, detailed routing 2,199, ECO 735, fill 16), and its sign-off run took 57 minutes, most
of it in the gate-level runs (3,033 s).

```
make eco-signoff
```

builds ECO 1 on that layout: the patched copies of `rtl/` and `tb/`, synthesis of the patched
RTL, the edit and route of the base's final database (which make builds first where it is
missing), the flow's post-route ECO and final stages in `build/eco1/layout`, and the GDS. It then
runs `signoff run signoff/dracaena_acq_eco1.toml` and the project's own checks on the ECO's
layout: the scan shift with the ECO's chain list, the floorplan and scan check on the ECO's
final database (which gives the utilization of a routed database without a verdict, since the
plan holds at placement), the clock insertion delay with that run's parasitics, the four-state
check and the reset-data check on the patched RTL, then the base's floorplan and scan check on
its stitched database and the bad inputs of every own check. `ECO_SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, `make
eco-gds` stops after the GDS, and `make eco-handoff` writes the hand-off views of the ECO's
layout into `build/eco1/layout/handoff`.

Each stage has its own target (`make synth` to `make gds`), and `make early`, `make bench`,
`make cases`, `make xcheck`, `make reset-data`, `make scan-shift` and `make clock-insertion` run parts of the checks on their own.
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
| `scripts/` | the ECO's cone copy, the project's own checks (cell list, floorplan and scan, four-state, scan shift, clock insertion, hand-off views and read-back), the estimate correlation and RC fit, and the pictures, congestion maps, clock latency and pin table |
| `eco/` | ECO 1: the patches of the RTL and the bench, the edit and route scripts, and their make rules |
| `signoff/` | the sign-off configurations of release 1.2 and of ECO 1, the specification's locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, integration notes and the design review |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `.ci/` | the CI entry |

## Release

Release 1.4 is release 1.2's layout with ECO 1, whose new register is a scan flop on chain 6
(run 027, record `runs/027-eco1-scan-chain.rst`), and it is **signed off**: `make eco-signoff
THREADS=14 ECO_SIGNOFF_ARGS=--record` at commit `87db0d3` ended SIGNOFF PASS with 30 checks and
nothing open in `signoff/pending`, and every own check passed. `signoff run signoff/dracaena_acq_eco1.toml --release -j 14 --out
build/eco1/signoff/release` on the same layout at commit `07b2636` ended SIGNOFF PASS with 31
checks, the record check included, and nothing open. Its GDS,
netlists, database and scan chain list are `build/eco1/layout/final.*` and
`build/eco1/layout/scan_chains.txt`, and `make eco-handoff` writes its hand-off views, which pass their check (17 views, the chain list
holding every flop of the netlist) and read back flat with the sign-off slacks (`make
eco-handoff-readback`: setup +0.150 ns at ss, hold +0.080 ns at ff).

Release 1.3, run 026's layout of ECO 1 (commit `557da2d`, record
`runs/026-eco1-newest-result.rst`), passed its sign-off run, but its new register was a plain
flop on no scan chain, so it was not full scan. Release 1.4 replaces it.

Release 1.2 is the layout of run 024 (the RTL mended at commit `2e9cb1a`, the flow of commit
`59d30d6`, record `runs/024-resistance-aware-routes.rst`), and it is **signed off**. Its recorded
sign-off run passed every check and every check of the project's own, and ended SIGNOFF FAIL
only on the pending row that run 023 had left for the port skew, which by then passed. With the
pending list empty, `signoff run signoff/dracaena_acq.toml --release -D flow=build/flow -j 14
--out build/signoff/release` on the same layout at commit `fe7dee2` ended SIGNOFF PASS with 30
checks, the record check included, and nothing open. The hand-off views of that layout (`make
handoff`) pass their check and read back, flat and by interface, with the port slacks of the
integration notes (`make handoff-readback`). Run 025 built
the same layout again from the checkout at commit `3164f16` with an empty build folder, on a
new machine, and every stage's figures are run 024's (record
`runs/025-rebuild-on-new-machine.rst`). No hashes of run 024's files were kept, so the two are
compared by their figures, and run 025's sign-off left out the function group.

Release 1.1 is the layout of run 021 (flow of commit `cd818dd`, signed at commit `7bdaeb3`,
record `runs/021-spaced-tree-nets.rst`), and it is **signed off**. The recorded sign-off run ended
SIGNOFF PASS with every check of the project's own passing, and `signoff run
signoff/dracaena_acq.toml --release` on the same layout at commit `9db715c` ended SIGNOFF PASS
with 30 checks, the record check included, and nothing open. The hand-off views of that layout
(`make handoff`) pass their check and read back with the sign-off slacks (run 021's record), and
by interface with the port slacks of the integration notes (run 022's record). Run 022 rebuilt
the same layout, bit for bit, from a fresh clone and an empty build folder, and its recorded
sign-off ended SIGNOFF PASS with every own check passing. Its RTL has the three faults that
commit `2e9cb1a` mends (review items F1 to F3), and release 1.2 replaces it.

Release 1.0, the layout of run 020 (commit `b1170f4`), was not signed off: the project's clock
insertion check read 3.518 ns at ss against 3.5 ns. Release 1.1 closes that item (3.265 ns) and
replaces it. The earlier candidate, run 016's layout, kept the two netlist faults that the RTL
fixes of `51a002e` and `1e7c06b` remove.
