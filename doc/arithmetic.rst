Arithmetic and scaling
======================

Every step runs the same fixed-point chain: carrier wipe-off, a 1,024-point forward transform of
the signal block and of the replica block, two cross spectra, two inverse transforms in lockstep
and the combine. Each word between those stages is a complex pair of W-bit signed values, and
the scaling of every stage is fixed by W alone. W is 12, the top's default parameter, and the
rules below hold for every W from 12 to 16. We do not use block floating point, because all
passes of a dwell and all candidates of a search must share one scale.

The scaling keeps the same fraction of full scale (FS = 2\ :sup:`W−1`) at every stage for every W,
so W only sets the resolution. It was chosen for 4-bit input at the usual AGC level (2.5 LSB
standard deviation per component) with a BOC(1,1) signal of about 45 dB-Hz. The aims were no
saturation on that input, no saturation anywhere on a clean full-scale signal, and a correlation
noise floor that keeps many LSBs at W = 12. The reference model ``model/acq_model.py`` implements
every rule below bit for bit, and ``model/scaling_study.py`` measures the figures quoted here.

Integer conventions
-------------------

``sat(x)`` clamps to the W-bit signed range. ``rnd(x, k)`` is (x + 2\ :sup:`k−1`) >>> k for k > 0
(round half up) and x for k = 0. Products are taken at full precision and rounded once. In a
32-bit memory word, I is in bits [2W−1:W] and Q in [W−1:0], with zeros above.

Scaling functions
-----------------

The package ``rtl/acq_pkg.sv`` and the model carry the same functions. Bit s of a halving mask
halves the outputs of stage s.

.. list-table::
   :header-rows: 1

   * - function
     - value
     - W = 12
   * - ``forward_signal_halving``
     - 10'b1010101111 (stages 0, 1, 2, 3, 5, 7, 9)
     - same
   * - ``forward_replica_halving``
     - 10'b1010101010 (stages 1, 3, 5, 7, 9)
     - same
   * - ``inverse_halving``
     - 10'b1010101010 (stages 1, 3, 5, 7, 9)
     - same
   * - ``wipe_shift``
     - W − 12 (left)
     - 0
   * - ``replica_amplitude``
     - 2\ :sup:`W−4`
     - 256
   * - ``cross_shift``
     - W − 1
     - 11
   * - ``combine_shift``
     - max(0, 2W − 27)
     - 0
   * - ``pass_max``
     - 31
     - 31
   * - ``prompt_shift``
     - W − 10
     - 2

Samples and wipe-off
--------------------

A sample is a 4-bit signed I (``smp_data[7:4]``) and Q (``smp_data[3:0]``). The NCO phase of
snapshot sample n is n·F mod 2\ :sup:`32`, restarting at 0 with every snapshot, and its top six
bits index a 64-entry table of round(127 cos) and round(127 sin), rounded half away from zero. The
wipe-off multiplies by e\ :sup:`−jφ`::

    yI = xI·cos + xQ·sin
    yQ = xQ·cos − xI·sin

The largest table entry pair is cos = sin = 90, so \|yI\| and \|yQ\| never exceed 8 · 180 = 1,440.
Shifting left by W − 12 places that bound at 1,440 / 2,048 = 0.70 FS, so the stage-0 word is exact
and can never saturate. At W = 12 there is no shift, and the wiped sample is the stage-0 word. At
the usual AGC level the stage-0 words have an rms of 2.5 · 127 · 2\ :sup:`W−12` per component,
which is FS/6.4 (318 LSB at W = 12).

Truncating the phase to six bits lags it by half an entry (2.8°) on average. That constant
rotation does not matter to the power or to the differential confirm. The spread of ±2.8° around
it is the main part of the loss at W = 15 and 16 in the table at the end.

Replica block
-------------

Replica samples 0..511 come from the window's 256 chips, two samples a chip. Chip bit 0 is +1 and
bit 1 is −1. The PRN value is the chip and the BOC value is the chip times +1 on even samples and
−1 on odd ones. I carries BOC and Q carries PRN, both times 2\ :sup:`W−4` (FS/8, which is 256 at
W = 12), and samples 512..1023 are zero. The zero upper half matters for the transform scaling
below.

Transforms
----------

The forward transform is radix-2 decimation in frequency, natural order in and bit-reversed
order out. Stage s = 0..9 has span 512 >> s and twiddle index (i mod span) << s, with twiddles
round(2\ :sup:`W−2` e\ :sup:`−j2πk/1024`)::

    a' = sat(rnd(a + b, h))
    b' = sat(rnd((a − b)·tw, W − 2 + h))

The inverse is radix-2 decimation in time, bit-reversed in and natural out, with span 1 << s and
twiddle index (i mod span) << (9 − s)::

    t  = rnd(b·tw, W − 2)
    a' = sat(rnd(a + t, h))
    b' = sat(rnd(a − t, h))

Both use the same kernel. The cross spectra are conjugated, so the inverse output is the conjugate
of the correlation. Address a is in bank parity(a) at bank address a[9:1], so the two operands of
every butterfly are in different banks.

The scaling schedule follows from how values grow. Noise and spread signals grow by √2 a stage,
and a coherent component such as a tone or the correlation peak grows by 2 a stage.

Signal path
   The complex input magnitude is at most 0.70 FS as well (8√2 times a table magnitude of at
   most 127.6). A coherent sum at most doubles, so halving stages 0 to 3 holds a tone or a clean
   signal at its input level through them. Three more halvings at stages 5, 7 and 9 make seven
   in all, so noise leaves at FS/6.4 · 32 / 128 = FS/26 rms (FS/25.4 measured). A clean
   full-scale BOC signal reached 0.65 FS in our trials. Only a strong narrowband tone saturates,
   and then only its own bins. A CW tone of 2 LSB amplitude passes, and one of 3 LSB (1.4 dB
   below the noise power) saturates.

Replica path
   Stage 0 pairs every sample with a zero, so it cannot grow. Halving at the five odd stages
   gives an rms of √512 · FS/8 / 32 = FS/11.3, and the largest value over random windows is
   0.52 FS. A window saturates only when its 256 chips are unbalanced by 128 or more, which no
   spreading code comes near.

Inverse
   Halving at the five odd stages keeps the noise at the level of the cross spectrum while the
   peak grows. The result is the correlation itself at a fixed gain::

       Y_B[l] = conj(Σ y[n + l]·boc[n]) · 127 · 2^(W−21)

   where y is the wiped sample in LSBs and boc is ±1. At W = 12 the gain is 127/512, so the
   inverse output reads as a quarter of the correlation sum (at W = 14 it would read directly
   as the sum). The noise floor is FS/143 rms per component, which is 14 LSB at W = 12. A clean
   full-scale signal peaks at 0.54 FS, which is about 38 dB above that floor, so no GNSS signal
   saturates the correlation.

Cross spectra
-------------

For bin k, with R[k] = a + jb and R[N−k] = c + jd read from the replica spectrum at bit-reversed
addresses, the BOC and PRN replica spectra are separated by conjugate symmetry::

    2B = (a + c) + j(b − d)
    2P = (b + d) + j(c − a)

Both are exact in W + 1 bits. Then Y_B[k] = conj(S[k])·2B, Y_B[N−k] = conj(S[N−k])·conj(2B) and
the same with 2P for Y_P. Each component is at most 2 · 2\ :sup:`W−1` · 2\ :sup:`W` = 2\ :sup:`2W`
before the shift by W − 1, and is then saturated to W bits. Bins 0 and 512 use the same formula.
On realistic input the cross spectra have an rms of FS/143 and never saturate. A clean
full-scale signal reaches 0.46 FS, because its own spectrum meets the replica's and the peak
factor is squared.

Combine
-------

For every lag l = 0..511 the combine forms::

    pB = YBr² + YBi²
    pP = YPr² + YPi²
    d  = pB − ((w · pP) >> 3)
    v  = d >>> combine_shift(W)

The first clean pass of a bin writes sat32(v) and later clean passes write sat32(s + v). Flagged
steps write nothing.

pB is at most 2\ :sup:`2W−1` and w · pP at most 12 · 2\ :sup:`2W−1`, which needs 2W + 3 bits, so
d lies between −1.5 · 2\ :sup:`2W−1` and 2\ :sup:`2W−1` (2W + 1 bits signed, 25 bits at W = 12).
With combine_shift = max(0, 2W − 27), one full-scale pass is at most 2\ :sup:`26` for W ≥ 14,
2\ :sup:`25` at W = 13 and 2\ :sup:`23` at W = 12, where the shift is 0. Thirty-one such passes stay
below 2\ :sup:`31` (31 · 2\ :sup:`26` = 2\ :sup:`30.95`), so ``pass_max`` is 31 for every W and the
PASSES register is clamped to it. That limit keeps the surface free of saturation at W = 16, where
an unshifted pass alone would reach 2\ :sup:`31`. A full-scale PRN-only input makes v negative by up
to 1.5 times that bound, so beyond 21 passes such a lag saturates at −2\ :sup:`31` rather than
wrapping. Real inputs stay far from both ends. At W = 12 a clean full-scale BOC signal gives at most
2\ :sup:`20.2` a pass, so 31 passes reach 2\ :sup:`25.1` and the surface keeps about six bits of
headroom.

Weight
^^^^^^

The weight w is in eighths (β = w/8), from 8 to 12. "ASPeCT: Unambiguous sine-BOC(n,n)
acquisition/tracking technique for navigation applications" shows in Section III, equation (12),
that without front-end filtering the BOC/PRN cross-correlation consists of two triangles of
exactly the side-peak magnitude at ±0.5 chip, so R\ :sub:`B`\ ² − R\ :sub:`B/P`\ ² has no side
peaks. For acquisition, Section V of that paper sets β = 1 in its test statistic (16), because no
major positive peak remains at that value. Section III uses β = 1.4 only for the tracking
discriminator behind a 6 MHz front-end filter, to remove small residual peaks near ±0.6 chip.

At two samples per chip our lags fall on the half-chip grid. Lag 0 gives R\ :sub:`B` = 1 and
R\ :sub:`B/P` = 0, and lags ±1 (half a chip) give R\ :sub:`B` = −1/2 and R\ :sub:`B/P` = ±1/2, so
with w = 8 the combined value is 1 at the peak and exactly 0 at both side peaks. The paper's
analysis therefore gives β = 1 for acquisition, which is w = 8, the reset value. The rest of the
range covers a filtered front end. The paper's β = 1.4 lies between w = 11 (1.375) and w = 12
(1.5), and w = 11 is the nearest setting.

Step best and peak list
-----------------------

The step best is the largest value written in the step, after the add, with the lowest lag on a
tie. A step that writes nothing reports lag 0 and power 0, and so does every confirm step.

On the last clean pass of each bin the combine offers, for each lag pair (l, l + 1) in increasing
order, the larger written value (the even lag on a tie). An offer in the window and bin of an
entry whose lag is within 2 of the offer's replaces that entry if its power is strictly greater,
or is dropped. If several entries match, which can only happen when a search visits a window
twice, the first entry in list order is taken. Any other offer is inserted when an entry is free
or when its power is strictly greater than the last entry's, which is then dropped. The list is
sorted by power, descending, and among equal powers older entries come first. A replacing offer
counts as a new entry for that order. Powers compare as signed 32-bit values.

Prompt and confirm
------------------

In a confirm step the combine stores the BOC-path value at the candidate's lag as an 8-bit
prompt, sat8(rnd(Y_B, W − 10)) per component, a shift by 2 at W = 12. At the usual input level
the prompt noise is 3.5 LSB rms and a 45 dB-Hz signal gives about 14 LSB. Prompts saturate from
about 0.25 FS, roughly 19 dB stronger, and the clipping leaves the signs of the secondary code
intact.

The residual carrier turns the prompt from period to period (half a turn per period at 125 Hz),
so a coherent sum over 25 periods would cancel. The confirm correlates differentially instead.
For candidate c, with d(n) = p(n + 1)·conj(p(n)) for n = 0..23 and code(i) = ±1 for
SECONDARY_CODE chip i::

    C_k = Σ d(n) · code((n + k) mod 25) · code((n + k + 1) mod 25)
    m_k = |Re C_k| + |Im C_k|

The result is the k with the largest m_k (lowest k on a tie) and m_k itself. Each component of
d(n) is at most 2 · 128², so m_k stays below 24 · 4 · 128² ≈ 2\ :sup:`20.6` and the 22-bit
magnitude never saturates. With the rotation k, confirm period n (absolute period P0 + n) carries
secondary chip (n + k) mod 25 at the candidate's code phase. A flagged confirm step stores a
prompt of 0.

Code drift
----------

The code drift D of a confirm step (specification, "Code Doppler") comes from the bin's frequency
word F, read as a signed 32-bit number, and the elapsed count e = (a − a_det) mod 2\ :sup:`32`,
read as unsigned. The time from detection to the confirm step must therefore stay below
2\ :sup:`32` samples (35 minutes). Of the 64-bit product F·e only the upper word is kept::

    h = floor(F·e / 2^32)
    x = min(max(h + 49665, 0), 98560)
    D = floor(x / 770) − 64

Because 49,665 is 385 + 64 · 770, floor(x/770) − 64 equals floor((F·e + 385·2\ :sup:`32`) /
(770·2\ :sup:`32`)), which is F·e/(770·2\ :sup:`32`) rounded half up. The clamp of x to
0..128 · 770 limits D to −64..64. For example, F = 10,496,010 (5 kHz) and e = 961,620 (0.47 s) give
h = 2,349, x = 52,014 and D = 67 − 64 = 3 (the exact quotient is 3.05). With F negated, h is
−2,350 and D is −3.

We use no reciprocal of 770. The unit forms h with a shift-add multiplier, one bit of e a cycle,
and divides x by 770 exactly in eight restoring steps, so D has no error beyond its own rounding.
With q = D + 64 the prompt lag and the start chip move are::

    l' = l XOR q[0]
    move = floor(q / 2) − 32 + (q[0] AND NOT l[0])

which is (D + l′ − l)/2, from −32 to 32 chips.

.. list-table::
   :header-rows: 1

   * - value
     - width
   * - F
     - 32 bits signed
   * - e
     - 32 bits unsigned
   * - accumulator for h
     - 33 bits signed (h itself fits 32)
   * - x and the division remainder
     - 18 bits (x needs 17, and each restoring step shifts it left)
   * - q
     - 8 bits unsigned, 0..128
   * - start chip move
     - 7 bits signed
   * - prompt lag l′
     - 9 bits

Detection loss and widths
-------------------------

``model/scaling_study.py`` compares the model with a floating-point version of the same
processing (exact NCO phase, no rounding) over 200 random trials at each W: 45 dB-Hz, residual
Doppler anywhere in a 1 kHz bin, random code phase and code. The correlator loss is the SNR lost
at the inverse output, from the model's deviation from the floating-point correlation. The peak
drop is the fall of the mean peak deflection (peak minus mean floor, over floor standard
deviation) of the combined value, with its standard error. No value saturated in any trial at
any W, and the confirm named the rotation in 20 of 20 trials at each W with a 125 Hz residual.

.. list-table::
   :header-rows: 1

   * - W
     - correlator loss (dB)
     - peak drop (dB)
     - floor (LSB rms)
     - butterfly product
     - cross product
     - per-pass value (bits)
     - memory bits used
   * - 12
     - 0.026
     - 0.039 ± 0.014
     - 14
     - 12 × 12
     - 12 × 13
     - 25
     - 24 of 32
   * - 13
     - 0.009
     - 0.016 ± 0.009
     - 29
     - 13 × 13
     - 13 × 14
     - 27
     - 26 of 32
   * - 14
     - 0.005
     - −0.001 ± 0.006
     - 57
     - 14 × 14
     - 14 × 15
     - 28
     - 28 of 32
   * - 15
     - 0.004
     - 0.002 ± 0.005
     - 115
     - 15 × 15
     - 15 × 16
     - 28
     - 30 of 32
   * - 16
     - 0.003
     - 0.000 ± 0.005
     - 229
     - 16 × 16
     - 16 × 17
     - 28
     - 32 of 32

The combine needs eight W × W squarers at every W, and the weighted PRN power is 2W + 3 bits
wide. The loss is small at every W because the floor keeps at least 14 LSB, so W could be chosen
on area after the first synthesis (the specification, section "Word width and scaling"). The
chosen W = 12 costs 0.026 dB of correlator SNR, against 0.005 dB at W = 14.

Reference model
---------------

``model/acq_model.py`` needs Python 3 and NumPy and uses integers throughout. Its stage functions
(``wipe``, ``replica_block``, ``forward``, ``cross``, ``inverse``, ``combine``, ``PeakList``,
``prompt`` and ``confirm``) take and return int64 arrays of shape (N, 2), with I in column 0. The
forward output at address a is X[bitrev(a)], as in the memories. ``simulate`` runs a whole search
from the sample stream and the code and returns every report packet, the surface, the candidate
registers and the confirm results. It numbers the steps after START from 0, reports a pass count of
0 in confirm packets, lets the newest confirm result ride first in the packet of the step after the
candidate's 25th period, and assumes no overrun, gap or full report queue unless a step's replica is
withheld. ``model/make_cases.py`` writes the testbench cases from it.
