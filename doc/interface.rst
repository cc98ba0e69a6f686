Dracaena-ACQ interface
======================

Dracaena-ACQ has four neighbours. The front end streams samples in at the west edge, the code
generator answers replica requests at the west edge, the tracking channels take report packets
at the east edge and a register master on the north edge configures and reads the engine. Every
``core_clk`` port is registered at the pin, with only a port buffer and possibly a hold delay cell
between pin and flop. There are two exceptions, the two ready inputs of valid/ready handshakes.
``rpt_tready`` drives the output-register load enable and the queue read pointer directly, and
``rep_req_ready`` clears the ``rep_req_valid`` register directly, because a registered ready
cannot end a transfer in the cycle it is taken. The ``reg_*`` ports are registered in ``reg_clk``
and the ``smp_*`` ports in ``smp_clk``.


Ports
-----

Budgets are the external input or output delay against the clock at the pin. Every input is
driven by ``sky130_fd_sc_hd__buf_4``, every output sees 20 fF, and minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 10 51

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 81.84 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     -
     - Sample clock, 16.368 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     -
     - Sample-domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register-port clock, 40 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - Register-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - smp_clk
     - 24.4 ns
     - A sample is on ``smp_data`` in this cycle
   * - ``smp_data``
     - in
     - 8
     - smp_clk
     - 24.4 ns
     - I in [7:4], Q in [3:0], two's complement
   * - ``rep_req_valid``
     - out
     - 1
     - core_clk
     - 4.9 ns
     - Replica request, valid/ready
   * - ``rep_req_start``
     - out
     - 14
     - core_clk
     - 4.9 ns
     - First chip of the requested window, 0 to code length − 1
   * - ``rep_req_ready``
     - in
     - 1
     - core_clk
     - 4.9 ns
     - The generator takes the request, not registered
   * - ``rep_valid``
     - in
     - 1
     - core_clk
     - 4.9 ns
     - A chip is on ``rep_chip``
   * - ``rep_chip``
     - in
     - 1
     - core_clk
     - 4.9 ns
     - Chip value, 0 for +1 and 1 for −1
   * - ``rep_last``
     - in
     - 1
     - core_clk
     - 4.9 ns
     - Marks the 256th chip of a window
   * - ``rep_ready``
     - out
     - 1
     - core_clk
     - 4.9 ns
     - The block takes a chip
   * - ``rpt_tvalid``
     - out
     - 1
     - core_clk
     - 5.5 ns
     - AXI4-Stream TVALID
   * - ``rpt_tdata``
     - out
     - 64
     - core_clk
     - 5.5 ns
     - AXI4-Stream TDATA, one packet beat
   * - ``rpt_tlast``
     - out
     - 1
     - core_clk
     - 5.5 ns
     - AXI4-Stream TLAST, high on beat 1
   * - ``rpt_tready``
     - in
     - 1
     - core_clk
     - 5.5 ns
     - AXI4-Stream TREADY, not registered
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 12.5 ns
     - Access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 12.5 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 12.5 ns
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 12.5 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 12.5 ns
     - Access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 12.5 ns
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift
     - 20 ns
     - Scan shift enable, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 20 ns
     - Bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - shift
     - 20 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - 20 ns
     - Scan chain outputs, tied low before scan insertion

The budgets of the test ports apply in ``shift``. In ``func`` the scan ports get a 4.9 ns
``core_clk`` budget so that every port is constrained. Their setup paths are cut, because
with ``scan_en`` low no register takes ``scan_in`` and ``scan_out`` carries no data, which the
equivalence check proves with ``scan_en`` held at 0. Their hold checks stay.


Sample stream
-------------

The front end sends one sample in every ``smp_clk`` cycle in which ``smp_valid`` is high, at a
nominal 2.046 Msps (one cycle in eight). There is no backpressure. A sample that finds the
16-entry FIFO full is lost, and the steps whose snapshots span the loss are flagged as a sample
gap. The sample count used for boundaries counts samples written into the snapshot ring since
the core reset, so a lost sample is not counted. After at least 1,024 contiguous samples, a gap
restarts a running search from its first window and bin pair. The first packet of the restarted
round carries the restart bit. The exact rule is in the specification under "Restart after a
sample gap". A stream that brings a second boundary into a running step, which takes more than
about twice the nominal rate, is outside the specification.

A sample is written into the ring 8.0003 to 9.0003 core cycles after the ``smp_clk`` edge at
which the port takes it, so beat 0 of a step's packet is taken L + 9.0003 to L + 10.0003 core
cycles after that edge for the boundary sample. The figure spreads over one cycle because the
crossing is asynchronous, and the specification derives it under "Latency from the sample
port". The tracking channels time-tag from the port, so they must add it to L (see the report
stream below).


Replica request and chip stream
-------------------------------

For every step the block asks the code generator for a 256-chip window of the selected code
(4,092 chips for E1, 10,230 for L1C). How the start chip is computed and when a request is made is
in the specification.

The request is a valid/ready transfer as in AXI4-Stream. It transfers at every rising edge of
``core_clk`` at which ``rep_req_valid`` and ``rep_req_ready`` are both high at the pins.
``rep_req_valid`` rises with ``rep_req_start``, and both hold until the transfer. ``rep_req_valid``
is low in the cycle after the transfer, so a generator that holds ``rep_req_ready`` high all the
time still gets exactly one transfer per request. The generator may also raise ``rep_req_ready``
only after it has seen ``rep_req_valid``.

The generator answers with the chips in order, chip ``rep_req_start`` first. A chip is taken in
every cycle in which ``rep_valid`` and ``rep_ready`` are both high at the pins. ``rep_ready``
rises after the request has been taken and falls once the fill has ended, and the block never
takes more than 256 chips for one request. A fill ends at the 256th chip or at a chip with
``rep_last`` high, whichever comes first, and it counts as complete only if the 256th chip
carries ``rep_last``. The chips go into the idle half of a double buffer, which the next step's
start makes active. A step whose half is not complete at its start runs flagged as replica late.
A fill counts for the step with time reference T if its last chip is taken in cycle T − 1 or
earlier.
Chips that arrive after the start still go into that half, but the step stays flagged. It writes
nothing, and a search step is repeated at the next boundary. For example, the testbench holds
back one window of the ``flagged_first`` case and releases it 200 core cycles after its step's
boundary, and that step is reported replica late and then repeated.

The generator has until the next boundary to deliver, about 12,500 core cycles at the shortest
stride, so one chip every few dozen cycles is enough.


Report stream
-------------

Each step produces one packet of two 64-bit beats, with ``rpt_tlast`` high on beat 1. The packet of
a step with time reference T is *due* in cycle T + L, where L = 12,544 core cycles, frozen with the
RTL at commit 7eb01e8. Its beat 0 is on ``rpt_tdata`` with ``rpt_tvalid`` high in exactly cycle T + L if,
in cycle T + L − 1, the output register is empty or holds a beat 1 that is taken in that cycle. That
is always the case while ``rpt_tready`` stays high. Beat 1 follows in the cycle after beat 0 is
taken. The tracking channels time-tag code phase from this count, so L is the same for every step.
Counted from the ``smp_clk`` edge at which the port takes the boundary sample, the packet is due
later by the sample crossing given under the sample stream.

Backpressure
~~~~~~~~~~~~

A queue of four packets absorbs ``rpt_tready`` low. A due packet that cannot enter the output
register at L goes into the queue, and if the queue is full it is dropped, DROP_COUNT counts it
and the next packet sent carries the queue-overflow bit. A queued packet leaves the queue when its
beat 0 enters the output register. A queued packet starts only if both of
its beats can end before the next due slot. Queued packets leave in step order among themselves,
but a due packet never waits for the queue, so a packet that leaves at L can overtake older queued
packets. The receiver orders packets by their step number.

The output follows AXI4-Stream. Once ``rpt_tvalid`` is high, it and ``rpt_tdata`` and
``rpt_tlast`` hold until a cycle in which ``rpt_tready`` is high, and every beat is sent exactly
once.

A packet is late when its beat 0 is taken in any cycle other than its due cycle T + L. This
covers every queued packet and a packet whose beat 0 waited in the output register for
``rpt_tready``. The late bit is in beat 1, because beat 0 is already on the pins when its
transfer is decided. Every packet whose beat 0 is taken at T + L has the late bit at 0.

Beat 0
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - step
     - Step number since START, counting flagged and skipped steps
   * - [21:16]
     - window
     - Window of the step
   * - [27:22]
     - bin
     - Absolute Doppler bin, 0 to 63
   * - [35:28]
     - passes
     - Clean passes of this bin after this step (0 in a confirm step)
   * - [44:36]
     - lag
     - Best lag of the step, 0 when nothing was written
   * - [45]
     - replica late
     - The step's replica half was incomplete or its ``rep_last`` misplaced
   * - [46]
     - sample gap
     - The snapshot spans a FIFO overflow or a reset
   * - [47]
     - overrun
     - The boundary came while the previous step ran, and this step was skipped. A skipped
       step's packet has bits [45] and [46] at 0.
   * - [48]
     -
     - Zero
   * - [49]
     - queue overflow
     - A packet was dropped since the last packet sent
   * - [50]
     - confirm
     - A confirm step
   * - [51]
     - written
     - The step wrote the surface
   * - [55:52]
     - candidate
     - Candidate of a confirm step, 0 otherwise
   * - [56]
     - restart
     - First packet of a search round that a sample gap restarted
   * - [63:57]
     -
     - Zero

Beat 1
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - power
     - Best power of the step, two's complement, 0 when nothing was written
   * - [36:32]
     - rotation
     - Newest confirm result, secondary-code rotation
   * - [40:37]
     - result candidate
     - Candidate of that result
   * - [41]
     - result valid
     - A confirm result exists since the search started
   * - [42]
     - late
     - Beat 0 of this packet was taken after its due cycle
   * - [63:43]
     - magnitude
     - Magnitude of that result, 21 bits

A step's best is the largest surface value written in the step (after the add), with the lowest
lag on a tie. The power can be negative, since the combine subtracts the PRN-path power. The
newest confirm result in beat 1 is the one computed last before the packet was assembled, so a
candidate's own final confirm step does not yet carry its result.


Register port
-------------

The port uses a four-phase handshake in ``reg_clk``. The master sets ``reg_we``, ``reg_addr`` and
``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises. The block
performs the access in ``core_clk`` and raises ``reg_ack``, with the read data on ``reg_rdata``
for a read (0 for a write). The master then drops ``reg_req``, and the block drops ``reg_ack``.
A new request may start once ``reg_ack`` is low. There is no time-out, and one access takes a
few cycles of each clock, longer for a SURF_DATA read during a combine pass. The register port
carries one access at a time, so two register accesses never meet.


Registers
---------

``reg_addr`` is a word address. Unlisted addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x44524143
     - [31:0] identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] START, [1] STOP, [2] CONFIRM, [3] SYSTEM, [4] CONTINUOUS
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [3:2] PHASE, [8:4] candidate count
   * - 0x03
     - STRIDE
     - RW
     - 314
     - [15:0] S
   * - 0x04
     - PASSES
     - RW
     - 4
     - [7:0] M
   * - 0x05
     - WEIGHT
     - RW
     - 8
     - [3:0] w
   * - 0x06
     - WINDOW_FIRST
     - RW
     - 0
     - [5:0] first window
   * - 0x07
     - WINDOW_COUNT
     - RW
     - 1
     - [6:0] windows searched
   * - 0x08
     - DOPPLER_BASE
     - RW
     - 0
     - [31:0] frequency word of bin 0
   * - 0x09
     - DOPPLER_STEP
     - RW
     - 0
     - [31:0] frequency word per bin
   * - 0x0A
     - BIN_COUNT
     - RW
     - 2
     - [6:0] bins searched
   * - 0x0B
     - SURF_ADDR
     - RW
     - 0
     - [9:0] surface address {slot, lag}
   * - 0x0C
     - SURF_DATA
     - RO
     - 
     - [31:0] surface word at SURF_ADDR
   * - 0x10
     - STEP_COUNT
     - RO
     - 0
     - [15:0] steps since START
   * - 0x11
     - DROP_COUNT
     - RO
     - 0
     - [15:0] packets dropped since the core reset
   * - 0x12
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] overruns since START
   * - 0x13
     - FLAGGED_COUNT
     - RO
     - 0
     - [15:0] flagged steps since START
   * - 0x14
     - STEP_CYCLES_MAX
     - RO
     - 0
     - [15:0] longest step since START, in core cycles
   * - 0x20 + 2c
     - CAND_POS c
     - RO
     - 0
     - [31] valid, [29:24] window, [21:16] bin, [8:0] lag
   * - 0x21 + 2c
     - CAND_POWER c
     - RO
     - 0
     - [31:0] power, two's complement
   * - 0x40 + c
     - CONFIRM c
     - RO
     - 0
     - [31] valid, [28:24] rotation, [21:0] magnitude

Reset values apply after a core reset. Bits not listed read 0.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Behaviour
   * - START
     - Writing 1 while BUSY is 0 starts a search. It copies every configuration register,
       including CONFIRM, SYSTEM and CONTINUOUS from the same write, clears DONE, the step,
       overrun and flagged counters, STEP_CYCLES_MAX, the candidate list and the confirm results.
       Reads 0.
   * - STOP
     - Writing 1 while BUSY is 1 ends the search. No new step starts, a running step finishes
       and reports normally, and BUSY then falls. DONE is left as it was, which is 0 unless an
       earlier round of a continuous search set it. A STOP before the first boundary ends the
       search without any step. Reads 0.
   * - CONFIRM
     - 1 runs a confirm dwell after an E1 search. Ignored for L1C.
   * - SYSTEM
     - 0 for E1 (4,092 chips, 16 windows), 1 for L1C (10,230 chips, 40 windows).
   * - CONTINUOUS
     - 1 starts the search again when it is done, with the configuration of the first START. The
       first boundary of the new round follows from the last boundary b as if START had been
       written at count b. The candidate list and the confirm results are cleared when the round
       ends. The newest result of beat 1 is kept until a newer one replaces it, so the last result
       of a round rides in the packets of the next round. The counters are not cleared, and DONE
       stays set from the first round on.
   * - BUSY
     - 1 from the START until the search has ended. It falls once the last step has handed its
       result to the report unit, which can be several hundred cycles before that step's packet
       is due, so a testbench waits for the last packet as well. In a confirm dwell whose last
       step is a candidate's 25th period, BUSY falls only when that candidate's result is ready,
       about 420 cycles after the step's packet is due.
   * - DONE
     - Set when a search ends without STOP, cleared by START.
   * - PHASE
     - 0 idle, 1 search, 2 confirm dwell, from the end of the last search step.
   * - candidate count
     - Valid entries in the candidate list, 0 to 16. A confirm dwell runs only for these entries,
       and not at all when there are none.

Configuration
~~~~~~~~~~~~~

Configuration registers are stored when written and read back as stored, but a search uses the
values copied at its START. Writes clamp as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Stored value
   * - STRIDE
     - max(314, value[15:0] with bit 0 cleared). A write of 312 stores 314, 401 stores 400.
   * - PASSES
     - value[7:0] clamped to 1 .. pass_max(W), which is 31 at every W.
   * - WEIGHT
     - value[3:0] clamped to 8 .. 12, the weight in eighths.
   * - WINDOW_FIRST
     - value[5:0]. Windows are taken modulo the windows of the code.
   * - WINDOW_COUNT
     - value[6:0] clamped to 1 .. 64.
   * - DOPPLER_BASE, DOPPLER_STEP
     - value[31:0]. Bin b uses the frequency word DOPPLER_BASE + b·DOPPLER_STEP modulo 2^32, in
       units of 2.046 MHz / 2^32.
   * - BIN_COUNT
     - value[6:0] with bit 0 cleared, then clamped to 2 .. 64. A write of 5 stores 4, 1 stores 2.
   * - SURF_ADDR
     - value[9:0]. Bit 9 selects the bin of the pair (slot = bin & 1), bits [8:0] the lag.

Results
~~~~~~~

SURF_DATA returns the signed surface word at SURF_ADDR. After a search the surface holds the last
dwell. CAND_POS c and CAND_POWER c read entry c of the candidate list, sorted by power with
candidate 0 the strongest. An invalid entry reads 0 in both registers. CONFIRM c holds candidate
c's best rotation and magnitude once its 25 periods are done, and reads 0 before. A candidate's
result is ready about 420 cycles after its 25th step's packet is due.

STEP_COUNT counts boundaries since START, skipped ones included, and gives the next step number.
OVERRUN_COUNT counts skipped steps and FLAGGED_COUNT the steps that ran flagged as replica late or
sample gap, so an overrun is counted only once. STEP_COUNT, OVERRUN_COUNT and FLAGGED_COUNT wrap
at 16 bits, and DROP_COUNT stops at 65,535.

STEP_CYCLES_MAX holds the longest step since START in core cycles, from its time reference to the
end of its combine pass, and stops at 65,535. The last surface write of a step falls inside its
combine pass.


Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one register, port or
resource. Where a row says the order is free, the testbench must accept either outcome. The
register port carries one access at a time, so two register accesses never meet.

Control and registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Configuration write while a search runs, in the search or in the confirm dwell
     - Stored and read back at once. The running search keeps the values copied at its START,
       through its confirm dwell and every later round of a continuous search. This holds for
       CONFIRM, SYSTEM and CONTINUOUS as well, so writing CONTINUOUS as 0 does not end a
       continuous search. STOP does.
   * - START while BUSY is 1, in the search or in the confirm dwell
     - Ignored. The search goes on, nothing is cleared and nothing is copied. CONFIRM, SYSTEM
       and CONTINUOUS from that write are still stored for the next START.
   * - STOP while BUSY is 0
     - Ignored.
   * - START and STOP in one write
     - Each is judged on its own against BUSY. When idle the search starts and STOP is ignored,
       when busy the search stops and START is ignored.
   * - START in the cycle the search ends
     - BUSY in the core cycle of the write decides. If BUSY is still 1, START is ignored.
   * - STOP while a step runs
     - The step finishes and is reported at its due cycle like any other. No later boundary
       starts or skips a step, and STEP_COUNT stops. BUSY falls once that step has handed its
       result to the report unit, several hundred cycles before its packet is due, and DONE is
       left as it was. The replica request for the next step was made a few cycles after the
       running step started, so it is still transferred and filled, and no step uses it.
   * - STOP between steps or before the first boundary
     - BUSY falls within a few cycles and no further step starts. Here too the request for the
       next step, or for the first step during the setup after START, has already been made and
       is still served. A STOP before the first boundary therefore leaves one transfer and no
       packet.
   * - STOP during the confirm dwell
     - As in the search. The candidates whose 25th period has not run get no result, and their
       CONFIRM registers read 0 until the next confirm dwell. In a confirm dwell whose last step
       is a candidate's 25th period, BUSY falls only when that candidate's result is ready, about
       420 cycles after the step's packet is due.
   * - A boundary right after a STOP write
     - Order free. A boundary in the core cycle that performs the write or in the two after it
       still starts its step, which then finishes and is reported normally, and requests no
       replica for the step after it.
   * - SURF_DATA during a combine pass
     - The read waits until the pass ends and returns the word as that pass left it. This
       applies to the combine pass of a confirm step as well, which writes nothing.
   * - CAND_POS c and CAND_POWER c during a search
     - Each read shows the list at that moment. An offer between the two reads can re-sort the
       list, so the pair may come from two different entries. Read both after DONE for a
       consistent list.
   * - A counter read as its event happens
     - Order free. The read returns the value before or after the event.

Replica port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Replica request while the previous fill runs
     - The new request waits until the previous request has transferred and its fill has ended,
       and then ``rep_req_valid`` rises. A further request before that replaces the waiting start
       chip, but never the start chip of a request already on the pins. A fill that a step start
       overtakes goes on into the half that became active, so that step is flagged replica late.
       For example, a window held back for one and a half strides leaves two steps replica late.
       The request for the second of them is replaced by the third step's request before it
       reaches the pins, so the third step's window follows the held-back one and that step is
       clean.
   * - Window not complete at its step start
     - The step runs flagged replica late and writes nothing, and a search step is repeated at
       the next boundary. Chips that arrive later still go into the half that became active.
   * - ``rep_last`` before the 256th chip
     - The fill ends at that chip and does not count as complete, so its step is flagged replica
       late. The next request follows as usual.
   * - A window that stops short without ``rep_last``
     - The fill stays open and waits for the remaining chips. While it is open no further request
       reaches the pins, and every step whose half is incomplete is flagged replica late, so a
       search makes no progress. STOP and a new START do not end the fill. Only more chips or a
       core reset do, and there is no time-out.
   * - More than 256 chips for one request
     - ``rep_ready`` falls after the 256th chip. A chip that the generator still offers is taken
       as the first chip of the next fill, so that fill cannot end with ``rep_last`` on its 256th
       chip and its step is flagged replica late. The chips it leaves over start the fill after
       it in the same way. For example, after one spare chip the next fill holds that chip and
       the first 255 chips of its own window, and the fill after it takes only the left-over
       ``rep_last`` chip, so both steps are flagged replica late. Every later fill ends with
       ``rep_last`` on its 256th chip again but holds the window of the request before its own,
       because the generator is still one window behind. Those steps are reported clean while
       they correlate against the wrong code window, and this lasts until a core reset. The block
       cannot see the shift, so the generator must send exactly 256 chips per request.
   * - ``rep_req_ready`` low for a long time
     - ``rep_req_valid`` and ``rep_req_start`` hold until the transfer, even after BUSY has
       fallen. Steps whose windows have not arrived are flagged replica late, and later requests
       wait behind the one on the pins as described in the first row.

Report stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``rpt_tready`` low at a due slot
     - If the output register is free in cycle T + L − 1 (empty, or its beat 1 is taken then),
       beat 0 enters it and is shown at T + L as usual and waits there for ``rpt_tready``. Unless
       beat 0 is taken at T + L, beat 1 carries the late bit. For example, with the queue empty
       and ``rpt_tready`` low from T + L until T + L + 300, beat 0 is taken at T + L + 300 and
       the packet is late. If the output still holds a beat that is not taken, the due packet goes
       into the queue, or is dropped if the queue is full.
   * - Queued packet against the next due slot
     - A queued packet's beat 0 is shown in cycle t only if t ≤ D − 2, where D is the next due
       cycle, so that beat 1 can be taken by D − 1. If ``rpt_tready`` then falls, the due packet
       finds the output busy and is queued.
   * - Queued packets and a due packet
     - The due packet goes first. Queued packets keep their order among themselves.

Steps and samples
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Boundary while a step runs
     - Overrun. The running step finishes and reports normally. The step of the new boundary is
       skipped and reported at its own T + L with the overrun bit, OVERRUN_COUNT counts it, and
       a search step with the same window and bin takes the next boundary. A skipped confirm step
       is not repeated.
   * - Sample gap while a search runs
     - After at least 1,024 contiguous samples the search restarts. The running step finishes and
       reports normally, later boundaries of the old round start nothing, and the new round
       begins as if START had been written when the first sample after the gap was written. A
       gap within 1,024 samples of the previous one only flags the steps that span it.


Resets
------

A reset of one domain alone leaves the other two running. No port accepts a transfer while the
logic behind it is in reset. Each reset pin must stay low for at least one cycle of its own clock.
A domain leaves reset on the second or third rising edge of its own clock after its reset pin
rises, depending on where the release falls against the clock. ``smp_rst_n`` and ``reg_rst_n``
reach the core logic behind the sample FIFO and the register port only a few core cycles after
the pin, in assertion as well as release. The exact count is under Resets in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - Every core register returns to its reset value, the sample count restarts from 0 and any
       search ends without DONE. The queue and the output register are emptied, so due packets
       of earlier steps are never sent. ``rep_ready``, ``rep_req_valid`` and ``rpt_tvalid`` stay
       low. ``reg_ack`` rises at no ``reg_clk`` edge after the first one that follows the pin's fall,
       or after the second where the fall meets the setup window of the first, and a pending
       register request waits and is performed after the reset. Both halves of the sample FIFO
       reset, samples arriving meanwhile are lost, and snapshots that span the reset are flagged
       as a sample gap. The surface and the confirm history keep their contents.
   * - ``smp_rst_n``
     - No samples are taken and both halves of the FIFO reset. The sample count stops, so no
       boundary occurs, and the steps after the reset are flagged as a sample gap until 1,024
       contiguous samples have been written. A search in progress restarts with the first sample
       written after the reset, unless fewer than 1,024 contiguous samples came before it.
   * - ``reg_rst_n``
     - An access in flight is abandoned and never acknowledged. A write that the core takes
       before the reset reaches it is performed in full, and any other write is not performed at
       all. No access is replayed after the reset. The core registers keep their values, and
       ``reg_ack`` and ``reg_rdata`` are 0.

A reset of one domain can meet a transfer on a port of another domain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Transfer
     - Outcome
   * - ``reg_rst_n``
     - samples, replica, reports
     - None. The core goes on, and so does a search in progress.
   * - ``smp_rst_n``
     - register access, replica, reports
     - None on the transfers. The search sees the sample gap described above.
   * - ``core_rst_n``
     - register access
     - Waits with ``reg_ack`` low and is performed once the core is out of reset, on the reset
       values. The register side sees the pin one ``reg_clk`` edge late, so an access whose
       ``reg_ack`` rises at the first rising edge of ``reg_clk`` after the pin falls was performed
       before the reset and is not performed again. Where the fall meets the setup window of that
       edge, the same holds for the second edge.
   * - ``core_rst_n``
     - replica request or fill
     - ``rep_req_valid`` and ``rep_ready`` fall at once. A request on the pins is withdrawn
       without a transfer, and a fill in progress is abandoned. The code generator must drop the
       request and any chips it has not sent, because the block takes whatever chips are offered
       once ``rep_ready`` rises for its next request.
   * - ``core_rst_n``
     - report packet
     - ``rpt_tvalid`` falls at once. A packet whose beat 0 has been taken never gets its beat 1,
       so the receiver sees a beat 0 without ``rpt_tlast`` followed by another beat 0, and must
       drop the first.

The ports with a handshake simply hold off until their logic is out of reset. A register access
or a replica transfer started in the first cycle after a reset pin rises is therefore served
afterwards, and a register access waits for the core as well. The sample stream has no
handshake, so a sample in the first cycles after a reset is not taken. After ``smp_rst_n``
rises every sample from the fourth rising edge of ``smp_clk`` on is taken, and one at the third
edge may or may not be. After ``core_rst_n`` rises the same holds.
