Run 003: placement at W = 12 with the timing fixes
==================================================

``make -j2 place early check-floorplan check-cells xcheck`` from a clean checkout of commit
590362d (W = 12 by the RTL default, the register-read, FIFO-flag and multiplier-select fixes
of run 002, and the placement settings of that commit: one timing-driven net reweight late
in global placement, virtual repair in the placer, then ``repair_design`` and legalization).
The flow's log, ``build/flow/place.log``::

   flow: global_placement took 965 s
   flow: repair_design took 115 s
   tns max -0.449
   wns max -0.449
   worst slack min 0.283
   Design area 3394572 um^2 44% utilization.

One endpoint fails setup, by 0.449 ns, inside butterfly A's first multiplier stage::

   -0.449  u_butterfly_a.cross_select -> u_butterfly_a.u_multiply.ii_low[15]
   +0.058  u_butterfly_a.cross_select -> u_butterfly_a.u_multiply.ii_low[10]
   +0.121  u_sequencer.replica_request -> u_replica.rep_req_start[*]

The path is 45 levels of two-input cells from the select register through the input mux
and a partial-product adder, and its last 0.8 ns are four buffers on one long wire to the
capture flop. That is within the 5% target (-0.61 ns), so it is left to timing repair after
the clock tree rather than changed in the RTL now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (W = 14)
     - Run 003 (W = 12)
   * - Synthesized cells
     - 81,770
     - 71,293
   * - Worst setup slack (ns)
     - -2.295
     - -0.449
   * - Total negative slack (ns)
     - -68.668
     - -0.449
   * - Worst hold slack, ideal clocks (ns)
     - +0.302
     - +0.283
   * - Global placement time (s)
     - 2,172
     - 965

Outline and floorplan, from ``flow/floorplan.tcl`` and ``scripts/check_floorplan.tcl``:
core 3,492.78 x 2,184.16 um (7.629 mm2, aspect 1.599), die 3,513.02 x 2,205.92 um,
utilization of cells, taps and macros 44.50% of the core. Edge channels 40.0 um, outer
channels 96.6 and 97.8 um, six soft blockages over the bank gaps, every macro in its planned
orientation with all 33 ``dout1`` and ``clk1`` pins facing the central channel, 195 signal
ports on their planned edges, ``core_clk`` entering between BOC0 and PRN0, no signal shape
above met4, and 7,520 scan flops (none left without scan). The check fails on the same
database with one bank turned (five items).

``signoff run --early`` on the placed database: lock, sdc (24 items), constrained (19),
exceptions (3) and placement (taps, 2 items) pass, SIGNOFF PARTIAL. It notes that the 15,040
scan pins have no driver yet, because the chains are not stitched.

The cell-list check passes at every checkpoint (141,697 instances in the placed database,
none off the approved list), and the four-state check passes on the synthesized netlist.

The clock insertion estimate along the planned trunk (``make clock-estimate``) is 3.766 ns
to SIG1's ``clk0``, 3,762 um along the channels with four ``clkbuf_8`` trunk stages 940 um
apart and two leaf levels. That is over both the 3.3 ns budget and the 3.5 ns limit, so
review finding R13 stays open: the tree needs fewer or faster levels below the trunk taps.

Not run: clock tree, hold at ss and ff with real clocks, routing and anything after it.
