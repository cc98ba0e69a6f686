Run 019: routability-driven placement of the fixed RTL
======================================================

Run 018 showed that the fixed RTL's placement leaves a region of the peak-list logic in the
central channel (about x 2,210 to 2,300 um, y 1,130 to 1,200 um) with more nets than tracks:
the first global route overflowed there (33), the antenna diodes pushed the route after repair
back over (12), and a whole new route with the diodes in was worse (19). The same nets made the
worst setup path of run 018 (-1.176 ns at the global-route estimate) and, in runs 015 and 016,
the detours of the level-3 tree nets. The cells there are not dense by area, so the
placement's density target does not see the problem; the placer's own routing estimate does.

Commit ``abe6ed1`` places routability-driven as well as timing-driven
(``global_placement -routability_driven``, with the placer's default RUDY estimate and no
other setting changed). Run 019 is ``make groute`` in a build folder of its own that holds run
018's synthesis, floorplan and power grid (the same inputs, reused by content hash), first
without the new route after the antenna repair (commit ``1621bc8`` reverts it) and then, at
commit ``bbce2b6``, with it.

Placement and tree
------------------

The placer ran ten routability iterations, each inflating the cells of the crowded bins (by
1.75% of the cell area in the first, 0.2% in the last) and going back to its snapshot; its
weighted congestion estimate fell from 1.146 to 1.099. Global placement took 1,644 s, against
1,206 s in run 018, and its repair 315 s against 188 s.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 018
     - Run 019
   * - Setup after placement (ns)
     - -1.762, TNS -28.457
     - -1.297, TNS -17.996
   * - Setup after scan stitching (ns)
     -
     - -1.333, TNS -19.239
   * - Tree: branch load, largest (pF)
     - 0.211 (two-tap limit)
     - 0.226 (``clock_branch_1_out``, 1,040 um)
   * - Tree: taps, clusters
     - 258, 506
     - 239, 490
   * - Port registers at the placement estimate (ns)
     - 2.946 to 3.281 against a mean of 3.117
     - 2.950 to 3.315 against a mean of 3.118
   * - Hold buffers after the tree
     - 104 for 72 endpoints
     - 100 for 69 endpoints
   * - Scan: the ``reg_clk`` segment's end
     - ``u_reg_port.u_core_ready_sync.stage2``
     - ``u_reg_port.u_core_ready_sync.stage2``, the register that the crossing entry names

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Run 018
     - Run 019, first attempt
   * - First global route
     - 33 overflows, 1,131 s
     - 0 overflows, 304 s
   * - Timing repair on it
     - 1,822 s
     - 211 s
   * - Route after repair
     - 0 overflows, 542 s
     - 0 overflows, 189 s
   * - Antenna repair (violations at its first and last iteration)
     - 1,316 to 8, one net left, 347 s
     - 1,206 to 4, none left, 260 s
   * - Map after the antenna repair
     - 12 overflows (met1 2, met2 4, met3 5, met4 1)
     - 14 overflows (met1 9, met2 3, met3 2), the router reporting none
   * - Setup at the global-route estimate (ns)
     - -1.176, TNS -2.513
     - -0.186, TNS -0.411
   * - Recovery at the global-route estimate (ns)
     - -0.203
     - +0.275

The worst setup path of the first attempt ends at ``u_sequencer.next_bin[3]`` (-0.186 ns), and
every other group passes at both corners. With the placement spread, both routes before the
antenna repair are clean and the stage's steps take a fifth of run 018's time, but the
incremental reroute of the antenna repair again leaves the map over by 14, and the stage
refused detailed routing::

   Error: groute.tcl, 93 groute: the global route after antenna repair has 14 overflows by the congestion map (met1 9 met2 3 met3 2 met4 0) and the global router reports no congestion, and detailed routing needs none.

The global router writes no congestion report for the repair's incremental reroute, so the
tiles of these 14 are not known.

Second attempt: a new route after the antenna repair
----------------------------------------------------

On this placement the cheapest remedy of run 018 was tried again (commit ``bbce2b6``): where
the map shows overflow after the antenna repair, the whole design is routed again with the
diodes kept. Every step before it repeated the first attempt's figures (the route after
repair 657,704 of usage, the 14 overflows after the antenna repair), and the new route is
clean::

   groute: the antenna repair left 14 overflows (met1 9 met2 3 met3 2 met4 0), so the design is routed again
   Total          3119488        659172           21.13%             0 /  0 /  0
   flow: global_route_after_antenna_repair took 267 s
   groute: the global route after antenna repair has no overflow (met1 0 met2 0 met3 0 met4 0)

The checkpoint was written, and the stage took about 22 minutes in all, against 54 minutes for
run 018's first attempt up to its refusal. The price is that the new routes no longer match the diodes: 415 nets (539 pins) are
over the antenna ratio on the new route, which detailed routing's three repair rounds and the
ECO stage take on. Setup at the global-route estimate moved to -0.551 ns (TNS -0.617 ns)::

   rpt_tdata[36] (output)                  9.512   10.063   -0.551 (VIOLATED)

That path is electrical, not logic: the port register ``u_report.rpt_tdata[36]`` (a
``sedfxbp_1``, clocked at 3.693 ns, a late port register) drives 0.369 pF through the new route
to its output buffer, at a slew of 5.1 ns and 4.2 ns from clock to Q. That is a slew and load
miss of the kind that the ECO stage's ``repair_design`` and driver sizing take. The next worst
paths are in the transform's multipliers at -0.031 ns and better. Hold passes at both corners
(+0.082 ns at ff).

Clock insertion at the global-route estimate
--------------------------------------------

``scripts/clock_insertion.tcl`` was run once on the routing checkpoint with a wrapper (kept out
of the repository) that routes the design globally with the routing stage's layer settings and
takes the global-route parasitics in place of the placement estimate. It is a probe, not the
check, which judges the routed layout with sign-off's parasitics::

   clock_insertion: core_clk pins 8054 insertion max 3.583 ns (3.762 ns with the late derate) min 2.632 ns mean 2.999 ns skew 0.951 ns
   clock_insertion: core_clk latest pin u_combine.offer_power[28]$_DFF_P_/CLK
   clock_insertion: smp_clk pins 178 insertion max 1.506 ns (1.581 ns with the late derate) min 1.391 ns mean 1.443 ns skew 0.115 ns
   clock_insertion: reg_clk pins 125 insertion max 1.731 ns (1.817 ns with the late derate) min 1.673 ns mean 1.701 ns skew 0.058 ns

Run 013's tree on the run 015 placement gave 3.860 ns at this estimate and 4.067 ns routed, and
run 017's tree 3.697 ns. With the peak-list logic spread, the latest path no longer runs round
it: it ends behind the combine group's gate copy (0.35 ns of the 3.583), and its largest
stage is the level-4 inverter ``clock_tree_1121`` (0.53 ns). The limit of 3.5 ns is still missed at the estimate, by 0.08 ns, and routing and
extraction added about 0.2 ns in run 015.

Run 019 continues as ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the same build folder
from this checkpoint, started at 05:14 UTC on 2026-12-22 with detailed routing.

Detailed routing
----------------

The detailed-routing stage of ``make signoff`` ended at 07:40 UTC with its checkpoint written
and its cell-list check passing. The first route converged to 0 violations in 3,917 s (43,716,
21,470, 19,975, ..., 0), against 2,954 s in run 016. The 415 antenna nets of the new global
route came out of it as 368, and the three repair rounds took them to 40, 8 and 2 in 2,278,
1,583 and 956 s, each round's route ending at 0 violations (run 016: 64 nets, to 0, in 3,163 s).
The two nets left go to the ECO stage, whose antenna repair takes them. The stage took about
2.4 hours against 1.7 in run 016; the price of the new route after the antenna repair is these
extra rounds.

The ECO stage started at once and was stopped with the session; run 019's stages up to
detailed routing are saved in its build folder, and the same make command resumes from there.

ECO stage, round 0
------------------

The same ``make signoff SIGNOFF_ARGS=--record THREADS=8`` was started again at 08:30 UTC on
2026-12-22 and began the ECO stage anew from the routing checkpoint. The extraction of the
routed layout gave (the stage's own lines)::

   eco: round 0 start: slew 142 load 1 setup 0.181 hold 0.063 antenna nets 2
   eco: round 0 slew pins after repair_design 25, 1 drivers sized up and 3 buffered, 20 pins left
   eco: 133 cells changed, 219 cells in their row that touch them (themselves included)
   eco: round 0 546 nets touched, slanted wires on 0 nets before the incremental global route and 0 after (both expected 0)
   eco: eco_route.tcl took 11263 s, exit 0

So the routed layout meets setup at ss (+0.181 ns) and hold at ff (+0.063 ns) before any ECO
edit, against -0.551 ns of setup at the global-route estimate: the estimate's worst path, the
port register ``u_report.rpt_tdata[36]`` at 5.1 ns of slew, is not slow once routed, and the
estimate was pessimistic by 0.73 ns on this layout (run 016: optimistic, -0.475 ns estimated
against -0.479 ns routed). ``repair_design`` took the slew misses from 142 pins to 25, and the
stage's own sizing and buffering to 20; no setup or hold repair was needed.

The detailed route of the 546 touched nets took 11,263 s (2 h 58 min), against 3,745 s for
1,070 nets in run 016. Its first pass left 9,583 violations, and the passes from the ninth to
the twentieth (780 down to 82 violations) ran on one thread: each reports a CPU time equal to
its elapsed time (the ninth 14 min 56 s of CPU in 14 min 57 s), where the first passes used
four to five threads' worth. The violations had gathered in a few regions, and the router
gives each region to one worker. Why the first pass leaves so many for so few nets has not
been found; it is listed as a weakness, since it sets the time of every ECO round.

The round's two antenna routes then took 7 nets (4,088 s) and 1 net (754 s), so round 0 took
4.5 hours in all. The second round started from its extraction with::

   eco: round 1 start: slew 33 load 1 setup 0.162 hold 0.063 antenna nets 0
   eco: round 1 slew pins after repair_design 16, 1 drivers sized up and 0 buffered, 0 pins left
   eco: 22 cells changed, 34 cells in their row that touch them (themselves included)
   eco: round 1 55 nets touched, slanted wires on 0 nets before the incremental global route and 0 after (both expected 0)

Its detailed route was running when the session ended; the pin over its load limit is not
named in the stage's lines and has not been looked up. The cells that round 0 changed are
spread over the channel, with most of them (sized cells) in x 2,100 to 2,400 um, y 1,200 to
1,400 um, the crowded peak-list logic; the router's one-thread passes were probably there,
which has not been confirmed.

The ECO stage is one step of the flow, and a stopped session used to lose all of it. Commit
``cdcccf5`` keeps each routed round with a stamp of the content it rests on, and a rerun takes
up the last round whose stamp matches. The running stage had started before that commit, so
its round-0 result was saved from the running stage, right after its last route, by a shell
script of the session with the stamp that the new driver computes from the same files (checked
against the driver's own computation); round 1's is saved the same way if the route ends.

Clock insertion on the routed layout
------------------------------------

``scripts/clock_insertion.tcl`` was run on the detailed-routing checkpoint with the ECO
stage's own slow-corner extraction of it (a probe; the check itself runs on the final layout
with sign-off's parasitics). The same probe on run 016's ECO database with that stage's last
extraction gives 4.040 ns, the figure that the check gave there with sign-off's parasitics, so
the two extractions agree on this figure::

   clock_insertion: core_clk pins 8054 insertion max 3.506 ns (3.682 ns with the late derate) min 2.540 ns mean 2.929 ns skew 0.966 ns
   clock_insertion: core_clk latest pin u_combine.offer_power[24]$_DFF_P_/CLK
       clock_root sky130_fd_sc_hd__clkinv_8 0.527
       clock_tree_1 sky130_fd_sc_hd__clkinv_8 1.067
       clock_tree_11 sky130_fd_sc_hd__clkinv_8 1.531
       clock_tree_112 sky130_fd_sc_hd__clkinv_8 1.969
       clock_tree_1121 sky130_fd_sc_hd__clkinv_8 2.493
       clock_tree_11210 sky130_fd_sc_hd__clkinv_8 2.760
       clock_tap_219 sky130_fd_sc_hd__clkinv_8 2.986
       clock_cluster_348 sky130_fd_sc_hd__clkinv_8 3.161
       u_combine.u_clock_gate.u_cell_clock_cluster_348_4 sky130_fd_sc_hd__sdlclkp_4 3.506
   clock_insertion: core_clk insertion delay 3.506 ns is over the limit of 3.500 ns
   clock_insertion: smp_clk pins 178 insertion max 1.397 ns
   clock_insertion: reg_clk pins 125 insertion max 1.518 ns

The routed tree misses 3.5 ns by 6 ps (4.040 ns in run 016, 3.583 ns at run 019's global-route
estimate). The latest pins sit behind clock gate copies, whose ``sdlclkp_4`` adds 0.345 ns
after the cluster inverter, where an ungated register's ``clkbuf_8`` adds about 0.2 ns (Liberty at ss); the
gate copy already drives only three registers (0.015 pF), and a smaller gate is slower at that
load (Liberty at ss: about 0.33 ns for ``sdlclkp_2``). The slowest stages drive the longest nets:
``clock_tree_1`` drives 0.28 pF routed (0.52 ns of slew) and ``clock_tree_112`` 0.25 pF (0.46 ns),
both over the 0.23 pF that the tree stage allows a tree net at the placement estimate. The ECO
leaves tree nets alone, so the final figure is expected within a few picoseconds of this one;
the check on the final layout decides it.
