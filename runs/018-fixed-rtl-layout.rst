Run 018: the fixed RTL's first layout, stopped at the tree and at global routing
===============================================================================

Run 018 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` of the RTL with the register-port
and replica fixes (commits ``51a002e`` and ``1e7c06b``), in a build folder of its own. It was
started at commit ``8dd7ede`` on 2026-12-21 and stopped with that session at the tree stage;
synthesis, floorplan, power grid, placement and scan stitching were kept and reused by content
hash when the make was started again at ``aedef8a`` (their inputs are the same), then at
``b6ead9d`` and ``3da9ac6``. No stage reached detailed routing, so run 018 has no layout, no
sign-off verdict and no row in ``runs/signoff.csv``. Every stage that ended passed its
cell-list check.

.. list-table::
   :header-rows: 1
   :widths: 16 12 42 30

   * - Stage
     - Time (s)
     - Run 018
     - Run 016 (the RTL before the fixes)
   * - synthesis
     - 108
     - 75,286 cells
     - 75,319 cells
   * - placement
     - 1,412
     - setup -1.762 ns, TNS -28.457 ns at the placement estimate
     - -1.327 ns, TNS -13.171 ns
   * - scan
     - 236
     - 8 chains of 1,041 or 1,042 flops; the ``reg_clk`` segment still ends on
       ``u_reg_port.u_core_ready_sync.stage2``, the register that the crossing entry names
     - the same end
   * - tree (first)
     - about 60
     - stopped by its own load check (below)
     - 
   * - tree (``b6ead9d``)
     - about 100
     - 5 levels, 127 tree inverters, 258 taps, 506 clusters, 1,174 gate copies; port
       registers 2.946 to 3.281 ns against a mean of 3.117 ns at the placement estimate
     - 239 taps, 483 clusters, 1,160 gate copies; 2.942 to 3.315 ns against 3.111 ns
   * - repair
     - 128
     - 104 hold buffers
     -
   * - global routing (twice)
     - about 3,400 and 3,700
     - stopped: overflow after the antenna repair (below)
     - 1,483 s, no overflow on any route

The tree stage's load check
---------------------------

The tree stage measures each tree net at the placement estimate and stops on any net over
0.23 pF, the load at which a ``clkinv_8`` gives 0.41 ns of slew at ss. On the fixed RTL's
placement it stopped::

   cts: branch     9 nets, longest   959 um (clock_branch_1_out), load up to 0.299 pF (clock_branch_1_out)
   Error: cts.tcl, 761 cts: clock_branch_1_out carries 0.299 pF, over 0.23 pF

Branch 1 runs through a gap of the north macro row to the registers in the outer channel
above it. There it now reached 15 sinks (11 ``u_reg_port`` registers, the two core reset
synchroniser stages of the register port, a lockup latch and the clock pin of ``u_surf0``)
spread over 560 um in x, against two in run 016. The tap grouping (three clusters within
150 um, else four within 200 um) gave it six taps, and the run of 959 um through the gap already
loads it with about 0.19 pF. Commit ``b6ead9d`` lets a branch feed at most two taps, each on a
compact half of its clusters; a copy of the stage that stopped at the check gave branch 1 two
taps and 0.211 pF, and the stage then passed (every branch 0.064 to 0.211 pF, taps within
282 um of their clusters).

Global routing: overflow after the antenna repair
-------------------------------------------------

The first global route overflows (33, which the stage lets through to the repair), and the
route after the timing repair has none. The antenna repair then inserted diodes over five
iterations (1,316 violations at the first, 8 at the last, one net left), rerouting
incrementally with congestion let through, and the stage's own check refused the result::

   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   flow: antenna_repair took 321 s
   Error: groute.tcl, 93 groute: the global route after antenna repair has 12 overflows by the congestion map (met1 2 met2 4 met3 5 met4 1) and the global router reports no congestion, and detailed routing needs none.

Every overflowing tile is one track over, in a box of about 100 by 70 um around x 2,210 to
2,300 um and y 1,130 to 1,200 um in the central channel; the nets through them are the
peak-list registers (``u_peak.window``, ``u_peak.bin``) and the logic around them. This is the
region that the level-3 tree nets were routed round in runs 015 and 016.

Commit ``3da9ac6`` tried the cheapest remedy: where the antenna repair leaves overflow, route
the whole design again, as the route after repair had routed it clean. With the diodes in, the
new route was worse, and the stage stopped again after 1,098 s more::

   groute: the antenna repair left 12 overflows (met1 2 met2 4 met3 5 met4 1), so the design is routed again
   Total          3119690        687305           22.03%             2 /  3 / 20
   Error: groute.tcl, 96 groute: the global route after antenna repair has 19 overflows by the congestion map (met1 1 met2 1 met3 12 met4 5) and the global router reports congestion, and detailed routing needs none.

The remedy is withdrawn (run 019 reverts it), and the cause is taken to placement: the cells in
that region are not dense by area (none of the 16 densest 50 um bins of the repaired
placement, at 0.68 to 0.90 of their area, lies there), but their nets need more tracks than
the region has, so it is the placer that must spread them.

Timing at the global-route estimate
-----------------------------------

The stage's report after the antenna repair (the first attempt) shows why the crowding also
matters for timing::

   u_combine.hist_second$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)   15.468   15.671   -0.203 (VIOLATED)
   u_combine.value_even[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)    14.260   15.436   -1.176 (VIOLATED)
   tns max -2.513

The timing repair had ended at a worst slack of 0.001 ns by its own report, on the first
route's parasitics, so the 1.18 ns were lost to the second route and the diodes. The worst path starts at ``u_combine.weight_held[0]`` beside
the crowded region and ends at ``value_even[22]``, 650 um east. Of its 10.8 ns, eight repair
buffers in a row on the last net take 1.8 ns, and the clock reaches the launching register
0.888 ns after the capturing one (3.630 against 2.742 ns). Run 016's worst path at the same
point was -0.475 ns. The recovery miss comes from a ``dlygate4sd3_1`` (1.14 ns) that the hold
repair after the tree put behind ``u_core_reset.stage2``, ahead of the whole core reset net;
run 016 has no delay cell there (+0.493 ns).

Gate-level simulation of the fixed RTL
--------------------------------------

``signoff run --only gatesim`` on run 018's synthesized netlist (six jobs, 991 s) passes every
test from every start, the two that fail on run 016's netlists among them; the final netlist's
part could not run, since run 018 has no final layout::

   ERROR gatesim      12 of 13 items passed, 991 s
           error final/build: files.odb: there is no file .../flow/final.odb
   pass synth/test=registers passes from seed1, seed2, seed3, ones
   pass synth/test=flagged_first,fault=last passes from seed1, seed2, seed3, ones

The pending rows for gatesim keep their run 016 figures until a final netlist of the fixed RTL
has been simulated.
