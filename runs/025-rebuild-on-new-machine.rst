Run 025: run 024's layout rebuilt from an empty build folder on a new machine
============================================================================

Run 024 was laid out from run 023's database after the tree stage, so no single build from
committed files had made it, and the machine that held its build folder was replaced. Run 025
builds the layout again from the checkout at commit ``3164f16`` with an empty build folder (a
link to ``/var/cache/dracaena-r025``): ``make gds THREADS=14``, started at 10:10 UTC on
2026-12-24, then the sign-off command on the layout and checks of groups, not the whole run
(below).

The build
---------

``make gds`` ran every stage and exited 0 after 213 minutes. The stage lines::

   flow: synth took 117 s
   flow: floorplan took 11 s
   flow: pdn took 30 s
   flow: place took 1833 s
   flow: scan took 231 s
   flow: cts took 210 s
   flow: repair took 197 s
   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   groute: before the repair on the last route, 60 slew pins and 1 load pins
   groute: after the repair on the last route, 16 slew pins and 0 load pins
   groute: the last global route has no overflow (met1 0 met2 0 met3 0 met4 0)
   flow: groute took 2734 s
   [INFO ANT-0002] Found 372 net violations.
   [INFO ANT-0002] Found 34 net violations.
   [INFO ANT-0002] Found 2 net violations.
   flow: droute took 5222 s
   eco: round 0 start: slew 33 load 0 setup 0.159 hold 0.080 antenna nets 1
   eco: 18 cells changed, 33 cells in their row that touch them (themselves included)
   eco: round 1 start: slew 0 load 0 setup 0.158 hold 0.080 antenna nets 0
   flow: eco took 1814 s
   flow: final took 32 s

These are run 024's figures at every point that its record gives: 16 slew pins after the last
route, antenna nets from 372 to 34 and 2, 33 slew pins and one antenna net at the ECO's start,
18 cells changed, setup +0.158 ns and hold +0.080 ns at the end. The cell-list check passed at
every checkpoint. The stages took about twice as long as in run 024 (global routing 2,734
against 1,597 s, detailed routing 5,222 against 2,556 s), with the same thread count and
nothing but one two-job testbench session beside them for part of the time, so this machine is
slower.

The sign-off command
--------------------

``signoff run signoff/dracaena_acq.toml -D flow=build/flow -j 14 --only
logic,layout,decks,timing,record --out build/signoff/r025`` at the same commit. The function
group (bench, coverage, mutants and the gate-level runs) was left out to keep the session's
time: those checks read the RTL, the bench and the two netlists, and both netlists came out as
run 024's figures say (next paragraph), but they were not run on this build::

   PASS  slack        45 of 45 items passed, 1209 s
   PASS  clocks       22 of 22 items passed, 1561 s
   PASS  routing      6 of 6 items passed, 1667 s
   PASS  lvs          11 of 11 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 4464 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=75301 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.934e+05 wire_length_um=4.7049e+06 power_mw=184.94 period_ns=12.218 setup_slack_ns=0.15804 hold_slack_ns=0.079944 timed_endpoints=46446 exceptions=16 excepted_endpoints=316 max_delays_ns=12.218
   SIGNOFF PARTIAL dracaena_acq (not signed off): 23 passed; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults

Every check that ran passed, and every recorded figure equals run 024's in
``runs/signoff.csv`` to the digits that the file keeps. So do the figures that run 024's record
gives beyond the file: port skew 0.415, 0.248 and 0.170 ns at ss, tt and ff
(``u_report.rpt_tdata[2]`` latest), 654,448 vias, IR drop 0.541%, and 886.0, 812.0 and
723.9 pF of wire at the three corners. The verdict is PARTIAL because groups were left out,
so this run signs nothing by itself.

``scripts/clock_insertion.tcl`` with the run's parasitics gives run 024's figures to the
picosecond::

   clock_insertion: core_clk pins 8055 insertion max 3.364 ns (3.532 ns with the late derate) min 2.443 ns mean 2.882 ns skew 0.921 ns
   clock_insertion: core_clk latest pin u_combine.history_base[2]$_DFFE_PP_/CLK
   CLOCK INSERTION PASS

The project's other checks on the layout passed, and each bad input failed as it must::

   SCAN PASS: chain lengths 1043 1043 1042 1042 1042 1042 1042 1042
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   check_floorplan: PASS on build/flow/scan.odb
   RESET_DATA PASS

CI
--

``.ci/run`` from a fresh clone of ``3164f16`` with an empty build folder and an empty ``HOME``
passed every lane in 25.6 minutes (1,536 s, the mutants lane setting the time at 1,534 s),
with the sign-off command above and the project's checks running beside it.
At commit ``eb66bca``, whose bench also checks the first step of a restarted round, it passed
every lane in 26.4 minutes (1,583 s, mutants 1,580 s with the same four survivors), with the
sign-off command beside its first ten minutes.

Not run
-------

* The function group of the sign-off command (bench, coverage, mutants, gatesim) on this build.
  Run 024's sign-off ran them at commit ``59d30d6`` on the same RTL and bench, and CI ran the
  bench, coverage and mutants at ``3164f16``.
* The release run, the hand-off views and their read-back on this build. Release 1.2 stays run
  024's signed layout.
* No hashes of run 024's netlists or DEF were kept, so the layouts are compared by their
  figures, not byte for byte.
