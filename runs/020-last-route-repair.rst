Run 020: repair on the last global route, from a clean build folder
===================================================================

Run 019's build folder did not survive the change of machine, so its ECO rounds were lost and
the fixed RTL's layout had to be built again from a clean checkout. Run 020 is
``make signoff SIGNOFF_ARGS=--record THREADS=14`` in an empty build folder, with run 019's
flow and two changes:

- The routing stage repairs slew, load, setup and hold on its last global route. In run 019
  the new route after the antenna repair gave many nets shapes that no repair had seen, and
  the routed layout had 142 pins over the slew limit, which the ECO stage repaired at a price
  of 3 to 4.5 hours of detailed routing per round.
- Detailed routing (the routing stage's and the ECO's) takes 14 threads in place of 8, since
  it runs alone on the machine's 15 cores. The other stages keep 8.

Stages up to the routing stage
------------------------------

With the same inputs and thread count, every stage up to the routing stage gave run 019's
figures again (the flow's own lines)::

   flow: synth took 75 s
   flow: place took 1075 s
   wns max -1.297
   tns max -17.996
   flow: scan took 125 s
   scan: 8335 flops, 2 lockup latches, 8 tie cells removed, longest 1042, shortest 1041
   wns max -1.333
   cts: trunk H-tree of 5 levels, 127 tree inverters, 239 taps, 490 clusters, 1162 clock gate copies, 616 ungated drivers
   flow: repair took 69 s

Placement took 1,075 s against 1,959 s in run 019, on the same thread count; the machine is
not the same one.

Routing stage
-------------

The first global route, its repair, the route after it and the antenna repair repeat run 019
(no overflow after the repair, 410 nets over the antenna ratio, 14 overflows left by the
antenna repair's incremental reroute, so a new route of the whole design). On that new route
the stage's lines show what run 019 left to the ECO::

   groute: before the repair on the last route, 127 slew pins and 2 load pins

Two tries of the repair in the stage's own session stopped at ``repair_design`` with::

   [ERROR EST-0104] inconsistent parasitics state

first with the incremental route opened before the repair and then with it opened only round
the legalization, as the stage's first repair does. The same commands after the first route
run, so the state is left by the antenna repair's incremental reroute, which is the only step
between the two. Commit ``f904d84`` moves the last route and its repair into a session of their
own (``flow/groute_last.tcl``), started by the stage on a database written after the antenna
repair; the layer settings and the overflow check are shared (``flow/groute_setup.tcl``). That
session's new route differs a little from the one in the stage's session (116 slew pins in
place of 127), and its lines are::

   groute: the antenna repair left met1 9 met2 3 met3 2 met4 0 overflows on the map, and the design is routed again
   flow: global_route_after_antenna_repair took 119 s
   groute: before the repair on the last route, 116 slew pins and 0 load pins
   flow: repair_after_last_route took 49 s
   groute: after the repair on the last route, 16 slew pins and 0 load pins
   tns max 0.000
   groute: the last global route has no overflow (met1 0 met2 0 met3 0 met4 0)
   flow: groute took 576 s

The repair sized 27 cells and put 60 buffers on 61 nets for slew, sized 8 for setup and added
5 hold buffers, and the incremental route round the legalization left no overflow. At the
global-route estimate setup is met in every group at ss (worst ``core_clk`` path +0.001 ns,
into ``u_spectral.u_transform.u_butterfly_b.u_multiply.ri_low[17]``), where run 019 had
-0.551 ns, and hold at ff is +0.106 ns. The 16 slew pins left are all on one net, the output of
``_099339_`` into ``_099340_/B1`` and 14 antenna diodes, at 1.62 ns; ``repair_design`` does not
take it, and the ECO's driver sizing is there for such nets.

Detailed routing
----------------

The stage ran on 14 threads from 17:09 to 17:47 UTC (its lines)::

   droute: the global route has no overflow
   flow: detailed_route took 1036 s
   [INFO ANT-0002] Found 351 net violations.
   flow: antenna_round_0 took 692 s
   [INFO ANT-0002] Found 35 net violations.
   flow: antenna_round_1 took 302 s
   [INFO ANT-0002] Found 6 net violations.
   flow: antenna_round_2 took 413 s
   [INFO ANT-0002] Found 0 net violations.
   flow: droute took 2451 s

Every route ended with 0 violations, and no net is left over the antenna ratio. The stage took
41 minutes, against 2.4 hours in run 019 on 8 threads (first route 3,917 s there, 1,036 s here;
the first pass used about 12.5 threads' worth, 41 min 16 s of CPU in 3 min 17 s).

ECO stage
---------

The extraction of the routed layout gave (the stage's own lines)::

   eco: round 0 start: slew 29 load 0 setup -0.009 hold 0.058 antenna nets 0

So the routed layout starts the ECO with 29 slew pins in place of run 019's 142, and with
setup 9 ps short at ss (``u_sequencer.next_bin[3]``). The 16 pins of the one net that the
routing stage left are a ``nand2_1`` at x 2,059 um driving one ``o21ai_0`` 345 um to the west and
the 14 antenna diodes round it; ``repair_design`` does not take such a net, as on run 015.

First try, the ECO of the routing stage's commit::

   eco: round 0 slew pins after repair_design 16, 1 drivers sized up and 0 buffered, 16 pins left
   eco: 104 cells changed, 178 cells in their row that touch them (themselves included)
   eco: round 0 440 nets touched, slanted wires on 0 nets before the incremental global route and 0 after (both expected 0)

``repair_design`` with its 10% margins resized 70 cells and added 4 buffers for 13 nets, and
the legalization then moved 76 cells by 380 um in all, one by 73.7 um. The detailed route of the
touched nets started at 7,511 violations after its first pass and was at 1,514 after the
tenth, 46 minutes in, with each pass using fewer threads (4.4 threads' worth in the first, 1.45
in the sixth): the violations were gathered round the moved cells. One size up left the
diode-loaded net over the limit, so a second round would have followed. It was stopped.

Second try, commits ``a04c3bc`` to ``07dbca7``: the repair's margins are 2% (the ECO's
extraction is the sign-off extraction's), the slew sizing runs up to three passes, and the setup
repair sizes only (its buffering and buffer-removal moves stopped twice on RSZ-0074, "Failed to
build tree from global routes ... found route to 1 pins, expected 10", on a routed database's
guides). The stage's lines::

   eco: round 0 start: slew 29 load 0 setup -0.009 hold 0.058 antenna nets 0
   eco: round 0 slew pins after repair_design 16, 2 drivers sized up and 0 buffered in 2 passes, 0 pins left
   eco: 13 cells changed, 24 cells in their row that touch them (themselves included)
   eco: round 0 72 nets touched, slanted wires on 0 nets before the incremental global route and 0 after (both expected 0)
   eco: eco_repair.tcl took 101 s, exit 0
   eco: eco_route.tcl took 319 s, exit 0
   eco: 0 antenna nets before repair
   eco: round 0 routed
   eco: round 1 start: slew 0 load 0 setup 0.103 hold 0.058 antenna nets 0
   eco: eco_repair.tcl took 52 s, exit 4
   eco: final: slew 0 load 0 setup 0.103 hold 0.058 antenna nets 0

``repair_design`` resized 11 cells for 5 nets, the sizing passes took the diode net's driver two
sizes up, and one cell sized for setup took ``u_sequencer.next_bin[3]`` to +0.115 ns. The
legalization moved cells by 24.2 um in all (10.0 um at most), and the route converged to 0
violations in 319 s. The stage took about 11 minutes, against 4.5 hours for run 019's first
round alone, and ends with no slew, load, setup, hold or antenna miss at the ECO's own
extraction. The final stage (fill) and the GDS merge followed in under a minute, and the
cell-list check passes on the final checkpoint::

   cell_list: build/flow/final.odb: 721848 instances, 2680 on clock nets, 0 don't-use, 0 not allowed on a clock net

C8: the cost of the ECO's detailed route is set by how many cells the repair changes in the
crowded logic, where each legalized upsize moves its neighbours onto routed wires; the number
of touched nets matters less. The router's passes on few threads in runs 019 and 020's first try
follow from that.

.. image:: 020-routed.png

The routed layout after the ECO, before fill (``scripts/layout_png.py`` on the ECO database):
cell and macro outlines with the met3 signal wires in blue.

Hand-off views and read-back
----------------------------

``make handoff`` and ``make handoff-readback`` of commit ``b1170f4`` on run 020's final layout,
run beside the sign-off run. The view check's lines::

   check_handoff: SPEF ss_100C_1v60 (max RC) 92072 nets, 875.9 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92072 nets, 803.8 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92072 nets, 716.3 pF
   HANDOFF PASS: 17 views in build/flow/handoff

The read-back in fresh OpenROAD sessions, with the hand-off SDC of ``func`` (``flat`` is the
final netlist with its SPEF, ``model`` the Liberty model under a wrapper; the worst path of
each kind)::

   readback: flat func ss_100C_1v60 setup: 0.103 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.next_bin[3]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 setup from inputs: 0.415 ns, rpt_tready to u_report.drop_count[13]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 setup to outputs: 3.276 ns, u_report.rpt_tdata[58]$_SDFFCE_PN0P_/Q to rpt_tdata[58]
   readback: flat func ff_n40C_1v95 hold: 0.058 ns, u_peak.held_power[14]$_DFF_P_/Q to u_peak.applied_power[14]$_DFF_P_/D
   readback: flat func ff_n40C_1v95 hold from inputs: 0.109 ns, smp_data[7] to u_sample_fifo.sample_data[7]$_DFF_P_/D
   readback: flat func ff_n40C_1v95 hold to outputs: 0.184 ns, u_reg_port.u_core_ready_sync.stage2$_DFF_PN0_/Q_N to scan_out[7]
   readback: model func ss_100C_1v60 setup from inputs: 0.783 ns, rpt_tready to u_acq/rpt_tready
   readback: model func ss_100C_1v60 hold from inputs: 0.594 ns, smp_data[7] to u_acq/smp_data[7]
   readback: model func ff_n40C_1v95 hold from inputs: 0.150 ns, smp_data[5] to u_acq/smp_data[5]

The flat read-back gives the ECO's final figures (+0.103 ns of setup at ss, +0.058 ns of hold
at ff). The Liberty model is optimistic on input setup at ss (0.783 against 0.415 ns), since it
ignores the SDC's derates, as recorded in run 011. Figures on paths through the SRAMs rest on
their typical-only views and are estimates.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=14`` at commit ``b1170f4`` found every stage up to
date and ran the sign-off command and the project's own checks. Before it, a run of the
command with ``--only electrical,clocks`` on the same layout had found nothing failing under the
pending rows of both checks, so the commit removes them. The command's verdict and the checks
that take longest::

   PASS  electrical   19 of 19 items passed, 1229 s
   PASS  slack        45 of 45 items passed, 1232 s
   PASS  clocks       22 of 22 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 2255 s
   PASS  gatesim      24 of 24 items passed, 3000 s
   SIGNOFF PASS dracaena_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.103 ns at ss, hold +0.058 ns at ff, port skew
0.470 ns at ss (0.517 ns in run 016), clock pin slew 143.5 ps at tt, 184.4 mW at tt, IR drop
0.540%, 4,617 mm of wire. The gate-level runs pass on both netlists of the fixed RTL, where run
016's netlists failed four.

The project's own checks after it::

   SCAN PASS: chain lengths 1042 1042 1042 1042 1042 1042 1042 1041
   clock_insertion: core_clk pins 8054 insertion max 3.518 ns (3.694 ns with the late derate) min 2.534 ns mean 2.942 ns skew 0.984 ns
   clock_insertion: core_clk insertion delay 3.518 ns is over the limit of 3.500 ns
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   check_floorplan: PASS on build/flow/scan.odb

and every bad input failed as it must. So ``make signoff`` ends with a failure, on the clock
insertion check alone, 18 ps over the limit. Its latest path is that of run 019 (the same
tree on the same placement), with the stage delays 0.527, 1.067, 1.533, 1.973, 2.504, 2.769,
2.996, 3.172 and 3.518 ns from the root inverter to the combine group's gate copy.

.. list-table:: Runs 016, 019 and 020
   :header-rows: 1

   * - Figure
     - Run 016 (old RTL)
     - Run 019
     - Run 020
   * - Slew pins at ss before the ECO
     - 262 (run 015)
     - 142
     - 29
   * - Cells changed by the ECO's first round
     - 291
     - 133
     - 13
   * - Detailed routing, routing stage
     - 1.7 h (8 threads)
     - 2.4 h (8 threads)
     - 41 min (14 threads)
   * - ECO stage
     - 3.1 h
     - over 4.5 h, not finished
     - 11 min
   * - Setup at ss, hold at ff (sign-off)
     - +0.197, +0.024 ns
     - not reached
     - +0.103, +0.058 ns
   * - core_clk insertion at ss
     - 4.040 ns
     - 3.506 ns (probe before the ECO)
     - 3.518 ns
   * - Port skew at ss
     - 0.517 ns
     - not measured
     - 0.470 ns
   * - Sign-off command's verdict
     - OPEN
     - not reached
     - PASS

.. image:: 020-clock-tree.png

The ``core_clk`` tree of the final layout (``scripts/clock_tree_dump.tcl`` on the final database,
drawn by ``scripts/clock_tree_png.py``): root, H-tree level and branch nets in red, tap nets in
orange, cluster nets in blue, over the core outline and the macros in grey. It is the tree of
commit ``b6ead9d`` (two taps at most per branch), as in run 019.

Rebuild from an empty build folder
----------------------------------

The stages of run 020 were built in three starts of make (the routing stage stopped twice on
EST-0104, and the first ECO was stopped and replaced). So ``make gds`` of commit ``b1170f4`` was
run once more in an empty build folder, beside the sign-off and release runs. Every stage
repeated the figures above (the ECO's lines, for example)::

   eco: round 0 start: slew 29 load 0 setup -0.009 hold 0.058 antenna nets 0
   eco: 13 cells changed, 24 cells in their row that touch them (themselves included)
   eco: final: slew 0 load 0 setup 0.103 hold 0.058 antenna nets 0

and its final DEF (date line left out) and final netlist have the same SHA-256 as those of the
signed layout, so one ``make`` from a clean checkout gives exactly that layout. Its stages took
5,900 s with the other runs sharing the cores (detailed routing 3,045 s, ECO 776 s).

Release run
-----------

``signoff run signoff/dracaena_acq.toml --release -D flow=build/flow -j 14`` on the signed layout,
started after the recorded run::

   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  drc          3 of 3 items passed, 2668 s
   PASS  gatesim      24 of 24 items passed, 3617 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dracaena_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass, and the record check finds the figures of ``runs/signoff.csv``. The
project's clock insertion check is not one of the command's checks, and it stays open (3.518 ns
against 3.5 ns).
