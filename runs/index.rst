Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup figures at
ss_100C_1v60 with the 5% derates and 0.37 ns of uncertainty, from the last stage's own report
(placement parasitics before routing, the global-route estimate after it) unless the row
names the sign-off run. Hold is the worst hold slack, with ideal clocks before the clock tree
and at the fast corner after it. Overflow is the global router's total, and DRC the detailed
router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - W
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, core)
     - Record
   * - 001
     - 41c392d with the flow scripts of 590362d in draft
     - synthesis
     - 14 and 12
     - 81,770 and 71,532
     -
     -
     -
     -
     -
     -
     - 001-first-synthesis.rst
   * - 002
     - 41c392d with the flow scripts of 590362d in draft
     - placement
     - 14
     - 81,770 (synthesis)
     - -2.295
     - -68.668
     - +0.302
     -
     -
     - 7,762,000
     - 002-first-placement.rst
   * - 003
     - 590362d
     - placement
     - 12
     - 71,293 (synthesis), 141,697 placed instances with taps
     - -0.449
     - -0.449
     - +0.283
     -
     -
     - 7,629,000
     - 003-placement.rst
   * - 004
     - e282712
     - placement
     - 12
     - 71,293 (synthesis), 143,093 placed instances with taps
     - -0.159
     - -0.190
     - +0.292
     -
     -
     - 7,711,000
     - 004-placement.rst
   * - 005
     - b789eb7 with the flow scripts of 2254dda
     - detailed routing (see the record)
     - 12
     - 71,935 (synthesis)
     - -0.047 (global route)
     - -0.168 (global route)
     - +0.101 (after the tree)
     - 0
     - 0 routing, 10 antenna nets; no database written (see the record)
     - 7,732,000
     - 005-first-pass-after-placement.rst
   * - 006
     - 7eb01e8 (RTL freeze) with the flow scripts of baa0576
     - GDS, sign-off by groups (DRC and LVS not ended)
     - 12
     - 75,403 (synthesis)
     - +0.454 (sign-off, func, extracted)
     - 0 (sign-off, func)
     - +0.134 func at ff; -0.706 shift at ss (sign-off)
     - 96
     - 0 routing, 13 antenna nets after three repair rounds
     - 7,840,000
     - 006-frozen-rtl-to-gds.rst
   * - 007
     - 7eb01e8 with the flow scripts of f72240a and the synthesis script of 2ce0fb6
     - GDS, full sign-off run
     - 12
     - 75,403 (synthesis)
     - -0.370 (sign-off, func, extracted); -0.008 at global route
     - -1.115 (sign-off, func)
     - -0.006 at ff, func and shift (sign-off)
     - 119
     - 0 routing, 0 antenna nets after three repair rounds; DRC passes
     - 7,840,000
     - 007-misses-of-006-fixed.rst
   * - 008
     - a2eb2a1 (flow from synthesis with make)
     - GDS, full sign-off run, recorded in signoff.csv
     - 12
     - 75,319 (synthesis)
     - -0.509 (sign-off, func, extracted); -0.020 at global route
     - -1.812 (sign-off, func)
     - passes (sign-off, every corner and mode)
     - 196
     - 0 routing, 1 antenna net after three repair rounds; DRC passes
     - 7,840,000
     - 008-named-register-synthesis.rst
   * - 009
     - 442f7c3, on run 008's layout (a2eb2a1)
     - timing of run 008's layout with each estimate; no flow stage run
     - 12
     - 75,319 (synthesis, run 008)
     - -0.469 at global route and -0.398 at placement with the new wire RC, against -0.509 routed
     -
     -
     -
     -
     - 7,840,000
     - 009-estimate-correlation.rst
   * - 010
     - 54f2524, by hand from run 008's synthesis
     - repair; global routes without timing
     - 12
     - 75,319 (synthesis)
     - -0.159 (after repair)
     - -0.159 (after repair)
     - +0.100 at ff (after repair)
     - 0 (placement and repair, without timing)
     -
     - 7,840,000
     - 010-sram-edge-overflow.rst
   * - 011
     - 615a7a8, on run 008's layout (a2eb2a1)
     - hand-off views and their read-back; no flow stage run
     - 12
     - 75,319 (synthesis, run 008)
     - -0.509 (read-back, flat, func, extracted)
     -
     - +0.066 at ff (read-back, flat, func)
     -
     -
     - 7,840,000
     - 011-handoff-readback.rst
   * - 012
     - 7eca41d (flow from synthesis with make), tree rule taken off at ea00159
     - first global route of the groute stage, stopped in its repair
     - 12
     - 75,319 (synthesis)
     - -0.059 at placement after repair; -1.248 at global route before repair
     - -13.171 at placement, before the tree
     - -0.208 at global route before repair
     - 0 (first route, without the tree rule)
     -
     - 7,840,000
     - 012-h-tree-layout.rst
   * - 013
     - af8cdd5, on run 012's placement
     - clock tree only
     - 12
     - 75,319 (synthesis), 152,768 instances after the tree
     - -41.679 (tree step, before repair)
     -
     - -2.449 (tree step, before repair)
     -
     -
     - 7,840,000
     - 013-clock-tree.rst
   * - 014
     - the ECO stage of 9717545 and later, on run 008's routed layout (a2eb2a1)
     - post-route ECO by hand; repair done, detailed routing not finished
     - 12
     - 75,319 (synthesis, run 008)
     - -0.509 at the stage's extraction; +0.081 after its repair, before routing
     -
     - +0.066 at ff (the stage's extraction)
     -
     - DRT-1010 stopped the detailed router in trials 2 to 4
     - 7,840,000
     - 014-post-route-eco.rst
   * - 015
     - ea00159 to 53d6d3b, from run 012's stitched database
     - GDS after the ECO; sign-off by hand before the ECO; the recorded sign-off was stopped with its machine
     - 12
     - 75,319 (synthesis), 90,306 placed before the ECO
     - -0.479 before the ECO (sign-off), +0.050 after it (ECO stage's extraction)
     - -1.173 before the ECO, 0 after it
     - -0.019 at ff before the ECO, +0.024 after it
     - 0 (every route of the routing stage)
     - 0 (sign-off before the ECO; the router's 0 after it)
     - 7,840,000
     - 015-reviewed-tree-layout.rst

   * - 016
     - a25f69f from a clean build folder; ECO stage of b3936b5 refused, then the ECO stage of
       f63240a at 7780bd4 on the same routed database
     - recorded sign-off of the final layout (SIGNOFF OPEN, every miss on the pending list)
     - 12
     - 75,319 (synthesis), 158,069 instances after the ECO
     - -0.475 at the global-route estimate; +0.197 at sign-off
     - -3.993 at the global-route estimate; 0 at sign-off
     - +0.024 at ff (sign-off)
     - 0 (every route of the routing stage)
     - 0 (sign-off drc)
     - 7,840,000
     - 016-clean-rebuild.rst
   * - 017
     - 02d447a, on run 016's stitched database
     - routing stage (global routes); the tree stage judged at both estimates
     - 12
     - 75,319 (synthesis)
     - -0.081 at global route
     - -0.147 at global route
     - +0.027 at ff (global route)
     - 0 (every route of the routing stage)
     -
     - 7,840,000
     - 017-crowded-channel-tree.rst
   * - 018
     - 8dd7ede to 3da9ac6 (the fixed RTL), resumed from its own stages
     - routing stage, stopped on overflow after the antenna repair (12, then 19 after a new
       route)
     - 12
     - 75,286 (synthesis)
     - -1.176 at global route (after the antenna repair)
     - -2.513 at global route
     -
     - 33, 0, then 12 and 19 (congestion map)
     -
     - 7,840,000
     - 018-fixed-rtl-layout.rst
   * - 019
     - bbce2b6 (routability-driven placement of the fixed RTL), on run 018's synthesis
     - ECO round 0 routed and saved (4.5 h); round 1 route running at the session's end, sign-off not reached. Clock insertion on the routed layout 3.506 ns (probe)
     - 12
     - 75,286 (synthesis)
     - +0.181 routed before the ECO; -0.551 at global route (-0.186 before the new route after the antenna repair)
     - -0.617 at global route
     - +0.063 at ff routed before the ECO; +0.082 at global route
     - 0, 0, 14 after the antenna repair, 0 after the new route
     - 0 (every route of the routing stage)
     - 7,840,000
     - 019-routability-placement.rst
   * - 020
     - b1170f4 (repair on the last global route, the lean ECO), from a clean build folder
     - final layout and ``make signoff SIGNOFF_ARGS=--record THREADS=14``; about 1 h 27 min of stage time from synthesis to GDS. Clock insertion 3.518 ns (project check)
     - 12
     - 75,286 (synthesis), 721,848 instances with fill
     - +0.103 at the ECO's extraction; +0.001 at global route; -0.009 routed before the ECO
     - 0.000 at global route
     - +0.058 at ff at the ECO's extraction; +0.106 at global route
     - 0, 0, 14 after the antenna repair, 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 020-last-route-repair.rst
   * - 021
     - cd818dd (spacing rule on the root and level-1 to level-4 clock nets), from run 020's scan checkpoint; signed at 7bdaeb3
     - final layout and ``make signoff SIGNOFF_ARGS=--record THREADS=14``: SIGNOFF PASS and every own check passing. Clock insertion 3.265 ns (project check)
     - 12
     - 75,286 (synthesis, run 020's netlist), 720,612 instances with fill
     - +0.130 at sign-off; +0.010 at global route; -0.203 routed before the ECO
     - 0.000 at global route
     - +0.042 at ff at sign-off (shift); +0.042 at the ECO's extraction
     - 0, 0, 6 after the antenna repair, 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 021-spaced-tree-nets.rst
   * - 022
     - 251131e (the flow of cd818dd), from a fresh clone and an empty build folder
     - final layout and ``make signoff SIGNOFF_ARGS=--record THREADS=14``: SIGNOFF PASS and every own check passing, 157 min in all. Every stage's netlist and the final DEF equal run 021's. Probes on run 021's layout: the global-route estimate's gap (C2) and the read-back by interface
     - 12
     - 75,286 (synthesis), 720,612 instances with fill
     - +0.130 at sign-off; +0.010 at global route; -0.203 routed before the ECO
     - 0.000 at global route
     - +0.042 at ff at sign-off (shift)
     - 0, 0, 6 after the antenna repair, 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 022-clean-checkout-signoff.rst
   * - 023
     - 2e9cb1a (mended register port and clears) and 4f145b2 (tap grouping of the tree stage), from an empty build folder; signed at 4099ab6
     - final layout and ``make signoff SIGNOFF_ARGS=--record THREADS=12``: SIGNOFF FAIL on port skew at ss alone (0.732 ns against 0.5), and the project's clock insertion check 3.670 ns against 3.5, both from the level-3 net round HIST (listed in ``signoff/pending``)
     - 12
     - 75,301 (synthesis), 720,047 instances with fill
     - +0.076 at sign-off; 0.000 at global route; +0.079 routed before the ECO
     - 0.000 at global route
     - +0.059 at ff at sign-off (shift)
     - 0, 0, 2 after the antenna repair, 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 023-mended-rtl-layout.rst
   * - 024
     - 59d30d6 (every global route of the routing stage resistance-aware), from run 023's tree stage on
     - final layout and ``make signoff SIGNOFF_ARGS=--record THREADS=12``: every check passes, port skew 0.415 ns and the project's clock insertion check 3.364 ns at ss, but the verdict is SIGNOFF FAIL on the stale pending row for the port skew; with the pending list empty, the release run at fe7dee2 ends SIGNOFF PASS (release 1.2)
     - 12
     - 75,301 (synthesis), 719,743 instances with fill
     - +0.158 at sign-off; +0.009 at global route; +0.159 routed before the ECO
     - 0.000 at global route
     - +0.080 at ff at sign-off (func and shift)
     - 0 after the first route and after repair, 8 after the antenna repair (met1 1, met2 2, met3 3, met4 2), 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 024-resistance-aware-routes.rst
   * - 025
     - 3164f16, from an empty build folder on a new machine
     - final layout (``make gds THREADS=14``) and the sign-off command's logic, layout, decks, timing and record groups: every stage gives run 024's figures
     - 12
     - 75,301 (synthesis)
     - +0.158 after the ECO; +0.159 routed before it
     -
     - +0.080 at ff after the ECO
     - 0 after the first route and after repair, 8 after the antenna repair (met1 1, met2 2, met3 3, met4 2), 0 after the new route and after the repair on it
     - 0 (every route of the routing stage and of the ECO)
     - 7,840,000
     - 025-rebuild-on-new-machine.rst
   * - 026
     - 557da2d, ECO 1 on run 025's build of release 1.2
     - ECO on the final layout (``make eco-gds``) and ``make eco-signoff``: SIGNOFF PASS with 30 checks, every own check passing
     - 12
     - 75,638 (synthesis of the patched RTL); 17 cells added and 2 removed on the layout
     - +0.146 at sign-off
     -
     - +0.080 at ff at sign-off
     - not reported by the incremental global route
     - 0 in the sign-off routing check
     - 7,840,000
     - 026-eco1-newest-result.rst
   * - 027
     - 87db0d3, ECO 1 on run 025's build of release 1.2, with the new register a scan flop on chain 6
     - ECO on the final layout (``make eco-gds``) and ``make eco-signoff``: SIGNOFF PASS with 30 checks, every own check passing, the floorplan and scan check on the ECO's final database included; release run at 07b2636
     - 12
     - 75,638 (synthesis of the patched RTL); 19 cells added and 2 removed on the layout
     - +0.150 at sign-off
     -
     - +0.080 at ff at sign-off
     - not reported by the incremental global route
     - 0 in the sign-off routing check
     - 7,840,000
     - 027-eco1-scan-chain.rst
