#!/usr/bin/env python3
"""Detection loss and saturation of the fixed-point scaling at W = 12..16."""

import argparse

import numpy as np

import acq_model as model
import make_cases

CN0_DBHZ = 45.0
BIN_HZ = 1000.0
TRIALS = 200

saturated = {"count": 0, "largest": 0}
_plain_sat = model.sat


def counting_sat(x, bits):
    """The model's sat(), also counting clipped W-bit values and the largest magnitude."""
    if bits > 8:
        x = np.asarray(x)
        high = (1 << (bits - 1)) - 1
        saturated["count"] += int(np.sum((x > high) | (x < -high - 1)))
        if x.size:
            saturated["largest"] = max(saturated["largest"], int(np.max(np.abs(x))))
    return _plain_sat(x, bits)


model.sat = counting_sat


def trial_input(rng, code, amplitude, noise=True, interference=0.0):
    lag = int(rng.integers(8, 504))
    bin_hz = BIN_HZ * int(rng.integers(-5, 6))
    signal = {"offset": make_cases.lag_offset(lag, 0, len(code)),
              "doppler": bin_hz + rng.uniform(-BIN_HZ / 2, BIN_HZ / 2),
              "amplitude": amplitude, "phase": rng.uniform(0, 2 * np.pi)}
    samples = make_cases.synthesize(model.POINTS, code, [signal], int(rng.integers(1 << 30)), noise)
    if interference:
        t = np.arange(model.POINTS)
        tone = interference * np.exp(2j * np.pi * (bin_hz + 310.0) * t / make_cases.SAMPLE_RATE)
        samples = np.clip(samples + np.stack([np.round(tone.real), np.round(tone.imag)], 1),
                          -8, 7).astype(np.int64)
    return samples, make_cases.frequency_word(bin_hz), code[:model.CHIPS_PER_STEP], lag


def deflection(d, lag):
    away = np.ones(model.LAGS, dtype=bool)
    away[max(0, lag - 3):lag + 4] = False
    return (d[lag] - d[away].mean()) / d[away].std()


def loss_at(W, trials, seed):
    """Correlator SNR loss and peak-to-noise-floor drop against the floating-point reference."""
    rng = np.random.default_rng(seed)
    error_ratios = []
    floating = []
    fixed_point = []
    saturated["count"] = 0

    for _ in range(trials):
        code = rng.integers(0, 2, model.CODE_LENGTH[0])
        samples, frequency, chips, lag = trial_input(rng, code, make_cases.amplitude_for(CN0_DBHZ))
        v, YB, _ = model.step(samples, frequency, chips, 8, W)
        d, corr_boc, _ = model.float_step(samples, frequency, chips, 8)

        # inverse output is conj(correlation) times an unknown gain
        fixed = np.conj(YB[:model.LAGS, 0] + 1j * YB[:model.LAGS, 1])
        gain = np.vdot(corr_boc, fixed) / np.vdot(corr_boc, corr_boc)
        away = np.ones(model.LAGS, dtype=bool)
        away[max(0, lag - 3):lag + 4] = False
        error_ratios.append(np.var(fixed / gain - corr_boc) / np.var(corr_boc[away]))
        floating.append(deflection(d, lag))
        fixed_point.append(deflection(v.astype(float), lag))

    # a faded trial can have a negative deflection, so compare the averages
    floating = np.array(floating)
    fixed_point = np.array(fixed_point)
    snr_loss = 10 * np.log10(1 + np.mean(error_ratios))
    drop = 10 * np.log10(floating.mean() / fixed_point.mean())
    drop_error = 10 / np.log(10) * np.std(floating - fixed_point) / np.sqrt(trials) \
        / fixed_point.mean()
    return snr_loss, drop, drop_error, saturated["count"]


def full_scale_at(W, trials, seed):
    """Clean full-scale input: saturated values, largest word and largest per-pass value."""
    rng = np.random.default_rng(seed)
    saturated["count"] = 0
    saturated["largest"] = 0
    largest_pass = 0
    for _ in range(trials):
        code = rng.integers(0, 2, model.CODE_LENGTH[0])
        samples, frequency, chips, _ = trial_input(rng, code, 7.0 * np.sqrt(2), noise=False)
        v, _, _ = model.step(samples, frequency, chips, 8, W)
        largest_pass = max(largest_pass, int(np.max(np.abs(v))))
    return saturated["count"], saturated["largest"] / (1 << (W - 1)), largest_pass


def interference_onset(W, seed):
    """Smallest CW amplitude (LSB) that saturates a transform word on realistic input."""
    for amplitude in (0.5, 1, 1.5, 2, 3, 4, 6, 8):
        rng = np.random.default_rng(seed)
        saturated["count"] = 0
        for _ in range(8):
            code = rng.integers(0, 2, model.CODE_LENGTH[0])
            samples, frequency, chips, _ = trial_input(rng, code,
                                                       make_cases.amplitude_for(CN0_DBHZ),
                                                       interference=amplitude)
            model.step(samples, frequency, chips, 8, W)
        if saturated["count"]:
            return amplitude
    return None


def confirm_hits(W, trials, seed, residual_hz=125.0):
    """Trials in which the confirm names the signal's rotation, prompts taken at the true lag."""
    rng = np.random.default_rng(seed)
    hits = 0
    for _ in range(trials):
        code = rng.integers(0, 2, model.CODE_LENGTH[0])
        rotation = int(rng.integers(model.CONFIRM_PERIODS))
        lag = int(rng.integers(8, 504))
        signal = {"offset": make_cases.lag_offset(lag, 0, len(code)), "doppler": residual_hz,
                  "amplitude": make_cases.amplitude_for(CN0_DBHZ),
                  "phase": rng.uniform(0, 2 * np.pi), "secondary_shift": rotation}
        history = np.zeros((model.CONFIRM_PERIODS, 2), dtype=np.int64)
        for period in range(model.CONFIRM_PERIODS):
            start = model.PERIOD_SAMPLES * (period + 1) - model.POINTS
            samples = make_cases.synthesize(model.POINTS, code, [signal],
                                            int(rng.integers(1 << 30)), first=start)
            chips = model.replica_chips(code, model.replica_start(0, start, len(code)))
            _, YB, _ = model.step(samples, 0, chips, 8, W)
            history[period] = model.prompt(YB, lag, W)
        found, _ = model.confirm(history)
        hits += found == rotation
    return hits


def widths(W):
    return {"butterfly product": f"{W}x{W}", "cross product": f"{W}x{W + 1}",
            "squarer": f"{W}x{W}", "weighted PRN power": 2 * W + 3,
            "per-pass value": 2 * W + 1 - model.combine_shift(W)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=TRIALS)
    parser.add_argument("--seed", type=int, default=2046)
    args = parser.parse_args()

    print(f"C/N0 {CN0_DBHZ} dB-Hz, noise sigma {make_cases.NOISE_SIGMA} LSB, "
          f"{args.trials} trials per W")
    print("W   snr_loss_dB  floor_drop_dB      sat  full_sat  full_word  full_pass_log2"
          "  pass_max  cw_onset_LSB")
    for W in range(12, 17):
        snr_loss, drop, drop_error, sat_count = loss_at(W, args.trials, args.seed)
        full_sat, full_word, full_pass = full_scale_at(W, 12, args.seed + 1)
        onset = interference_onset(W, args.seed + 2)
        fits = model.pass_max(W) * (1 << (2 * W - 1 - model.combine_shift(W))) < (1 << 31)
        print(f"{W:2d}  {snr_loss:10.3f}  {drop:6.3f} +- {drop_error:5.3f}  {sat_count:6d}  "
              f"{full_sat:8d}  {full_word:9.3f}  {np.log2(full_pass):14.2f}  "
              f"{model.pass_max(W):5d}{'' if fits else ' (overflows)'}  {onset}")
    print()
    for W in range(12, 17):
        print(W, widths(W))

    print()
    confirm_trials = max(1, args.trials // 10)
    for W in range(12, 17):
        hits = confirm_hits(W, confirm_trials, args.seed + 3)
        print(f"W {W}: confirm names the rotation in {hits} of {confirm_trials} trials "
              f"(125 Hz residual, prompt_shift {model.prompt_shift(W)})")


if __name__ == "__main__":
    main()
