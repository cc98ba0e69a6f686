Run 005: first pass after placement, on the RTL before freeze
=============================================================

This run took the RTL of commit b789eb7 (the new replica handshake, reset synchronizers, late
bit, restart and slot rule, without the code Doppler correction) through the new stages after
placement, to try them before the RTL was frozen. The flow scripts are those of 2254dda.
Its outline was still derived from synthesis, so it differs from the frozen one by a few um.

Synthesis gave 71,935 cells, and the floorplan a core of 3,518.08 x 2,197.76 um. Placement
met setup at ss with 0.383 ns to spare, where run 004 missed by 0.159 ns. The paths of the two
runs were not compared.

Scan
----

``flow/scan.tcl`` stitched eight chains by placement::

   scan: core_clk 7369 flops
   scan: smp_clk 177 flops
   scan: reg_clk 124 flops
   scan: chain 7 ends on u_reg_port.u_core_ready_sync.stage2$_DFF_PN0_ instead of a synchronizer first stage
   scan: 7670 flops, 2 lockup latches, 8 tie cells removed, longest 959, shortest 958

Chain 7 holds the sample-domain flops, a lockup latch, core flops, a second lockup latch and
the register-domain flops. In the order core, sample, register, the scan path from the
sample to the register domain was timed as a synchronous path at the functional periods and
missed by 1.7 ns, so the core segment sits between the two slow domains.

Clock tree
----------

The tree builder's own tree over the whole of ``core_clk`` reached 7.8 ns at the far sinks
(its root buffers drove the whole die, and each level of ``clkbuf_8`` took 0.4 to 0.7 ns at
ss). Trunks of ``clkbuf_8`` with gates at their taps and the tree builder below them reached
4.3 to 5.5 ns, because each gate then drove a tree over a whole column. ``flow/cts.tcl`` now
builds the tree itself: compact clusters of at most 40 sinks, a copy of each clock gate (and a
``clkbuf_4`` for the ungated sinks) inside each cluster, and ``clkinv_8`` stages above them,
which at ss are about twice as fast as ``clkbuf_8`` of the same drive. From
``scripts/clock_insertion.tcl`` on ``cts.odb`` (placement parasitics)::

   cts: 36 trunk buffers, 61 branches, 146 mid inverters, 470 clusters, 448 clock gate copies, 352 ungated drivers
   clock_insertion: core_clk pins 7390 insertion max 3.370 ns (3.538 ns with the late derate) min 2.131 ns mean 2.699 ns skew 1.238 ns
   clock_insertion: smp_clk pins 178 insertion max 2.609 ns (2.739 ns with the late derate) min 1.246 ns mean 1.313 ns skew 1.363 ns
   clock_insertion: reg_clk pins 124 insertion max 1.716 ns (1.802 ns with the late derate) min 1.488 ns mean 1.536 ns skew 0.228 ns

The latest sinks hang on the trunk buffers that run to the east end, each of which drives
about 0.43 pF and takes 1.1 ns. A repeater halfway along those runs made the worst sink later
(3.74 ns with the derate), because a ``clkbuf_8`` costs more than it saves on 0.2 pF, and so
did one trunk buffer for every branch (3.76 ns), which loads the root. Neither was kept.

Routing
-------

After the tree the repair left 0.025 ns of setup slack and 0.101 ns of hold slack at the
placement estimate. Global routing ended with no overflow on any layer, with usage of 24.5%
on met1, 22.4% on met2, 17.0% on met3 and 9.4% on met4, so the congestion report had no
hot spot to read. Setup at the
global-route estimate was -0.047 ns (a butterfly multiplier's first stage), and five rounds
of antenna repair left 12 nets over the ratio, which the detailed routing stage repairs again.
Detailed routing went from 40,360 violations after the first pass to none after the ninth, in
53 minutes on 8 threads. It then found 103 nets over the antenna ratio, and three rounds of
diode repair and rerouting (21, 15 and 15 minutes) left 10.

No routed database came out of this run. Both times the detailed routing stage ended with a
Tcl error in its last lines (``invalid command name "most."`` and ``invalid command name
"-output_drc"``), because ``flow/droute.tcl`` was edited for the next run while this one
still executed it, and OpenROAD reads a script given on its command line as it goes. Stage
scripts are therefore not edited while a run uses them.
