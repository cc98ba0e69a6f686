Integration notes
=================

Dracaena-ACQ is placed on the chip as one hard block, ``dracaena_acq``. Its die is
3,561.32 × 2,235.84 um with a 3,541.08 × 2,214.08 um core. Signals inside use met1 to met4 and
the supplies use met1, met4 and met5, and the abstract obstructs met1 to met5 over the outline,
so no chip wire can cross the block. Every signal joins at a pin on the west, east or
north edge, and the supplies join at the met5 strap ends on the west and east edges.

The block to integrate is release 1.4, which is run 027: ECO 1 on run 024's final layout, its
new register a scan flop on chain 6. Its ports, pins, outline, placement and clock tree are run
024's, as the sign-off frozen check confirms, so the pin table and the supply figures below hold
for it. Its views come from ``make eco-handoff`` (17 views, which pass the view check), and flat
timing of them in ``func`` gives +0.150 ns of setup at ss and +0.080 ns of hold at
ff, as its sign-off run does. The scan section gives its chains. The other figures of these
notes are run 024's.

Unless a figure names another run, it comes from run 024, the signed-off layout of release 1.2.
Run 024 lays out the RTL with the register port and clears mended at commit ``2e9cb1a``, and its
final layout is that of the flow of commit ``59d30d6`` after the post-route ECO stage. Its
figures are timed with the parasitics that its sign-off run extracted, and the hand-off SPEF
files hold that same extraction at each corner. Release 1.1 is run 021's layout of the RTL
before the mend, which carries the faults F1 to F3 of the design review ("Findings on the frozen
RTL").

Run 024's release run ended SIGNOFF PASS: setup and hold pass in both modes at every corner,
and the electrical, clocks, antenna, DRC, LVS, static drop and power checks pass. The project's
own checks pass too, the ``core_clk`` insertion delay among them (3.364 ns at ss against the
specification's 3.5 ns, see "Clocks").

The two findings of the testbench are fixed in the RTL at commits 51a002e and 1e7c06b, and the
netlists of runs 020, 021 and 024 are of the fixed RTL, so they have neither fault and pass every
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

In ``func``, flat timing of run 024's hand-off views gives +0.158 ns of setup at ss and
+0.080 ns of hold at ff over the whole block, the same as its sign-off run. The sign-off run's
worst hold in ``shift`` is the same path at the same slack (see "Scan"). These slacks cover SRAM
paths too, which rest on the typical-only SRAM models, so they are estimates.


Views
-----

``make handoff FLOW_DIR=...`` builds the views from the final layout in that folder into its
``handoff`` subfolder, and fails if a view is missing or malformed. ``make handoff-readback``
reads them back in fresh OpenROAD sessions. Run 024's views were built from its final layout and
passed the view check (17 views). Each SPEF file holds the 92,398 nets of the sign-off extraction,
with 886.0 pF of wire capacitance at ss, 812.0 pF at tt and 723.9 pF at ff. The views were read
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
and hold checks are not. In the read-back of run 024's views (tables under "Port budgets") the
model's input setup check on ``rpt_tready`` came out 0.34 ns more optimistic than flat timing at
ss and 0.13 ns at ff, and on ``scan_in[7]`` 1.03 ns at ss and 0.38 ns at ff. Its worst input
hold came out 0.18 ns more optimistic at ss and 0.05 ns at ff. A margin taken from the other
paths would not cover the input setup at ss. The model's worst output hold came out within
0.03 ns of flat timing (within 0.05 ns on each interface at ff), and its output setup was not
more optimistic than flat timing at either corner. Port paths should therefore be signed off
flat, with ``final.v`` and the block's SPEF.

The abstract carries no antenna data. Each input drives a port buffer inside the block, but the
chip's antenna check can't see its gate, so the chip flow should give the block's input pins an
antenna gate area (as this block does for its SRAMs) or put a diode at each of them.


Pins
----

The table is generated from run 024's final layout by ``scripts/pin_table.tcl``
(``make pin-table``). The met3 pins are 0.8 × 0.3 um and the met2 pins 0.14 × 0.485 um, except
``core_clk``, which is 0.28 × 1.0 um. Every pin lies inside the die with its outer side on the die
edge (the table's script reports any pin outside the die, and found none), where run 008's
``core_clk`` pin reached 0.5 um above it. Run 024's pins are where they were in runs 008, 016, 020
and 021.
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
     - Static drop (run 024)
     - Worst point (run 024)
   * - ``vccd1``
     - 40
     - 63.68 to 2,188.48
     - 0.523% (9.41 mV)
     - ``u_spectral.u_boc1``
   * - ``vssd1``
     - 41
     - 36.48 to 2,215.68
     - 0.541% (9.74 mV)
     - ``u_spectral.u_boc0``

The abstract and the DEF give every strap end twice, once as its own 4 um pin and once as a
1.6 um rectangle of one further port that holds all the ends of the net. The shapes overlap,
so either can be used.

In run 024 the block draws 184.9 mW at tt on the workload of the sign-off power check, and the
ten SRAMs take 131.8 mW of it (the clock network 27.7 mW). That is about 103 mA at 1.8 V. The SRAM
part rests on the specification's current estimates for the macros, so the current and the drop
are estimates.

The drop was analysed with every met5 pin shape held at the ideal supply (160 of ``vccd1`` and
164 of ``vssd1``, which are the strap ends counted twice), so the chip grid must join
every strap end on both edges. The specification's limit for the block is 3% per rail from its
own pins. Drops of the levels add. If the chip allows 5% at any cell, for example, its grid may
drop 4.4% on the way to the block's pins with run 024's 0.541%, and only 2% if the block is to keep
its whole 3%.


Clocks
------

The three clocks are asynchronous to each other in ``func``. The insertion delay runs from the
clock pin, driven by a ``sky130_fd_sc_hd__buf_4``, to the clock pins of the block's registers,
without derates. It was measured on run 024's final layout with the sign-off run's parasitics by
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
     - 2.443, 2.882, 3.364
     - 1.357, 1.603, 1.869
     - 0.913, 1.075, 1.245
   * - ``smp_clk``
     - 16.368 MHz
     - 1.337, 1.392, 1.458
     - 0.743, 0.776, 0.818
     - 0.482, 0.506, 0.536
   * - ``reg_clk``
     - 40 MHz
     - 1.370, 1.415, 1.446
     - 0.761, 0.789, 0.808
     - 0.505, 0.525, 0.538

The measurement covers 8,055 ``core_clk``, 178 ``smp_clk`` and 127 ``reg_clk`` registers. In
run 024 the ``core_clk`` maximum at ss is 3.364 ns, within the specification's 3.5 ns, and the
skew across the ``core_clk`` registers is 0.921 ns. The latest register
(``u_combine.history_base[2]``) lies behind the combine group's clock-gate copy (``sdlclkp_4``)
beside HIST. The port registers pass the sign-off clocks check: the widest ``core_clk`` port
register (``u_report.rpt_tdata[2]``) is 0.415 ns from the mean of all ``core_clk`` registers at
ss, 0.248 ns at tt and 0.170 ns at ff, against 0.5 ns. Run 023, the first layout of the mended
RTL, reached 3.670 ns at ss, because the routing stage's last full route took the level-3 tree
net ``clock_tree_112_out`` about 1,430 um round HIST's north-west corner. Since commit
``59d30d6`` every global route of that stage is resistance-aware, and run 024 keeps the net
beside HIST. The Liberty models hold the same information as min and max clock tree path arcs,
but they are written without a driver on the clock pin. In run 015 this made their core_clk
maximum at ss 3.806 ns rather than that run's 4.051 ns.

``smp_clk`` must reach the pin as a clock of its own. If the chip divides it from a faster clock,
the divided clock must be used, since ``smp_data`` is timed against it. In ``shift`` the chip
drives all three clock pins with one tester clock of at most 20 MHz.


Port budgets
------------

Each budget is the external delay allowed outside the block. It counts from the mean clock
arrival at the block's registers, so at the block's pins an input may arrive as late as the
budget plus the mean insertion delay after the clock edge at the block's clock pin. The
hand-off SDC writes exactly that, at each corner, from the reference register's early and late
arrival. For example, run 024's hand-off SDC lets the ``rep_*`` inputs arrive at ss as late as
4.9 + 3.026 = 7.926 ns after the ``core_clk`` edge at the pin. Every input is assumed driven by a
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

The read-back of run 024's views with the hand-off SDC gives these worst port slacks in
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
     - +0.722 (``scan_in[7]``)
     - +1.187 (``rpt_tready``)
     - +4.526 (``rpt_tready``)
     - +4.651 (``rpt_tready``)
   * - Hold from inputs
     - +0.474 (``smp_data[0]``)
     - +0.657 (``smp_data[0]``)
     - +0.122 (``smp_data[0]``)
     - +0.170 (``smp_data[0]``)
   * - Setup to outputs
     - +2.978 (``rpt_tlast``)
     - +2.868 (``scan_out[2]``)
     - +5.156 (``rpt_tlast``)
     - +5.122 (``rpt_tlast``)
   * - Hold to outputs (``scan_out[7]``)
     - +0.929
     - +0.933
     - +0.203
     - +0.228

The worst output path of run 024 is ``rpt_tlast``, with 1.4 ns more setup slack at ss than run
021's worst, ``rpt_tdata[29]`` at +1.549 ns, whose output net the repair on the last global
route had buffered as a chain of seven wire buffers.

The read-back of run 024's views also reports each interface on its own
(``make handoff-readback``, whose script fails when an interface has no timed path). Worst
slack in ``func``, flat at ss and ff, with the Liberty model's figure after the slash:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports, slack (ns)
     - Setup from inputs, ss
     - Hold from inputs, ff
     - Setup to outputs, ss
     - Hold to outputs, ff
   * - ``smp_valid``, ``smp_data``
     - +34.109 / +34.112 (``smp_data[4]``)
     - +0.122 / +0.170 (``smp_data[0]``)
     - no outputs
     - no outputs
   * - ``rep_*``
     - +4.059 / +4.229 (``rep_req_ready``)
     - +0.143 / +0.209 (``rep_last``)
     - +4.306 / +4.247 (``rep_req_start[3]``)
     - +0.371 / +0.402 (``rep_ready``)
   * - ``rpt_*``
     - +0.851 / +1.187 (``rpt_tready``)
     - +0.248 / +0.336 (``rpt_tready``)
     - +2.978 / +2.894 (``rpt_tlast``)
     - +0.458 / +0.500 (``rpt_tdata[10]``)
   * - ``reg_*``
     - +10.119 / +10.151 (``reg_req``)
     - +0.252 / +0.305 (``reg_wdata[29]``)
     - +10.543 / +10.538 (``reg_rdata[3]``)
     - +0.303 / +0.344 (``reg_rdata[0]``)
   * - ``scan_in``, ``scan_out``
     - +0.722 / +1.756 (``scan_in[7]``)
     - +0.160 / +0.241 (``scan_in[6]``)
     - +5.554 / +2.868 (``scan_out[4]``, model ``scan_out[2]``)
     - +0.203 / +0.228 (``scan_out[7]``)
   * - Resets (bound of 12.218 ns)
     - +11.873 / +12.832
     - hold not timed
     -
     -

The model reads ``scan_out`` setup in ``func`` 2.7 ns more pessimistic than flat timing at ss.
The cause was not looked into, and the flat figure is the block's. The ``smp_*`` setup slack is
large because the budget counts against the 61.094 ns ``smp_clk`` period.

``scan_in[7]`` feeds the scan input of a ``smp_clk`` flop at the head of chain 7, so in ``func``
its path is a crossing that the SDC bounds to one ``core_clk`` period. In run 024's flat
read-back it is the worst input path at ss.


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

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths below come from release 1.4's
``scan_chains.txt`` (run 027), which is run 024's with ECO 1's new register
``u_sequencer.confirm_clear_newest`` at position 72 of chain 6, right after
``u_sequencer.confirm_clear``. Chain 7 carries every ``smp_clk`` and ``reg_clk`` flop, with a lockup
latch at each change of clock, so no lockup is needed outside the block. The RTL ties
``scan_out`` low, so a chip simulation with the RTL sees zeros there.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Chain
     - Flops
     - Clocks, in shift order
   * - 0 and 1
     - 1,043 each
     - ``core_clk``
   * - 2 to 5
     - 1,042 each
     - ``core_clk``
   * - 6
     - 1,043
     - ``core_clk``
   * - 7
     - 1,042
     - ``smp_clk`` (177 flops), lockup latch, ``core_clk`` (738), lockup latch, ``reg_clk`` (127)

To shift, the chip holds ``test_mode`` and ``scan_en`` at 1 and clocks all three clock pins with
the same tester clock. 1,043 shift cycles load or unload every chain. For a
capture cycle ``scan_en`` goes to 0, and ``test_mode`` stays at 1 so that the resets stay
inactive. Only the shift has been simulated through every chain, on the final netlists of runs
008, 015, 016, 020, 021 and 024 (``make scan-shift-final``) and of run 027 (``make
eco-own-checks``), in the record of each run, and a capture has not. Run 027 shifted 813 output
bits and 133,424 flop states without an error. Two thirds of the links (5,592 of 8,341 in run
027) take the scan flop's inverted output,
which ``scan_chains.txt`` marks, so the pattern tool must read that file. The ``shift`` mode
times the capture cycle too, because the flops' setup and hold checks on D do not depend on
``scan_en``. It is timed with the same edge at all three clock pins. Its worst hold slack at ff
is +0.080 ns in run 024's sign-off, on a path inside ``core_clk`` (``u_combine.value_odd[4]`` to
``u_combine.u_power_prn_odd.power[0]``), the same path and slack as in ``func``. The paths
between clocks, which ``func`` treats as crossings with their hold checks cut, have no less hold
slack than that in ``shift``. The skew that the chip adds between its clock pins in test must
therefore stay below 0.080 ns at ff (a capturing pin no later than the launching one by more
than that), or the ``shift`` mode must be timed again with the chip's skew. Run 021's worst,
+0.042 ns, was on such a path, from ``u_reg_port.access_wdata[0]`` (``reg_clk``) to
``u_regfile.pending_wdata[0]`` (``core_clk``).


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
delays, 1.49 ns at ss in run 024, about an eighth of a cycle.


SRAM models
-----------

The kit has SRAM Liberty models only at typical conditions (TT, 1.8 V, 25 C). The block's
timing reads them at every corner with a 10% derate, so every figure that involves an SRAM path
is an estimate, and the block's own closure inherits that uncertainty. The port paths have no
SRAM on them. The macros' 0.04 ns limit on address and mask slew is held to the design's 0.75 ns
limit instead, with a written reason in the sign-off configuration, and the flow reads a
run-time copy of the SRAM Liberty without it. The SRAM power, and with it the current and the
drop above, rests on the specification's estimates.
