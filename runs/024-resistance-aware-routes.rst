Run 024: resistance-aware global routes keep the tree beside HIST
=================================================================

Run 023 laid out the mended RTL (commit ``2e9cb1a``) and failed sign-off on one item, the
``core_clk`` port skew at ss (0.732 ns against 0.5 ns), with the project's clock insertion check
failing too (3.670 ns against 3.5 ns). Both came from the level-3 tree net
``clock_tree_112_out``, which the routing stage took about 1,430 um round HIST's crowded
north-west corner. This run finds which route of the stage made the detour, changes the stage
(commit ``59d30d6``) and lays the mended RTL out again from the tree stage's database of run 023.

Which route made the detour
---------------------------

The routing stage routes the whole design four times at most: a first route, a route after the
repair on it, the antenna repair's incremental reroute, and, in a session of its own
(``flow/groute_last.tcl``), a full route with the diodes in and an incremental route after the
repair on it. The guides of ``clock_tree_112_out`` in run 023's databases (the sum of the guide
boxes' long sides over all layers, so a rough length; the bounding box of the guides)::

   groute_antenna.odb (after the antenna repair)  1,111 um  x 2,995-3,208  y 883-1,359
   groute.odb (the stage's checkpoint)            2,146 um  x 2,746-3,208  y 883-1,635

So the full route of the second session made it. That route repeated alone on run 023's
``groute_antenna.odb`` (``global_route`` with the stage's settings, in a fresh session) gives the
same guides, net for net, so the route is repeatable and the probes below compare like with
like. Even the route before it took the net down to met1 and met2 for about 100 um at the
corner (y = 1,318 to 1,359 um), where met3 and met4 were full.

Probes
------

Each probe is judged at the global-route estimate, by ``scripts/clock_insertion.tcl`` with
``estimate_parasitics -global_routing`` in place of the placement estimate, and by the port
registers' clock arrival at ss (the 64 ``u_report.rpt_tdata`` registers, latest arrival minus
the mean over all 8,055 ``core_clk`` pins, as the sign-off port skew takes it). These are
estimates: on run 023 the same probe gives 3.940 ns and 0.875 ns, against 3.670 ns and 0.732 ns
on the final layout with the sign-off run's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 12

   * - Route (on run 023's databases)
     - ``clock_tree_112_out`` guides
     - Port skew
     - Insertion
   * - run 023's last route (the stage as it was)
     - 2,146 um, up to y = 1,635
     - 0.875 ns
     - 3.940 ns
   * - run 023's route after the antenna repair
     - 1,111 um
     - 0.448 ns
     - 3.513 ns
   * - last route, ``-resistance_aware``
     - 1,532 um, west to x = 2,864
     - 0.578 ns
     - 3.632 ns
   * - last route, spacing rule off this net and ``clock_tree_1121_out``
     - 1,277 um
     - 0.556 ns
     - 3.640 ns
   * - last route, both
     - 1,014 um
     - 0.403 ns
     - 3.477 ns
   * - whole stage from ``repair.odb``, every route ``-resistance_aware``
     - 1,021 um
     - 0.444 ns
     - 3.500 ns
   * - the same, spacing rule off the 48 level-3 and level-4 nets
     - 1,028 um
     - 0.416 ns
     - 3.501 ns

The router's ``-resistance_aware`` mode weighs a net's resistance in its costs. In OpenROAD's
public source for that mode (read for this run; the installed build's own source was not
read), clock nets and nets with a non-default rule, as the tree's upper nets are, take part
in it by default, and other nets only by their slack. On the last route alone it shortens
the detour but leaves it 130 um west of HIST. Through the whole stage it keeps the net beside
HIST in every route. Taking the spacing rule off the level-3 and level-4 nets as well gains
0.03 ns of port skew at this estimate, but gives up the coupling the rule was added for (run
021's record), and that stage ended with a setup miss of -0.019 ns at the global-route estimate
against +0.009 ns with the rule kept. Commit ``59d30d6`` therefore makes every global route of
the stage resistance-aware and keeps the rule.

The layout
----------

Commands, in ``/work/main`` at ``59d30d6`` with ``build`` linked to a copy of run 023's build
folder, so that the stages up to the tree and its repair were taken up unchanged (their input
hashes match)::

   make gds THREADS=12

The routing stage's checkpoint has the same guides for the tree nets, and the same netlist, as
the probe of the whole stage above. At its last global route there is no overflow, the worst
setup slack at ss is +0.009 ns, the worst hold slack at ff +0.102 ns, and 16 pins are over
their slew limit (run 023: 18). The stage took about 27 minutes (global routes of 250, 150 and
147 s, repair 872 s).

Detailed routing took 2,556 s on 14 threads: the first route 1,097 s, ending with 0
violations, then three antenna rounds of 772, 403 and 274 s that took the nets over the ratio
from 372 to 34 and 2. The ECO stage (929 s) started on the routed layout with 33 slew pins,
1 antenna net, setup +0.159 ns at ss and hold +0.080 ns at ff by its own extraction, changed
18 cells in one round, and ended with no slew, load or antenna miss, setup +0.158 ns and hold
+0.080 ns. Fill and the GDS merge followed (24 s and about a minute).

With the ECO stage's extraction (``build/flow/eco_slow.spef``), ``scripts/clock_insertion.tcl``
on the final layout gives 3.364 ns for ``core_clk`` (mean 2.882 ns, latest pin
``u_combine.history_base[2]``), and ``clock_tree_112_out`` carries 0.147 pF of wire, against
0.302 pF in run 023 and 0.149 pF in run 021.

.. image:: 024-routed.png

The routed layout after the ECO, before fill (``scripts/layout_png.py`` on a DEF written from the
ECO database): cell and macro outlines with the met3 signal wires in blue. The placement and
the tree are run 023's, so the tree picture of that run (``runs/023-clock-tree.png``) holds for
this one.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=12`` at commit ``59d30d6``, with the stages taken up
from the build above, ran the sign-off command and then the project's own checks::

   PASS  slack        45 of 45 items passed, 2325 s
   FAIL  clocks       22 of 23 items passed, 2513 s
           fail pending/port_skew/func/ss_100C_1v60/core_clk: nothing fails under the pending row dracaena_acq:clocks:port_skew/func/ss_100C_1v60/core_clk: remove the row
   PASS  gatesim      24 of 24 items passed, 3730 s
   SIGNOFF FAIL dracaena_acq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The one failing item is the pending row that run 023 left for the port skew: the port skew
itself passes, so the row has to go. The 22 other items of the clocks check pass, among them::

   port_skew/func/ss_100C_1v60/core_clk  0.41506 ns (at most 0.5), u_report.rpt_tdata[2]$_DFFE_PP_/CLK at 3.297, mean 2.882; 0 of 118 port registers over
   port_skew/func/tt_025C_1v80/core_clk  0.24809 ns (at most 0.5), u_report.rpt_tdata[2]$_DFFE_PP_/CLK at 1.851, mean 1.603; 0 of 118 port registers over
   port_skew/func/ff_n40C_1v95/core_clk  0.16954 ns (at most 0.5), u_report.rpt_tdata[2]$_DFFE_PP_/CLK at 1.245, mean 1.076; 0 of 118 port registers over
   slew/func/tt_025C_1v80                142.35 ps (at most 150), u_sample_fifo.storage[10][0]$_DFFE_PP_/CLK; 0 of 8340 pins over

Every other check passes: setup +0.158 ns at ss (``u_peak.valid[12]`` to
``u_sequencer.start_count[21]``), hold +0.080 ns at ff, no slew, load or fanout miss, crossings
11 of 11 items over 402 crossings, 16 exceptions with reasons over 316 endpoints, the bench (17
of 17, the runs 118 s), coverage (98.22% of lines, 97.24% of branches), mutants (29 of 30 and 17
of 20, the same survivors 0, 104, 109 and 111), the gate-level runs (24 of 24), DRC, LVS (0 of
92,454 signal nets open), antennas, routing, IR drop (0.541%) and power (184.9 mW at tt).
``--record`` wrote the figures to ``runs/signoff.csv``.

The project's own checks all pass, each bad input failing as it must: the scan shift (814
output bits and 133,408 flop states without an error), the four-state check, the floorplan and
scan check, the cell-list check, ``make reset-data``, and the clock insertion check with the
sign-off run's parasitics::

   clock_insertion: core_clk pins 8055 insertion max 3.364 ns (3.532 ns with the late derate) min 2.443 ns mean 2.882 ns skew 0.921 ns
   clock_insertion: core_clk latest pin u_combine.history_base[2]$_DFFE_PP_/CLK
   CLOCK INSERTION PASS

The pending list then lost both rows (the port skew and the clock insertion), at commit
``fe7dee2``.

Release run
-----------

``signoff run signoff/dracaena_acq.toml --release -D flow=build/flow -j 14 --out
build/signoff/release`` at commit ``fe7dee2`` on the same layout, beside the hand-off views::

   PASS  clocks       22 of 22 items passed, 1732 s
   PASS  gatesim      24 of 24 items passed, 3163 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dracaena_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass, nothing is open, and the record check finds the figures of
``runs/signoff.csv``. This layout is release 1.2. The routing check notes that nets with a
non-default rule were held to the LEF's spacing and not to the rule's own, so the spacing rule
on the tree nets is not checked by sign-off.

Hand-off views
--------------

``make handoff``, ``make handoff-readback``, ``make clock-latency`` and ``make pin-table`` on the
final layout, beside the release run::

   check_handoff: SPEF ss_100C_1v60 (max RC) 92398 nets, 886.0 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92398 nets, 812.0 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92398 nets, 723.9 pF
   HANDOFF PASS: 17 views in build/flow/handoff
   readback: flat func ss_100C_1v60 rpt setup from inputs: 0.851 ns, rpt_tready to u_report.drop_count[13]$_DFFE_PN0P_/D
   readback: flat func ff_n40C_1v95 smp hold from inputs: 0.122 ns, smp_data[0] to u_sample_fifo.sample_data[0]$_DFF_P_/D
   clock_latency: ss_100C_1v60 core_clk registers 8055 min 2.443 mean 2.882 max 3.364 ns

The view check's bad input failed as it must (74 faults). The pin table is unchanged apart from
its header: the pins are where they were in run 021.

Not run
-------

* Run 024 started from run 023's database after the tree stage and its repair, whose inputs
  are unchanged, so those stages were not run again. No rebuild of run 024 from a fresh clone
  and an empty build folder was made.
* CI (``.ci/run``) does not route, so the change of the routing stage leaves it as it was, and
  it was not timed for this commit.

``make signoff THREADS=14`` at commit ``b082ae2``, on the same layout with the empty pending
list, then ran the sign-off command and the project's own checks::

   SIGNOFF PASS dracaena_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: chain lengths 1043 1043 1042 1042 1042 1042 1042 1042
   CLOCK INSERTION PASS
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   RESET_DATA PASS

and the make target ended without an error.
