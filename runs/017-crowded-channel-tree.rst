Run 017: the core_clk tree kept out of the crowded channel
==========================================================

Run 017 is the fourth attempt at the ``core_clk`` tree. It ran ``make cts``, ``make
clock-insertion`` and ``make groute`` at commit ``02d447a`` in ``build/flow``, on a copy of run
016's databases up to ``scan.odb`` with their input hashes, so no earlier stage was redone. With
four threads beside another flow, the tree stage took 333 s, repair 125 s and the routing stage
1,998 s. The unchanged tree step on this placement gives run 013's figures to the last digit
(3.298 ns, mean 2.963 ns), so the placement is the one that run 015 laid out. The tree is judged
at the global-route estimate, which run 009 found within 0.115 ns of the routed insertion.

Cause
-----

Run 015 put its 4.067 ns down to two level-3 nets whose Steiner routes cross a bank row. On run
013's tree neither does. ``clock_tree_101_out`` runs from (2,318, 1,125) to two level-4
inverters at (2,146, 1,500) and (2,153, 1,503), all in the central channel, and
``clock_tree_112_out`` runs from west of HIST to its top and bottom faces. A global route of
that tree stage's database with the routing stage's layer settings
(``scripts/timing_correlation.tcl``) shows the real cause. It gives
``clock_tree_101_out`` 1,822 um against 553 um straight, and the latest pin's path goes
through that net to the same gate copy as run 015's routed latest path::

   clock_insertion: core_clk pins 8054 insertion max 3.860 ns (4.053 ns with the late derate) min 2.610 ns mean 3.063 ns skew 1.250 ns
       clock_tree_101 sky130_fd_sc_hd__clkinv_8 2.144
       clock_tree_1010 sky130_fd_sc_hd__clkinv_8 2.778
       u_peak.u_clock_gate.u_cell_clock_cluster_264_1 sky130_fd_sc_hd__sdlclkp_4 3.859

The route guides of that session run the net round the peak-list logic. The level-2 node of
that quarter sits at (2,320, 1,120), in the middle of it, and its four level-3 inverters start
there. met3 and met4 are over 80% used in that region, and the tree nets may use only those two
layers. The other long detours (``clock_tree_10_out`` 669 um against 368 um, ``clock_tree_103_out``
1,042 um against 576 um) start from the same node.

Fix
---

The tree step now routes the placed design once before it builds the tree, with the routing
stage's layer settings and the clock sinks taken off. It marks the bins of four by four routing
tiles whose met3 and met4 use is over 80% of their capacity, and each connected region of at
least eight such bins is crowded. A level node that falls in a crowded region moves just
outside it, to the face that gives the shortest way from its parent node on to its farthest
child, counting the way round the region. Leaves, taps and clusters stay with their registers,
and the cell types on the tree are unchanged, as the specification's Clocking section now says.
From the tree stage's log::

   cts: crowded region x 1849 to 2539 um, y 1076 to 1573 um, 233 bins over 0.80 of met3 and met4
   cts: crowded region x 2870 to 3064 um, y 1325 to 1380 um, 11 bins over 0.80 of met3 and met4
   cts: 10 level nodes moved out of the crowded regions
   cts: 4         32 nets, longest   517 um (clock_tree_1011_out), load up to 0.161 pF (clock_tree_1121_out)
   cts: 5 delay stages, port registers 2.898 to 3.310 ns against a mean of 3.085 ns

The node of the quarter above moved to the east face of the first region, and its four level-3
inverters now sit at x 2,548 um. Every level other than level 4 prints as in run 013, and the
load check passes. No level net crosses a bank row.
``clock_tree_112_out`` and ``clock_tree_113_out`` go round HIST as before. The tree is drawn in
``017-clock-tree.png`` with the crowded regions in green.

Results
-------

The routing stage ended with no overflow after any of its routes::

   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   groute: the global route after antenna repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   u_spectral.u_transform.u_butterfly_b.u_multiply.rr_high[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   14.413   14.494   -0.081 (VIOLATED)

The clock figures at the global-route estimate of ``groute.odb`` come from
``scripts/clock_insertion.tcl`` and ``scripts/clock_ports.tcl`` on the SPEF that
``scripts/timing_correlation.tcl`` wrote with ``CORRELATION_PARASITICS=global_route``::

   clock_insertion: core_clk pins 8054 insertion max 3.697 ns (3.882 ns with the late derate) min 2.610 ns mean 2.974 ns skew 1.087 ns
       clock_tree_112 sky130_fd_sc_hd__clkinv_8 2.118
       clock_tree_1121 sky130_fd_sc_hd__clkinv_8 2.639
       u_combine.u_clock_gate.u_cell_clock_cluster_340_3 sky130_fd_sc_hd__sdlclkp_4 3.697
   clock_ports: ss, 118 port registers 2.705 to 3.540 ns, at most 0.565 ns from the mean (u_report.rpt_tdata[53]$_DFFE_PP_/CLK)

The first six rows below compare the two trees on the same placement and the same measure.
Run 013's tree was not taken through repair and routing again, so the routing stage's figures of
the old tree are run 015's, with its routed figures where its record has no estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 013's tree
     - Run 017's tree
   * - Insertion at the placement estimate, tree stage (ns)
     - 3.298
     - 3.293
   * - Earliest, mean, skew at the placement estimate (ns)
     - 2.663, 2.963, 0.635
     - 2.658, 2.938, 0.635
   * - Insertion at the global-route estimate, tree stage (ns)
     - 3.860
     - 3.688
   * - Earliest, mean, skew there (ns)
     - 2.610, 3.063, 1.250
     - 2.589, 2.970, 1.099
   * - Port register furthest from the mean there, ss (ns)
     - 0.465
     - 0.609
   * - ``clock_tree_101_out`` / ``clock_tree_112_out`` routed globally (um)
     - 1,822 / 1,152
     - 448 / 1,297
   * - Insertion, routing stage (ns)
     - 4.067 routed and extracted (run 015)
     - 3.697 at the global-route estimate
   * - Skew and mean, routing stage (ns)
     - 1.528, 3.064 routed (run 015)
     - 1.087, 2.974
   * - Port register furthest from the mean, routing stage (ns)
     - 0.516 at ss routed, 23 of 118 over 0.5 (run 015)
     - 0.565 at ss, 42 of 118 over 0.5; 0.355 at tt
   * - Setup and hold before the stage's repair (ns)
     - -1.335, -0.176 (run 015)
     - -1.359, -0.033
   * - Setup at the global-route estimate, end of the stage (ns)
     - -0.475, TNS -3.993 (run 015)
     - -0.081, TNS -0.147
   * - Hold at ff, end of the stage (ns)
     - passes (run 015)
     - +0.027
   * - Overflow, first route, after repair, after antenna repair
     - 0, 0, 0 (run 015)
     - 0, 0, 0

The tree stage's figures at the global-route estimate come from ``scripts/timing_correlation.tcl``
with ``CORRELATION_PARASITICS=global_route`` on each tree's ``cts.odb`` (run 013's tree built
by the unchanged step in a trial folder beside ``build/flow``), each followed by
``scripts/clock_insertion.tcl`` and ``scripts/clock_ports.tcl`` on its SPEF. The route guides
and the met3 and met4 use were read from a session by hand that repeated the same route with
``-guide_file``.

What failed or was not checked
------------------------------

The tree still misses the 3.5 ns limit at the global-route estimate, by 0.197 ns, and the port
registers miss the 0.5 ns window at ss. The latest path now runs round HIST. At the routing
stage's estimate ``clock_tree_112_out`` is routed 1,187 um against 808 um, ``clock_tree_1121_out``
952 um against 536 um and ``clock_tree_113_out`` 1,007 um against 623 um. Their level-4 inverters
sit on HIST's top and bottom faces, where the node on HIST was put by the nearest free face, and
the routes pass the crowded strip at its north-west corner. The level-1 run east,
``clock_tree_1_out``, still crosses the first region and is routed 1,421 um against 893 um. A
next tree would let the face choice on a macro count the crowded regions, and give the level-1
run a way round the region. The mean arrival fell by 0.09 ns while ``u_report.rpt_tdata[53]``,
behind the same part of the tree, stayed at 3.54 ns, so the port spread grew. All 42 port
registers over the window are late ones, between 3.47 and 3.54 ns against a mean of 2.97 ns. The
count comes from a copy of ``scripts/clock_ports.tcl`` with a counter added, not kept. The tree
step's own port window (0.35 ns at the placement estimate) passed.

The global route in ``scripts/timing_correlation.tcl``, a fresh route of the same ``groute.odb``
timed in ``func`` with the test controls held, reads setup on ``core_clk`` at -2.398 ns, against
the stage's -0.081 ns. Its worst path ends at ``u_sequencer.next_window[3]`` through
``_082832_`` (``nand2_2``) into 0.318 pF at 2.54 ns of slew. That net, ``_021075_``, joins two
cells 204 um apart inside the first crowded region, so that route gives it about 1.7 mm of
wire. Signal nets in the region are thus detoured too, and how far depends on the route. The
stage's own route of the same netlist was not kept, so its length there is not known. The clock
figures above come from the same fresh route.

Not run: detailed routing, extraction, the ECO stage and sign-off, so no figure here is routed.
The crowding limit, the bin size and the least region size were set once from this placement
and not varied. The global route adds about 3.5 minutes to the tree stage. The tt port figure
is timed with the ss wire RC, as in run 013.

Not adopted
-----------

The flow keeps run 013's tree. This one still misses the 3.5 ns limit at the global-route
estimate and puts more port registers outside the 0.5 ns window, and run 016, the layout that is
signed off next, was built with run 013's tree. The step described under "Fix" stays in commit
``02d447a`` for the next attempt, which the section above outlines.
