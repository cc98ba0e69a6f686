Run 023: the mended register port and clears, laid out and signed again
=======================================================================

Three faults of the frozen RTL needed an RTL change (review items F1 to F3). The register side
of the handshake took the core-reset copy from reset_sync as data in 35 ``reg_clk`` flops, so a
``core_rst_n`` fall in the setup window of an edge could acknowledge an access and request it
again, or load ``reg_rdata`` in part. START cleared the candidate list and the confirm results
about 36 core cycles late, and a restart after a sample gap cleared them at the gap instead of
at the first step of the new round. Commit ``2e9cb1a`` mends all three, and this run lays the
mended RTL out from an empty build folder and signs it.

The mend
--------

``acq_reg_port`` takes the held-off state one ``reg_clk`` flop after ``u_core_ready_sync`` and
gives the acknowledge toggle one flop more after its synchronizer, so the handshake flops decide
from state that changes only at ``reg_clk`` edges. The core half takes the register file's
``access_ready`` through one flop as well, since that flag also falls between edges when the
core reset asserts. ``acq_sequencer`` raises ``peak_clear`` and ``confirm_clear`` in the START
cycle and at the end of a continuous round, and no longer in every setup, so a restart leaves
them to the existing clear at the first step of the new round.

A register side that decides from flops cannot see a fall between two edges before the next
edge, so ``reg_ack`` can still rise at the first ``reg_clk`` edge after ``core_rst_n`` falls,
for an access the core performed before the reset. The interface document's Resets tables now
say so, and the testbench's register monitor and core-reset sweep follow them. Under the old
rule the registers run failed at 2 of 24 sweep points on ``2e9cb1a``::

   BENCH FAIL: reg_ack rose during the core reset (at 112917.100 ns)
   BENCH FAIL: DOPPLER_BASE reads 00000000 after core_rst_n fell 178.1 ns into its write of 5a5a000d (not yet acknowledged), expected 5a5a000d (at 113317.100 ns)
   core-domain resets over 356.2 ns of a write: 10 of 24 writes acknowledged before the reset, 12 performed after it, 2 undone

The sweep has nine more points, which drop the reset in the three ``reg_clk`` cycles before a
write's own acknowledge at three ``core_clk`` phases. A port patched to acknowledge one edge
later fails the registers run at all 54 periods tried from 12.00 to 12.50 ns, 12.218 ns
included, and the mended port passes at all of them.

Checks that fail on the released RTL
------------------------------------

``make reset-data`` (``scripts/reset_data_check.py``) elaborates the RTL with Yosys, finds the
flops that hold a reset state (an asynchronous reset and nothing but constants or such flops at
the input) and fails any flop of the same clock that takes one as data without a synchronizer
stage and is not cleared by the same reset. On the released RTL (``1e45d0c``) it reports 38::

   reset_data: 8373 flop bits, 11 reset-state flop bits, 39 same-clock uses, 38 not through a synchronizer
   reset_data: FAULT	access_ready	access_valid
   reset_data: FAULT	u_reg_port.u_core_ready_sync.stage2	reg_ack
   reset_data: FAULT	u_reg_port.u_core_ready_sync.stage2	reg_rdata[0]
   ...
   reset_data: FAULT	access_ready	u_reg_port.acknowledge_toggle
   reset_data: FAULT	access_ready	u_reg_port.issued
   reset_data: FAULT	u_reg_port.u_core_ready_sync.stage2	u_reg_port.request_toggle
   reset_data: FAULT	u_reg_port.u_core_ready_sync.stage2	u_reg_port.waiting
   RESET_DATA FAIL

that is the 35 ``reg_clk`` flops and three of the core half. On the mended RTL the two uses
left are the new synchronizer stages, and it passes. Its bad input
(``tests/reset_data/bad.sv``) fails with both kinds of use. The sign-off crossings check cannot
show this fault: its entry for ``core_rst_n`` already names only the synchronizers' own flops,
and a same-clock use behind a reset synchronizer is a reset-domain crossing, which the command
does not judge. It passed on the released layout and passes here.

The new bench cases fail on the released RTL with these lines (the confirm run then fails 46
follow-on model reads as well)::

   CAND_POWER 0 reads 0x0000e45a in access 1 after START after the dwell case, expected 0x00000000
   STATUS reads 0x00000105 in access 1 after START after the neighbours case, expected 0x00000005
   CAND_POS 0 reads 0x8600008c in access 1 after START after the restart case, expected 0x00000000
   gap between steps: STATUS reads 0x00000005 1000 cycles after the gap, expected BUSY in phase 1 and at least the 16 candidates from before it
   gap in the last clean pass of bin 1: STATUS reads 0x00000005 1000 cycles after the gap, expected BUSY in phase 1 and at least the 16 candidates from before it
   STATUS reads 0x00000005 1000 cycles after a gap in the confirm dwell, expected 0x00000105
   CONFIRM 13 after a gap in the confirm dwell: register 0x4d reads 0x00000000, expected 0x8e00017e
   step 400, running at the gap, carries result valid 0 candidate 0 rotation 0 magnitude 0, expected candidate 13 with rotation 14 and magnitude 382

and every run passes on the mended RTL (bench 17 of 17 items, the runs 95 s in all).

The layout
----------

``make gds THREADS=12`` started from an empty build folder (a link to
``/var/cache/dracaena-r023``) at commit ``2e9cb1a``. The tree stage stopped::

   cts: 5          64 nets, longest   632 um (clock_tree_00100_out), load up to 0.246 pF (clock_tree_00111_out)
   Error: cts.tcl, 792 cts: clock_tree_00111_out carries 0.246 pF, over 0.23 pF

The mended netlist has 25 cells more than the released one (75,301 after synthesis by the size check), and placement spread the clusters
of the leaf under ``clock_tree_00111`` so that grouping them in fours over 200 um gave five taps,
one of them about 600 um from the leaf node. Two ways of grouping were tried in a session that
ran the tree stage on the same scan checkpoint:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grouping of a leaf with more than four 200 um groups
     - Taps
     - Level-5 load (pF)
     - Longest tap net (um)
   * - as before (stage stops)
     - 259
     - 0.246
     - 282
   * - four parts by count
     - 255
     - 0.215
     - 321 (reach 300)
   * - groups over 250 to 400 um until four are left
     - 255
     - 0.224
     - 277

The third went in at commit ``4f145b2``; it leaves every leaf that already had four groups or
fewer as it was. The stages from the tree on were then built from the same build folder (the
earlier stages' inputs were unchanged), on 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - about 1,300
     - placement WNS -0.951 ns, after scan stitching -1.006 ns; 8 chains of 1,042 and 1,043 flops
   * - tree, repair
     - 78, 77
     - port registers 2.917 to 3.430 ns at the placement estimate against a mean of 3.117 ns
   * - global routing
     - 1,706
     - no overflow on either route; setup 0.000 ns at the estimate, 18 slew pins left
   * - detailed routing
     - 2,467
     - antenna nets 346, 36, 6 and 2 over the rounds, 0 violations
   * - ECO
     - 868
     - routed setup +0.079 ns and hold +0.057 ns before it, +0.076 and +0.059 ns after, 0 slew pins
   * - fill and GDS
     - 17
     - cell-list check PASS at every checkpoint

The routing stage ran beside the bench, coverage and mutant checks of the merged testbench,
which is why it took longer than run 022's 696 s.

.. image:: 023-routed.png

The routed layout after the ECO, before fill (``scripts/layout_png.py`` on a DEF written from the
ECO database): cell and macro outlines with the met3 signal wires in blue.

.. image:: 023-clock-tree.png

The ``core_clk`` tree of the tree stage (``scripts/clock_tree_dump.tcl`` on ``cts.odb``, drawn by
``scripts/clock_tree_png.py``).

Sign-off
--------

The stages' inputs at commit ``4099ab6`` (the merged testbench) are those above, so ``make signoff
SIGNOFF_ARGS=--record THREADS=12`` there ran the sign-off command and the project's own checks
on this layout without rebuilding anything. It took 56 minutes, the gate-level runs 3,018 s::

   FAIL  clocks       21 of 22 items passed, 1562 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.73154 ns (at most 0.5), u_report.rpt_tdata[2]$_DFFE_PP_/CLK at 3.6, mean 2.868; 64 of 118 port registers over
   SIGNOFF FAIL dracaena_acq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_step_cycles=11701 synth_cells=75301 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.9458e+05 wire_length_um=4.705e+06 power_mw=184.88 period_ns=12.218 setup_slack_ns=0.076287 hold_slack_ns=0.058583 timed_endpoints=46425 exceptions=16 excepted_endpoints=295 max_delays_ns=12.218

Every other check passed: setup +0.076 ns at ss (``u_peak.valid[15]`` to
``u_sequencer.start_count[21]``), hold +0.059 ns at ff in ``shift`` and +0.089 ns in ``func``,
electrical, crossings (11 of 11), equiv and rtl, the bench, coverage (98.22% of lines, 97.24% of
branches), mutants (29 of 30 and 17 of 20, the same survivors 0, 104, 109 and 111), the
gate-level runs (24 of 24), DRC, LVS, antennas, routing and IR drop (0.541%). Port skew passes at
tt (0.421 ns) and ff (0.282 ns). ``--record`` wrote these figures to ``runs/signoff.csv``.

Of the project's own checks the scan shift (814 output bits and 133,408 flop states without an
error), the four-state check, the floorplan and scan check, the cell-list check and
``make reset-data`` pass, each bad input failing as it must. The clock insertion check fails::

   clock_insertion: core_clk pins 8055 insertion max 3.670 ns (3.854 ns with the late derate) min 2.452 ns mean 2.868 ns skew 1.219 ns
   clock_insertion: core_clk latest pin u_combine.history_base[2]$_DFFE_PP_/CLK
   clock_insertion: core_clk insertion delay 3.670 ns is over the limit of 3.500 ns

With the two rows in ``signoff/pending``, ``signoff run --only clocks`` on the same layout reads
the port skew as open (``OPEN  clocks  21 of 22 items passed``), so a full run would end SIGNOFF
OPEN. That full run was not made.

Both misses come from one net
-----------------------------

The 64 ``rpt_tdata`` registers at the east edge arrive at 3.635 to 3.780 ns in a session with
the sign-off SPEF and the SDC's derates, against a mean of 3.012 ns over all 8,055 ``core_clk``
pins. Their clock runs through ``clock_tree_11``, ``clock_tree_112`` (level 3, west of HIST at
x 2,998 um), ``clock_tree_1121`` (level 4, on HIST's north face), ``clock_branch_0`` and a tap.
``clock_tree_112`` drives 0.346 pF at a slew of 0.579 ns, where the tree stage estimated at most
0.168 pF for a level-3 net, and its output net carries 0.302 pF of wire in the SPEF (0.149 pF in
run 021). The DEF shows why: the branch to ``clock_tree_1120`` below HIST goes straight down a
met4 track 30 um from HIST's west face, but the branch to ``clock_tree_1121`` goes 247 um west on
met3, 500 um north on met4 to y = 1,630 um, 431 um east and 252 um back down, about 1,430 um
where about 460 um would do. Its global-route guide takes the same way, so the global router
found the met4 column beside HIST's north-west corner and the met3 rows north of it full for a
net with the spacing rule. The tree stage balances the port registers at the placement estimate,
which cannot see this. The latest pin of the insertion check, ``u_combine.history_base[2]``, sits
behind the same branch.

An incremental global route of that one net in a copy of the ECO database was tried as a quick
repair, but the router kept the old guides, and with them cleared it gave the net no route at
all, so the probe ended there. The routing stage's congestion map
(``scripts/congestion_map.tcl`` on ``groute.odb``) shows where the direct way is shut. In the
50 um west of HIST, met4 has 0 to 2 free tracks per 6.9 um tile from y = 1,325 to 1,410 um, at
the macro's north-west corner, against 2 to 5 further south where the branch to
``clock_tree_1120`` found its track, and met3 has 0 to 2 free tracks per tile over most of the
rows from y = 1,385 to 1,555 um between x = 2,740 and 3,000 um. A net with the spacing rule needs
a free track on each side as well, so the router took the first met4 column with room (x =
2,752 um) and the first open met3 rows (y = 1,630 um). A probe that repeated only the routing stage's first global route on ``repair.odb`` kept the
net's guides within x = 2,995 to 3,208 um and y = 883 to 1,456 um, with or without the spacing
rule on it and on ``clock_tree_1121_out``. So the first route takes the way up HIST's west face,
and the detour came with a later route of the stage (after its repair, after the antenna
diodes, or the last route), when the corner had filled. No fix has been laid out. Ways to look
at next, to be judged at global route: keeping the tree nets' guides from the first route, a
tree node for HIST's east quadrant that does not send a level-3 net round the macro's north-west
corner, room kept for the tree nets at that corner, or a port balance that counts the tree nets'
routed length round the macros.

Not run or not shown
--------------------

* The release run, the hand-off views and their read-back were not made for this layout, which
  is not signed off.
* CI (``.ci/run``) was not timed for this commit. The bench lane builds and runs the same twelve
  runs, now 95 to 98 s in all against 78 to 82 s.
* The bench does not observe the restart clearing the newest result of beat 1 at the new round's
  first step, because the confirm run stops the search before that step.
* The confirm run's gap drops the model comparison of candidates 14 and 15's results and of
  candidate 15's last-period step, where the code drift is largest.
* The START check that reads CONFIRM first cannot fail on the released RTL, because the gap
  before it has already cleared the results, and the "only its own offers" check of the second
  restart passes on the released RTL.
* By reasoning and not tested: the core half's acknowledge toggle takes ``access_done`` from the
  register file, which also falls between edges when the core reset asserts. Either outcome is
  handled (an acknowledge that arrives while the core is held off requests the access again),
  but the toggle flop can go metastable there. ``make reset-data`` does not count it, because
  ``access_done`` is not a reset-state flop.
