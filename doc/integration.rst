Integration notes
=================

Dracaena-ACQ is placed on the chip as one hard block (``dracaena_acq``). Its planned outline is
about 3.40 × 2.13 mm, a 3.38 × 2.11 mm core with a 10 um margin. Signals inside use met1 to met4 and
power uses met4 and met5, so no chip signal can cross the block. Every connection is made at the
pins on the west, east and north edges, and the supplies join at the met5 strap ends on the west and
east edges.


Views
-----

The Makefile is to build every hand-off view from the routed database. These targets are planned
and none of the views exists yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Full layout with the SRAM and standard-cell layouts merged, for chip DRC and LVS
   * - LEF
     - Abstract with the outline, every pin and its layer, and obstructions on met1 to met5 over
       the whole outline
   * - Liberty
     - Timing model of the ports at ss_100C_1v60 for setup, and at ss and ff for hold
   * - Netlist
     - Final Verilog netlist after scan insertion, hold repair and fill, with supply pins for LVS
   * - SPEF
     - Parasitics extracted from the routed block, for flat timing of the port paths
   * - SDC
     - The block's constraints for ``func`` and ``shift``, with the clocks, port budgets and
       crossing exceptions


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Edge
     - Pins
     - Layer
   * - West
     - ``smp_clk``, ``smp_rst_n``, ``smp_valid``, ``smp_data[7:0]``, ``rep_req_valid``,
       ``rep_req_start[13:0]``, ``rep_req_ready``, ``rep_valid``, ``rep_chip``, ``rep_last``,
       ``rep_ready``
     - met3
   * - East
     - ``rpt_tvalid``, ``rpt_tdata[63:0]``, ``rpt_tlast``, ``rpt_tready``
     - met3
   * - North, west gap
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - met2
   * - North, middle gap
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - met2
   * - North, east gap
     - ``reg_ack``, ``reg_rdata[31:0]``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2
   * - West and east
     - ``vccd1``, ``vssd1``, the met5 strap ends
     - met5

The west and east signal pins lie along the span of the central channel, and the north pins lie
over the three gaps between the macro columns, because nothing inside routes over a macro.


Supplies and IR drop
--------------------

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V nominal and signed off at 1.60 V.
The chip grid must join every met5 strap end on both edges, because the block's own analysis
takes those feed points as ideal sources. The block draws about 150 mW at tt, about 83 mA, of
which the ten macros take about 54 mA. These are estimates and will be replaced by the sign-off
power figure.

The block's limit is 3% static drop per rail, measured from its own pins. In a hierarchy the
drops of the levels add, so the chip's limit has to be shared out between them. For example, if
the chip allows 5% at any cell, the chip grid may drop at most 2% on its way to the block's
pins while the block keeps its 3%. The block's own estimate is under 1.5%, which is planned, not
measured.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 81.84 MHz
     - Drives the replica and report interfaces and every macro. The block's insertion delay is at
       most 3.5 ns at ss, and the chip tree must balance the pin against the code generator and
       the tracking channels, which share the ``rep_*`` and ``rpt_*`` budgets below.
   * - ``smp_clk``
     - 16.368 MHz
     - Times the sample stream. If the chip divides it from a faster clock, the divided clock
       itself (or its phase) must reach the pin, because ``smp_data`` is timed against it. A
       clock enable on the undivided clock cannot replace it.
   * - ``reg_clk``
     - 40 MHz
     - Times the register port.

The three clocks are asynchronous inside the block, which relies on no phase relation between
them even when they share a reference. In ``shift`` the chip drives all three clock pins with the
same 20 MHz tester clock.


Resets
------

``core_rst_n``, ``smp_rst_n`` and ``reg_rst_n`` are active low with asynchronous assertion. Each is
released inside the block by its own synchronizer two cycles of its clock after the pin rises, so
the clock must run across the release. The three may be asserted together or one at a time, and
a reset of one domain alone leaves the others running. ``test_mode`` must be 0 in functional
operation, because it bypasses the reset synchronizers and holds the resets inactive.


Replica interface
-----------------

The code generator runs on ``core_clk``. Its outputs must arrive at the block's pins at most
4.9 ns after the clock edge, and it must capture ``rep_req_valid``, ``rep_req_start`` and
``rep_ready`` within 4.9 ns of their pins. Both figures are against the mean clock arrival at the
block's registers, with 0 ns minimum delay. The block asks for one 256-chip window per step on
a valid and ready handshake. A request transfers in the cycle in which ``rep_req_valid`` and
``rep_req_ready`` are both high, so the generator may hold ``rep_req_ready`` high or raise it after
it sees ``rep_req_valid``. ``rep_req_ready`` is not registered at the pin, because it clears
``rep_req_valid`` in the transfer cycle, so its 4.9 ns input budget feeds that register's logic
directly. The generator must deliver the window,
``rep_last`` on the 256th chip, before the next snapshot boundary, about 12,500 core cycles at the
shortest stride. A late or malformed window does not stop the block, which reports the step with
its replica-late bit.


Report interface
----------------

The block is an AXI4-Stream master with 64-bit TDATA and TLAST, and no other sideband signals.
Each packet has two beats. A packet leaves exactly 12,544 core cycles (frozen with the RTL) after the cycle in which its snapshot's last sample is written into the snapshot buffer,
as long as ``rpt_tready`` is high at the due slot. The channels time-tag from the sample port, so
they must add the sample crossing from the ``smp_clk`` edge that takes the sample to that write,
which the interface document gives under "Sample stream". With ``rpt_tready`` low the block
queues up to four packets and drops the rest with a count. Any packet whose first beat is not
taken in its due cycle carries the late bit (beat 1, bit 42), whether it waited in the queue or
in the output register, so a channel must not time-tag a packet that has it. ``rpt_tready``
enters the block without a port flop and drives the output load enable. It must arrive within
5.5 ns of the clock edge, and the channels get 5.5 ns to capture the block's outputs.


Register port
-------------

The register master runs on ``reg_clk`` and uses the four-phase ``reg_req`` and ``reg_ack``
handshake, with 12.5 ns for its outputs to reach the block and 12.5 ns for the block's outputs
to reach its flops. The master must keep ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high.


Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` for i = 0 to 7, and the chains are balanced
within 5%. During shift the chip holds ``test_mode`` and ``scan_en`` at 1 and clocks all three
clock pins from the tester at 20 MHz. Lockup latches at the clock changes in chain 7 are inside
the block, so no chip-level lockup is needed. The RTL ties ``scan_out`` low, and only the netlist
after scan insertion drives it, so chip simulation with the RTL sees zeros there. Chain lengths
come from the first scan insertion and are not yet known.


SRAM timing caveat
------------------

The kit has SRAM Liberty models only at typical conditions (TT, 1.8 V, 25 C). The block's sign-off
applies a 10% derate to them at every corner, so every SRAM timing figure is an estimate and the
block's own timing closure inherits that uncertainty. The port paths are not affected, since
every port is registered at the pin or, for ``rpt_tready``, drives plain logic. The macros' 0.04 ns
maximum transition on address and mask pins is waived with a written reason, and the flow reads
a run-time copy of the SRAM Liberty without it.
