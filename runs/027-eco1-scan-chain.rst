Run 027: ECO 1 with its new register on a scan chain
=====================================================

Run 026 signed off ECO 1, but its new register ``u_sequencer.confirm_clear_newest`` was the
plain ``sky130_fd_sc_hd__dfrtp_1`` of the ECO's synthesis, on no scan chain. 8,338 of the
8,339 flops were scanned, so the block was not full scan, against the requirements' targets
and the specification's Scan section. No own check saw it: the scan shift counted only the scan
flops of the netlist against the chain list, and the floorplan and scan check ran on release
1.2's stitched database alone. Run 027 makes the register a scan flop, stitches it into a chain
in the ECO, makes the checks count every flop, and signs the result again, on 2026-12-25.

The checks
----------

At commit ``bbc254e`` the floorplan and scan check (``scripts/check_floorplan.tcl``) gained the
item ``scan_coverage``: every flop of the database, scan or not, must lie on one of the chains
that it traces from ``scan_in`` to ``scan_out``. It also reads a routed database now: the
signal-layer item decodes the wires, filler cells leave the utilization, and a routed database
gets its utilization figure without a verdict, because the plan (44% within 1 point) holds at
placement and the tree, repair and ECO stages add cells after it. The scan shift's generator
(``scripts/scan_shift_tb.py``) counts every flop of the netlist against the chain list, and
every flop must be a scan flop.

On run 026's final database (kept aside before this run rebuilt the ECO) the check failed as it
must::

   check_floorplan: NOT JUDGED utilization: 45.42% of 7.840 mm2 (plan 44% within 1.0 points); the plan is judged on the placed database, and this one is routed
   check_floorplan: FAIL scan_flops: 8338 scan flops, 1 without scan {u_sequencer.confirm_clear_newest$_DFF_PN0_}
   check_floorplan: PASS scan_chains: 8 chains traced
   check_floorplan: PASS scan_balance: chain lengths 1043 1043 1042 1042 1042 1042 1042 1042 (plan within 5.0%)
   check_floorplan: FAIL scan_coverage: 8338 of 8339 flops on the chains, 1 on none {u_sequencer.confirm_clear_newest$_DFF_PN0_}
   check_floorplan: FAIL (2 items) on build/r026/final.odb

and the shift's generator on run 026's netlist with the base's chain list::

   SCAN FAIL: chain list against netlist: 1 flops on no chain ['u_sequencer.confirm_clear_newest$_DFF_PN0_'], 1 flops without scan ['u_sequencer.confirm_clear_newest$_DFF_PN0_'], 0 listed flops not scan flops of the netlist [], 0 listed twice []

On release 1.2's final database every item passed (``8338 of 8338 flops on the chains``), which
is the first run of the check on a routed database. Two bad inputs now stand beside the
check's others in ``make check-floorplan`` and ``make scan-shift-bad``: the stitched database
with one flop of chain 3 taken off and its neighbours joined round it
(``tests/cases/scan_flop_unchained.tcl``, which fails ``scan_coverage`` alone), and the stitched
netlist with one more plain flop (``tests/cases/scan_netlist_unchained.py``, which fails the
shift's count).

The hand-off view check (``scripts/check_handoff.py``, commit ``9a475fb``) compares the
flops of ``final.v`` with those of ``scan_chains.txt``. On run 026's hand-off folder it failed::

   check_handoff: scan_chains.txt: 1 of the netlist's 8339 flops on no chain ['u_sequencer.confirm_clear_newest$_DFF_PN0_'], 0 listed flops not in the netlist []
   HANDOFF FAIL: 1 faults

and with release 1.2's netlist and chain list in the same folder it passed.

The edit
--------

``eco/eco1/edit.tcl`` (commit ``87db0d3``) now makes a new register the scan flop that the
flow's scan replacement gives its synthesised master. In release 1.2 every ``dfrtp_1`` became
an ``sdfrbp_1`` (1,362 of them ``sdfrbp_1`` and 247 upsized to ``sdfrbp_2`` on the final
layout), so the new register is an ``sdfrbp_1``. It takes ``CLK``, ``RESET_B`` and ``SCE`` from
its sibling ``u_sequencer.confirm_clear``, beside which it is placed, and joins the sibling's
chain right after it, as ``flow/scan.tcl`` stitches: its ``SCD`` takes the sibling's scan
output (``Q_N``, which carries the chain alone, as the edit checks), and the chain's next load
moves to the new flop's unused ``Q_N``. The edit writes the ECO's chain list from the base's,
with the new flop at position 72 of chain 6 and the later positions moved up by one::

   eco: u_sequencer.confirm_clear_newest$_DFF_PN0_ joins chain 6 after u_sequencer.confirm_clear$_DFF_PN0_ (Q_N), its Q_N takes 1 scan loads
   eco: 9 cells added, 2 removed
   eco: placed u_sequencer.confirm_clear_newest$_DFF_PN0_ (sky130_fd_sc_hd__sdfrbp_1) at 2081.04 1460.64
   eco: 38 nets lose their wires
   eco: edit.tcl took 54 s, exit 0
   eco: eco_route.tcl took 454 s, exit 0
   eco: 4 antenna nets before repair
   eco: eco_route.tcl took 533 s, exit 0
   eco: 1 antenna nets before repair
   eco: eco_route.tcl took 509 s, exit 0

The flow's own post-route ECO stage then ran unchanged::

   eco: round 0 start: slew 33 load 4 setup 0.155 hold 0.080 antenna nets 0
   eco: round 1 start: slew 12 load 0 setup 0.150 hold 0.080 antenna nets 0
   eco: final: slew 0 load 0 setup 0.150 hold 0.080 antenna nets 0
   eco: droute took 1550 s
   eco: eco took 2301 s

``make eco-gds`` took 48 minutes from release 1.2's final database (run 025's build of run
024's layout). The 33 slew and 4 load pins at the start of the ECO stage were not traced to
their nets, as in run 026.

.. image:: 027-routed.png

The routed layout after the ECO, before fill (``scripts/layout_png.py`` on a DEF written from the
ECO stage's database). It looks the same as runs 024 and 026.

Sign-off
--------

``make eco-signoff THREADS=14 ECO_SIGNOFF_ARGS=--record`` at commit ``87db0d3``::

   PASS  equiv        6 of 6 items passed, 378 s
   PASS  frozen       7 of 7 items passed, 618 s
   PASS  slack        45 of 45 items passed, 1667 s
   PASS  clocks       22 of 22 items passed, 3489 s
   PASS  rtl          6 of 6 items passed, 4520 s
   PASS  mutants      2 of 2 items passed, 4916 s
   PASS  gatesim      24 of 24 items passed, 5102 s
   PASS  drc          3 of 3 items passed, 5259 s
   figures: bench_step_cycles=11701 synth_cells=75638 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.9363e+05 wire_length_um=4.7078e+06 power_mw=184.94 period_ns=12.218 setup_slack_ns=0.15021 hold_slack_ns=0.079944 timed_endpoints=46451 exceptions=16 excepted_endpoints=316 max_delays_ns=12.218
   SIGNOFF PASS dracaena_acq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (lock, design, bench, coverage, size, structure, crossings,
antenna, grid, placement, lvs, power, electrical, parasitics, corners, ir, macros, constrained,
exceptions, sdc, routing, goals). The equivalence check compared the netlists with ``scan_en``
= 0. The record check wrote the figures to ``runs/signoff.csv`` under ``dracaena_acq-eco1``.
The frozen check counts 19 cells added (9 by the edit, 10 by the ECO stage's repair), 2
removed, none resized or moved, and 134 nets rerouted. Against run 026:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027
   * - Setup at ss (ns)
     - +0.146
     - +0.150, the same path (``u_peak.valid[12]`` to ``u_sequencer.start_count[21]``)
   * - Hold at ff (ns)
     - +0.080
     - +0.080, both modes
   * - ``core_clk`` port skew at ss (ns)
     - 0.415
     - 0.415
   * - Clock insertion at ss (ns, own check)
     - 3.364, 8,056 pins
     - 3.364, 8,056 pins
   * - Wire (mm) and vias
     - 4,708 and 654,739
     - 4,708 and 654,768
   * - IR drop, power
     - 0.541%, 184.9 mW
     - 0.541%, 184.9 mW
   * - Coverage, lines and branches
     - 98.75% and 97.61%
     - 98.75% and 97.61%
   * - Mutants, all and control
     - 29 of 30, 18 of 20 (109 set aside)
     - 29 of 30, 18 of 20 (93, 95 and 109 set aside; survivors 0, 104 and 111)
   * - Flops on the chains
     - 8,338 of 8,339
     - 8,339 of 8,339

The own checks on the ECO's layout then passed, and each bad input failed as it must::

   scan_shift: 8339 flops in the netlist, 8339 with scan, 8339 on the chains
   scan_shift: 1143 cycles, 813 output bits with 0 errors, 133424 flop states with 0 errors
   SCAN PASS: chain lengths 1043 1043 1042 1042 1042 1042 1043 1042
   check_floorplan: NOT JUDGED utilization: 45.42% of 7.840 mm2 (plan 44% within 1.0 points); the plan is judged on the placed database, and this one is routed
   check_floorplan: PASS scan_flops: 8339 scan flops, 0 without scan
   check_floorplan: PASS scan_chains: 8 chains traced
   check_floorplan: PASS scan_balance: chain lengths 1043 1043 1042 1042 1042 1042 1043 1042 (plan within 5.0%)
   check_floorplan: PASS scan_coverage: 8339 of 8339 flops on the chains, 0 on none
   check_floorplan: PASS on build/eco1/layout/final.odb
   clock_insertion: core_clk pins 8056 insertion max 3.364 ns (3.532 ns with the late derate) min 2.443 ns mean 2.882 ns skew 0.921 ns
   CLOCK INSERTION PASS
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   RESET_DATA PASS
   check_floorplan: FAIL scan_coverage: 8337 of 8338 flops on the chains, 1 on none {u_report.queue_packet\[1\]\[46\]$_DFFE_PP_}
   check_floorplan: FAIL (1 items) on build/flow/unchained_flop.odb
   SCAN FAIL: chain list against netlist: 1 flops on no chain ['unchained_flop'], 1 flops without scan ['unchained_flop'], 0 listed flops not scan flops of the netlist [], 0 listed twice []
   check_floorplan: PASS on build/flow/scan.odb

Every other item of the check on the ECO's final database passed (macros, read ports, order,
channels, keep-outs, gap blockages, pins, clock entry, routing and signal layers, supplies).
The utilization is the only item without a verdict there; on release 1.2's stitched database it
passes (44.44%).

Release run
-----------

``signoff run signoff/dracaena_acq_eco1.toml --release -j 14 --out build/eco1/signoff/release``
at commit ``07b2636``, which holds the recorded figures, on the same layout. The hand-off views
and CI's flow lane ran beside it, so its checks took longer than the recorded run's::

   PASS  frozen       7 of 7 items passed, 751 s
   PASS  slack        45 of 45 items passed, 3951 s
   PASS  drc          3 of 3 items passed, 5359 s
   PASS  mutants      2 of 2 items passed, 5637 s
   PASS  gatesim      24 of 24 items passed, 6147 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_step_cycles=11701 synth_cells=75638 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.9363e+05 wire_length_um=4.7078e+06 power_mw=184.94 period_ns=12.218 setup_slack_ns=0.15021 hold_slack_ns=0.079944 timed_endpoints=46451 exceptions=16 excepted_endpoints=316 max_delays_ns=12.218
   SIGNOFF PASS dracaena_acq-eco1: 31 passed; not applicable: rebuilt, levels, faults

The release bars pass, nothing is open, and the record check finds the recorded figures. This
layout is release 1.4, and it replaces release 1.3 (run 026), whose new register was on no
scan chain.

Hand-off views
--------------

``make eco-handoff`` after the sign-off run wrote the 17 views with the ECO's chain list, and
they pass their check, the new comparison of the chain list with the netlist's flops included
(``HANDOFF PASS: 17 views in build/eco1/layout/handoff``, SPEF of 92,416 nets with 886.8 pF at
ss, 812.8 pF at tt and 724.5 pF at ff). The check's bad folder failed as it must (74 faults).
``make eco-handoff-readback`` read them back at ss and ff::

   readback: flat func ss_100C_1v60 setup: 0.150 ns, u_peak.valid[12]$_DFFE_PN0P_/Q to u_sequencer.start_count[21]$_DFFE_PN0P_/D
   readback: flat func ff_n40C_1v95 hold: 0.080 ns, u_combine.value_odd[4]$_DFF_P_/Q to u_combine.u_power_prn_odd.power[0]$_DFF_P_/SCD

CI's flow lane
--------------

``make ci-checks`` from a fresh clone of ``07b2636`` with an empty build folder and an empty
``HOME`` (the flow lane of ``.ci/run`` alone) passed, the new bad input among its checks::

   scan_flop_unchained: u_report.queue_packet\[3\]\[40\]$_DFFE_PP_ taken off chain 3
   check_floorplan: FAIL scan_coverage: 8337 of 8338 flops on the chains, 1 on none {u_report.queue_packet\[3\]\[40\]$_DFFE_PP_}
   check_floorplan: PASS scan_coverage: 8338 of 8338 flops on the chains, 0 on none
   check_floorplan: PASS on build/ci/flow/scan.odb

Not run
-------

* A capture cycle through the new flop, as for every flop: only the shift is simulated.
* The nets of the 33 slew and 4 load pins after the edit's route were not traced.
* The whole of ``.ci/run`` on this run's commits: only its flow lane ran (above). The three
  function lanes check the ECO's RTL and bench, which are those of run 026, whose CI passed.
