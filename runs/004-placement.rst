Run 004: placement with a 17% repair allowance
==============================================

Run 003 placed at 44.50% utilization because the floorplan sized the core with a 10%
allowance for repair buffers and upsizing, while repair at W = 12 added 17% to the
synthesized and scan cell area. Commit e282712 sets the allowance to 17% (and the SDC's
design slew limit stays at 0.75 ns, which in an earlier trial at 0.5 ns made repair insert
about 9,600 buffers). Everything else is as in run 003. ``make place``, from
``build/flow/floorplan.log`` and ``build/flow/place.log``::

   floorplan: cells 489488 um2, scan 47074 um2, repair 17%, port buffers 961 um2, macros 2682854 um2
   floorplan: core 3513.02 x 2195.04 um (7.711 mm2), die 3533.26 x 2216.80 um
   flow: global_placement took 981 s
   flow: repair_design took 126 s
   tns max -0.190
   wns max -0.159
   worst slack min 0.292

The two failing endpoints are the same multiplier first stages as in run 003, now in
butterfly B as well::

   -0.159  u_butterfly_b.cross_select -> u_butterfly_b.u_multiply.rr_low[13]
   -0.031  u_butterfly_a.cross_select -> u_butterfly_a.u_multiply.ii_low[15]
   +0.078  rpt_tready -> u_report.drop_count[14]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Core (um)
     - 3,492.78 x 2,184.16
     - 3,513.02 x 2,195.04
   * - Utilization, cells, taps and macros
     - 44.50%
     - 44.06%
   * - Worst setup slack at ss (ns)
     - -0.449
     - -0.159
   * - Total negative slack (ns)
     - -0.449
     - -0.190
   * - Worst hold slack, ideal clocks (ns)
     - +0.283
     - +0.292
   * - Placed instances, taps included
     - 141,697
     - 143,093

Synthesis script, judged on placed timing at W = 12 in trial runs of the same flow: ABC's
default script gave 43,075 cells but -7.42 ns of worst setup slack (-1,435 ns total), so the
delay-oriented script (71,293 cells) is kept. The cell count that the first synthesis
recorded therefore depends on that choice, as review finding R14 expected.

The clock insertion estimate is 3.778 ns (four ``clkbuf_8`` trunk stages 946 um apart, 2.719 ns
at the clock gate), again over the 3.5 ns limit, so R13 stays open.

The cell-list check passes on the placed database (5 cells on clock nets, all clock gates).
``signoff run --early`` on it passes lock, sdc (24 items), constrained (19), exceptions (3)
and placement (taps), SIGNOFF PARTIAL. The floorplan check passes: utilization 44.06% of
7.711 mm2, aspect 1.600, edge channels 39.6 and 40.0 um, outer channels 100.6 and 97.8 um,
7,520 scan flops.

Not run: clock tree, routing, and timing at any corner but ss.
