"""Bit-exact model of Dracaena-ACQ: stage functions on int64 arrays of shape (N, 2), I in column 0,
and simulate() for a whole search from the sample stream and the code."""

import math

import numpy as np

POINTS = 1024
STAGES = 10
LAGS = 512
CHIPS_PER_STEP = 256
CANDIDATES = 16
STRIDE_MIN = 314
CONFIRM_STRIDE = 372
CONFIRM_SLOTS = 22
CONFIRM_PERIODS = 25
PERIOD_SAMPLES = 8184
CODE_LENGTH = {0: 4092, 1: 10230}
CONFIRM_START_MAX = CODE_LENGTH[0] - CHIPS_PER_STEP
WINDOWS_PER_CODE = {0: 16, 1: 40}
WEIGHT_MIN = 8
WEIGHT_MAX = 12
DRIFT_DIVISOR = 770
DRIFT_LIMIT = 64
DRIFT_MARGIN = DRIFT_LIMIT // 2
SECONDARY_CODE = "0011100000001010110110010"


# scaling by word width

def forward_signal_halving(W):
    return 0b1010101111


def forward_replica_halving(W):
    return 0b1010101010


def inverse_halving(W):
    return 0b1010101010


def wipe_shift(W):
    return W - 12


def replica_amplitude(W):
    return 1 << (W - 4)


def cross_shift(W):
    return W - 1


def combine_shift(W):
    return max(0, 2 * W - 27)


def pass_max(W):
    return 31


def prompt_shift(W):
    return W - 10


# integer helpers

def sat(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def shift_left(x, k):
    if k >= 0:
        return x << k
    return rnd(x, -k)


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    if abs(abs(value) - math.floor(abs(value)) - 0.5) < 1e-9:
        raise ValueError("table entry too close to a rounding tie")
    return int(math.copysign(magnitude, value))


def bitrev(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bitrev(a) for a in range(POINTS)], dtype=np.int64)


# tables

NCO_COS = np.array([round_away(127 * math.cos(2 * math.pi * i / 64)) for i in range(64)],
                   dtype=np.int64)
NCO_SIN = np.array([round_away(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)],
                   dtype=np.int64)

_twiddle_cache = {}


def twiddles(W):
    """Twiddle k = 0..511 as (re, im) = round(2^(W-2) e^(-j 2 pi k / 1024))."""
    if W not in _twiddle_cache:
        scale = 1 << (W - 2)
        table = np.zeros((POINTS // 2, 2), dtype=np.int64)
        for k in range(POINTS // 2):
            table[k, 0] = round_away(scale * math.cos(2 * math.pi * k / POINTS))
            table[k, 1] = -round_away(scale * math.sin(2 * math.pi * k / POINTS))
        _twiddle_cache[W] = table
    return _twiddle_cache[W]


# samples, wipe-off and replica

def unpack_samples(data):
    """smp_data bytes to (N, 2) signed 4-bit I and Q."""
    data = np.asarray(data, dtype=np.int64)
    i_part = (data >> 4) & 15
    q_part = data & 15
    out = np.stack([i_part, q_part], axis=1)
    return np.where(out >= 8, out - 16, out)


def pack_samples(iq):
    iq = np.asarray(iq, dtype=np.int64)
    return ((iq[:, 0] & 15) << 4) | (iq[:, 1] & 15)


def nco_index(frequency, count):
    phase = (np.arange(count, dtype=np.int64) * (frequency & 0xFFFFFFFF)) & 0xFFFFFFFF
    return phase >> 26


def wipe(samples, frequency, W):
    """Stage-0 input words from (N, 2) signed samples at NCO frequency word `frequency`."""
    x = np.asarray(samples, dtype=np.int64)
    index = nco_index(frequency, len(x))
    cos = NCO_COS[index]
    sin = NCO_SIN[index]
    y = np.empty_like(x)
    y[:, 0] = x[:, 0] * cos + x[:, 1] * sin
    y[:, 1] = x[:, 1] * cos - x[:, 0] * sin
    return sat(shift_left(y, wipe_shift(W)), W)


def replica_block(chips, W):
    """1024-word replica block (BOC in I, PRN in Q) from 256 chip bits."""
    chips = np.asarray(chips, dtype=np.int64)
    assert len(chips) == CHIPS_PER_STEP
    n = np.arange(2 * CHIPS_PER_STEP)
    prn = 1 - 2 * chips[n >> 1]
    boc = prn * np.where(n & 1, -1, 1)
    block = np.zeros((POINTS, 2), dtype=np.int64)
    block[:2 * CHIPS_PER_STEP, 0] = boc * replica_amplitude(W)
    block[:2 * CHIPS_PER_STEP, 1] = prn * replica_amplitude(W)
    return block


# transforms

def forward(block, halving_mask, W):
    """Radix-2 DIF in place; the word at address a is X[bitrev(a)]."""
    x = np.array(block, dtype=np.int64).reshape(POINTS, 2)
    table = twiddles(W)

    for s in range(STAGES):
        span = (POINTS // 2) >> s
        h = (halving_mask >> s) & 1
        view = x.reshape(1 << s, 2, span, 2)
        a = view[:, 0].copy()
        b = view[:, 1].copy()
        k = np.arange(span) << s
        tw_re = table[k, 0]
        tw_im = table[k, 1]

        d_re = a[..., 0] - b[..., 0]
        d_im = a[..., 1] - b[..., 1]
        view[:, 0] = sat(rnd(a + b, h), W)
        view[:, 1, :, 0] = sat(rnd(d_re * tw_re - d_im * tw_im, W - 2 + h), W)
        view[:, 1, :, 1] = sat(rnd(d_re * tw_im + d_im * tw_re, W - 2 + h), W)

    return x


def inverse(Y, W, halving_mask=None):
    """Radix-2 DIT in place, bit-reversed in and natural out (the forward kernel)."""
    if halving_mask is None:
        halving_mask = inverse_halving(W)
    x = np.array(Y, dtype=np.int64).reshape(POINTS, 2)
    table = twiddles(W)

    for s in range(STAGES):
        span = 1 << s
        h = (halving_mask >> s) & 1
        view = x.reshape(POINTS // (2 * span), 2, span, 2)
        a = view[:, 0].copy()
        b = view[:, 1].copy()
        k = np.arange(span) << (STAGES - 1 - s)
        tw_re = table[k, 0]
        tw_im = table[k, 1]

        t = np.empty_like(b)
        t[..., 0] = rnd(b[..., 0] * tw_re - b[..., 1] * tw_im, W - 2)
        t[..., 1] = rnd(b[..., 0] * tw_im + b[..., 1] * tw_re, W - 2)
        view[:, 0] = sat(rnd(a + t, h), W)
        view[:, 1] = sat(rnd(a - t, h), W)

    return x


def cross(S, R, W):
    """BOC-path and PRN-path cross spectra (Y_B, Y_P) at the same bit-reversed addresses."""
    S = np.asarray(S, dtype=np.int64)
    R = np.asarray(R, dtype=np.int64)
    k = np.arange(POINTS)
    mirror = (-k) % POINTS

    s_k = S[BITREV[k]]
    r_k = R[BITREV[k]]
    r_m = R[BITREV[mirror]]
    a, b = r_k[:, 0], r_k[:, 1]
    c, d = r_m[:, 0], r_m[:, 1]

    # separated replicas, exact in W + 1 bits
    boc = np.stack([a + c, b - d], axis=1)
    prn = np.stack([b + d, c - a], axis=1)

    shift = cross_shift(W)
    out = []
    for z in (boc, prn):
        y = np.empty_like(z)
        y[:, 0] = s_k[:, 0] * z[:, 0] + s_k[:, 1] * z[:, 1]
        y[:, 1] = s_k[:, 0] * z[:, 1] - s_k[:, 1] * z[:, 0]
        y = sat(rnd(y, shift), W)
        stored = np.empty_like(y)
        stored[BITREV[k]] = y
        out.append(stored)
    return out[0], out[1]


# combine, surface and step best

def sat32(x):
    return np.clip(x, -(1 << 31), (1 << 31) - 1)


def combine(YB, YP, weight, W):
    """Per-pass value v for lags 0..511 from the inverse outputs."""
    YB = np.asarray(YB, dtype=np.int64)[:LAGS]
    YP = np.asarray(YP, dtype=np.int64)[:LAGS]
    power_boc = YB[:, 0] ** 2 + YB[:, 1] ** 2
    power_prn = YP[:, 0] ** 2 + YP[:, 1] ** 2
    d = power_boc - ((weight * power_prn) >> 3)
    return d >> combine_shift(W)


def accumulate(surface_slot, value, first):
    """Surface slot after a clean pass (write on the first, saturating add later)."""
    if first:
        return sat32(value)
    return sat32(np.asarray(surface_slot, dtype=np.int64) + value)


def step_best(written):
    """Largest written value, lowest lag on a tie; (0, 0) when nothing was written."""
    if written is None:
        return 0, 0
    lag = int(np.argmax(written))
    return lag, int(written[lag])


def step(samples, frequency, chips, weight, W):
    """One step on a 1024-sample snapshot: returns (v, YB, YP) with YB, YP the inverse outputs."""
    signal = forward(wipe(samples, frequency, W), forward_signal_halving(W), W)
    replica = forward(replica_block(chips, W), forward_replica_halving(W), W)
    cross_boc, cross_prn = cross(signal, replica, W)
    YB = inverse(cross_boc, W)
    YP = inverse(cross_prn, W)
    return combine(YB, YP, weight, W), YB, YP


def float_step(samples, frequency, chips, weight):
    """Floating-point reference of one step: (d, correlation BOC, correlation PRN) for lags 0..511.

    The wipe-off uses the exact 32-bit phase, so the NCO table's loss counts against the model.
    """
    x = np.asarray(samples, dtype=np.float64)
    n = np.arange(len(x))
    phase = ((n * (frequency & 0xFFFFFFFF)) & 0xFFFFFFFF) / 2.0 ** 32
    y = (x[:, 0] + 1j * x[:, 1]) * np.exp(-2j * np.pi * phase)

    chips = np.asarray(chips, dtype=np.int64)
    k = np.arange(2 * CHIPS_PER_STEP)
    prn = np.zeros(POINTS)
    prn[:2 * CHIPS_PER_STEP] = 1 - 2 * chips[k >> 1]
    boc = prn * np.where(np.arange(POINTS) & 1, -1, 1)

    spectrum = np.fft.fft(y)
    corr_boc = np.fft.ifft(spectrum * np.conj(np.fft.fft(boc)))[:LAGS]
    corr_prn = np.fft.ifft(spectrum * np.conj(np.fft.fft(prn)))[:LAGS]
    d = np.abs(corr_boc) ** 2 - weight / 8 * np.abs(corr_prn) ** 2
    return d, corr_boc, corr_prn


# peak list

class PeakList:
    """Search-wide candidate list, sorted by power (descending), older first on a tie."""

    def __init__(self):
        self.entries = []

    def offer(self, window, bin_index, lag, power, time=0):
        for index, entry in enumerate(self.entries):
            if entry["window"] == window and entry["bin"] == bin_index \
                    and abs(entry["lag"] - lag) <= 2:
                if power > entry["power"]:
                    del self.entries[index]
                    self._insert(window, bin_index, lag, power, time)
                return

        if len(self.entries) < CANDIDATES:
            self._insert(window, bin_index, lag, power, time)
        elif power > self.entries[-1]["power"]:
            self.entries.pop()
            self._insert(window, bin_index, lag, power, time)

    def _insert(self, window, bin_index, lag, power, time):
        position = len(self.entries)
        while position > 0 and self.entries[position - 1]["power"] < power:
            position -= 1
        entry = {"window": window, "bin": bin_index, "lag": lag, "power": power, "time": time}
        self.entries.insert(position, entry)

    def offer_pass(self, window, bin_index, written, time=0):
        """Offers of one last clean pass, lag pairs in increasing order. `time` is the snapshot
        start count of that pass, kept with every entry it makes."""
        for lag in range(0, LAGS, 2):
            if written[lag + 1] > written[lag]:
                self.offer(window, bin_index, lag + 1, int(written[lag + 1]), time)
            else:
                self.offer(window, bin_index, lag, int(written[lag]), time)

    def registers(self):
        """CAND_POS and CAND_POWER words for entries 0..15."""
        words = []
        for index in range(CANDIDATES):
            if index < len(self.entries):
                entry = self.entries[index]
                position = (1 << 31) | (entry["window"] << 24) | (entry["bin"] << 16) | entry["lag"]
                words += [position, entry["power"] & 0xFFFFFFFF]
            else:
                words += [0, 0]
        return words


# prompt and confirm

def prompt(YB, lag, W):
    value = np.asarray(YB, dtype=np.int64)[lag]
    return sat(rnd(value, prompt_shift(W)), 8)


def code_drift(frequency, elapsed):
    """Code drift in half chips after `elapsed` samples in a bin of NCO word `frequency`:
    round(F * elapsed / (770 * 2^32)), half up, limited to +-DRIFT_LIMIT."""
    signed = ((frequency + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)
    high = (signed * (elapsed & 0xFFFFFFFF)) >> 32
    drift = (high + DRIFT_DIVISOR // 2) // DRIFT_DIVISOR
    return min(max(drift, -DRIFT_LIMIT), DRIFT_LIMIT)


def drift_correction(lag, drift):
    """(replica chip shift, prompt lag) for a drift in half chips. The odd half chip flips the
    lag within its pair (2p, 2p + 1), so the prompt lag never leaves 0..511."""
    prompt_lag = lag ^ (drift & 1)
    return (drift + prompt_lag - lag) // 2, prompt_lag


def secondary_chip(index):
    return 1 - 2 * int(SECONDARY_CODE[index % CONFIRM_PERIODS])


def confirm(history):
    """Best rotation and its magnitude from 25 prompts (array (25, 2))."""
    p = np.asarray(history, dtype=np.int64)
    d_re = p[1:, 0] * p[:-1, 0] + p[1:, 1] * p[:-1, 1]
    d_im = p[1:, 1] * p[:-1, 0] - p[1:, 0] * p[:-1, 1]

    best_rotation, best_magnitude = 0, -1
    for k in range(CONFIRM_PERIODS):
        sign = np.array([secondary_chip(n + k) * secondary_chip(n + k + 1)
                         for n in range(CONFIRM_PERIODS - 1)])
        magnitude = abs(int(np.dot(d_re, sign))) + abs(int(np.dot(d_im, sign)))
        if magnitude > best_magnitude:
            best_rotation, best_magnitude = k, magnitude
    return best_rotation, min(best_magnitude, (1 << 22) - 1)


# search simulation

class Config:
    """Register values as copied at START (after the register clamps)."""

    def __init__(self, stride=STRIDE_MIN, passes=4, weight=8, window_first=0, window_count=1,
                 doppler_base=0, doppler_step=0, bin_count=2, system=0, confirm=False, W=14):
        self.W = W
        self.stride = clamp_stride(stride)
        self.passes = min(max(passes & 0xFF, 1), pass_max(W))
        self.weight = min(max(weight & 0xF, WEIGHT_MIN), WEIGHT_MAX)
        self.window_first = window_first & 0x3F
        self.window_count = min(max(window_count & 0x7F, 1), 64)
        self.doppler_base = doppler_base & 0xFFFFFFFF
        self.doppler_step = doppler_step & 0xFFFFFFFF
        bins = min(max(bin_count & 0x7F, 2), 64)
        self.bin_count = bins & ~1
        self.system = system
        self.confirm = bool(confirm) and system == 0

    def frequency(self, bin_index):
        return (self.doppler_base + bin_index * self.doppler_step) & 0xFFFFFFFF

    def code_length(self):
        return CODE_LENGTH[self.system]


def clamp_stride(value):
    return max(STRIDE_MIN, (value & 0xFFFF) & ~1)


def replica_start(window, snapshot_start, code_length):
    return (CHIPS_PER_STEP * window + snapshot_start // 2) % code_length


def replica_chips(code, start):
    return np.array([code[(start + i) % len(code)] for i in range(CHIPS_PER_STEP)], dtype=np.int64)


def snapshot(samples_iq, boundary):
    return samples_iq[boundary - POINTS:boundary]


def beat0(step_number, window, bin_index, passes, lag, flags):
    word = step_number & 0xFFFF
    word |= (window & 0x3F) << 16
    word |= (bin_index & 0x3F) << 22
    word |= (passes & 0xFF) << 28
    word |= (lag & 0x1FF) << 36
    word |= flags.get("replica_late", 0) << 45
    word |= flags.get("sample_gap", 0) << 46
    word |= flags.get("overrun", 0) << 47
    word |= flags.get("confirm", 0) << 50
    word |= flags.get("written", 0) << 51
    word |= (flags.get("candidate", 0) & 0xF) << 52
    word |= flags.get("restart", 0) << 56
    return word


def beat1(power, newest):
    word = power & 0xFFFFFFFF
    if newest is not None:
        candidate, rotation, magnitude = newest
        word |= (rotation & 0x1F) << 32
        word |= (candidate & 0xF) << 37
        word |= 1 << 41
        word |= (magnitude & 0x1FFFFF) << 43
    return word


def search_boundaries(config, start_count):
    first = (start_count // config.stride + 2) * config.stride
    while True:
        yield first
        first += config.stride


def confirm_slots(entries):
    """Confirm slot of each candidate. In list order, each takes the first free slot whose
    replica stays inside the primary code period when the drift correction moves it by up to
    DRIFT_MARGIN chips either way."""
    slots = []
    for entry in entries:
        for slot in range(CONFIRM_SLOTS):
            chip = replica_start(entry["window"], CONFIRM_STRIDE * slot - POINTS, CODE_LENGTH[0])
            if slot not in slots and DRIFT_MARGIN <= chip <= CONFIRM_START_MAX - DRIFT_MARGIN:
                slots.append(slot)
                break
        else:
            raise AssertionError("no confirm slot left")
    return slots


def spans_gap(boundary, gaps):
    """The snapshot before `boundary` holds a gap (the core reset counts as a gap at 0)."""
    return any(boundary - POINTS < gap < boundary for gap in [0] + list(gaps))


def restart_gaps(gaps, start_count):
    """Gaps that restart the search: those after START that end a run of at least 1,024
    contiguous samples."""
    restarts = []
    previous = 0
    for gap in sorted(gaps):
        if gap - previous >= POINTS and gap >= start_count:
            restarts.append(gap)
        previous = gap
    return restarts


class _Round:
    """Where a search round stands against the next restarting gap g (the count of the first
    sample written after the loss). A boundary b starts a step only while b - 1 <= g, and the
    replica of the next step is requested at a step start only if g has not been written yet."""

    def __init__(self, gap, restarted):
        self.gap = gap
        self.restarted = restarted
        self.previous = None

    def requested(self):
        return self.previous is None or self.gap is None or self.gap >= self.previous

    def halted(self, boundary):
        return self.gap is not None and boundary - 1 > self.gap

    def flags(self, boundary, gaps, withheld):
        flags = {}
        if withheld:
            flags["replica_late"] = 1
        if spans_gap(boundary, gaps):
            flags["sample_gap"] = 1
        if self.restarted:
            flags["restart"] = 1
            self.restarted = False
        self.previous = boundary
        return flags


def simulate(config, samples, code, start_count, withheld_step=None, follow_drift=True, gaps=()):
    """Whole search (and confirm dwell): reports, surface, candidates and confirm results.

    samples are smp_data bytes by sample count (samples written, so a loss is already cut out)
    from count 0; withheld_step is the step number whose replica the testbench withholds (that
    step is flagged replica late). gaps are the counts of the first samples written after each
    loss. A restarting gap starts the search again as if START had been written at count gap + 1.
    follow_drift=False leaves out the code Doppler correction of the confirm steps, for studies
    only.
    """
    record = {"surface": np.zeros((2, LAGS), dtype=np.int64), "reports": [], "boundaries": [],
              "replica_starts": [], "prompt_lags": [], "steps": 0}
    samples_iq = unpack_samples(samples)
    pending = restart_gaps(gaps, start_count)
    round_start = start_count
    restarted = False

    while True:
        gap = pending.pop(0) if pending else None
        result = _search_round(config, samples_iq, code, round_start, withheld_step,
                               follow_drift, gaps, _Round(gap, restarted), record)
        if result is not None:
            if gap is not None and gap < result["last_boundary"] + CONFIRM_STRIDE:
                raise ValueError(f"gap at {gap} falls while the search winds down")
            return result
        round_start = gap + 1
        restarted = True


def _search_round(config, samples_iq, code, start_count, withheld_step, follow_drift, gaps,
                  progress, record):
    """One search round from START (or a restart) at start_count; None if a gap stopped it."""
    W = config.W
    code_length = config.code_length()
    assert len(code) == code_length
    windows = WINDOWS_PER_CODE[config.system]

    surface = record["surface"]
    peaks = PeakList()
    reports = record["reports"]
    replica_starts = record["replica_starts"]
    prompt_lags = record["prompt_lags"]
    boundaries = record["boundaries"]
    step_number = record["steps"]
    boundary_source = search_boundaries(config, start_count)
    boundary = None

    # search
    for window_offset in range(config.window_count):
        window = (config.window_first + window_offset) % windows
        for pair in range(config.bin_count // 2):
            clean = [0, 0]
            slot = 0
            while min(clean) < config.passes:
                if clean[slot] >= config.passes:
                    slot ^= 1
                bin_index = 2 * pair + slot
                boundary = next(boundary_source)
                start = boundary - POINTS
                written = None
                chip = replica_start(window, start, code_length)
                if progress.requested():
                    replica_starts.append(chip)
                if progress.halted(boundary):
                    record["steps"] = step_number
                    return None
                flags = progress.flags(boundary, gaps, step_number == withheld_step)
                boundaries.append(boundary)

                if "replica_late" not in flags and "sample_gap" not in flags:
                    chips = replica_chips(code, chip)
                    v, _, _ = step(snapshot(samples_iq, boundary), config.frequency(bin_index),
                                   chips, config.weight, W)
                    written = accumulate(surface[slot], v, clean[slot] == 0)
                    surface[slot] = written
                    clean[slot] += 1
                    flags["written"] = 1
                    if clean[slot] == config.passes:
                        peaks.offer_pass(window, bin_index, written, start)

                lag, power = step_best(written)
                reports.append((beat0(step_number, window, bin_index, clean[slot], lag, flags),
                                beat1(power, None)))
                step_number += 1
                if written is not None:
                    slot ^= 1

    # confirm dwell
    confirm_words = [0] * CANDIDATES
    if config.confirm:
        first_period = -(-(boundary + 2 * CONFIRM_STRIDE) // PERIOD_SAMPLES)
        history = np.zeros((CANDIDATES, CONFIRM_PERIODS, 2), dtype=np.int64)
        if progress.gap is not None and boundary - 1 <= progress.gap < boundary + CONFIRM_STRIDE:
            raise ValueError(f"gap at {progress.gap} falls before the confirm setup")
        progress.previous = None
        candidates = list(peaks.entries)
        slots = confirm_slots(candidates)
        order = sorted(range(len(candidates)), key=lambda index: slots[index])
        newest = None
        for period in range(CONFIRM_PERIODS):
            for index in order:
                entry = candidates[index]
                boundary = PERIOD_SAMPLES * (first_period + period) + CONFIRM_STRIDE * slots[index]
                start = boundary - POINTS
                drift = 0
                if follow_drift:
                    drift = code_drift(config.frequency(entry["bin"]), start - entry["time"])
                shift, prompt_lag = drift_correction(entry["lag"], drift)
                chip = (replica_start(entry["window"], start, code_length) + shift) % code_length
                if progress.requested():
                    replica_starts.append(chip)
                if progress.halted(boundary):
                    record["steps"] = step_number
                    return None
                prompt_lags.append(prompt_lag)
                flags = progress.flags(boundary, gaps, step_number == withheld_step)
                flags.update({"confirm": 1, "candidate": index})
                boundaries.append(boundary)

                if "replica_late" not in flags and "sample_gap" not in flags:
                    chips = replica_chips(code, chip)
                    _, YB, _ = step(snapshot(samples_iq, boundary), config.frequency(entry["bin"]),
                                    chips, config.weight, W)
                    history[index, period] = prompt(YB, prompt_lag, W)

                reports.append((beat0(step_number, entry["window"], entry["bin"], 0, 0, flags),
                                beat1(0, newest)))
                step_number += 1

                if period == CONFIRM_PERIODS - 1:
                    rotation, magnitude = confirm(history[index])
                    newest = (index, rotation, magnitude)
                    confirm_words[index] = (1 << 31) | (rotation << 24) | magnitude

    surface_words = [int(value) & 0xFFFFFFFF for value in surface.reshape(-1)]
    return {
        "reports": reports,
        "surface": surface_words,
        "surface_signed": surface.copy(),
        "candidates": peaks.registers(),
        "candidate_entries": list(peaks.entries),
        "confirm": confirm_words,
        "replica_starts": replica_starts,
        "prompt_lags": prompt_lags,
        "boundaries": boundaries,
        "last_boundary": boundary,
        "steps": step_number,
    }
