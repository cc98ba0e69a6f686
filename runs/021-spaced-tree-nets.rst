Run 021: a spacing rule on the upper clock tree nets
====================================================

Run 020 ended with one miss: the project's clock insertion check read 3.518 ns at ss on the
final layout with sign-off's parasitics, 18 ps over the specification's 3.5 ns. Run 021 is run
020's flow with one change in the tree stage (commit ``cd818dd``), built from run 020's scan
checkpoint, so every stage from the clock tree on ran again.

Diagnosis on run 020's layout
-----------------------------

The latest pin, ``u_combine.offer_power[24]``, sits behind the combine group's gate copy at the
north-west corner of HIST. Its path, read on run 020's ECO database with sign-off's ss SPEF
(a probe script, not kept), with each net's routed length by layer from the database and its
capacitance from the SPEF:

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 15 15

   * - Driver and net
     - Arrival (ns)
     - Routed length
     - Capacitance (pF)
     - Coupling (pF)
   * - ``clock_root``
     - 0.527
     - 1,097 um, met4
     - 0.173
     - 0.034
   * - ``clock_tree_1`` (level 1, east)
     - 1.067
     - 954 um, 910 on met3
     - 0.236
     - 0.125
   * - ``clock_tree_11`` (level 2)
     - 1.533
     - 336 um, met3
     - 0.048
     -
   * - ``clock_tree_112`` (level 3)
     - 1.973
     - 1,126 um, 378 on met2
     - 0.212
     - 0.100
   * - ``clock_tree_1121`` (level 4)
     - 2.504
     - 863 um, 108 on met2
     - 0.152
     -
   * - level 5, tap, cluster, gate copy
     - 2.769, 2.996, 3.172, 3.518
     -
     -
     -

The east level-1 net runs 910 um on met3 along the channel's centre line, the densest part of
the signal routing, and more than half of its capacitance is coupling to the wires beside it
(0.248 fF/um in all, against 0.158 fF/um on the root's met4 run down the gap and 0.195 fF/um on
the west level-1 net). Its output slew at ss is 0.52 ns, which also slows the level-2 inverter
that it drives. The level-3 net round the west and north faces of HIST is 1.7 times its
shortest route and has 378 um on met2. Only 12 of the 8,054 clock pins are over 3.45 ns, all
behind two cluster inverters of that leaf.

A what-if on the same layout: the SPEF with the east level-1 net's capacitance scaled to 0.65
(the root's capacitance per micron) gave 3.351 ns on the same path; scaling the level-3 and
level-4 nets of that path as well moved the latest pin elsewhere, at 3.253 ns. These are
edits of a SPEF copy (a probe, not kept), and they judged where to act, not the result.

A second probe gave the upper nets a spacing rule on run 020's routed database, took their
wires off and routed them again with the rest of the layout in place. The router found no
spaced room on met3 and put the east level-1 net 852 um on met1, and the insertion rose to
3.736 ns. With every other wire already down, the rule can only work if the global route
reserves its tracks, so it belongs in the tree stage.

Change
------

``flow/cts.tcl`` gives the root and the level-1 to level-4 nets (55 nets) a non-default rule
``clock_spaced`` with 0.68 um spacing on met3 and 0.92 um on met4 at the default width, which
keeps the neighbouring track on each side empty. The level-5, branch, tap and cluster nets keep
the default rule. Run 012's rule of double width and double spacing on all 111 root and level
nets had left the global route with overflow; the narrower rule on the upper nets is tried
here. The estimates are not changed: the flow's wire RC is one figure per layer for clock
nets, so the global-route estimate does not see the lower coupling, and the rule was judged on
the routed, extracted layout.

Stages
------

The stage lines (``make -f flow/flow.mk build/flow/final.gds`` from run 020's scan checkpoint,
routing on 14 threads)::

   cts: spacing rule clock_spaced on 55 root and level-1 to level-4 nets
   cts: trunk H-tree of 5 levels, 127 tree inverters, 239 taps, 490 clusters, 1162 clock gate copies, 616 ungated drivers
   cts: 3 delay stages, port registers 2.950 to 3.315 ns against a mean of 3.118 ns
   flow: cts took 66 s
   flow: repair took 68 s
   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   groute: the antenna repair left met1 0 met2 1 met3 3 met4 2 overflows on the map, and the design is routed again
   groute: before the repair on the last route, 83 slew pins and 3 load pins
   groute: after the repair on the last route, 20 slew pins and 0 load pins
   groute: the last global route has no overflow (met1 0 met2 0 met3 0 met4 0)
   flow: groute took 671 s
   droute: the global route has no overflow
   flow: detailed_route took 880 s
   [INFO ANT-0002] Found 303 net violations.
   flow: antenna_round_0 took 651 s
   [INFO ANT-0002] Found 23 net violations.
   flow: antenna_round_1 took 365 s
   [INFO ANT-0002] Found 6 net violations.
   flow: antenna_round_2 took 294 s
   [INFO ANT-0002] Found 0 net violations.
   flow: droute took 2199 s

The tree stage's own estimate is unchanged (the rule does not enter it), and every global
route of the routing stage is free of overflow. Every detailed route ended with 0 violations,
and no net is left over the antenna ratio. At the global-route estimate the worst ``core_clk``
setup path at ss had +0.010 ns (``u_spectral.u_transform.u_butterfly_b.u_multiply.ri_low[17]``),
against +0.001 ns in run 020.

On the routed database before the ECO, extracted with sign-off's rules and via resistances (a
probe session), ``scripts/clock_insertion.tcl`` gave::

   clock_insertion: core_clk pins 8054 insertion max 3.261 ns (3.424 ns with the late derate) min 2.503 ns mean 2.820 ns skew 0.758 ns

and ``scripts/clock_ports.tcl`` put every port register within 0.341 ns of the mean at ss. The
worst setup path there is the sequencer path of review item C3, ``u_sequencer.assign_state[0]``
to ``u_sequencer.multiply_bin[2]``, at -0.203 ns. It is launched under the west level-1 net at
2.871 ns and captured under the east one at 2.835 ns; in run 020 the east side was the later
one, which gave this path time. The global-route estimate had +0.010 ns: it times the clock
with the per-layer wire RC, which does not see the spacing rule, so it missed the earlier
capture by about 0.2 ns. This is a C2 figure outside the 0.1 ns aim, and it is listed.

Correction (record of run 022): the cause given above is wrong. A probe on this run's routed
database before the ECO, with a fresh global route and its own extraction, puts the capture
clock 0.080 ns and the launch clock 0.118 ns later in the estimate than routed, which makes the
estimate pessimistic on this path by 0.038 ns. The estimate's optimism (0.273 ns on that
probe's route) is in the cells of the data path, 0.285 ns faster than routed, whose long met3
and met4 select nets carry 17 to 24% more capacitance routed than estimated.

ECO stage
---------

::

   eco: round 0 start: slew 30 load 0 setup -0.203 hold 0.042 antenna nets 0
   eco: round 0 slew pins after repair_design 15, 2 drivers sized up and 0 buffered in 2 passes, 0 pins left
   eco: 16 cells changed, 28 cells in their row that touch them (themselves included)
   eco: round 0 67 nets touched, slanted wires on 0 nets before the incremental global route and 0 after (both expected 0)
   eco: eco_route.tcl took 191 s, exit 0
   eco: 2 antenna nets before repair
   eco: 0 antenna nets before repair
   eco: round 0 routed
   eco: round 1 start: slew 0 load 0 setup 0.130 hold 0.042 antenna nets 0
   eco: final: slew 0 load 0 setup 0.130 hold 0.042 antenna nets 0
   flow: eco took 735 s
   cell_list: build/flow/final.odb: 720612 instances, 2680 on clock nets, 0 don't-use, 0 not allowed on a clock net

The ECO sized 16 cells, the sequencer path among them, and ends with no slew, load, setup, hold
or antenna miss at its own extraction.

The upper nets after the rule
-----------------------------

On run 021's final layout with sign-off's ss SPEF:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Net
     - Run 020
     - Run 021
     - Coupling, 020 to 021 (pF)
   * - ``clock_tree_1_out`` (level 1, east)
     - 954 um, 0.236 pF
     - 1,176 um, 0.203 pF
     - 0.125 to 0.041
   * - ``clock_tree_112_out`` (level 3)
     - 1,126 um (378 on met2), 0.212 pF
     - 825 um (2 on met2), 0.149 pF
     - 0.100 to 0.058
   * - ``clock_tree_1121_out`` (level 4)
     - 863 um (108 on met2), 0.152 pF
     - 751 um (12 on met2), 0.141 pF
     - to 0.043
   * - ``clock_root_out``
     - 1,097 um, 0.173 pF
     - 1,097 um, 0.171 pF
     - 0.034 to 0.013

The east level-1 net is 222 um longer, with 250 um on met4, and still 14% lighter. The level-3
net round HIST kept to its met3 and met4 guides and is 301 um shorter.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=14`` at commit ``7bdaeb3`` (the rule and the
specification's text; the flow is that of ``cd818dd``), on the layout above, from 23:06 to
00:03 UTC::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 368 s
   PASS  crossings    11 of 11 items passed, 441 s
   PASS  coverage     3 of 3 items passed, 507 s
   PASS  antenna      1 of 1 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 1086 s
   PASS  electrical   19 of 19 items passed, 1122 s
   PASS  slack        45 of 45 items passed, 1124 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  clocks       22 of 22 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  drc          3 of 3 items passed, 2009 s
   PASS  gatesim      24 of 24 items passed, 3033 s
   SIGNOFF PASS dracaena_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(the lines of the other 15 passing checks are left out here). The project's own checks after
it::

   scan_shift: 1142 cycles, 809 output bits with 0 errors, 133360 flop states with 0 errors
   SCAN PASS: chain lengths 1042 1042 1042 1042 1042 1042 1042 1041
   clock_insertion: core_clk pins 8054 insertion max 3.265 ns (3.428 ns with the late derate) min 2.505 ns mean 2.822 ns skew 0.760 ns
   clock_insertion: core_clk latest pin u_combine.offer_power[24]$_DFF_P_/CLK
   CLOCK INSERTION PASS
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   check_floorplan: PASS on build/flow/scan.odb

and each check's bad input failed as it must (among them a turned macro and a broken chain for
the floorplan and scan check, the stock clock tree at 8.582 ns for the insertion check, two
corrupted scan netlists and the cell-list bad netlist), so ``make signoff`` exited 0. The cell-list check passes on every checkpoint of the run, the tree,
repair, routing, ECO and final checkpoints included. This is the first full pass in which the
sign-off command and every check of the project's own pass together.

The latest path at ss, stage by stage (ns), run 020 against run 021:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run 020
     - Run 021
     - Change
   * - Port and root
     - 0.527
     - 0.530
     - +0.003
   * - Level 1 (east)
     - 1.067
     - 1.038
     - -0.029
   * - Level 2
     - 1.533
     - 1.456
     - -0.077
   * - Level 3
     - 1.973
     - 1.835
     - -0.138
   * - Level 4
     - 2.504
     - 2.273
     - -0.231
   * - Level 5
     - 2.769
     - 2.518
     - -0.251
   * - Tap, cluster
     - 2.996, 3.172
     - 2.745, 2.919
     - -0.253
   * - Gate copy (the register's clock pin)
     - 3.518
     - 3.265
     - -0.253

The lighter east level-1 net gains little by itself (29 ps); most of the gain is in the slews
that it and the level-3 and level-4 nets round HIST hand on, and in those two nets' shorter,
met3 and met4 routes.

.. list-table:: Runs 020 and 021
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - core_clk insertion at ss (project check, sign-off SPEF)
     - 3.518 ns
     - 3.265 ns
   * - core_clk mean and skew at ss
     - 2.942 ns, 0.984 ns
     - 2.822 ns, 0.760 ns
   * - core_clk insertion at tt and ff (``make clock-latency``)
     - 1.940 ns, 1.280 ns
     - 1.834 ns, 1.229 ns
   * - Port skew at ss, tt, ff (sign-off clocks check)
     - 0.470, 0.278, 0.181 ns
     - 0.343, 0.220, 0.149 ns
   * - Clock pin slew at tt
     - 143.5 ps
     - 140.7 ps
   * - Setup at ss, hold at ff (sign-off)
     - +0.103, +0.058 ns
     - +0.130, +0.042 ns
   * - Setup at the global-route estimate, routed before the ECO
     - +0.001, -0.009 ns
     - +0.010, -0.203 ns
   * - Slew pins before the ECO, cells changed by the ECO
     - 29, 13
     - 30, 16
   * - Detailed routing, ECO stage
     - 41 min, 11 min
     - 37 min, 12 min
   * - Wire
     - 4,617 mm
     - 4,663 mm
   * - Power at tt, clock network
     - 184.4 mW, 27.0 mW
     - 184.3 mW, 26.9 mW
   * - IR drop, vssd1 and vccd1
     - 0.540%, 0.522%
     - 0.540%, 0.521%
   * - Sign-off command, own checks
     - PASS, clock insertion 18 ps over
     - PASS, all pass

Hold at ff is now set in ``shift`` (``u_reg_port.access_wdata[0]`` to
``u_regfile.pending_wdata[0]``, +0.042 ns); in ``func`` it is +0.082 ns.

.. image:: 021-routed.png

The routed layout after the ECO, before fill (``scripts/layout_png.py`` on a DEF written from the
ECO database): cell and macro outlines with the met3 signal wires in blue.

.. image:: 021-clock-tree.png

The ``core_clk`` tree of the final layout (``scripts/clock_tree_dump.tcl`` on the final database,
drawn by ``scripts/clock_tree_png.py``). The tree is run 020's, node for node; the rule changes
how its upper nets are routed, which the drawing, from driver to load along x and then y, does
not show.

Hand-off views and read-back
----------------------------

``make handoff`` and ``make handoff-readback`` on the final layout: 17 views pass the view
check, and the flat read-back of the netlist with its SPEF and the hand-off SDC gives the
sign-off slacks in ``func`` (its lines)::

   check_handoff: SPEF ss_100C_1v60 (max RC) 92157 nets, 876.8 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92157 nets, 803.8 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92157 nets, 716.7 pF
   HANDOFF PASS: 17 views in build/flow/handoff
   readback: flat func ss_100C_1v60 setup: 0.130 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.multiply_bin[2]$_DFFE_PN0P_/D
   readback: flat func ff_n40C_1v95 hold: 0.075 ns, u_core_reset.stage2$_DFF_PN0_/Q to u_combine.combine_pair[5]$_DFFE_PN0P_/RESET_B
   readback: model func ss_100C_1v60 setup from inputs: 0.668 ns, rpt_tready to u_acq/rpt_tready
   readback: model func ff_n40C_1v95 hold from inputs: 0.152 ns, smp_data[5] to u_acq/smp_data[5]

The flat read-back's worst ff hold (+0.075 ns, the reset's removal check into
``u_combine.combine_pair[5]``) equals sign-off's removal item in ``func`` at ff (+0.0749 ns).
Sign-off's worst hold, +0.042 ns, is in ``shift``, which the read-back does not time.

Rebuild from an empty build folder
----------------------------------

Run 021's stages from the tree on were built from run 020's scan checkpoint. So ``make gds`` of
commit ``cd818dd`` was run once more in an empty build folder, beside the release run. Its ECO
ended with the same lines (``eco: final: slew 0 load 0 setup 0.130 hold 0.042 antenna nets 0``),
and its final DEF (date line left out) and final netlist have the same SHA-256 as those of the
signed layout, so one ``make`` from a clean checkout gives exactly that layout. Its stages took
5,908 s with the release run sharing the cores (synthesis 55 s, placement 852, scan 130, tree 64,
repair 70, routing stage 731, detailed routing 3,176, ECO 790, fill 18).

Release run
-----------

``signoff run signoff/dracaena_acq.toml --release -D flow=build/flow -j 14 --out
build/signoff/release`` at commit ``9db715c`` (the recorded figures and the empty pending list),
on the signed layout, beside the rebuild below::

   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  gatesim      24 of 24 items passed, 3701 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dracaena_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass, nothing is open, and the record check finds the figures of
``runs/signoff.csv``.
