Integration notes
=================

Dracaena-ACQ is placed on the chip as one hard block, ``dracaena_acq``. Its die is
3,561.32 × 2,235.84 um with a 3,541.08 × 2,214.08 um core. Signals inside use met1 to met4 and
the supplies use met1, met4 and met5, and the abstract obstructs met1 to met5 over the outline,
so no chip wire can cross the block. Every signal joins at a pin on the west, east or
north edge, and the supplies join at the met5 strap ends on the west and east edges.

Unless a figure names another run, it comes from run 021, the signed-off layout of release 1.1.
The register port and clears mended since (commit ``2e9cb1a``) are laid out in run 023, which is
not signed off, and no views were made from it. Its final layout is that of the flow of commit cd818dd after the post-route ECO stage, and
its figures are timed with the parasitics that its sign-off run extracted. The hand-off SPEF
files hold that same extraction at each corner. Run 021's sign-off ended SIGNOFF PASS: setup and
hold pass in both modes at every corner, and the electrical, clocks, antenna, DRC, LVS, static
drop and power checks pass. The project's own checks pass too, the ``core_clk`` insertion delay
among them (3.265 ns at ss against the specification's 3.5 ns, see "Clocks").

The two findings of the testbench are fixed in the RTL at commits 51a002e and 1e7c06b, and the
netlists of runs 020 and 021 are of the fixed RTL, so they have neither fault and pass every
gate-level run of the sign-off. An earlier release candidate, run 016, has a netlist that keeps
both faults. The first was that a
register write which a core reset cuts could be acknowledged after the reset and yet not be
performed. The second was that every step after a replica window with a 257th chip was flagged
replica late, because ``rep_ready`` stayed high for one cycle after a fill that ended early on
``rep_last`` and the chip taken in that cycle was lost. With the fixed RTL a 257th chip is not
lost, but every later fill then holds the window of the request before its own. Those steps are
reported clean against the wrong code window until a core reset, as the interface document states
under "Requests that meet" ("Replica port"). The block cannot see that shift, so the replica
generator must send exactly 256 chips per request.

In ``func``, flat timing of run 021's hand-off views gives +0.130 ns of setup at ss and
+0.075 ns of hold at ff over the whole block (a removal check), the same as its sign-off run;
sign-off's worst hold, +0.042 ns at ff, is in ``shift``. These slacks cover
SRAM paths too, which rest on the typical-only SRAM models, so they are estimates.


Views
-----

``make handoff FLOW_DIR=...`` builds the views from the final layout in that folder into its
``handoff`` subfolder, and fails if a view is missing or malformed. ``make handoff-readback``
reads them back in fresh OpenROAD sessions. Run 021's views were built from its final layout and
passed the view check (17 views). Each SPEF file holds the 92,157 nets of the sign-off extraction,
with 876.8 pF of wire capacitance at ss, 803.8 pF at tt and 716.7 pF at ff. The views were read
back at ss and ff in ``func``. The tt views and the ``shift`` SDC were not read back.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - Full layout with the SRAM and standard-cell layouts merged
   * - Abstract
     - ``dracaena_acq.lef``
     - Outline, every signal pin, the met5 supply pins on the west and east edges, and
       obstructions on every layer up to met5 over the outline but its lowest 10.64 um, which
       holds no shape
   * - Netlists
     - ``final.v``, ``final_pg.v``
     - Final netlist after scan insertion, repair and fill, and the same with supply pins for
       LVS
   * - Scan chains
     - ``scan_chains.txt``
     - Every chain element in order, with its clock and whether its link is inverted
   * - Timing models
     - ``dracaena_acq_CORNER.lib``
     - The block's ports at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in ``func``, each written
       in a session with only that corner loaded
   * - Parasitics
     - ``dracaena_acq_CORNER.spef``
     - Extracted with max RC at ss, nominal RC at tt and min RC at ff, as sign-off does
   * - Constraints
     - ``dracaena_acq_MODE_CORNER.sdc``
     - ``func`` and ``shift`` at each corner, with clocks, case analysis, drivers, loads,
       derates, port delays and the crossing exceptions. They source nothing.

The timing models carry no OCV derate, because OpenROAD's ``write_timing_model`` leaves the
SDC's derates out. At the top the block's delay arcs are derated like any cell, but its setup
and hold checks are not. In the read-back of run 021's views (table under "Port budgets") the
model's input setup check on ``rpt_tready`` came out 0.35 ns more optimistic than flat timing at
ss and 0.13 ns at ff, and its worst input hold 0.15 ns more optimistic at ss and 0.04 ns at ff.
A margin taken from the other paths would not cover the input setup at ss. The model's output
hold came out within 0.03 ns of flat timing, and its output setup was not more optimistic than
flat timing at either corner. Port paths should therefore be signed off flat, with ``final.v``
and the block's SPEF.

The abstract carries no antenna data. Each input drives a port buffer inside the block, but the
chip's antenna check can't see its gate, so the chip flow should give the block's input pins an
antenna gate area (as this block does for its SRAMs) or put a diode at each of them.


Pins
----

The table is generated from run 021's final layout by ``scripts/pin_table.tcl``
(``make pin-table``). The met3 pins are 0.8 × 0.3 um and the met2 pins 0.14 × 0.485 um, except
``core_clk``, which is 0.28 × 1.0 um. Every pin lies inside the die with its outer side on the die
edge (the table's script reports any pin outside the die, and found none), where run 008's
``core_clk`` pin reached 0.5 um above it. Run 021's pins are where they were in runs 008, 016 and
020.
The pin placer ordered the bits of each bus by wire length inside the block, so the bits are not
in order along an edge and the chip route must sort them.

.. include:: integration_pins.rst

The west and east pins lie along the central channel, and the north pins over the three gaps
between the macro columns, because nothing inside routes over a macro.


Supplies
--------

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V nominal and timed at 1.60 V at
ss. The met5 straps are 3.2 um wide and alternate between the nets every 27.2 um, so each net
has a strap every 54.4 um. Each strap end is a pin 4 um long on both edges.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 24 24

   * - Net
     - Strap ends on each of the west and east edges
     - Span of y (um), run 015
     - Static drop (run 021)
     - Worst point (run 021)
   * - ``vccd1``
     - 40
     - 63.68 to 2,188.48
     - 0.521% (9.39 mV)
     - ``u_spectral.u_boc1``
   * - ``vssd1``
     - 41
     - 36.48 to 2,215.68
     - 0.54% (9.72 mV)
     - ``u_spectral.u_boc0``

The abstract and the DEF give every strap end twice, once as its own 4 um pin and once as a
1.6 um rectangle of one further port that holds all the ends of the net. The shapes overlap,
so either can be used.

In run 021 the block draws 184.3 mW at tt on the workload of the sign-off power check, and the
ten SRAMs take 131.9 mW of it (the clock network 26.9 mW). That is about 102 mA at 1.8 V. The SRAM
part rests on the specification's current estimates for the macros, so the current and the drop
are estimates.

The drop was analysed with every met5 pin shape held at the ideal supply (160 of ``vccd1`` and
164 of ``vssd1``, which are the strap ends counted twice), so the chip grid must join
every strap end on both edges. The specification's limit for the block is 3% per rail from its
own pins. Drops of the levels add. If the chip allows 5% at any cell, for example, its grid may
drop 4.4% on the way to the block's pins with run 021's 0.54%, and only 2% if the block is to keep
its whole 3%.


Clocks
------

The three clocks are asynchronous to each other in ``func``. The insertion delay runs from the
clock pin, driven by a ``sky130_fd_sc_hd__buf_4``, to the clock pins of the block's registers,
without derates. It was measured on run 021's final layout with the sign-off run's parasitics by
``scripts/clock_latency.tcl`` (``make clock-latency``). For balancing at the top, the block's
registers count as sinks at the mean insertion delay, which is also the reference of the port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Frequency
     - ss: min, mean, max (ns)
     - tt: min, mean, max (ns)
     - ff: min, mean, max (ns)
   * - ``core_clk``
     - 81.84 MHz
     - 2.505, 2.822, 3.265
     - 1.399, 1.568, 1.834
     - 0.937, 1.053, 1.229
   * - ``smp_clk``
     - 16.368 MHz
     - 1.258, 1.310, 1.373
     - 0.698, 0.729, 0.769
     - 0.457, 0.479, 0.508
   * - ``reg_clk``
     - 40 MHz
     - 1.352, 1.391, 1.425
     - 0.748, 0.772, 0.793
     - 0.497, 0.514, 0.527

The measurement covers 8,054 ``core_clk``, 178 ``smp_clk`` and 125 ``reg_clk`` registers. In
run 021 the ``core_clk`` maximum at ss is 3.265 ns, within the specification's 3.5 ns, and the
skew across the ``core_clk`` registers is 0.760 ns. The latest register
(``u_combine.offer_power[24]``) lies behind the combine group's clock-gate copy (``sdlclkp_4``)
beside HIST. The port registers pass the sign-off clocks check: the widest ``core_clk`` port
register (``u_report.rpt_tdata[59]``) is 0.343 ns from the mean of all ``core_clk`` registers at
ss, 0.220 ns at tt and 0.149 ns at ff, against 0.5 ns. Run 020's tree, without the spacing rule on
its upper nets, reached 3.518 ns at ss. The
Liberty models hold the same information as min and max clock tree path arcs, but they are written
without a driver on the clock pin. In run 015 this made their core_clk maximum at ss 3.806 ns
rather than that run's 4.051 ns.

``smp_clk`` must reach the pin as a clock of its own. If the chip divides it from a faster clock,
the divided clock must be used, since ``smp_data`` is timed against it. In ``shift`` the chip
drives all three clock pins with one tester clock of at most 20 MHz.


Port budgets
------------

Each budget is the external delay allowed outside the block. It counts from the mean clock
arrival at the block's registers, so at the block's pins an input may arrive as late as the
budget plus the mean insertion delay after the clock edge at the block's clock pin. The
hand-off SDC writes exactly that, at each corner, from the reference register's early and late
arrival. For example, run 021's hand-off SDC lets the ``rep_*`` inputs arrive at ss as late as
4.9 + 2.963 = 7.863 ns after the ``core_clk`` edge at the pin. Every input is assumed driven by a
``buf_4``, and every output drives 20 fF. Minimum delays are 0 ns against the same reference.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Left to the block (ns)
   * - ``smp_valid``, ``smp_data``
     - ``smp_clk``
     - 24.4
     -
     - 36.7
   * - ``rep_*``
     - ``core_clk``
     - 4.9
     - 4.9
     - 7.3
   * - ``rpt_*``
     - ``core_clk``
     - 5.5
     - 5.5
     - 6.7
   * - ``reg_*``
     - ``reg_clk``
     - 12.5
     - 12.5
     - 12.5
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``core_clk``
     - 4.9
     - 4.9
     - bounded to 12.218 as a crossing
   * - Every port in ``shift``
     - tester clock, 50 ns
     - 20
     - 20
     - 30

``rpt_tready`` and ``rep_req_ready`` have no port flop and feed logic directly. The resets are
asynchronous and bounded to 12.218 ns inside the block with hold cut. ``test_mode`` and
``scan_en`` are static in each mode.

The read-back of run 021's views with the hand-off SDC gives these worst port slacks in
``func``, flat (``final.v`` with the block's SPEF) and with the Liberty model:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port paths, slack (ns)
     - Flat, ss
     - Model, ss
     - Flat, ff
     - Model, ff
   * - Setup from inputs
     - +0.323 (``rpt_tready``)
     - +0.668 (``rpt_tready``)
     - +4.377 (``rpt_tready``)
     - +4.504 (``rpt_tready``)
   * - Hold from inputs
     - +0.451 (``smp_data[5]``)
     - +0.596 (``smp_data[5]``)
     - +0.111 (``smp_data[5]``)
     - +0.152 (``smp_data[5]``)
   * - Setup to outputs
     - +1.549 (``rpt_tdata[29]``)
     - +1.492 (``rpt_tdata[29]``)
     - +4.753 (``rpt_tdata[29]``)
     - +4.700 (``rpt_tdata[29]``)
   * - Hold to outputs (``scan_out[7]``)
     - +0.931
     - +0.940
     - +0.204
     - +0.229

The output setup on ``rpt_tdata[29]`` is 1.7 ns smaller than run 020's worst output path: in run
021 the repair on the last global route buffered the register's output net as one chain of seven
wire buffers, with the port's buffer at its far end, where run 020's register drove the port's
buffer directly.

The read-back also reports each interface on its own (``make handoff-readback``, whose script
fails when an interface has no timed path; run 022's record, on run 021's views). Worst slack
in ``func``, flat at ss and ff, with the Liberty model's figure after the slash:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports, slack (ns)
     - Setup from inputs, ss
     - Hold from inputs, ff
     - Setup to outputs, ss
     - Hold to outputs, ff
   * - ``smp_valid``, ``smp_data``
     - +34.110 / +34.148 (``smp_data[4]``)
     - +0.111 / +0.152 (``smp_data[5]``)
     - no outputs
     - no outputs
   * - ``rep_*``
     - +4.359 / +4.519 (``rep_req_ready``)
     - +0.113 / +0.178 (``rep_last``)
     - +4.154 / +4.096 (``rep_req_start[13]``)
     - +0.405 / +0.436 (``rep_ready``)
   * - ``rpt_*``
     - +0.323 / +0.668 (``rpt_tready``)
     - +0.346 / +0.424 (``rpt_tready``)
     - +1.549 / +1.492 (``rpt_tdata[29]``)
     - +0.461 / +0.501 (``rpt_tdata[0]``, model ``rpt_tdata[7]``)
   * - ``reg_*``
     - +10.043 / +10.075 (``reg_addr[5]``)
     - +0.244 / +0.296 (``reg_wdata[14]``)
     - +10.484 / +10.473 (``reg_rdata[2]``)
     - +0.328 / +0.370 (``reg_rdata[24]``)
   * - ``scan_in``, ``scan_out``
     - +0.766 / +1.825 (``scan_in[7]``)
     - +0.168 / +0.242 (``scan_in[6]``)
     - +5.663 / +2.797 (``scan_out[2]``)
     - +0.204 / +0.229 (``scan_out[7]``)
   * - Resets (bound of 12.218 ns)
     - +11.793 / +12.921
     - hold not timed
     -
     -

The model is 2.9 ns more pessimistic than flat timing on ``scan_out`` setup in ``func``; the
cause was not looked into, and the flat figure is the block's. The ``smp_*`` setup slack is
large because the budget counts against the 61.094 ns ``smp_clk`` period.

``scan_in[7]`` feeds the scan input of a ``smp_clk`` flop at the head of chain 7, so in ``func``
its path is a crossing that the SDC bounds to one ``core_clk`` period.


Resets
------

Each domain has its own active-low reset. Assertion is asynchronous, and the release is
synchronized inside the block, so the chip needs no reset synchronizer of its own and the resets
may be asserted and released in any order. The domain's clock must run across the release.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - Behaviour at the pin
   * - ``core_rst_n``
     - ``core_clk``
     - Low for at least one ``core_clk`` cycle. The core leaves reset at the second or third
       rising edge after the pin rises. Both halves of the sample FIFO reset with it.
   * - ``smp_rst_n``
     - ``smp_clk``
     - Low for at least one ``smp_clk`` cycle. The sample half releases at the second or third
       ``smp_clk`` edge. The core half of the FIFO takes it as a synchronous reset, which falls
       at the second or third ``core_clk`` edge after the pin falls and rises at the second or
       third after the sample half's release.
   * - ``reg_rst_n``
     - ``reg_clk``
     - Low for at least one ``reg_clk`` cycle. The register port releases at the second or third
       ``reg_clk`` edge, and the core half of the handshake follows as for ``smp_rst_n``.

A reset of one domain leaves the others running. What each reset does to the ports and to a
search in progress is listed in the interface document under "Resets". ``test_mode`` must be 0
in functional operation, because it bypasses the reset synchronizers and holds every reset
inactive.


Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths below come from
``scan_chains.txt`` of runs 020 and 021 (the same file). Chain 7 carries every ``smp_clk`` and ``reg_clk`` flop, with a
lockup latch at each change of clock, so no lockup is needed outside the block. The RTL ties
``scan_out`` low, so a chip simulation with the RTL sees zeros there.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Chain
     - Flops
     - Clocks, in shift order
   * - 0 to 6
     - 1,042 each
     - ``core_clk``
   * - 7
     - 1,041
     - ``smp_clk`` (177 flops), lockup latch, ``core_clk`` (739), lockup latch, ``reg_clk`` (125)

To shift, the chip holds ``test_mode`` and ``scan_en`` at 1 and clocks all three clock pins with
the same tester clock. 1,042 shift cycles load or unload every chain. For a capture cycle
``scan_en`` goes to 0, and ``test_mode`` stays at 1 so that the resets stay inactive. Only the
shift has been simulated through every chain, on the final netlists of runs 008, 015, 016, 020
and 021 (``make scan-shift-final``, in the record of each run; run 021 shifted 809 output bits and
133,360 flop states without an error), and a capture has not. Two thirds of the
links (5,589 of 8,337 in runs 020 and 021) take the scan flop's inverted output, which ``scan_chains.txt``
marks, so the pattern tool must read that file. The ``shift`` mode times the capture cycle too,
because the flops' setup and hold checks on D do not depend on ``scan_en``. It is timed with the
same edge at all three clock pins. Its worst hold slack at ff is +0.042 ns in run 021's sign-off,
on a path from a ``reg_clk`` register to a ``core_clk`` register (``u_reg_port.access_wdata[0]``
to ``u_regfile.pending_wdata[0]``), which ``func`` treats as a crossing with its hold check cut.
In a capture cycle that path is timed with the same tester edge at both pins, so the skew that
the chip adds between ``reg_clk`` and ``core_clk`` in test must stay below that slack (the
capturing ``core_clk`` pin no later than ``reg_clk`` by more than 0.042 ns at ff), or the ``shift`` mode
must be timed again with the chip's skew. Run 020's worst was +0.058 ns, on a path inside
``core_clk``.


Report latency
--------------

The tracking channels time-tag code phase from the report stream, so L is the same for every
step. A step's time reference T is the ``core_clk`` cycle in which the snapshot's last sample (count
b − 1 for the boundary b) is written into the snapshot ring. While ``rpt_tready`` is high, beat 0
of the step's packet is on ``rpt_tdata`` with ``rpt_tvalid`` high in exactly cycle T + L, with
L = 12,544 core cycles, frozen with the RTL at commit 7eb01e8. A packet whose first beat leaves
later carries the late bit and must not be time-tagged. The interface document gives the rules
for queued, late and dropped packets.

Counted from the ``smp_clk`` edge at which the port takes the boundary sample, the channel's
flop takes beat 0 at the ``core_clk`` edge L + 9 to L + 10 cycles later. The sample is written
into the FIFO one ``smp_clk`` cycle (5 core cycles) after the port takes it, and the write
pointer then passes a two-flop synchronizer, one more flop and the snapshot's write register.
The crossing is asynchronous, so the first ``core_clk`` edge to see the pointer falls anywhere
within one cycle. The time tag is therefore uncertain by one core cycle (12.218 ns, about
1/80 of a chip). The testbench of commit 16778d0 measures 9.004 to 9.998 cycles beyond L. The
insertion delays of the two clocks move this window by the difference of their mean insertion
delays, 1.51 ns at ss in run 021, about an eighth of a cycle.


SRAM models
-----------

The kit has SRAM Liberty models only at typical conditions (TT, 1.8 V, 25 C). The block's
timing reads them at every corner with a 10% derate, so every figure that involves an SRAM path
is an estimate, and the block's own closure inherits that uncertainty. The port paths have no
SRAM on them. The macros' 0.04 ns limit on address and mask slew is held to the design's 0.75 ns
limit instead, with a written reason in the sign-off configuration, and the flow reads a
run-time copy of the SRAM Liberty without it. The SRAM power, and with it the current and the
drop above, rests on the specification's estimates.
