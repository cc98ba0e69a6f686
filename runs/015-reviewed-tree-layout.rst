Run 015: the layout with run 013's tree
=======================================

Run 015 continues run 012's stitched database (its floorplan, grid, placement and scan stages,
copied with their input hashes into ``build/flow_d``) with ``make gds`` at commit ``ea00159``
and later, so that the clock tree of run 013, without the double-width rule, is laid out and
routed. Every other fix made since run 008 is in it: the SRAM edges of run 010, the wire RC of
run 009, the SDC that bounds the scan ports, nets over 1 mm buffered in repair, the routing
stages that refuse any overflow, and the post-route ECO stage.

Tree and routing stage
----------------------

The tree stage passed the cell-list check and printed its level loads, all at or under the
0.23 pF bound::

   cts: trunk H-tree of 5 levels, 127 tree inverters, 239 taps, 483 clusters, 1160 clock gate copies, 607 ungated drivers
   cts: 5          64 nets, longest   726 um (clock_tree_00100_out), load up to 0.198 pF (clock_tree_00100_out)
   cts: branch     9 nets, longest   976 um (clock_branch_4_out), load up to 0.194 pF (clock_branch_4_out)
   cts: 5 delay stages, port registers 2.942 to 3.315 ns against a mean of 3.111 ns

After repair the placement estimate reads -0.005 ns of setup on ``core_clk``, on a butterfly
multiplier register. The first global route of the routing stage ended in 494 s with no
overflow on any layer, and its estimate read -1.335 ns of setup and -0.176 ns of hold before
the stage's repair. The repair took 1,067 s. The route after it (274 s) and the route after
the antenna repair both have no overflow, which the stage now checks::

   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   groute: the global route after antenna repair has no overflow (met1 0 met2 0 met3 0 met4 0)

The antenna repair on the global routes went from 22 nets to 11 in its rounds. At the
global-route estimate the stage ends with setup at -0.475 ns on ``core_clk`` at ss
(``u_peak.found_boundary[3][23]``, TNS -3.993 ns), which run 009 found to be within 0.04 ns of
the routed figure on run 008's layout, and hold passes at both corners (+0.270 ns on
``core_clk`` at ss). The repair at global route does not close setup, so the post-route ECO
stage has to.

Detailed routing took 4,153 s to 0 violations, and its three antenna rounds (1,755, 1,125 and
813 s) took the nets over the ratio from 64 to 6, 1 and 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 015
   * - Setup at the placement estimate, after repair
     - -0.059 ns
     - -0.005 ns
   * - Overflow after the first global route
     - 0
     - 0
   * - Setup and hold at the global-route estimate, before its repair
     - -1.248 ns, -0.208 ns
     - -1.335 ns, -0.176 ns
   * - Setup at the global-route estimate, end of the routing stage
     - not reached
     - -0.475 ns (TNS -3.993 ns)
   * - Overflow after repair and after antenna repair
     - not reached
     - 0 and 0

Sign-off of the routed database before the ECO
----------------------------------------------

To have sign-off figures for the new tree while the ECO stage was reworked, the detailed-routing
database was also taken to fill and GDS in ``build/flow_g`` with its ``eco.odb`` copied by hand
from ``droute.odb``, and ``signoff run`` was started on it by hand (``--out
build/signoff/full_g``, not recorded in ``runs/signoff.csv``). It is not a sign-off of the
block, because the flow's ECO stage did not run. Its results against run 008:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008
     - Run 015 before the ECO
   * - setup, func at ss
     - -0.509 ns, 9 endpoints, TNS -1.812 ns
     - -0.479 ns (``assign_state[0]`` to ``next_lag[0]``), 10 of 22,279 endpoints, TNS -1.173 ns
   * - hold, func and shift at ff
     - +0.066 ns
     - -0.019 ns, 3 endpoints (``u_report.orphan_count[1]`` into a scan input of ``queue_packet``)
   * - slew over 0.75 ns
     - 1,479 pins at ss, 103 at tt, 45 at ff
     - 262 pins at ss (worst 1.459 ns), 10 at tt, none at ff
   * - load
     - 3 pins at ss
     - none
   * - antenna
     - 1 net
     - passes
   * - constrained
     - fails on ``scan_in[7]``
     - passes (the row in the pending list is now stale)
   * - port skew at ss
     - 1.034 ns, 58 of 118 over 0.5 ns
     - 0.516 ns, 23 of 118 over (tt passes)
   * - core_clk insertion at ss (own check)
     - 3.844 ns, skew 1.741 ns
     - 4.067 ns, skew 1.528 ns, mean 3.064 ns

DRC, LVS, routing, grid, IR drop, power, crossings, equivalence, the netlist check and the
other groups passed, with bench, coverage and mutants open on the two listed bench findings as
before.

The tree misses its limit by more than run 008's did. The latest pin's path shows where::

   clock_tree_101/Y  (clkinv_8)  0.346 pF  slew 0.538 ns  wire delay 0.334 ns to clock_tree_1010/A (slew 0.852 ns)
   u_peak.u_clock_gate.u_cell_clock_cluster_264_1/GCLK  (sdlclkp_4)  0.381 ns

The level-3 net ``clock_tree_101_out`` is routed 1,543 um long from the central channel to its
two level-4 inverters at y = 1,500 um, against 682 um for the longest level-3 net in the
tree stage's estimate, and ``clock_tree_112_out`` is 1,371 um. Both cross a bank row in the
Steiner estimate, and the tree nets, held to met3 and met4, go round the SRAMs. The gate copy
at the end takes 0.38 ns, against 0.31 ns in the specification's estimate. A next tree would
put each level-4 inverter where its route from the level above stays in a channel, and judge
the tree at the global-route estimate, where the detours are seen.


ECO stage
---------

The stage first stopped in its detailed route on DRT-1010 again, as in run 014. Counting the
slanted steps in the database after each step of the stage showed the cause: none after
loading, after the incremental global route start, the repairs or the legalization, and
3,469 nets after ``extract_parasitics``. The extraction rewrites the routed wires in the
database, so the stage now extracts a copy in a session of its own
(``flow/eco_extract.tcl``) and reads the SPEF back. The next attempt routed without DRT-1010
but stopped on a pin without an access point::

   [ERROR DRT-1231] Pin u_sequencer.divide_dividend\[27\]$_DFFE_PN0P_/RESET_B does not have access point

Its reset net was taken off and routed again in the same session, and that route then kept
about 3,900 shorts on met1 to met4 through ten iterations (12,081, 6,651, 6,261, ..., 3,911).
It was stopped. The first pass over the unedited database in a fresh session found only 11
violations, so most of the first pass's violations come with the edits, and the same edited
database converged in a fresh session (below), so the shorts that stayed came with routing
again in the session of the failed call. The stage is now a driver that runs each step in a session of its own, and a route that stops is tried again in
a fresh session with the named nets unrouted. On run 015 the second attempt passed the reset
pin and reached 0 violations (8,185, 2,744, 2,368, ..., 0) in 1,963 s. The whole stage took
7,013 s over two rounds::

   eco: round 0 start: slew 262 load 0 setup -0.479 hold -0.019 antenna nets 0
   eco: 264 cells changed, 433 cells in their row that touch them (themselves included)
   eco: round 1 start: slew 63 load 0 setup 0.057 hold 0.024 antenna nets 0
   eco: 27 cells changed, 40 cells in their row that touch them (themselves included)
   eco: final: slew 54 load 0 setup 0.050 hold 0.024 antenna nets 0

The stage's extraction matched sign-off's on run 008's layout and on run 015's before the ECO
(262 slew pins, -0.479 ns and -0.019 ns in both), so the figures after it are expected to
hold at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure at the stage's extraction
     - Before the ECO
     - After round 0
     - After round 1
   * - setup, ss
     - -0.479 ns
     - +0.057 ns
     - +0.050 ns
   * - hold, ss and ff
     - -0.019 ns
     - +0.024 ns
     - +0.024 ns
   * - pins over the slew limit, ss
     - 262
     - 63
     - 54
   * - pins over their load, ss
     - 0
     - 0
     - 0
   * - nets over the antenna ratio
     - 0
     - 0 (7 repaired)
     - 0 (2 repaired)

The 54 slew pins that are left sit on a few nets that two rounds of ``repair_design`` did not
fix. The worst is the net of ``_099408_/Y`` at 1.32 ns: a ``nand2_1`` at (1989, 1446) drives
one gate 307 um away and the nine antenna diodes beside it, 0.083 pF in all. Next is
``u_peak.lag[7][0]`` at 1.04 ns, a ``sedfxbp_2`` driving four gates over 0.133 pF. Both are
sizing or buffering cases that the repair should take, and why it leaves them on the SPEF
parasitics was not found in this run.

The cell-list check passed on the stage's checkpoint and on the final one. The routed layout
after the ECO is in ``runs/015-routed.png`` (before fill, drawn by ``scripts/layout_png.py``
from the stage's database). The full sign-off of this layout, ``make signoff
FLOW_DIR=build/flow_d SIGNOFF_ARGS=--record`` from commit ``e093ef5``, and the release run
were started at 08:40. Both were stopped with their machine before they ended, and the
databases of this run were lost with it, so neither has a verdict (record of run 016).

Hand-off views
--------------

``make handoff FLOW_DIR=build/flow_d`` and ``make handoff-readback`` were run from commit
``e093ef5`` on the final layout after the ECO, beside the sign-off runs. The view check passed
17 views (``HANDOFF PASS``), with the SPEF of each corner extracted by its own rules::

   check_handoff: SPEF ss_100C_1v60 (max RC) 92259 nets, 897.6 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92259 nets, 822.4 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92259 nets, 732.3 pF

The flat read-back (final netlist, hand-off SPEF and the hand-off SDC of ``func``) gives the
same worst setup path as the ECO stage, and hold passes::

   readback: flat func ss_100C_1v60 setup: 0.050 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.next_lag[0]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 hold: 0.269 ns, u_report.queue_packet[0][109]$_DFFE_PP_/Q_N to u_combine.offer_power[30]$_DFF_P_/SCD
   readback: flat func ff_n40C_1v95 hold: 0.024 ns, u_confirm.byte_held[4]$_DFF_P_/Q to u_confirm.read_data[4]$_DFF_P_/SCD
   readback: model func ss_100C_1v60 setup: 1.384 ns, rpt_tready to u_acq/rpt_tready

The model's port figures rest on the typical-only SRAM views and ignore the SDC's derates, as in
run 011, so they are estimates.

Project checks on the final layout
----------------------------------

Run from commit ``e093ef5`` on the layout after the ECO, ahead of the recorded sign-off's own
run of them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain of ``final.v``
     - passes, 1,142 cycles, 810 output bits and 133,344 flop states without an error
   * - four-state check of ``final.v``
     - passes, no control output unknown 200 core cycles after reset
   * - floorplan and scan check
     - passes every item, utilization 44.38%, chains of 1,041 and 1,042 flops
   * - bad inputs of both
     - fail as they must (a turned bank on 5 items, a broken chain on 2)
   * - clock insertion at ss, sign-off's SPEF
     - fails: ``core_clk`` 4.051 ns (limit 3.5 ns), skew 1.519 ns; ``smp_clk`` 1.374 ns,
       ``reg_clk`` 1.468 ns
