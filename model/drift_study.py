#!/usr/bin/env python3
"""Code Doppler in the confirm dwell: sign of the lag drift and the confirm with and without the
drift correction."""

import argparse
import sys

import numpy as np

import acq_model as model
import make_cases as cases

WINDOW = 4
LAG = 300
DOPPLER_HZ = 5060.0
ROTATION = 17

# (signal, correction): a test signal without code Doppler, then the real signal
RUNS = (("test", False), ("real", False), ("real", True))


def peak_lag(samples_iq, frequency, chip_start, code):
    chips = model.replica_chips(code, chip_start % len(code))
    value, _, _ = model.step(samples_iq, frequency, chips, 8, 12)
    return int(np.argmax(value))


def drift_sign(code, elapsed):
    """Peak lag of a clean +5 kHz signal at two snapshots `elapsed` samples apart."""
    frequency = cases.frequency_word(5000.0)
    signal = {"offset": cases.lag_offset(LAG, WINDOW, len(code)), "doppler": 5000.0,
              "amplitude": 3.0}
    rows = []
    for start in (0, elapsed):
        samples_iq = cases.synthesize(model.POINTS, code, [signal], 0, noise=False, first=start)
        chip = model.replica_start(WINDOW, start, len(code))
        drift = model.code_drift(frequency, start)
        shift, prompt_lag = model.drift_correction(LAG, drift)
        rows.append((start, drift, peak_lag(samples_iq, frequency, chip, code),
                     peak_lag(samples_iq, frequency, chip + shift, code), prompt_lag))
    return rows


def confirm_run(width):
    """E1 search of 16 windows and three Doppler pairs at M = 31 and S = 324 (0.47 s), with the
    signal in the first window, then the confirm dwell without and with the correction."""
    code = cases.make_code(model.CODE_LENGTH[0], 4092)
    writes = cases.common_writes(324, 31, 8, WINDOW, 16, 0.0, 1000.0, 6, cases.CONTROL_CONFIRM)
    config = cases.config_from_writes(writes, width)
    start_count = cases.start_count(config.stride)

    search_steps = 2 * config.passes * config.window_count * (config.bin_count // 2)
    search_end = (start_count // config.stride + 1 + search_steps) * config.stride
    first_period = -(-(search_end + 2 * model.CONFIRM_STRIDE) // model.PERIOD_SAMPLES)
    count = model.PERIOD_SAMPLES * (first_period + model.CONFIRM_PERIODS) \
        + model.CONFIRM_STRIDE * model.CANDIDATES + 64

    # secondary code phase so that the first confirm period carries chip ROTATION
    offset = cases.lag_offset(LAG, WINDOW, len(code))
    slot = model.confirm_slots([{"window": WINDOW}])[0]
    snapshot_start = model.PERIOD_SAMPLES * first_period + model.CONFIRM_STRIDE * slot \
        - model.POINTS
    signal_period = (snapshot_start + LAG - offset) // model.PERIOD_SAMPLES
    signal = {"offset": offset, "doppler": DOPPLER_HZ, "amplitude": cases.amplitude_for(48),
              "phase": 0.7, "secondary_shift": (ROTATION - signal_period) % model.CONFIRM_PERIODS}
    test_signal = dict(signal, code_doppler=False)
    streams = {kind: model.pack_samples(cases.synthesize(count, code, [source], 201))
               for kind, source in (("test", test_signal), ("real", signal))}

    outcomes = {}
    for kind, follow in RUNS:
        outcomes[kind, follow] = model.simulate(config, streams[kind], code, start_count,
                                                follow_drift=follow)
    return config, outcomes


def summary(config, result):
    entries = result["candidate_entries"]
    target = [index for index, entry in enumerate(entries)
              if entry["window"] == WINDOW and entry["bin"] == 5]
    words = result["confirm"]
    magnitudes = [word & 0x3FFFFF for word in words]
    index = target[0] if target else None

    # the signal also shows in the neighbouring bins, which are not noise
    noise = max(magnitudes[i] for i, entry in enumerate(entries)
                if entry["window"] != WINDOW or abs(entry["lag"] - LAG) > 2)
    return index, entries, words, magnitudes, noise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=12, help="transform word width W")
    args = parser.parse_args()
    code = cases.make_code(model.CODE_LENGTH[0], 4092)

    elapsed = 961620
    print(f"clean signal at +5 kHz, window {WINDOW}, lag {LAG}")
    print("  snapshot start   drift D   peak lag   peak lag corrected   prompt lag")
    for start, drift, plain, corrected, prompt_lag in drift_sign(code, elapsed):
        print(f"  {start:14d}   {drift:7d}   {plain:8d}   {corrected:18d}   {prompt_lag:10d}")

    config, outcomes = confirm_run(args.width)
    index, entries, _, _, _ = summary(config, outcomes["real", True])
    if index is None:
        print("signal is not among the candidates")
        return 1
    entry = entries[index]
    search_steps = len(outcomes["real", True]["reports"]) \
        - len(outcomes["real", True]["prompt_lags"])
    print(f"\nsearch of {search_steps} steps, signal candidate {index} at lag {entry['lag']}, "
          f"detected at count {entry['time']}, confirm rotation {ROTATION} expected")

    # drift of the signal candidate's confirm steps, from the requests with and without it
    requests = []
    for follow in (False, True):
        result = outcomes["real", follow]
        steps = [number for number, (beat0, _) in enumerate(result["reports"])
                 if (beat0 >> 50) & 1 and (beat0 >> 52) & 0xF == index]
        requests.append([(result["replica_starts"][number],
                          result["prompt_lags"][number - search_steps]) for number in steps])
    length = model.CODE_LENGTH[0]
    drift = [2 * (((chip - plain) + length // 2) % length - length // 2) - lag + entry["lag"]
             for (plain, _), (chip, lag) in zip(requests[0], requests[1])]

    failures = 0
    print("  signal                correction   D first..last   rotation   magnitude   "
          "largest noise magnitude")
    for kind, follow in RUNS:
        index, entries, words, magnitudes, noise = summary(config, outcomes[kind, follow])
        if index is None:
            print(f"  {kind}: signal is not among the candidates")
            failures += 1
            continue
        shown = drift if follow else [0]
        rotation = (words[index] >> 24) & 0x1F
        name = "no code Doppler" if kind == "test" else "with code Doppler"
        print(f"  {name:20s}  {'on' if follow else 'off':10s}   {shown[0]:3d}..{shown[-1]:<3d}"
              f"        {rotation:8d}   {magnitudes[index]:9d}   {noise:23d}")
        passed = rotation == ROTATION and magnitudes[index] > noise
        if follow and not passed:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
