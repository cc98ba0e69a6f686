Run 016: the whole flow from a clean build folder
=================================================

The machine that held run 015's databases was replaced, and with it every stage database under
``/var/cache``. The recorded sign-off of run 015's final layout and its release run had been
started at commit ``e093ef5`` and were stopped with the machine before they ended, so neither
left a verdict or a row in ``runs/signoff.csv``. What they had printed by then was lost with
their logs and is not used here.

Run 016 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh checkout of commit
``a25f69f`` with an empty build folder, started at 10:14 UTC on 2026-12-21. Commit ``b3936b5``
was merged into that checkout before the flow reached its ECO stage; it changes only
``flow/eco_repair.tcl`` (the driver sizing below) and the pending list. Every stage before the
ECO therefore runs the same scripts as run 015, whose earlier stages were stitched from run
012's databases, so run 016 also shows whether the flow rebuilds that layout from committed
files alone.

CI time
-------

``.ci/run`` was timed in a fresh clone of commit ``a25f69f`` with an empty build folder and an
empty ``HOME``, while run 016's synthesis and placement ran beside it on up to eight threads
(15 cores)::

   flow: synth took 106 s
   flow: floorplan took 9 s
   flow: pdn took 34 s
   flow: place took 372 s
   flow: scan took 38 s
   OPEN  bench        15 of 17 items passed, 826 s
   OPEN  coverage     1 of 2 items passed, 835 s
   OPEN  mutants      0 of 1 items passed, 840 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 246 s
   PASS  sdc          24 of 24 items passed, 247 s
   PASS  placement    2 of 2 items passed, 296 s
   real	18m16.873s
   CI rc=0 wall=1098 s

The three ``OPEN`` verdicts are the pending rows of the two bench findings, coverage and
mutants, and the make target passes on them as the pending list allows. The mutant lane stops
after its unmutated runs because ``test=registers`` fails, so the 18.3 minutes hold no mutant
simulation.

ECO change: sizing the drivers that repair_design leaves
--------------------------------------------------------

Run 015's ECO stage left 54 pins over the slew limit at ss after two rounds of
``repair_design`` on the extracted layout. Each ECO round now reads the violator report after
``repair_design`` (every report line that names a violation must parse, and the count must
equal the timer's), steps each such net's driver to the next size of its own cell that the cell
list allows, and puts a ``buf_8`` in front of all loads of a driver that has no larger size
(flops, SRAM outputs). Clock cells are left to the tree. On the CI placement of the timing
above, with the limit tightened to 0.5 ns, to have violators to work on, one pass took them
from 10,625 pins to 2,234 (2,019 drivers sized, 83 buffered). ``insert_buffer`` crashed while
naming its own buffer and stopped on the parasitics state (EST-0104) after a ``replace_cell``,
so the stage names both the buffer and its net and inserts the buffers first.

Stages
------

The flow ran on eight threads. Every stage's cell-list check passed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 42 30

   * - Stage
     - Time (s)
     - Run 016
     - Run 015 (run 012's stages before the tree)
   * - synthesis
     - 113
     - 75,319 cells
     - 75,319 cells
   * - floorplan, grid
     - 10, 27
     -
     -
   * - placement
     - 1,261
     - setup -1.327 ns, TNS -13.171 ns at the placement estimate
     - TNS -13.171 ns
   * - scan
     - 193
     - setup -1.405 ns, TNS -15.134 ns
     -
   * - tree
     - 101
     - 5 levels, 127 tree inverters, 239 taps, 483 clusters, 1,160 gate copies
     - the same tree (run 013)
   * - repair
     - 114
     -
     -
   * - global routing
     - 1,483
     - no overflow on any route, setup -0.475 ns and TNS -3.993 ns at the global-route
       estimate after repair
     - no overflow, -0.475 ns, TNS -3.993 ns

   * - detailed routing
     - 6,149
     - 0 violations after the first route (2,954 s) and three antenna rounds (1,316, 1,007 and
       840 s), each ending at 0
     - 0 violations (4,153 s, then 1,755, 1,125 and 813 s)

The placement and the global-route figures equal run 015's to the last digit, so the committed
scripts rebuild run 015's layout up to global routing from a clean build folder. The global
route took 334 s, the timing repair 801 s, the route after it 159 s and the antenna repair
146 s.

Detailed routing needed 6,149 s in all here against 7,846 s in run 015 (its first route went
46,824, 23,868, ..., 0). Run 015's pass counts were not kept, so whether the routes are the same
is not known, but the inputs are.

ECO stage
---------

The stage starts from the same figures as run 015's::

   eco: eco_extract.tcl took 101 s, exit 0
   eco: round 0 start: slew 262 load 0 setup -0.479 hold -0.019 antenna nets 0
   eco: round 0 slew pins after repair_design 78, 11 drivers sized up and 2 buffered, 50 pins left
   eco: 278 cells changed, 460 cells in their row that touch them (themselves included)
   eco: eco_repair.tcl took 281 s, exit 0
   eco: routed again: net19864
   eco: eco_route.tcl took 820 s, exit 3
   eco: attempt 0 of the route stopped, and the named nets are routed again
   eco: eco_route.tcl took 5455 s, exit 0

``repair_design`` left 78 pins here, and the sizing step took them to 50 by the stage's own
count on the extracted parasitics of the old nets, one size step a round. The first route
stopped on DRT-1231 at ``u_sequencer.divide_dividend[27]`` (``RESET_B``), as in run 015, and
the second converged in 22 passes (13,077, 6,091, ..., 2, 0) in 5,455 s, against 1,963 s and
8,185 violations at the first pass in run 015.

The round's routing then repaired 23 antenna nets (2,549 s) and 3 more (881 s). The extraction
of the routed round gives the second round's start, against run 015's::

   eco: round 1 start: slew 17 load 0 setup 0.232 hold 0.024 antenna nets 0
   eco: round 1 slew pins after repair_design 8, 0 drivers sized up and 0 buffered, 8 pins left
   eco: 13 cells changed, 22 cells in their row that touch them (themselves included)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the start of round 1 (stage's extraction)
     - Run 015
     - Run 016
   * - Slew pins over 0.75 ns (ss and ff)
     - 63
     - 17
   * - Setup at ss (ns)
     - +0.057
     - +0.232
   * - Hold at ff (ns)
     - +0.024
     - +0.024
   * - Antenna nets
     - 0
     - 0

The sizing step found nothing to size in round 1. The 17 pins at the round's start, read from
a copy of the round's database with its extracted parasitics, are on seven nets: the net of
``u_peak.lag[7][0]`` (a ``sedfxbp_2`` into four gates, 1.043 ns), four nets behind buffers that
``repair_design`` had put in (``wire24170`` to ``wire24173``, up to 1.013 ns), a data net driven
by the ``clkinv_4`` ``_065906_`` (0.774 ns), and the level-3 tree net into ``clock_tree_1010``
and ``clock_tree_1011`` (0.865 ns). The step passed over the first because it looked the net up
in the database by the timer's name, and the database keeps bus names with escaped brackets,
and over the ``clkinv_4`` because it skipped every cell named ``clk``. Commit ``ea0625e`` looks
nets and cells up through the timer and skips only nets of the clock network. On the same copy
it took the 17 pins to 4 in one pass (five drivers a size up, one ``buf_8`` after
``u_peak.lag[7][0]``). That version has not run in a whole ECO stage, so run 016 keeps the
stage of commit ``b3936b5``. The tree net is the tree's, and the flow does not repair it.

The second round's route and its two antenna checks took 1,598, 25 and 25 s, and the stage's
final extraction gives::

   eco: final: slew 8 load 0 setup 0.233 hold 0.024 antenna nets 0

The eight pins are the five on ``u_peak.lag[7][0]`` (1.06 ns), the two on the tree net into
``clock_tree_1010`` and ``clock_tree_1011`` (0.87 ns) and ``_065908_/A`` (0.77 ns), the nets
that the step passed over. The stage took 12,213 s in all, and then its cell-list check refused
the checkpoint::

   cell_list: build/flow/eco.odb: 158082 instances, 2664 on clock nets, 10 don't-use, 0 not allowed on a clock net
   cell_list: FAIL

The ten are ``buf_16``, which the project's list bars. The sizing step had taken ten
``buf_12`` (repair buffers such as ``wire17572`` and ``load_slew16661``) one size up, because
it read the timer's ``dont_use`` property, which holds only the Liberty attribute and not the
project's list. Make removed the checkpoint, so run 016 has no final layout, GDS or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the ECO stage (stage's extraction)
     - Run 015
     - Run 016
   * - Slew pins over 0.75 ns
     - 54
     - 8
   * - Load pins over their limit
     - 0
     - 0
   * - Setup at ss (ns)
     - +0.050
     - +0.233
   * - Hold at ff (ns)
     - +0.024
     - +0.024
   * - Antenna nets
     - 0
     - 0
   * - Cell-list check on the checkpoint
     - passes
     - fails, 10 ``buf_16``
   * - Stage time (s)
     - 7,013
     - 12,213

Commit ``f63240a`` takes the next size from the project's list. On the copy of the first routed
round it gives ``buf_8`` to ``buf_12`` and nothing for ``buf_12``, whose net then gets a buffer,
and still takes the 17 pins to 4. The ECO stage of that commit was started again on run 016's
detailed-routing database at 16:54. Its first repair took the slew pins further than the first
try did, by the stage's count before routing::

   eco: round 0 start: slew 262 load 0 setup -0.479 hold -0.019 antenna nets 0
   eco: round 0 slew pins after repair_design 78, 2 drivers sized up and 13 buffered, 10 pins left
   eco: 291 cells changed, 488 cells in their row that touch them (themselves included)

ECO stage of commit f63240a
---------------------------

The restarted stage ran to its end in 11,094 s on eight threads, with the flow of commit
``7780bd4`` (the same scripts as ``f63240a``). Its lines::

   eco: round 0 start: slew 262 load 0 setup -0.479 hold -0.019 antenna nets 0
   eco: round 0 slew pins after repair_design 78, 2 drivers sized up and 13 buffered, 10 pins left
   eco: routed again: net19864
   eco: eco_route.tcl took 747 s, exit 3
   eco: eco_route.tcl took 3745 s, exit 0
   eco: 19 antenna nets before repair
   eco: eco_route.tcl took 2064 s, exit 0
   eco: 3 antenna nets before repair
   eco: eco_route.tcl took 840 s, exit 0
   eco: round 1 start: slew 19 load 0 setup 0.203 hold 0.024 antenna nets 2
   eco: round 1 slew pins after repair_design 9, 0 drivers sized up and 1 buffered, 2 pins left
   eco: eco_route.tcl took 2044 s, exit 0
   eco: 3 antenna nets before repair
   eco: eco_route.tcl took 766 s, exit 0
   eco: 0 antenna nets before repair
   eco: final: slew 2 load 0 setup 0.197 hold 0.024 antenna nets 0
   cell_list: build/flow/eco.odb: 158069 instances, 2664 on clock nets, 0 don't-use, 0 not allowed on a clock net
   cell_list: PASS

The first route of round 0 stopped again on DRT-1231 (a pin without an access point, here on
``net19864``), as in both earlier tries, and the attempt after it took 62 minutes (91 in the
first try). Round 0 left 10 slew pins by the repair's own count before routing, and its
route and two antenna repairs (22 nets given diodes) brought that to 19 at round 1's
extraction. Round 1 took them to 2, and its own antenna repair left them there. The final stage (fill and the merged GDS) took 35 s, and its
cell-list check passes as well.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the ECO stage (stage's extraction)
     - Run 015
     - Run 016, ``b3936b5``
     - Run 016, ``f63240a``
   * - Slew pins over 0.75 ns
     - 54
     - 8
     - 2
   * - Load pins over their limit
     - 0
     - 0
     - 0
   * - Setup at ss (ns)
     - +0.050
     - +0.233
     - +0.197
   * - Hold at ff (ns)
     - +0.024
     - +0.024
     - +0.024
   * - Antenna nets
     - 0
     - 0
     - 0
   * - Cell-list check on the checkpoint
     - passes
     - fails, 10 ``buf_16``
     - passes
   * - Stage time (s)
     - 7,013
     - 12,213
     - 11,094

Hand-off views
--------------

``make handoff`` wrote the 17 views from the final layout while the sign-off run went on, and
the view check passed::

   check_handoff: SPEF ss_100C_1v60 (max RC) 92272 nets, 894.8 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92272 nets, 819.9 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92272 nets, 730.1 pF
   HANDOFF PASS: 17 views in build/flow/handoff

``make handoff-readback`` read them back in fresh OpenROAD sessions with the hand-off SDC of
``func``. The flat netlist with its SPEF gives the ECO stage's own figures at both corners::

   readback: flat func ss_100C_1v60 setup: 0.197 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.next_lag[0]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 setup from inputs: 0.617 ns, scan_in[7] to u_sample_fifo.storage[13][0]$_DFFE_PP_/SCD
   readback: flat func ss_100C_1v60 setup to outputs: 2.566 ns, u_report.rpt_tlast$_DFFE_PN0P_/Q to rpt_tlast
   readback: flat func ff_n40C_1v95 hold: 0.024 ns, u_confirm.byte_held[4]$_DFF_P_/Q to u_confirm.read_data[4]$_DFF_P_/SCD
   readback: flat func ff_n40C_1v95 hold from inputs: 0.082 ns, smp_data[5] to u_sample_fifo.sample_data[5]$_DFF_P_/D
   readback: flat func ff_n40C_1v95 hold to outputs: 0.126 ns, u_reg_port.u_core_ready_sync.stage2$_DFF_PN0_/Q_N to scan_out[7]

SRAM paths in these figures rest on the typical-only SRAM models, so they are estimates.

Sign-off
--------

The recorded sign-off ran on the final layout of commit ``7780bd4`` (the flow of ``f63240a``
with later changes to documents and the pending list only) and ended open, with every check
that failed on the pending list::

   OPEN  bench        15 of 17 items passed, 2159 s
   OPEN  coverage     1 of 2 items passed, 2262 s
   PASS  lvs          11 of 11 items passed, 2577 s
   OPEN  mutants      0 of 1 items passed, 2658 s
   PASS  antenna      1 of 1 items passed, 3486 s
   PASS  routing      6 of 6 items passed, 4555 s
   OPEN  electrical   17 of 19 items passed, 4566 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clock_tree_1011/A 0.8646 ns (at most 0.75), clock_tree_1010/A 0.864 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 4567 s
   PASS  ir           2 of 2 items passed, 4651 s
   PASS  drc          3 of 3 items passed, 4664 s
   PASS  constrained  19 of 19 items passed, 4848 s
   OPEN  clocks       21 of 22 items passed, 4848 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.51671 ns (at most 0.5), u_report.rpt_tdata[8]$_DFFE_PP_/CLK at 3.57, mean 3.054; 23 of 118 port registers over
   OPEN  gatesim      20 of 24 items passed, 7006 s
   figures: bench_step_cycles=11701 synth_cells=75309 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.8863e+05 wire_length_um=4.6873e+06 power_mw=184.69 period_ns=12.218 setup_slack_ns=0.19697 hold_slack_ns=0.024043 timed_endpoints=46394 exceptions=16 excepted_endpoints=312 max_delays_ns=12.218
   SIGNOFF OPEN dracaena_acq (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.197 ns at ss) and hold (+0.024 ns at ff) pass in both modes at every corner, and
they equal the ECO stage's own extraction to the picosecond. The two slew pins left are the
two inputs of the level-3 tree net that the global router takes round the peak-list logic
(C1). Every data net is within the limit, and no pin is over its load. Bench, coverage,
mutants and gate-level simulation fail on the two findings of the RTL of this commit, which
commits ``51a002e`` and ``1e7c06b`` have since fixed, so the next layout must take them up.
The figures went into ``runs/signoff.csv``.

The project's own checks on the final layout followed in the same make run::

   SCAN PASS: chain lengths 1042 1042 1042 1042 1042 1042 1041 1041
   clock_insertion: core_clk pins 8054 insertion max 4.040 ns (4.242 ns with the late derate) min 2.533 ns mean 3.053 ns skew 1.506 ns
   clock_insertion: core_clk latest pin u_peak.power[3][31]$_DFFE_PP_/CLK
   CLOCK INSERTION FAIL
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   check_floorplan: PASS on build/flow/scan.odb

The routed layout after the ECO, before fill, is ``runs/016-routed.png``, drawn by
``scripts/layout_png.py`` from a DEF of the ECO checkpoint.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off at ss and ff
     - Run 015, routed before the ECO
     - Run 016, final layout
   * - Setup (ns)
     - -0.479
     - +0.197
   * - Hold (ns)
     - -0.019
     - +0.024
   * - Slew pins over 0.75 ns at ss
     - 262
     - 2 (tree net)
   * - Port skew at ss (ns)
     - 0.516
     - 0.517
   * - core_clk insertion at ss (ns)
     - 4.067
     - 4.040
   * - DRC, LVS, antenna
     - pass
     - pass

Release run
-----------

``signoff run signoff/dracaena_acq.toml -D flow=build/flow -j 4 --release --out
build/signoff/release`` ran on the same final layout beside the recorded sign-off, started at
20:37 and ended after 12,609 s. Under the release bars a pending item is a failure, and the run
fails on exactly the six checks that the recorded run left open::

   FAIL  bench        15 of 17 items passed, 4112 s
   FAIL  electrical   17 of 19 items passed, 6041 s
   FAIL  clocks       21 of 22 items passed, 6691 s
   FAIL  gatesim      20 of 24 items passed, 12609 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dracaena_acq (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its figures equal the recorded run's in ``runs/signoff.csv`` (the record check, 16 of 16). So
release 1.0 is the layout of commit ``7780bd4`` and is not signed off.

Not run in this record: any gate-level run of the fixed RTL, which needs a new layout.
