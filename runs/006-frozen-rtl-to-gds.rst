Run 006: the frozen RTL to GDS, and the first full sign-off run
===============================================================

This run takes the frozen RTL (commit 7eb01e8) through every stage of the flow to GDS with
``make build/flow/final.gds``, and then runs the sign-off command on all of it. The flow
scripts are those of commit baa0576. Stage scripts were changed four times while it ran, each
time after a stage had failed and before that stage ran again from the saved database before
it: the clock-tree summary line that the make recipe reports (``cts``), and the global routing
stage three times, as described below.

Outline at RTL freeze
---------------------

Synthesis gave 75,403 cells (3.21 mm² of cell area), 3,468 more than run 005, mostly for the
code Doppler correction (detection counts in the peak unit and the drift divider). The
floorplan derived the outline from that area, and ``flow/settings.tcl`` fixes it from this run
on::

   floorplan: cells 528693 um2, scan 52259 um2, repair 17%, port buffers 961 um2, macros 2682854 um2, taps 1.64% of the free core
   floorplan: core 3541.08 x 2214.08 um (7.840 mm2), die 3561.32 x 2235.84 um

.. list-table::
   :header-rows: 1

   * - Figure
     - At RTL freeze
   * - Die (um)
     - 3,561.32 x 2,235.84, 7.963 mm²
   * - Core (um)
     - 3,541.08 x 2,214.08, 7.840 mm²
   * - Aspect ratio of the core
     - 1.599
   * - Utilization (cells, taps and macros, ``scripts/check_floorplan.tcl`` on the stitched
       database)
     - 44.09%

Placement, scan and clock tree
------------------------------

Placement met setup at ss with 0.118 ns to spare (hold 0.369 ns, ideal clocks). The scan stage
stitched 8,349 flops into chains of 1,043 and 1,044 with two lockup latches, and moved the end
of chain 7 off a synchronizer's first stage::

   scan: chain 7 ends on u_reg_port.u_core_ready_sync.stage2$_DFF_PN0_ instead of a synchronizer first stage
   scan: 8349 flops, 2 lockup latches, 8 tie cells removed, longest 1044, shortest 1043

The floorplan and scan check passed every item on the stitched database, the chains among
them. The clock tree, measured at the placement estimate by ``scripts/clock_insertion.tcl``::

   cts: trunk of 35 buffers, 58 branches, 144 mid inverters, 489 clusters, 501 clock gate copies, 353 ungated drivers
   clock_insertion: core_clk pins 8069 insertion max 3.523 ns (3.699 ns with the late derate) min 2.189 ns mean 2.751 ns skew 1.333 ns
   clock_insertion: smp_clk pins 178 insertion max 2.757 ns (2.895 ns with the late derate) min 1.194 ns mean 1.347 ns skew 1.563 ns
   clock_insertion: reg_clk pins 124 insertion max 1.582 ns (1.661 ns with the late derate) min 1.467 ns mean 1.524 ns skew 0.115 ns

The core_clk insertion delay is 23 ps over the 3.5 ns limit, where run 005 was 130 ps under
it with 680 fewer sinks. The latest sinks are again those behind the trunk buffers that run to
the candidate history at the east end.

After the tree, repair left -0.001 ns of setup slack at ss and at least 0.100 ns of hold slack
at ff.

Global routing
--------------

The first global route ended with 89 overflows, 28 of them a single route in a tile of
capacity 0 along the top edge of the candidate history (``u_hist``), and stopped with
GRT-0116. The stage now lets that overflow through to the detailed router. The incremental
router inside the repair after global routing then stopped with GRT-0232 on the same tiles, so
the repaired design is routed again in full. The second route::

   met1            830062        205541           24.76%             0 /  1 /  1
   met2            867604        199050           22.94%             0 /  1 / 20
   met3            823011        153634           18.67%             1 /  1 / 58
   met4            588063         64225           10.92%             1 /  2 / 17
   Total          3108740        622450           20.02%             2 /  5 / 96

The antenna repair after that stopped with GRT-0232 too, since it also routes
incrementally, so the stage now only reports antenna violations (713 nets) and the detailed
routing stage repairs them. Setup at the global-route estimate was -1.246 ns before repair and
0.007 ns after it, but -0.724 ns (TNS -3.313 ns) on the second route, which the repair did not
see. The worst paths are the SRAM read captures of ``u_sig1``::

   u_spectral.u_sig1.u_macro/dout1[15] (falling edge) -> 15 wire buffers -> u_spectral.sig_data[15]
   -0.724  slack (VIOLATED)

At placement these capture flops stood 53 um from their ``dout`` pins on average and 162 um
at most, and the read paths met setup with 0.44 ns to spare. The 15 buffers on
``sig_data[15]``'s net came with the global route, which took that net a long way round. Why
it did is not analysed yet; the tiles of capacity 0 along the macro edges, where the ``dout``
pins are, are the first suspect, as they are at the candidate history's top edge.

A region 40 um deep along each read port's pins, holding its 232 capture flops, was tried
on this run's grid database. Global placement stopped at once (GPL-0304, the step length
became NaN), because it counted the neighbouring macros as fixed area inside each region and
gave the regions a negative utilization, even with the regions moved 5 um off the macro
edges. The placement stage now moves each capture flop in front of its pin after global
placement instead (commit 9a853d3): on the same database the flops stand 11.6 um from their
pins on average and 20.7 um at most, and setup at the placement estimate is unchanged. That
takes effect at the next layout.

Sign-off on the global-routed database
--------------------------------------

While detailed routing ran, the sign-off checks that read only the netlist were run on
``groute.odb`` with a scratch copy of the configuration (``--only
gatesim,equiv,rtl,structure,crossings``). The final netlist differs from it by antenna diodes
and fill alone::

   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 122 s
   FAIL  crossings    9 of 10 items passed, 133 s
         fail synchroniser/u_reg_port.acknowledge_toggle: u_reg_port.request_toggle to u_reg_port.request_stages[0]:
         stage 1 of 2 (u_reg_port.request_stages[0]) must feed one flip-flop of its own clock and nothing else,
         and feeds scan_lockup7_920, u_reg_port.request_stages[1]

The core segment of chain 7 ended on the request toggle's first stage, so the lockup latch
after it was a second functional load on that stage (the next scan flop's SCD is not, since
scan_en is held at 0 there). Giving that stage a scan flop with both outputs did not help, as
the check counts both outputs. The scan stage now moves the nearest other flop to the end of
every clock-domain segment, as it already did for chain ends. A database stitched that way
from this run's placement passes structure and crossings (10 of 10), the floorplan and scan
check, and the shift simulation; this run's layout keeps the old chains.

The other two checks took longer::

   FAIL  rtl          4 of 6 items passed, 2181 s
         fail registers: 2993 of 8242 registers' next states differ from the RTL: u_spectral.u_transform.a_in_a[0], ...
         fail macros: 144 of 540 macro inputs differ from the RTL: u_spectral.u_sig1.u_macro/din0[0], ...
         note: 125 registers of the RTL have no partner: u_sample_fifo.read_gray[4], u_spectral.cross_write[1], ...
         note: 121 registers of the final netlist have no partner: _108353_, _108354_, _108355_, ...

At the same time gatesim passed (24 of 24 items in 3,284 s: every run of the bench from three
random starts and from all ones, on the synthesized and on the global-routed netlist), and
equiv found the routed netlist equal to the synthesized one.
So the function of the netlist is right as far as the bench reaches. Of the 2,993 registers
that rtl reports, ``points.txt`` lists 2,897 as unmatched, 96 as differing (the butterfly
inputs ``a_in_a``) and 70 as undecided (the NCO's wiped samples). 121 flops of the synthesized
netlist carry no RTL name (``_108353_`` and so on, already in ``synth.v``, next to the NCO),
although synthesis names every flop after its output wire, so they hold values that have no
register of their own in the RTL. That they break the register matching is the likely cause,
not yet confirmed, and the next work is to find which RTL signals they hold.

Detailed routing
----------------

Detailed routing reached no violations after ten passes in 61 minutes on 8 threads, and then
found 678 nets over the antenna ratio. Each of the three repair rounds inserted diodes and
routed again to no violations, but each round's diodes disturbed many routes (the first
round's rerouting started again from 29,216 violations), so the rounds took 58, 31 and 24
minutes and left 66, 19 and 13 nets over the ratio::

   flow: detailed_route took 3689 s
   flow: antenna_round_0 took 3474 s
   flow: antenna_round_1 took 1877 s
   flow: antenna_round_2 took 1421 s
   [INFO ANT-0002] Found 13 net violations.

Fill placed 566,926 filler cells, and the GDS merge took the cells' and the SRAMs' layouts
with no orphan cell. The whole ``make build/flow/final.gds`` took 3 h 30 min of wall time
for this run, restarts included. The picture ``006-routed.png`` shows the routed design
before fill. The full sign-off run on the final layout had not ended when this record was
committed.

Sign-off on the final layout
----------------------------

The sign-off groups ran side by side on the final layout (``--only timing``, ``--only
layout`` and ``--only decks``, each with its own output folder). The first results::

   OPEN  antenna      0 of 1 items passed, 305 s
         fail nets: 13 nets break an antenna rule: net13810 on met4 at u_spectral.u_prn0.u_macro/din0[0]
         (ratio 26981.73, at most 9407.24), ...
   PASS  placement    (its pending row had nothing left to fail)
   PASS  grid         (the same)
   PASS  macros       (the same)

The 13 nets all end on SRAM inputs, whose antenna gate area is the 0.06 um2 that the
run-time LEF copies give them. ``scripts/scan_shift.sh`` on ``final.v`` passes: 811 output
bits and 133,584 flop states without an error over the eight chains of 1,043 and 1,044.

The timing group then gave, with extracted parasitics and the 5% derates::

   func  ss_100C_1v60  setup +0.4535 ns   hold +0.4502 ns
   func  tt_025C_1v80  setup +5.5019 ns   hold +0.2317 ns
   func  ff_n40C_1v95  setup +7.6007 ns   hold +0.1336 ns
   OPEN  slack        42 of 45 items passed
         fail hold/shift/ss_100C_1v60: -0.70629 ns, u_sample_fifo.u_write_pointer_sync.async_in[0] to ...stage1[0]; 9 of 21604 endpoints miss
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 573 pins over; worst scan_lockup7_177/GATE_N 2.127 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_spectral.u_prn1.u_macro/dout1[1] 63 fF (at most 27.56)
   PASS  corners, parasitics, power (their pending rows had nothing left to fail)

So the functional mode closes at 81.84 MHz on the routed layout, and the SRAM read paths that
the global-route estimate put at -0.724 ns have +0.45 ns or more once extracted. In shift the
Gray write pointer into its synchronizer is timed as a synchronous path of the one tester
clock and misses hold, the lockup latch's gate and the smp_clk leaves have slow edges, and
three SRAM read pins drive more than their 27.6 fF.

``scripts/clock_insertion.tcl`` on ``final.odb`` with the sign-off run's ss parasitics::

   clock_insertion: core_clk pins 8069 insertion max 3.464 ns (3.637 ns with the late derate) min 2.203 ns mean 2.792 ns skew 1.261 ns
   clock_insertion: smp_clk pins 178 insertion max 2.701 ns (2.836 ns with the late derate) min 1.308 ns mean 1.408 ns skew 1.393 ns
   clock_insertion: reg_clk pins 124 insertion max 1.480 ns (1.554 ns with the late derate) min 1.357 ns mean 1.417 ns skew 0.123 ns
   CLOCK INSERTION PASS

The routed tree is 59 ps faster than the placement estimate, so the insertion delay meets
the 3.5 ns limit by 36 ps; with the late derate it would not.

The rest of the timing and layout groups::

   PASS  routing, ir, sdc, exceptions (routing and ir: their pending rows had nothing left to fail)
         vccd1 worst drop 9.40 mV (0.52%), vssd1 9.52 mV (0.53%), at 176.67 mW
   FAIL  constrained  17 of 19 items passed
         fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
         fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   OPEN  clocks       19 of 22 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 0.58834 ns (at most 0.5), u_report.due_shown at 3.381, mean 2.793
         fail slew/func/tt_025C_1v80: 1380.1 ps (at most 150), scan_lockup7_177/GATE_N; 5097 of 8351 pins over

The clock-pin slew is the largest miss: the leaf inverters drive clusters of up to 40 sinks,
which the insertion delay favoured, and at tt most of their pins see over 150 ps. DRC and LVS
(``--only decks``) had not ended when this record was committed.

