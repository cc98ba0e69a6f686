Dracaena-ACQ specification
==========================

Dracaena-ACQ finds the code phase and Doppler of Galileo E1 and GPS L1C pilot signals. Both are
acquired with a BOC(1,1) replica, and the BOC(1,1) autocorrelation has side peaks half a chip either
side of the main peak, only about 6 dB down. A plain power search can lock onto a side peak, so we
combine two correlations per code phase and cancel the side peaks before anything is accumulated.
The engine is one flat block (``dracaena_acq``) on sky130_fd_sc_hd with ten SRAM macros and about
72,000 standard cells at a word width of W = 12, clocked at 81.84 MHz (``core_clk``, 12.218 ns).

What is seen at the ports and registers is specified in the interface document, and the
bit-exact arithmetic in the arithmetic document.


Search method
-------------

Parallel code-phase search
~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive at 2.046 Msps, two samples a chip, as 4-bit I and Q. One *step* takes a snapshot
of the newest 1,024 samples, wipes off one Doppler hypothesis with the carrier NCO and
correlates it against a 256-chip window of the code. The replica is 512 samples long and padded
with 512 zeros, so a circular correlation over 1,024 points gives 512 valid lags, one every half
chip. In other words, one step tests 256 chips of code phase at one Doppler bin, with 512
samples (250 us) of coherent integration per lag.

The correlation goes through the frequency domain. We transform the wiped snapshot and the
replica block with 1,024-point radix-2 transforms, multiply the signal spectrum by the conjugate
replica spectrum and transform back. Every lag of the window comes out of one inverse
transform.

Side-peak cancellation
~~~~~~~~~~~~~~~~~~~~~~

We use the ASPeCT combine from "ASPeCT: Unambiguous sine-BOC(n,n) acquisition/tracking technique
for navigation applications". Section III shows that the correlation of the BOC(n,n) signal with
the PRN code alone has two triangles sitting exactly on the side peaks of the BOC
autocorrelation, so subtracting its square removes them. Section V gives the acquisition test
built on it, a sum over noncoherent passes of the BOC power minus β times the BOC/PRN power.

Each step therefore correlates against two replicas at once, the BOC(1,1) replica and the PRN-only
replica. The two are real, so we pack them into one complex block (BOC in I, PRN in Q), transform
it once and separate the two spectra by conjugate symmetry. For each lag l the combine unit
forms

.. code-block:: text

   p(l) = |Y_B(l)|² − (w/8)·|Y_P(l)|²

with the weight w between 8 and 12 (β from 1.0 to 1.5). Section V takes β = 1, and Section III
shows that a narrow front-end filter misaligns the two correlations and needs a larger β (1.4
for a 6 MHz double-sided filter), which is why the weight is programmable. Note that p(l) can be
negative, so the surface holds signed words.

Noncoherent accumulation and peaks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A *dwell* is one window and one pair of Doppler bins (2d, 2d+1). Steps alternate between the two
bins until each has M clean passes, and the combine adds every pass of a bin into its half of the
power surface (512 lags by two bins, signed 32-bit words with saturation). On the last clean pass
of each bin the peak unit takes the combined values and keeps the best 16 candidates of the whole
search (window, bin, lag, power), with the lags next to a kept candidate excluded. The exact
offer and replacement rules are in the arithmetic document.

Secondary-code confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The E1 pilot carries a 25-chip secondary code, one chip per 4 ms primary period. When CONFIRM is
set, an E1 search is followed by a confirm dwell that checks every candidate against all 25
rotations of that code. Each candidate gets one step per primary period for 25 periods at its own
window, bin and lag. The combine stores the candidate's BOC-path prompt (8-bit I and Q) in the
candidate history.

The correlator is differential. A candidate sits in a search bin, so its residual Doppler can be
several hundred hertz, and at 125 Hz the prompt turns by half a cycle every 4 ms. A coherent sum
of 25 prompts against the right rotation then gives about A instead of 25A. The product
p(n+1)·conj(p(n)) removes the common rotation, and for each rotation k we sum

.. code-block:: text

   C_k = Σ p(n+1)·conj(p(n))·c(n+k)·c(n+k+1),   n = 0..23

and keep the rotation with the largest \|Re C_k\| + \|Im C_k\|. The rotation gives the secondary
code phase, which the tracking channels need to start with a pilot-only coherent integration.
L1C has no confirm dwell.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Contents
   * - ``u_sample_fifo``
     - acq_sample_fifo
     - Port register and write side in ``smp_clk``, 16-entry FIFO with Gray pointers, read side
       in ``core_clk``
   * - ``u_snapshot``
     - acq_snapshot
     - Ring writes into ``u_snap``, sample counter, contiguity, the carrier NCO and wipe-off
       (acq_nco)
   * - ``u_replica``
     - acq_replica
     - Replica request, two 256-chip buffers, ``rep_*`` handshakes, late check
   * - ``u_spectral``
     - acq_spectral
     - ``u_sig*``, ``u_boc*``, ``u_prn*``, address generator, butterflies A and B, twiddle
       table, cross-spectrum unit
   * - ``u_combine``
     - acq_combine
     - ``u_surf0``, ``u_surf1``, eight squarers, weighted subtraction, per-pass shift, surface
       accumulators, step best, prompt capture
   * - ``u_peak``
     - acq_peak
     - 16-entry sorted candidate list, with the detection boundary of every entry
   * - ``u_confirm``
     - acq_confirm
     - ``u_hist``, differential rotation correlator, results for 16 candidates
   * - ``u_report``
     - acq_report
     - Due-time tracking, packet assembly, four-packet queue, AXI4-Stream output
   * - ``u_regfile``
     - acq_regfile
     - Control, status, configuration and result registers
   * - ``u_reg_port``
     - acq_reg_port
     - Four-phase port in ``reg_clk``, toggle handshake into ``core_clk``
   * - ``u_sequencer``
     - acq_sequencer
     - Search, dwell and confirm sequencing, boundaries, step phases, code drift of the confirm
       steps (acq_code_drift)

Samples enter at the west edge, pass the FIFO and are written into the snapshot ring. At a
boundary the sequencer starts a step. The first forward stage reads the snapshot through the
wipe-off into butterfly A, while butterfly B transforms the replica block from the chip buffer.
The cross-spectrum unit writes the BOC-path spectrum to ``u_boc*`` and the PRN-path spectrum over
the replica spectrum in ``u_prn*``. Both inverse transforms run in lockstep, and the combine reads
both path arrays for each lag and writes the surface. The step's best lag and power, with its
flags, go to the report unit, which sends the packet at the east edge a fixed time after the
step's time reference.


Step schedule
-------------

A step runs in four phases. Butterflies A and B each do one radix-2 butterfly a cycle, so a
transform stage takes 512 cycles plus the drain of the butterfly pipeline. Each stage drains
before the next one reads, because the next stage reads what the last one wrote, and the drain
must stay under 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Phase
     - Planned
     - Measured
     - Work
   * - Forward
     - about 5,200
     - 5,196
     - 10 stages of at most 522 cycles. Butterfly A transforms the signal in ``u_sig*``, its
       first stage fed from both snapshot ports through the wipe-off. Butterfly B transforms the
       replica block in ``u_prn*`` in lockstep, its first stage fed from the chip buffer.
   * - Cross
     - about 1,050
     - 1,036
     - 513 bin pairs (k, 1024−k) at two cycles each, plus the multiplier pipeline. X_B goes to
       ``u_boc*`` and X_P to ``u_prn*`` at the same addresses.
   * - Inverse
     - about 5,200
     - 5,193
     - 10 stages, butterfly A on ``u_boc*`` and B on ``u_prn*`` with the same addresses and
       twiddles.
   * - Combine
     - about 260
     - 267
     - Two lags a cycle for 256 cycles. Each lag's surface write comes exactly 7 cycles after
       its path-array read.

The phase figures were measured in unit simulation, on unit benches that are not part of the
repository, and the combine figure counts the cycles in which its busy is high. The whole step
is measured by the top-level testbench. Its workload run reads STEP_CYCLES_MAX, the longest step
from its time reference to the end of its combine pass, and prints it as

.. code-block:: text

   FIGURE step_cycles 11701

This is the ``step_cycles`` figure of the sign-off bench check. It lies 799 cycles inside the
12,500-cycle bound, and the four phases add up to 11,692 of it.

Where the bound comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

The combine reads both path arrays for the same lag together, so it can only start after both
inverse transforms end. The PRN array holds the replica spectrum, then X_P, then the PRN-path
correlation, and the next step's butterfly B writes its new replica block there. Steps can
therefore never overlap, and a step takes the sum of its phases. Counting one access per port per
cycle, that sum is 20 stages of 512 cycles, 1,026 cross cycles and 256 combine cycles, 11,522 in
all. The 12,500-cycle bound leaves 978 cycles (8%) for 20 stage drains, the cross and combine
pipelines and the start of the step, and the measured step spends 179 of them.

A sample comes every 40 core cycles, so boundaries S samples apart are 40·S cycles apart, give or
take one cycle from the asynchronous crossing. S = 312 would give 12,480 cycles, less than a step.
The stride is therefore even and at least 314 (12,560 cycles), which leaves 59 cycles over the bound
in the worst case and 858 over the measured step. The search rate at that stride is one step every
153.5 us. For example, a full E1 search over 16 windows, 64 bins and M = 4 takes 16 × 32 × 8 = 4,096
steps, about 629 ms.

Report latency
~~~~~~~~~~~~~~

While TREADY is high, every step's packet leaves at the east edge exactly L = 12,544 core cycles
after its time reference (``REPORT_LATENCY`` in acq_pkg, frozen with the RTL). L covers
the 12,500-cycle step and leaves 44 cycles to hand the step's best lag, power and flags to the
report unit. Due slots are as far apart as boundaries, at least 12,559 cycles in a search and 14,879
in a confirm dwell, so two due packets never compete. Because a due slot is known L cycles ahead,
the report unit can tell whether a queued packet still fits before it. The rules for queued, late
and dropped packets are in the interface document.

Latency from the sample port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time reference is a ring write inside the core, but a receiver that time-tags samples sees
only the ``smp_clk`` edge at which the port register takes the boundary sample. From that edge to
the ``core_clk`` edge at which the receiver takes beat 0 the sample crossing and the report add
the following, in core cycles of 12.218 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - Port register to the FIFO write, which also moves the Gray write pointer: one ``smp_clk``
       cycle, 61.094 ns
     - 5.0003
   * - FIFO write to the first ``core_clk`` edge after it, which takes the pointer into the first
       synchronizer flop
     - φ, from 0 to 1
   * - Second synchronizer flop, and the pointer flop behind it that keeps the flush ahead of a
       cleared pointer
     - 2
   * - ``not_empty`` rises and the pop is decided in that cycle. The pop edge starts the
       ring-write cycle, which is the time reference T
     - 1
   * - T to beat 0 on the port
     - L
   * - Beat 0 is taken at the edge that ends cycle T + L
     - 1

Beat 0 is therefore taken L + 9.0003 + φ core cycles after the capturing edge. The nominal
clocks are exactly five to one (81.84 MHz against 16.368 MHz), and the periods rounded down to the
picosecond make one ``smp_clk`` cycle 5.0003 core cycles. φ is the phase of the FIFO write
against ``core_clk``. A sample comes every eight ``smp_clk`` cycles, or 40.0026 core cycles, so φ
moves by 0.82 of a cycle from one boundary to the next at S = 314 and by 0.97 at the confirm stride
of 372, and a few steps cover the whole range. When the write coincides with a core edge the first
flop may take the old or the new pointer, so both ends of the range occur. That gives the window

.. code-block:: text

   L + 9.0003  <=  beat 0 taken  <=  L + 10.0003   (core cycles after the capturing smp_clk edge)

The phase alone makes it one cycle wide. Nothing else moves it, because the pop of the boundary
sample is never held. Ring writes wait only in forward stage 0, which ends about 530 cycles after
the previous time reference, and pops must be four cycles apart while samples come 40 cycles
apart, so the boundary sample finds the FIFO empty and the snapshot free.

A report latency one cycle longer would move the window to L + 10.0003 to L + 11.0003, which
shares only its end point with the one above, so every packet with φ above 0 leaves the window,
and a latency two cycles longer leaves no packet in it. The testbench checks every packet that
leaves at its due slot against this window, widened by 0.01 cycle for the rounding of its times
to the picosecond.

These are the cycles of the RTL, which has no delays. In the layout the pointer may take up to its
12.218 ns max-delay budget to reach the first synchronizer flop, and the ``smp_clk`` and
``core_clk`` trees differ in insertion delay (1.322 and 3.844 ns in run 008). The window keeps
its width there but can move by up to about one cycle, which has not been measured.


Memories and port use
---------------------

Every 512x32 macro is written only on port 0 and read only on port 1. Port 0's ``dout0`` faces an
outer channel, far from the logic that would use it. The snapshot buffer is the exception. Both of
its ports face the central channel, so port 0 also reads during the first forward stage.

Every read has a fixed latency of two cycles. The address and enable are sampled at the edge
that ends cycle t, ``dout`` changes after the falling edge, and the wrapper's capture flop holds
the data in cycle t+2. Addresses in the transform arrays are split by parity. Address a (10 bits)
lies in bank parity(a) at bank address a[9:1], and bank 0 is the ``*0`` macro. The two operands
of every butterfly differ in one address bit, so they always lie in different banks.

.. list-table:: Between steps
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Ring writes
     - Idle
   * - ``u_surf0``, ``u_surf1``
     - Idle
     - Register readout (SURF_DATA)
   * - ``u_hist``
     - Idle
     - Confirm reads
   * - Others
     - Idle
     - Idle

.. list-table:: Forward stage 0
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Reads x[n+512], ring writes held
     - Reads x[n]
   * - ``u_sig0``, ``u_sig1``
     - Butterfly A writes, one word per bank
     - Idle
   * - ``u_prn0``, ``u_prn1``
     - Butterfly B writes, one word per bank
     - Idle
   * - ``u_surf0``, ``u_surf1``
     - Idle
     - Register readout
   * - ``u_hist``
     - Idle
     - Confirm reads

.. list-table:: Forward stages 1 to 9
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Ring writes (the FIFO drains)
     - Idle
   * - ``u_sig0``, ``u_sig1``
     - Butterfly A writes, one word per bank
     - Butterfly A reads, one word per bank
   * - ``u_prn0``, ``u_prn1``
     - Butterfly B writes, one word per bank
     - Butterfly B reads, one word per bank
   * - ``u_surf0``, ``u_surf1``
     - Idle
     - Register readout
   * - ``u_hist``
     - Idle
     - Confirm reads

.. list-table:: Cross spectra
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Ring writes
     - Idle
   * - ``u_sig0``, ``u_sig1``
     - Idle
     - S[k], then S[1024−k] in the next cycle
   * - ``u_prn0``, ``u_prn1``
     - X_P writes, one word a cycle
     - R[k], then R[1024−k] in the next cycle
   * - ``u_boc0``, ``u_boc1``
     - X_B writes, one word a cycle
     - Idle
   * - ``u_surf0``, ``u_surf1``
     - Idle
     - Register readout
   * - ``u_hist``
     - Idle
     - Confirm reads

.. list-table:: Inverse stages 0 to 9
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Ring writes
     - Idle
   * - ``u_boc0``, ``u_boc1``
     - Butterfly A writes, one word per bank
     - Butterfly A reads, one word per bank
   * - ``u_prn0``, ``u_prn1``
     - Butterfly B writes, one word per bank
     - Butterfly B reads, one word per bank
   * - ``u_surf0``, ``u_surf1``
     - Idle
     - Register readout
   * - ``u_hist``
     - Idle
     - Confirm reads

.. list-table:: Combine
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Port 0
     - Port 1
   * - ``u_snap``
     - Ring writes
     - Idle
   * - ``u_boc0``, ``u_boc1``
     - Idle
     - Lags 2p and 2p+1, one in each bank
   * - ``u_prn0``, ``u_prn1``
     - Idle
     - Lags 2p and 2p+1, one in each bank
   * - ``u_surf0``, ``u_surf1``
     - Surface writes, even lags in ``u_surf0``
     - Old surface word (add passes)
   * - ``u_hist``
     - Prompt writes, I then Q (confirm steps)
     - Confirm reads

Why no port is overbooked
~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give every port one owner in each phase, and every owner issues at most one access a
cycle on it. A butterfly's two operands lie in different banks, so each bank sees one read and one
write a cycle. The cross-spectrum unit needs four words per bin pair from each of two arrays, and
for 170 of the 511 true pairs R[k] and R[1024−k] lie in the same bank. It therefore reads the two
mirror words on port 1 in consecutive cycles and holds them, and writes the two results on port 0
in consecutive cycles. That gives each array one read and one write a cycle whatever the banks.
The combine reads lags 2p and 2p+1, which differ in bit 0 and so lie in different banks.

Why no address is read and written in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrappers hold an assertion on this, and the schedule keeps it true by the following rules.

* Within a transform stage every address is read once and written once, and its write comes a
  fixed pipeline depth after its read. In the cycle of the write the read port is already on a
  later butterfly with other addresses. A stage's first read waits for the previous stage's last
  write, so stages never overlap.
* In the cross phase every address of ``u_prn*`` is read once and then written once. Both mirror
  words of a pair are read before either result is written, so R is never overwritten before its
  mirror is read, and the reads in flight at a write belong to later pairs.
* In the combine every surface address is read once and written once per pass, at most 7 cycles
  later, while the reads have moved on to later lags. The register readout of the surface waits
  while a combine pass runs.
* The snapshot's port 0 either writes the ring or reads for stage 0, never both. Ring writes
  resume only after the last stage-0 read has been issued.
* The confirm unit reads the history of a candidate only after that candidate's 25th prompt
  write, and prompt writes of other candidates go to other addresses. Every candidate's history
  is written again only in the next confirm dwell, long after its computation has ended.


Sample input and snapshot
-------------------------

Sample FIFO depth
~~~~~~~~~~~~~~~~~

During forward stage 0 both snapshot ports read, so ring writes wait in the FIFO. The hold lasts
the 512 read cycles and the read pipeline, under 530 cycles (6.5 us). A sample arrives every
488.8 ns (eight ``smp_clk`` cycles), so at most 14 samples arrive during the hold. The write side
sees the read pointer through two ``smp_clk`` flops, less than one sample period late, which can
cost one more entry. That makes 15 at most, and the FIFO has 16 entries (a power of two keeps the
Gray pointers simple). After the hold the core drains the backlog within a few tens of cycles. A
sample that finds the FIFO full is lost, the core side sees an overflow and the snapshots that
span it are flagged.

Boundaries
~~~~~~~~~~

Samples are written into ``u_snap`` at address (sample count mod 1024). The sample count counts
samples written since the core reset. A boundary b occurs in the cycle in which the sample with
count b−1 is written, and that ring-write cycle is the step's time reference. The snapshot then
holds samples b−1024 to b−1, so its start count is a = b−1024 and its ring base is b mod 1024.

Search boundaries are multiples of S in the absolute sample count. When START is written at count
c0, the first boundary is (floor(c0/S) + 2)·S, which gives the first replica at least one full
stride to arrive. Later boundaries follow every S samples.

A snapshot is clean only if it holds 1,024 contiguous samples. After a FIFO overflow, a reset of
the sample domain or a core reset the count of contiguous samples starts again. For example, with
S = 314 and START at c0 = 157 right after a core reset, the first boundary is 628 and the first
snapshot would start at −396, so that step is flagged as a sample gap.

Replica
~~~~~~~

The replica must follow the snapshot. For a step in window w whose snapshot starts at count a,
the replica starts at chip

.. code-block:: text

   (256·w + a/2) mod code length

with a code length of 4,092 chips for E1 and 10,230 for L1C. The code advances by a/2 chips over
a samples, so a given code phase lands on the same lag in every step of a dwell. This is why S
must be even. The sequencer knows a one step ahead and requests the replica during the step
before, or at once, about 110 core cycles after START or the restart, for the first step of a
search or of a restarted round. The code generator
sends 256 chips with ``rep_last`` on the 256th into the idle half of the double chip buffer, and
the halves swap at the step start. If the half made active is incomplete or its ``rep_last`` was
misplaced, the step is flagged as replica late.

The code Doppler does not matter within a search dwell, which lasts a few milliseconds. Between
a candidate's detection and its confirm steps it does, and the confirm dwell corrects the start
chip for it (see "Code Doppler" under "Confirm dwell").

Flags and overrun
~~~~~~~~~~~~~~~~~

A step whose replica was late, or whose snapshot spans a gap, still runs and is reported at L
with its flag set, but it writes nothing to the surface and offers nothing to the peak unit. A
boundary that arrives while a step still runs is an overrun. That step is skipped and reported at
L with the overrun flag. With S of at least 314 an overrun needs a step longer than its bound, so
the flag guards the schedule rather than a normal case. A skipped search step is taken again at
the next boundary. A skipped confirm step cannot be repeated and writes no history entry, so that
entry keeps older content. A gap that ends a long contiguous run also restarts the search, as
described next.

Restart after a sample gap
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample count counts only the samples written, so every lost sample shifts the later snapshots
by one sample against the signal. Passes taken before the loss then no longer add up with passes
taken after it, and the lag of a candidate found before it points to the wrong code phase. We
therefore start the search again.

Let g be the count of the first sample written after a loss, whether the loss came from a full
FIFO or from ``smp_rst_n``. The gap restarts the search when both of these hold:

* the samples before it had run contiguously for at least 1,024 samples, which means the
  snapshot unit still reported a contiguous run when sample g was written, and
* BUSY is 1 and no STOP is pending, in the search as well as in the confirm dwell.

A restart does the following.

* A step that is running finishes and reports normally. A boundary b with b ≤ g + 1 still takes
  its step, because sample g may itself be the boundary sample. That step is flagged as a sample
  gap, and beat 0 gives it 0 clean passes. No later boundary of the old round starts or skips a
  step, so it gets neither a step number nor a packet.
* The search is set up again as if START had been written while the sample count read g + 1,
  with the configuration copied at the original START. The first boundary of the new round is
  therefore (floor((g + 1)/S) + 2)·S, and its replica is requested at once, a full stride ahead.
  The round begins at WINDOW_FIRST and bin pair 0 with no clean passes and no written bits.
* The candidate list, the confirm results and the newest result of beat 1 are cleared at the
  start of the first step of the new round. A confirm result due from a step of the old round is
  not computed.
* The first packet of the new round carries the restart bit, beat 0 bit [56]. Every other packet
  has it at 0, so each restarting gap shows exactly once.
* The step, overrun and flagged counters, STEP_CYCLES_MAX and DONE are left alone, and step
  numbers go on counting. The surface is not cleared, because the first clean pass of each bin
  writes it.

The steps whose snapshots span the gap are flagged as a sample gap and repeated as usual, so at
S < 1,024 the new round starts with flagged steps. A gap that comes fewer than 1,024 samples after
the previous one (or after a core reset) does not restart anything, because no step since that
previous gap can have been clean. It only flags the steps that span it. The confirm history is not
erased either, because every confirm step of the next dwell writes its entry, or zero when
flagged.

The replica for the first boundary of the old round that starts nothing has often been requested
already. The request for a step is made a few cycles after the previous step starts, before the
next sample is written, or during the setup for the first step of a round. So it has been made if
that boundary is the first of its round, or if g ≥ b for the boundary b of the last step that
started. Such a request stays in the sequence of requests although no step uses it. Outcomes are
not defined for a gap while the search winds down, less than 372 samples after its last boundary,
because they depend on when the last step ends.

For example, take S = 314 with START at count 1,413, so that the first boundaries are 1,884, 2,198
and 2,512. Ten samples are lost in step 2, and the first sample after the loss is written as count
2,662. The old round has run steps 0 to 2, and the boundary at 2,826 starts nothing. The new round
behaves as if START had come at 2,663, so its first boundary is (8 + 2)·314 = 3,140. That step is
step 3 and carries the restart bit. It and the step at 3,454 are flagged as a sample gap, being 478
and 792 samples after the gap, and the step at 3,768 is the first clean pass. The replicas were
requested for 1,884, 2,198, 2,512, 2,826 (unused) and then 3,140 onwards.


Dwell and search order
----------------------

A search visits windows WINDOW_FIRST to WINDOW_FIRST + WINDOW_COUNT − 1, counted modulo the
windows of the code (16 for E1, 40 for L1C). Within each window it takes the bin pairs 0 to
BIN_COUNT/2 − 1. A bin's frequency word is DOPPLER_BASE + bin·DOPPLER_STEP.

A dwell starts with bin 2d. After a clean step the next step takes the other bin, and after a
flagged step the same bin again, because a flagged step counts for nothing. Once a bin has M
clean passes, the remaining steps of the dwell take the other bin, until both have M. The first
clean pass of a bin writes its surface half and later clean passes add to it, which a per-bin
written bit tracks. A flagged first step therefore never adds onto the previous dwell's surface.
The peak unit takes the last clean pass of each bin. After the search the surface holds the last
dwell. A restart after a sample gap begins the order again at WINDOW_FIRST and bin pair 0.


Confirm dwell
-------------

The confirm boundaries come from a counter aligned to the primary period of 8,184 samples (4 ms).
With S = 372 a period holds exactly 22 slots, numbered 0 to 21. Slot s has its boundary 372·s
samples into the period, and the replica of a step in slot s for window w starts at chip

.. code-block:: text

   (256·w + 186·s − 512) mod 4092

in every period, before the code Doppler correction. A start chip above 3,836 (4,092 − 256) would
make the 256 replica chips run over the end of the primary code, where the secondary code can
change sign. The correction moves the start chip by up to 32 chips either way, so a slot suits a
window only if its start chip lies between 32 and 3,804. Candidates take slots in list order,
candidate 0 first. Each takes the first free slot that suits its own window and keeps it for all
25 periods. The unsuitable start chips of a window span 319 chips and slots lie 186 chips apart, so
at most two slots are unsuitable for any window and 16 candidates always fit. Within a period the
steps run in slot order, which need not be candidate order.

For example, let candidates 0 and 1 lie in window 1 and candidate 2 in window 0. Window 1 cannot
use slot 0 (chip 3,836, inside the margin) or slot 1 (chip 4,022), so candidates 0 and 1 take
slots 2 and 3 (chips 116 and 302). Candidate 2 takes slot 0 (chip 3,580 for window 0), and every
period runs candidates 2, 0 and 1 in that order. Note that window 0 could not use slot 2 (chip
3,952).

Only the valid entries of the candidate list get slots, and an E1 search that ends with no
candidate skips the confirm dwell. Candidate c's step in period n has the boundary

.. code-block:: text

   8184·(P0 + n) + 372·s(c),   n = 0..24

where s(c) is its slot, P0 is the first period with 8184·P0 ≥ b_last + 744 and b_last is the last
search boundary. The 744 samples (two confirm strides) let the last search step finish and its
peak offers settle before the first replica of the dwell is requested. For example, with
b_last = 100,000 the first confirm period is P0 = 13, so slot 0's first boundary is 106,392 and
slot 21's is 114,204. The dwell lasts 25 periods (100 ms).

Each candidate's steps are exactly one period apart, so the uncorrected start chip comes out the
same modulo 4,092 in every period. A confirm step writes nothing to the surface. Its
combine pass stores the candidate's prompt in ``u_hist`` at (candidate, period), or zero if the
step is flagged, because the period cannot be repeated. After a candidate's 25th history write the
confirm unit computes its 25 rotations. A candidate whose step in its 25th period is skipped gets
no result. The newest result rides in the second beat of every
later packet and stays readable in the CONFIRM registers.

Code Doppler
~~~~~~~~~~~~

The code reaches us faster or slower than 1.023 Mchip/s by the same ratio as the carrier, so a
carrier Doppler f at L1 moves the code phase by f/1540 chips a second. The replica start follows
only the sample count, so a candidate stays on its lag only at zero Doppler. With positive Doppler
the code arrives early, and the signal's lag falls by one for every half chip gained. At +5 kHz
the drift is 3.25 chips a second. An E1 search of 16 windows and three bin pairs at M = 31 and
S = 324 takes 2,976 steps (0.47 s), so a candidate found in its first dwell has moved 1.5 chips
when its confirm dwell starts, and it moves another 0.32 chip during the dwell. The main peak of
the BOC(1,1) correlation falls to zero a third of a chip off, so such a candidate would fail its
confirm.

Each candidate therefore keeps its detection count a_det, the snapshot start count of the step
whose peak offer made its entry (the last clean pass of its bin). For a confirm step with snapshot
start a, the drift since detection in half chips is

.. code-block:: text

   D = round(F·(a − a_det) / (770·2^32)),   limited to −64..64

where F is the bin's frequency word read as a signed number. The bin's Doppler is
F·2.046 MHz/2\ :sup:`32` and 1,540 is exactly 1575.42/1.023, so D is the drift at the bin centre
without approximation. The bit-exact form is in the arithmetic document. The correction moves the
replica start chip by whole chips and the prompt lag by the odd half chip. The prompt lag
l′ = l XOR (D mod 2) stays in the candidate's lag pair (2p, 2p + 1), and the start chip becomes

.. code-block:: text

   (256·w + a/2 + (D + l′ − l)/2) mod 4092

.. list-table::
   :header-rows: 1

   * - D
     - Candidate lag l
     - Prompt lag l′
     - Start chip moves by
   * - 3
     - 300
     - 301
     - +2
   * - 3
     - 201
     - 200
     - +1
   * - −3
     - 300
     - 301
     - −1
   * - −3
     - 201
     - 200
     - −2

The limit of 64 half chips keeps the move within 32 chips, which is the slot margin above. It is
reached 4.97 s after detection at 10 kHz and 9.9 s after detection at 5 kHz, and later steps keep
the limit, so such a candidate will likely fail its confirm. The peak unit stores the boundary of
the detection step (a_det + 1,024) with each entry, which gives the same differences. The
sequencer works out D for every confirm step while it plans the step, which takes 41 cycles in
acq_code_drift.

The correction follows the bin centre, so a residual Doppler δf still drifts by δf/1540 chips a
second (0.16 chip a second at 250 Hz). The prompt also stays on the half-chip grid. The detection
lag can be a quarter chip from the true code phase and the rounding of D adds up to another
quarter chip, so at the worst moment the prompt is half a chip off.

``model/drift_study.py`` checks the sign and the outcome. For the sign it places a clean +5 kHz signal at lag
300 of window 4 and takes two snapshots 961,620 samples (0.47 s) apart. The peak moves from lag
300 to lag 297, D is 3, and the corrected replica puts the peak on the prompt lag 301. It then runs
the search above with a 48 dB-Hz signal at 5,060 Hz in bin 5 of the first window, secondary-code
rotation 17, and the confirm dwell that follows. The noise column gives the largest magnitude
among the candidates that are neither the signal nor its neighbouring bins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Correction
     - D over the dwell
     - Rotation
     - Magnitude
     - Largest noise magnitude
   * - Without code Doppler
     - Off
     - 0
     - 17
     - 9,113
     - 620
   * - With code Doppler
     - Off
     - 0
     - 0
     - 158
     - 496
   * - With code Doppler
     - On
     - 3 to 4
     - 17
     - 1,696
     - 392

With the correction the candidate names its rotation at four times the largest noise magnitude.
It stays 7 dB below the signal without code Doppler, because its prompt wanders up to half a chip
off as described above. This is one trial, not a detection statistic.


Word width and scaling
----------------------

The transform word width W sets the stored spectra, the butterflies and the cross spectra. Each
32-bit word holds a W-bit I and a W-bit Q. W can lie between 12 and 16, and it is set to 12, the
default parameter of the top. The scaling is a fixed halving pattern over the stages, with a fixed
per-pass shift on the combined power, and the largest M is clamped so that M full-scale passes
fit in 31 bits. Block floating point is not used, because all passes of a surface and all
candidates must share one scale. The functions of W live in acq_pkg, and their values, the
rounding and the detection loss at the chosen W are in the arithmetic document.

W was chosen from the first synthesis (run record "Run 001: first synthesis and the choice of
W"), which used the delay-oriented ABC script.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Cell area (mm²)
     - Correlator SNR loss (dB)
   * - 14
     - 81,770
     - 0.541
     - 0.005
   * - 12
     - 71,532
     - 0.488
     - 0.026

Both counts are far above the 38,000 cells first estimated, and W = 12 is the end of the range
nearest that estimate. The loss is the reference model's figure from ``model/scaling_study.py``.
The planned size is corrected to about 72,000 cells rather than padded or cut.


Floorplan
---------

Outline
~~~~~~~

The macros dominate the area.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Macro
     - Count
     - Size (um)
     - Area (mm²)
   * - 512x32 (sky130_sram_2kbyte_1rw1r_32x512_8)
     - 8
     - 683.1 × 416.54
     - 2.276
   * - 1024x8 (sky130_sram_1kbyte_1rw1r_8x1024_8)
     - 2
     - 455.3 × 446.46
     - 0.407
   * - Standard cells and taps
     -
     -
     - about 0.46

At 44% starting utilization the 3.14 mm² need a core of 7.14 mm². With the width 1.6 times the
height, the height is √(7.14/1.6) = 2.11 mm and the width 3.38 mm. The standard-cell figure counts
about 0.1 mm² of taps over the empty rows, because at this utilization the taps are not
negligible. The cell area of the first synthesis is given under "Word width and scaling", and
the utilization after placement is planned, not yet measured. The outline is fixed at RTL freeze.

The same figures fall out of the macro rows. Across the width four 512x32 macros take 2,732 um,
two edge channels of 40 um take 80 um and the remaining 570 um make three gaps of about 190 um.
Across the height two macro rows take 833 um and two outer channels of 100 um take 200 um, which
leaves about 1,075 um for the central channel.

Macro rows
~~~~~~~~~~

.. code-block:: text

     north pins over the gaps: reg_* inputs (west gap), clocks, resets, test_mode, scan_en
     (middle gap), reg_ack, reg_rdata, scan_in, scan_out (east gap)
    +--------------------------------------------------------------------------------+
    |  outer channel: port-0 write registers and address drivers                      |
    |  [ SIG0 ]  gap  [ BOC0 ]  gap  [ PRN0 ]  gap  [ SURF0 ]            north row, MX |
    |                                                                                |
    |  [SNAP] NCO  butterfly A  cross  butterfly B  combine  peak  [HIST]            |
    |   sample FIFO  twiddle  sequencer  registers  confirm  report   central channel |
    |                                                                                |
    |  [ SIG1 ]  gap  [ BOC1 ]  gap  [ PRN1 ]  gap  [ SURF1 ]            south row, R0 |
    |  outer channel                                                                 |
    +--------------------------------------------------------------------------------+
     west pins: smp_*, rep_*                                            east pins: rpt_*

Bank 0 of every array is in the north row and bank 1 in the south row, facing each other across
the central channel in data-flow order from west to east. The north row is mirrored (MX) so that
in both rows port 1 (``dout1``, ``clk1``) faces the central channel and keeps the half-cycle read
path short. Port 0 faces its outer channel and is written from registers placed there. SNAP and
HIST stand in the central channel at its west and east ends, with both ports facing the logic.

Each 512x32 has met3 pins on both side faces. Port 0's clock, select, write enable and seven
address bits are on the west face, port 1's select and five address bits on the east face, and no
orientation moves them. The outer columns therefore stand 40 um in from the west and east core
edges, and SNAP and HIST keep the same margin from the ends of the channel. Port-1 address bits on
the side and bottom edges are reached through the gaps. Signals use met1 to met4 only, so nothing
routes over a macro and every connection runs in the channels and gaps. Placement blockages keep
logic out of the gap mouths. The floorplan script finds the macros and pins by query and derives
every coordinate from the core size.

The global router works in tiles of 6.9 um and takes all of met2 and met4 across a macro in
every tile row that the macro touches, the row of its edge included. A cell in the tile row of
an SRAM's top edge could then leave it only along that row on met1 and met3. Each SRAM is
therefore placed with its top edge 5.7 um above a tile boundary. For both macro heights (416.54
and 446.46 um) the tile boundary beyond each edge then lies inside the 4 um halo, so no cell row
shares a tile row with a macro edge.

The logic is a thin layer. The central and outer channels offer about 3.9 mm² of free area for
0.46 mm² of cells, so the channels are sized by routing and by the half-cycle read paths, not by
cell area.

Pins
~~~~

The pins sit where signals can reach the channels, since nothing routes over a macro. Their
names and layers are listed in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Interfaces
     - Pins
     - Span available
   * - West
     - sample stream, replica request and chips
     - 31
     - central channel, about 1,075 um
   * - East
     - report stream
     - 67
     - central channel, about 1,075 um
   * - North
     - register port, scan, clocks and resets
     - 97
     - the three gaps, 570 um

Even the east edge needs a pitch of only 16 um, so the pins set no size.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps in the channels and met5 horizontal straps over the
whole core, joined to each macro's met4 ring bars. The block's supply pins are the met5 strap
ends on the west and east edges, where the chip grid joins it, so IR drop is analysed from those
feed points. The macros draw 8 × 6 mA + 2 × 3 mA = 54 mA (estimates), and the block draws about
150 mW at tt in all. The drop estimate is under 1.5%, against a limit of 3% per
rail. It is planned, not measured.


Clocking
--------

There are three clocks, asynchronous to each other in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``core_clk``
     - 81.84 MHz
     - 12.218 ns
     - Every macro and all processing, the registers
   * - ``smp_clk``
     - 16.368 MHz
     - 61.094 ns
     - Sample port register and FIFO write side
   * - ``reg_clk``
     - 40 MHz
     - 25.0 ns
     - Register-port handshake

The periods are rounded down to the picosecond, so no target is relaxed by rounding. In ``shift``
all three clock ports carry one 20 MHz tester clock (50 ns) and are timed as synchronous.

``core_clk`` enters at the north edge over the middle gap. A ``clkinv_8`` root at the pin drives
the run down the gap to the centre of the central channel, and an H-tree of ``clkinv_8`` spreads
the clock from there over the channel in five levels. Every level cuts its region where the
clusters on both sides are equal in number, and each part's node sits at the centroid of its
clusters. Levels 1, 2 and 5 cut across x, level 4 across y, and level 3 both ways, into four
parts. Every part has its own inverter at the parent node, so that no long run also carries a
second branch. In run 013 each of the 64 leaves and nine branches holds 1 to 8 clusters.

The root, level and branch nets run on met3 and met4 only, and the global router takes them far
round any part of the channel where the logic leaves those layers full. Run 017 tried keeping the
level nodes out of such crowded regions. The tree step routed the placed design once with the
routing stage's layer settings and the clock sinks taken off, marked the bins of four by four
routing tiles whose met3 and met4 use was over 80% of their capacity, and moved each level node
that fell in a connected region of at least eight such bins just outside it. That tree still
misses the 3.5 ns limit at the global-route estimate and widens the port-register spread, so
the flow keeps run 013's tree.

At each leaf node, tap inverters drive up to three cluster inverters within 150 um. Where a leaf
would need more than four taps, its clusters are grouped in fours within 200 um instead. A
branch feeds at most two taps, each on a compact half of its clusters, because its run through
the gap alone loads it with up to 0.19 pF at the placement estimate (on the fixed RTL's
placement, six taps on one branch gave 0.299 pF, over the 0.23 pF limit, and two give 0.211). A tap
whose clusters lie more than 300 um away along the route is moved towards them on the level-5
net. A cluster inverter drives the clock gate copies and ``clkbuf_8`` drivers of up to 48
registers within 120 um. The registers behind one gate are split into compact parts of at most
five within 60 um, one gate copy each, so 48 registers take ten copies. The ungated registers are
split the same way into parts of at most eight, each on a ``clkbuf_8``. Root, five levels, tap
and cluster make eight inversions, so every register sees the clock in phase with the pin.

Some clusters cannot be reached across the channel. These are the registers in the outer
channels, the SRAM ``clk0`` pins up the gaps and edge channels, and the registers in the edge
channel behind SNAP or HIST. They are grouped by the way a route takes to them, which is the
nearest gap or edge channel for the first two and the nearer corner of the macro for the last.
Each group takes part in the cuts as one point at the mouth of its way into the channel. At the
last level, the node that holds this point drives a branch inverter of its own, whose net runs
through the gap to a tap beside the group. A branch therefore has the depth of a leaf. Run 013
has nine branches, eight to the macro rows and one behind HIST.

Only ``clkinv_8``, ``clkbuf_8``, ``clkbuf_4`` and the gate copies sit on the ``core_clk`` tree.
No clock mux and no logic gate other than the clock gates sits on a clock net. The root, level
and branch nets are routed on met3 and met4. The root and the level-1 to level-4 nets, 55 in all,
carry a spacing rule (``clock_spaced``: 0.68 um on met3 and 0.92 um on met4, at the default width
of 0.30 um) that keeps the neighbouring routing track on each side of them empty. These nets make
the long runs along the channel's centre line and round HIST, where the signal wires lie densest.
On run 020's extracted layout, coupling to the wires beside it was 0.125 pF of the east level-1
net's 0.236 pF, against 0.034 of 0.173 pF on the root's run down the gap. The width stays at the
default, because these nets are loaded by the inverter's drive, not by the wire's resistance, and
a wider wire only adds area capacitance. The level-5, branch, tap and cluster nets keep the
default rule. A rule of double width and double spacing on all 111 root and level nets left run
012's first global route with overflow after its 50 passes, and the router then took the rule
off one net at a time, so the stage had not ended after 47 minutes; with the rule on the tap nets
as well, a trial route had not ended after 86 minutes. The spacing rule on the 55 upper nets left
run 021's global routes without overflow.

Clock gates (``sky130_fd_sc_hd__sdlclkp_4`` behind the clock_gate wrapper) stop the transform,
cross-spectrum, combine, peak and confirm register groups between uses. The sequencer raises a
group's enable at least one cycle before its start pulse and drops it only after the unit's busy
has fallen. ``scan_en`` opens every gate.

Port registers
~~~~~~~~~~~~~~

The port registers are the 118 ``core_clk`` registers that a data port reaches, or that reach a
data port, through any logic. ``rpt_tready`` and ``rep_req_ready`` reach theirs through gates.
The tree step stops if it finds a different count. Port registers are clustered apart from the
other registers, and a port driver whose registers see the clock more than 0.2 ns before the mean
of all ``core_clk`` registers gets a ``clkbuf_4`` ahead of it. Every port register must then be
within 0.35 ns of that mean, at ss and at tt, which leaves 0.15 ns of the 0.5 ns allowed at
sign-off for routing. The tree step stops on a port register outside the window at ss, and the
port check (``scripts/clock_ports.tcl``) measures both corners. The flow has wire RC for ss and
ff only, so tt cells are timed with the ss wires there.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Port registers (ns)
     - Mean of all registers (ns)
     - Furthest from the mean (ns)
   * - ss
     - 2.802 to 3.157
     - 2.963
     - 0.194
   * - tt
     - 1.711 to 1.938
     - 1.802
     - 0.136

These are run 013's figures at the placement estimate. The register clock pins see at most
126 ps at tt and 206 ps at ss.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay limit is 3.5 ns at ss after routing. We aim for 3.1 ns at the placement
estimate, which leaves 0.4 ns for routing and extraction. The placement estimate uses the flow's
wire RC (resistance from the max extraction rules, capacitance fitted to run 008's extracted
layout), and on run 008's layout it gave 3.786 ns against 3.844 ns routed and extracted.

The tree step checks every tree net as it builds it. A tap net is measured from the tap to its
farthest cluster along the route. When a macro spans the whole box between two points in one
direction, every route must go around its nearer end, which adds twice that distance. A cluster
in the outer channel over the middle of PRN0 is thus 476 um further from a node straight below
it than it looks. The step stops when a tap net is longer than 300 um, or when a tree net below
the root carries more than 0.23 pF at the placement estimate, where a ``clkinv_8`` at ss gives
about 0.41 ns of slew. The root is left out of the load check because its 1,099 um from the pin
to the channel centre is set by the floorplan. It carries 0.233 pF and gives 0.375 ns of slew.

The step prints each level's longest net and largest load. Run 013 gave:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Nets
     - Longest route (um)
     - Largest load (pF)
   * - Root
     - 1
     - 1,099
     - 0.233
   * - 1
     - 2
     - 890
     - 0.204
   * - 2
     - 4
     - 433
     - 0.165
   * - 3
     - 16
     - 682
     - 0.164
   * - 4
     - 32
     - 361
     - 0.161
   * - 5
     - 64
     - 726
     - 0.198
   * - Branch
     - 9
     - 976
     - 0.194
   * - Tap
     - 239
     - 285
     - 0.147
   * - Cluster
     - 483
     - 123
     - 0.103

We no longer budget a path from assumed lengths. Each level's largest load above is a bound, and
the latest path of the built tree is the figure we judge. In run 013 it runs to a gated register
beside the north-west corner of HIST, at ss without the SDC's derate:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Stage
     - Cell
     - Load (pF)
     - Stage (ns)
     - Arrival (ns)
   * - Port and root
     - ``clkinv_8``
     - 0.233
     - 0.515
     - 0.515
   * - Level 1
     - ``clkinv_8``
     - 0.204
     - 0.589
     - 1.104
   * - Level 2
     - ``clkinv_8``
     - 0.151
     - 0.458
     - 1.562
   * - Level 3
     - ``clkinv_8``
     - 0.155
     - 0.364
     - 1.926
   * - Level 4
     - ``clkinv_8``
     - 0.161
     - 0.383
     - 2.309
   * - Level 5
     - ``clkinv_8``
     - 0.086
     - 0.259
     - 2.568
   * - Tap
     - ``clkinv_8``
     - 0.107
     - 0.238
     - 2.806
   * - Cluster
     - ``clkinv_8``
     - 0.046
     - 0.184
     - 2.990
   * - Leaf
     - ``sdlclkp_4``
     - five clock pins
     - 0.308
     - 3.298

The tree reaches 3.30 ns, 0.2 ns over the aim and 0.2 ns under the limit. The mean is 2.96 ns
and the earliest register sees 2.66 ns. Three items set the floor. The SDC's ``buf_4`` and the
root take 0.52 ns and level 1 another 0.59 ns before the first split, and both runs are set by
the pin and the channel. The H-tree makes every path about as long as the one to a far corner,
so the latest path carries about 3.5 mm of wire from the pin, and the seven ``clkinv_8`` below the
root, the strongest inverter the cell list allows on a clock net, take 2.48 ns on it. The gate
copy takes 0.31 ns. Only 6 of the 8,054 clock pins lie over 3.25 ns, all in the leaf beside
HIST whose level-4 net also drives the branch behind HIST.

The latency is estimated at the first placement, judged after the tree at the placement
estimate and at the global-route estimate, and measured again after routing. Routed and
extracted in run 015, run 013's tree reaches 4.067 ns at ss, over the 3.5 ns limit. Its level-3
net ``clock_tree_101_out`` starts in the middle of the peak-list logic, where met3 and met4 are
full, and is routed 1,543 um long round it. At the tree stage's global-route estimate run
013's tree gives 3.860 ns and run 017's tree, with the level nodes kept out of the crowded
regions, 3.688 ns. At the routing stage's global-route estimate run 017's tree gives 3.697 ns,
and its latest path runs round HIST, whose level-3 and level-4 nets are routed 1.5 to 1.8 times
their length.

Run 021 gave the root and the level-1 to level-4 nets the spacing rule above, on run 019's tree
and placement. Routed and extracted with sign-off's parasitics, the latest pin (the same gated
register beside the north-west corner of HIST) sees 3.265 ns at ss, within the 3.5 ns limit, with
a mean of 2.822 ns, a skew of 0.760 ns and every port register within 0.343 ns of the mean. The
level-3 and level-4 nets round HIST kept to met3 and met4 and were routed 301 um and 112 um
shorter than in run 020, and the east level-1 net's coupling fell from 0.125 to 0.041 pF. The
flow's estimates do not see the rule, because their wire capacitance is one figure per layer
(on run 021's layout the clock nets' own fit is 10% under the flow's met3 figure and 8% under
its met4 figure, and the 59 nets with a non-default rule 11% and 9%; record of run 022), so the
rule is judged on the routed, extracted layout.



Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``smp_rst_n``, ``reg_rst_n``) with
asynchronous assertion and a release synchronized by reset_sync on the domain's clock. A reset of
one domain alone leaves the others running. The outcome of each reset at the ports is in the
interface document.

Foreign resets in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_rst_n`` and ``reg_rst_n`` never clear a ``core_clk`` flop asynchronously. A clear in
mid-cycle could let the register file take half of a write, or change the FIFO head under the
snapshot. We take each domain's own synchronized reset through two more flops on ``core_clk``
(sync_reset, whose flops have no reset) and use the result as a synchronous reset. In the top level
these are ``smp_core_rst_n`` and ``reg_core_rst_n``, active low. They change only at rising edges
of ``core_clk``, in assertion as well as release, and ``test_mode`` holds them inactive like every
other reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Effect of ``smp_rst_n`` or ``reg_rst_n`` falling
     - Rising edge of ``core_clk`` after the pin falls
   * - ``smp_core_rst_n`` or ``reg_core_rst_n`` falls
     - second, or third when the fall comes too close to the first edge
   * - The core half of the FIFO or of the register handshake is cleared
     - the next one, so the third or fourth

The release works the same way. ``smp_core_rst_n`` or ``reg_core_rst_n`` rises at the second or
third rising edge of ``core_clk`` after the domain's own synchronized reset is released.
``smp_core_rst_n`` also masks the FIFO's not-empty flag directly, so no sample is read in a cycle in
which it is low.

A reset pin stays low for at least one cycle of its own clock (a requirement of the interface),
so the domain's synchronized reset lasts at least two of its own cycles (50 ns for ``reg_clk``)
and the core-side reset at least three core cycles.

Register handshake
~~~~~~~~~~~~~~~~~~

The core half of the register handshake is reset by ``reg_core_rst_n`` and never by
``core_rst_n``, which holds off its service. Without this split, a reset of either side alone
would replay or falsely acknowledge an access. Three points make a reset of the register side
alone safe:

- The request toggle passes three flops into ``core_clk``, one more than the reset. A toggle that
  ``reg_rst_n`` flips back to 0 therefore reaches the core half no earlier than the reset, and
  the synchronous reset wins in that edge, so the access is not replayed.
- The held address, data and direction have no reset. Until ``reg_core_rst_n`` takes effect the
  core half can still issue an access that was in flight, and the register file then performs it
  with the fields the master wrote. An access not issued by then is not performed at all.
- The core half clears its acknowledge toggle at most four core edges (49 ns) after the pin
  falls. The register side samples that toggle again only one ``reg_clk`` cycle after its own
  release, at least 75 ns after the pin falls, so a stale acknowledge never ends a new access.

A core reset can also undo a write that the core has performed while its acknowledge is still
crossing into ``reg_clk``. The register side keeps its own copy of ``core_rst_n`` (reset_sync on
``reg_clk``), which falls with the pin and so changes between ``reg_clk`` edges. The handshake
flops never take that copy directly. One more flop brings it to ``reg_clk`` edges, and the
acknowledge toggle passes one flop more than a plain synchronizer, which keeps the two in the
same order as before. The register side sees the fall one edge late, so an acknowledge already
at the handshake can still rise at the first ``reg_clk`` edge after the pin falls. That access
was performed before the reset, which then undoes it. An acknowledge that arrives later meets
the core held off, and the core is taken as ready again at the fourth or fifth ``reg_clk`` edge
after the pin rises. Such an acknowledge belongs to an access performed before the reset,
because after the reset the core performs none until at least six core cycles (73 ns) after the
pin rises. The register side then flips the request toggle again, so the access is performed on
the reset values and only that second performance is acknowledged. The release takes one flop
more than the fall for a core reset shorter than a ``reg_clk`` cycle. The acknowledge of a write
performed just before such a reset can reach the handshake at the same edge as the release, and
without that flop it would end the access as if it had been performed after the reset.

The core half takes ``core_ready`` from the register file through one flop as well, because that
flag falls between ``core_clk`` edges when the core reset asserts and the core half is not reset
by it. An access issued in that cycle meets the register file in reset, gets no ``access_done``
and goes out again after the reset. ``make reset-data`` checks every such use of a reset-state
flop in its own clock domain.

Sample FIFO
~~~~~~~~~~~

Both halves of the sample FIFO reset when either ``smp_rst_n`` or ``core_rst_n`` is asserted, so
no stale sample is written after a core reset. The sample half is cleared asynchronously in its
own domain and the core half by ``smp_core_rst_n``. The write pointer passes one flop more than
``smp_core_rst_n``, so a pointer cleared in several bits at once reaches the compare only while
the flag is already masked.


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Crossing
     - Scheme
     - Direction
   * - Samples
     - Gray-pointer FIFO, 16 entries, pointers through sync_2ff
     - ``smp_clk`` to ``core_clk``
   * - Register access
     - Toggle request through three flops and acknowledge through sync_2ff, with held address
       and data
     - ``reg_clk`` to ``core_clk`` and back
   * - Single bits and resets
     - sync_2ff, reset_sync
     - into each domain
   * - ``smp_rst_n`` and ``reg_rst_n`` into the core
     - sync_reset on the domain's synchronized reset, applied as a synchronous reset
     - ``smp_clk`` and ``reg_clk`` to ``core_clk``

Every crossing path gets ``set_max_delay`` of one ``core_clk`` period (12.218 ns) with hold cut.
The held data of the toggle handshake and the FIFO entries are stable for at least two cycles of
the receiving clock before they are used. The sign-off CDC check judges neither Gray coding nor
reset-domain crossings, so the testbench resets each domain alone in mid-traffic.


Scan
----

The block is full scan with eight chains balanced within 5% of each other and stitched by
placement. Core-domain flops fill chains 0 to 6 and part of chain 7. The few sample-domain and
register-domain flops share chain 7, with a lockup latch at each change of clock. In ``shift``,
``test_mode`` = 1 bypasses the reset synchronizers and holds the resets inactive, and
``scan_en`` = 1 opens every clock gate. A synchronizer's first stage never ends a chain. The RTL
carries the scan ports, with ``scan_out`` tied low until scan insertion.


Timing budget
-------------

All figures are at ss_100C_1v60 with 5% OCV derates, 0.37 ns setup uncertainty and 50 ps hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget
   * - SRAM read, falling edge to capture flop
     - 6.109 ns half period − 0.58 ns derated clock-to-output − 0.37 ns uncertainty − 0.3 ns
       setup and skew leaves 4.8 ns, which is plenty. The limit is ``dout``'s 27.6 fF maximum
       load, which allows about 80 um of wire, so the capture flop sits within 80 um of the
       output pins with no logic before it.
   * - SRAM write and address, full cycle
     - Launched from the outer channel (port 0) or the central channel (port 1), up to about
       700 um of wire around the macro, 0.11 ns derated setup.
   * - Datapath
     - 12.218 ns − 0.37 ns, divided by 1.05, leaves 11.3 ns a stage. We keep about 8 ns of logic
       per stage and split every W × W product over two stages.
   * - ``rep_*``
     - 12.218 − 4.9 = 7.3 ns from the mean clock arrival, port flop at the pin.
       ``rep_req_ready`` has no port flop. It passes a few gates to the ``rep_req_valid``
       register, the fill state and the ``rep_ready`` register. ``rep_valid`` and ``rep_last``
       also reach the ``rep_ready`` register through a few gates, so that it falls at the edge
       that takes a chip with ``rep_last``.
   * - ``rpt_*``
     - 12.218 − 5.5 = 6.7 ns. ``rpt_tready`` fans out to the output-register load enable and the
       queue read pointer without a port flop, and is the tightest input.
   * - ``smp_*``
     - 61.094 − 24.4 = 36.7 ns.
   * - ``reg_*``
     - 25.0 − 12.5 = 12.5 ns in and out.
   * - Scan ports in ``shift``
     - 50 − 20 = 30 ns.
   * - Port hold
     - Minimum delays are 0 ns against the mean clock arrival. With a tree about 3 ns deep, the
       derates on its unshared part and the hold uncertainty exceed the port driver's delay by
       about 0.08 ns, so a delay cell may sit between pin and port flop.

SRAM timing rests on typical-only models (TT, 1.8 V, 25 C) with a 10% derate, so every SRAM
figure above is an estimate. The macros' 0.04 ns maximum transition on address and mask pins
cannot be met through several hundred microns of wire. It is listed as a macro-pin exception with
that reason in the sign-off configuration, and the flow reads a run-time copy of the SRAM Liberty
without it.


Cell list
---------

The fab's high-volume line approves only part of sky130_fd_sc_hd. A build-time script derives a
don't-use list from the installed Liberty, as marks only, so the kit's decks still apply.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Cells
   * - Never used
     - ``nand4*``, ``nor4*``, every ``*2111*`` cell, ``xor3*``, ``xnor3*``, ``fah*``, every
       ``*_16`` cell
   * - Only these on clock nets
     - ``dlclkp_*``, ``sdlclkp_*``, ``clkbuf_2/4/8``, ``clkinv_2/4/8``, ``clkinvlp_2/4``

The project's own script checks every checkpoint netlist (synthesis, floorplan, placement, clock
tree, repair, routing, final and every ECO) against both rules and fails on any other instance.
The multipliers and adders lose the complex and three-input cells that synthesis prefers, which
costs area and some depth in the datapath stages.


Status of the figures
---------------------

The macro sizes and the Liberty figures are taken from the kit. The following figures are
measured so far.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Source
   * - Phase cycles of a step
     - Unit simulation
   * - ``step_cycles``
     - Workload run of the top-level testbench under the sign-off bench check
   * - Cell count and cell area, choice of W
     - First synthesis at W = 14 and W = 12

Every other cycle count, area, delay, power and IR figure in this document is planned. The
measured layout figures are in the run records and the README, which name the run that made
each one. The report latency L was frozen with the RTL at commit 7eb01e8. Figures that rest on
the SRAM models remain estimates after measurement.
