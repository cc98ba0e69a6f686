Run 008: the whole flow with the named-register synthesis
=========================================================

Run 008 takes the frozen RTL through the flow of commit a2eb2a1 with ``make`` from synthesis
to GDS, in its own folder (``FLOW_DIR=build/flow_b``), and then through ``make signoff
FLOW_DIR=build/flow_b SIGNOFF_ARGS=--record``. It differs from run 007 only in synthesis.

Synthesis
---------

The rtl check of run 006 could not pair 2,991 of 8,239 registers with the RTL, although
equiv and gatesim passed. Yosys's memory passes had rebuilt some register arrays before
``dfflibmap``: ``opt_mem_widen`` packed two elements of the transform and cross pipelines
into one word, so that ``pipe[0][19]`` held element 1, and ``memory_dff`` pulled the NCO
table's address registers into its read ports, after which ``memory_map`` left flops named
``_108353_`` to ``_108366_``. The registers downstream of these could then not be matched
either. Synthesis now maps register arrays to flops before ``synth`` runs (``proc``,
``memory_collect``, ``memory_map``), and ``synth -nordff`` keeps the ROMs' read registers in
place. On a floorplan database of the new netlist the rtl check proved every register
(8,374), every output and every macro input in 294 s, where the old netlist took 889 s to
fail; without ``-nordff`` one register (``u_confirm.tag_delay[0]``) stayed unproved. Cells
went from 75,403 to 75,319.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 007
     - Run 008
   * - Placement, setup at ss (ideal clocks)
     - +0.183 ns
     - -0.383 ns (a butterfly multiply path)
   * - After the tree and repair, setup at ss
     - +0.015 ns
     - +0.034 ns
   * - Global route: overflow, setup at ss
     - 119, -0.008 ns
     - 196, -0.020 ns
   * - Antenna nets after global routing's repair
     - 4 (from 1,143)
     - 4 (from 1,370)
   * - Detailed routing
     - 0 violations in 62 minutes, 72 antenna nets
     - 0 violations in 71 minutes, 65 antenna nets
   * - After three antenna rounds
     - 0 nets
     - 1 net (net16309, side-area ratio 462.6 against 400)
   * - core_clk insertion at ss, placement estimate
     - 3.093 ns
     - 3.128 ns

Most of the larger overflow is the same row of capacity-0 tiles along the candidate
history's top edge. The picture ``008-routed.png`` shows the routed design before fill.

Sign-off
--------

The sign-off run started at 17:41 with the pending rows written before run 007's results
were known. Its results::

   PASS  lock, design, size, bench (17 of 17), coverage, placement, grid, power, parasitics, corners, macros,
         ir, exceptions, sdc, routing, mutants
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          6 of 6 items passed, 5617 s
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row dracaena_acq:drc: remove the row
   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net16309 on met1 at u_combine.u_power_prn_odd.high_square_q[0]$_DFF_P_/D (ratio 462.57, at most 400.00)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.50891 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.next_lag[1]$_DFFE_PN0P_/D; 9 of 22354 endpoints miss, by 1.812 ns in all
   OPEN  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 1479 pins over; worst _094663_/A 2.759 ns (at most 0.75), ANTENNA_317/DIODE 2.759 ns
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst _094661_/Y 253 fF (at most 130.9), u_spectral.prn_data[44]$_DFF_P_/Q 376.5 fF (at most 341.5)
         fail slew/func/tt_025C_1v80: 103 pins over; worst ANTENNA_1858/DIODE 1.673 ns
         fail slew/func/ff_n40C_1v95: 45 pins over; worst ANTENNA_1858/DIODE 1.174 ns
         (and the same items in shift)
   OPEN  clocks       20 of 22 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 1.0343 ns (at most 0.5), u_report.rpt_tdata[38]$_DFFE_PP_/CLK at 3.844, mean 2.809; 58 of 118 port registers over
         fail port_skew/func/tt_025C_1v80/core_clk: 0.56436 ns (at most 0.5)
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: core_clk to smp_clk: no bound on the paths to u_sample_fifo.storage[14][0]$_DFFE_PP_/SCD

The rtl check now passes on the final layout, and so do hold in both modes at every corner,
the crossings, DRC (its pending row was stale) and LVS. Against run 007 the slew misses grew
(1,479 pins at ss against 1,120, worst 2.759 ns): the worst nets are ordinary data nets with
many antenna diodes, which the antenna repair put in after the global-route stage's last slew
repair. Setup misses by 0.509 ns on the sequencer's lag and window logic, the same paths as in
run 007, which the global-route estimate already put at -0.020 ns. Port skew is worse than in
run 007 for the reason given there: the port registers were balanced to their own mean, and
the delay stages put the latest of them 1.03 ns after the mean of all registers.

The project's own checks on the final layout::

   scan_shift: 1142 cycles, 810 output bits with 0 errors, 133344 flop states with 0 errors
   SCAN PASS: chain lengths 1042 1042 1042 1042 1042 1042 1041 1041
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   clock_insertion: core_clk pins 8054 insertion max 3.844 ns (4.036 ns with the late derate) min 2.103 ns mean 2.809 ns skew 1.741 ns
   clock_insertion: core_clk latest pin u_report.rpt_tdata[38]$_DFFE_PP_/CLK
   clock_insertion: smp_clk pins 178 insertion max 1.322 ns (1.388 ns with the late derate) min 1.213 ns mean 1.270 ns skew 0.109 ns
   clock_insertion: reg_clk pins 124 insertion max 1.467 ns (1.541 ns with the late derate) min 1.361 ns mean 1.404 ns skew 0.107 ns
   CLOCK INSERTION FAIL

The latest core_clk pin is a port register behind the balancing stages.

Trials after run 008
--------------------

Four changes were judged on run 008's databases in a separate work tree while its sign-off
ran, at the early check and at the global-route estimate, which gave 3.624 ns of core_clk
insertion for run 008's tree against 3.604 ns routed and extracted in run 007.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Result
     - Decision
   * - Scan ports bounded by ``set_max_delay -ignore_clock_latency`` in func in place of the
       setup cut
     - ``signoff run --early`` on the stitched database: constrained 19 of 19, against 18 of
       19 with the cut (the same miss as the full run)
     - committed (bc595c7), and ``make early`` now judges the stitched database (da809af)
   * - Port register clusters on trunk buffers of their own, balanced to the mean of all
       registers
     - port registers 2.615 to 2.957 ns against a mean of 2.884 ns (at most 0.27 ns off),
       against 2.956 to 3.624 ns and 2.779 ns for run 008's tree; insertion 3.679 ns
     - committed (8e8473b)
   * - clkbuf_8 repeaters halfway along every tree net longer than 600 um
     - insertion 4.110 ns against 3.624 ns, because every repeater adds a stage on the far
       paths
     - dropped
   * - Antenna repair ahead of the timing repair at global routing, slew margin 20%
     - 196 slew misses against 564 (SRAM address pins aside), but 492 antenna nets after the
       second route against 4, setup -0.975 ns against -0.020 ns, and the repair took 49
       minutes against 13
     - dropped; the slew misses need a repair after the antenna repair instead

So the next layout takes the port-register tree and the SDC, and still needs a fix for the
insertion delay (the root and trunk runs), for the slew of the diode-loaded nets, for the
sequencer's setup paths, for the antenna net left after routing, and for the overflow along the
candidate history's top edge.

``make signoff`` then ran the project's own checks and ended with an error, as it must with
misses: the insertion delay above, and the insertion check's bad case, which could not run
because its script still read the tree settings that had moved from ``flow/settings.tcl`` into
``flow/cts.tcl``. The bad case now names its cells itself, and the check fails on it again
(7.913 ns for the tree builder's own tree). The other bad cases failed as they must, and the
floorplan and scan check passed every item on the stitched database.
