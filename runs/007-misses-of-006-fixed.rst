Run 007: run 006's misses fixed in the flow, on the frozen RTL
============================================================

This run takes the frozen RTL through the flow of commit f72240a, which answers the misses
of run 006 in the constraints, the scan stage, the clock tree, the repair stage and global
routing. Its synthesis is that of run 006 (``flow/synth.tcl`` of commit 2ce0fb6): the change
to synthesis that makes the rtl check pair every register (commit a2eb2a1) came while this
run was at global routing, and run 008 repeats the whole flow with it. The stages up to
global routing ran with ``make``; detailed routing, fill and the GDS ran the same stage
scripts by hand on this run's databases, because ``make`` would have started again from the
new synthesis.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss in run 006
     - Change
   * - Clock pins over 150 ps at tt (5,097 of 8,351)
     - Leaf drivers take 8 registers on a ``clkbuf_8`` (16 on a ``clkbuf_4`` before) or 5 on
       a clock gate copy, whose output is about half as strong.
   * - Lockup latch gate at 1.38 ns at tt, smp_clk leaves slow
     - The lockup latch stands beside the flop whose clock it takes, so its gate joins that
       flop's clock cluster. It stood beside the next flop, 3 mm away.
   * - Port registers up to 0.588 ns from their mean arrival
     - Port registers get leaf drivers of their own, and the early ones get ``clkbuf_2``
       stages ahead of them, in rounds, until each is within 0.2 ns of the mean at the
       placement estimate.
   * - Shift hold -0.706 ns on the FIFO write-pointer synchronizer
     - The flow keeps the hold checks of the crossings, so its hold repair covers shift,
       where the clocks are related. Sign-off still cuts them in func.
   * - Scan ports without delays in func
     - A 4.9 ns ``core_clk`` budget, with setup cut, since the ports carry no data with
       ``scan_en`` low.
   * - 13 antenna nets into SRAM inputs, 3 SRAM read pins over 27.56 fF
     - Every SRAM pin whose net reaches more than 30 um away gets a buffer in front of it
       (391 pins), so the long wire ends on a cell.
   * - 678 antenna nets after detailed routing, three costly repair rounds
     - Diodes are inserted on the global routes (five rounds of ``repair_antennas``).

Placement, scan and clock tree
------------------------------

Placement met setup at ss with 0.183 ns to spare (hold 0.259 ns, ideal clocks), and the scan
stage stitched 8,349 flops into chains of 1,043 and 1,044 with two lockup latches. The clock
tree::

   cts: 169 port registers
   cts: trunk of 34 buffers, 48 branches, 138 mid inverters, 571 clusters, 1296 clock gate copies, 561 ungated drivers
   cts: round 0, port registers' mean arrival 3.138 ns, 7 drivers early
   cts: round 3, port registers' mean arrival 3.239 ns, 3 drivers early
   cts: 22 delay stages, port driver arrivals 3.052 to 3.380 ns

At the placement estimate, before the smp_clk and reg_clk leaf groups went from 20 to 12,
the worst clock pins at tt were 129 ps on core_clk, 111 ps on smp_clk and 147 ps on reg_clk
(none over 150 ps, against 5,097 in run 006). ``scripts/clock_insertion.tcl`` on the
global-routed database, at the placement estimate::

   clock_insertion: core_clk pins 8069 insertion max 3.093 ns (3.248 ns with the late derate) min 2.057 ns mean 2.504 ns skew 1.036 ns
   clock_insertion: smp_clk pins 178 insertion max 1.274 ns (1.338 ns with the late derate) min 1.204 ns mean 1.247 ns skew 0.070 ns
   clock_insertion: reg_clk pins 124 insertion max 1.568 ns (1.647 ns with the late derate) min 1.433 ns mean 1.489 ns skew 0.136 ns

The smaller leaf groups are faster as well, so the core_clk insertion delay is 0.43 ns below
run 006's at the same estimate, and the smp_clk skew fell from 1.56 ns to 0.07 ns with the
lockup latch beside its own flops.

The repair stage buffered 391 SRAM pins and then met setup at ss with 0.015 ns to spare. With
the shift constraints on its database, hold was at least 0.096 ns at ff, where run 006 missed
by 0.706 ns at ss on the write-pointer synchronizer.

Global and detailed routing
---------------------------

The route after repair left 119 overflows, 32 of them a single route in a tile of capacity 0
along the top edge of the candidate history, as in run 006, and a few one-track overflows in
the channel. Setup at the global-route estimate was -0.008 ns at ss. The antenna repair on
the global routes took 160 s::

   [INFO GRT-0012] Found 1143 antenna violations.
   [INFO GRT-0012] Found 46 antenna violations.
   [INFO ANT-0002] Found 4 net violations.

Detailed routing reached no violations in 62 minutes and left 72 nets over the antenna ratio
(678 in run 006). Three repair rounds took 24, 16 and 20 minutes and left 10, 2 and then no
nets over the ratio (13 in run 006). Fill placed 564,649 filler cells, and the GDS merge took
the cells' and the SRAMs' layouts. ``007-routed.png`` shows the routed design before fill.

Sign-off on the final layout
----------------------------

``signoff run signoff/dracaena_acq.toml -j 6 --record`` ran on the final layout for 2.5 hours
(16:29 to 19:10, beside run 008's routing and sign-off)::

   SIGNOFF FAIL dracaena_acq (not signed off): 17 passed; failed: gatesim, equiv, structure, antenna, drc, lvs, record;
   open: rtl, crossings, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" passed its own items and failed only on its pending row, which run
006 had left and which said the check was open (``fail pending/*: nothing fails under the
pending row``): gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, antenna (no net), DRC 3 of
3 (the SRAMs as black boxes, density not checked), LVS 11 of 11, and record, which wrote its
14 figures to ``runs/signoff.csv`` for the first time. Bench, coverage, mutants (29 of 30 and
15 of 20 again), placement, grid, power (184.16 mW), IR drop, routing, macros, parasitics,
corners, sdc, exceptions and goals passed. The open checks::

   OPEN  crossings    9 of 10 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.u_core_ready_sync.stage2 (reg_clk) to scan_out[7] (core_clk)
   OPEN  slack        42 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.37012 ns, u_sequencer.assign_state[0]$_DFFE_PN0P_/Q to u_sequencer.next_window[5]$_DFFE_PN0P_/D; 4 of 22393 endpoints miss, by 1.115 ns in all
         fail hold/func/ff_n40C_1v95: -0.00641 ns, u_confirm.read_data[4]$_DFF_P_/Q to u_combine.history_base[6]$_DFFE_PP_/SCD; 1 of 22385 endpoints miss
         fail hold/shift/ff_n40C_1v95: the same path
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 1120 pins over; worst clock_branch_41/A 1.253 ns (at most 0.75), clock_branch_40/A 1.247 ns
         fail slew/func/tt_025C_1v80: 2 pins over; worst clock_branch_41/A 0.7751 ns
   OPEN  clocks       21 of 22 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 0.76476 ns (at most 0.5), u_report.rpt_tdata[3]$_DFFE_PP_/CLK at 3.566, mean 2.801; 36 of 118 port registers over
   OPEN  constrained  18 of 19 items passed
         fail crossings/func: core_clk to smp_clk: no bound on the paths to u_sample_fifo.storage[12][1]$_DFFE_PP_/SCD
   OPEN  rtl          4 of 6 items passed
         fail registers: 2993 of 8242 registers' next states differ from the RTL (run 006's synthesis, see run 008)

Clock-pin slew at tt passes (5,097 pins over 150 ps in run 006). Port skew does not: the check
measures port registers against the mean arrival of all core_clk registers, which the SDC's
port budgets count from, and this run balanced them to their own mean, so 36 of 118 now stand
too late. The constrained miss comes from the scan_in setup cut: a false path removes the
bound that a crossing must keep, and scan_in[7] enters the last chain in smp_clk.

Three of run 006's misses are closed on this layout: shift hold at ss (+0.169 ns, where run
006 missed by 0.706 ns), the SRAM read pins' load, and the antenna nets. The scan_out crossing
is new: the func budget that scan_out now carries makes chain 7's last flop, a reg_clk
synchronizer stage, a crossing into core_clk. The configuration now lists it with the
scheme ``other``, since scan_out carries no data in func.

The setup miss is a sequencer path whose route came out longer than the global route
promised: at the global-route estimate the worst path was a butterfly multiply at -0.008 ns,
and this one did not show. Its last gates drive 24 to 40 fF with slews up to 0.81 ns. The
hold miss is 6 ps on one scan path at ff.

The slew misses have two causes. The root inverter drives 34 trunk buffers over one net of
0.33 pF (0.61 ns of slew), and each trunk buffer drives its two or four branches over up to
0.38 pF, so the trunk's outputs and the branch inputs see up to 1.25 ns at ss. The rest are
data nets that the antenna repair after global routing loaded with diodes (808 diode pins over
the limit, worst 1.12 ns), after the stage's last repair of slew. The same trunk makes the
core_clk insertion delay 3.604 ns at ss with the extracted parasitics
(``scripts/clock_insertion.tcl``), over the 3.5 ns limit, where the placement estimate gave
3.093 ns::

   clock_insertion: core_clk pins 8069 insertion max 3.604 ns (3.784 ns with the late derate) min 2.159 ns mean 2.801 ns skew 1.445 ns
   clock_insertion: smp_clk pins 178 insertion max 1.354 ns (1.422 ns with the late derate) min 1.289 ns mean 1.332 ns skew 0.066 ns
   clock_insertion: reg_clk pins 124 insertion max 1.455 ns (1.528 ns with the late derate) min 1.331 ns mean 1.390 ns skew 0.124 ns
   CLOCK INSERTION FAIL

The next layout therefore needs a root that drives a few clkbuf_8 stages, each over a share
of the trunk buffers, and trunk runs of less load, and a repair of slew after the antenna
repair. The scan shift passes through every chain on ``final.v``::

   scan_shift: 1144 cycles, 811 output bits with 0 errors, 133584 flop states with 0 errors
   SCAN PASS: chain lengths 1044 1044 1044 1044 1044 1043 1043 1043

The four-state check failed at first on ``final.v``, because it counted scan_out as a control
output and scan_out shows the last flop of each chain, which need not be reset. It now counts
scan_out as data, and passes on ``final.v`` while still failing on the run without reset.

Run 008 repeats the whole flow with ``make`` and the synthesis that names every register as
the RTL does; its record is ``008-named-register-synthesis.rst``.
