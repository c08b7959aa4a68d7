#!/usr/bin/env python3
# ============================================================================
# scaling_study.py : detection, false alarm and headroom of the scaling
# ============================================================================

import os

# two workers of one thread each
os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import argparse                    # noqa: E402
import sys                         # noqa: E402
import time                        # noqa: E402
from multiprocessing import Pool   # noqa: E402
from pathlib import Path           # noqa: E402

import numpy as np                 # noqa: E402

import acq_model as model          # noqa: E402
import acq_signal as signal        # noqa: E402

FIRST_BIN = -20
BIN_COUNT = 41
WORKERS = 2


# ============================================================================
# Floating-point reference of the search
# ============================================================================

def float_powers(samples, chips, bins):
    """Delay power of each bin with exact arithmetic and no word limits."""
    (upper_real, upper_imag), (lower_real, lower_imag) = model.sideband_filters(*samples)
    upper = np.fft.fft(upper_real + 1j * upper_imag)
    lower = np.fft.fft(lower_real + 1j * lower_imag)
    replica = np.conj(np.fft.fft(model.replica_samples(chips)[0].astype(float)))
    frequency = np.arange(model.POINTS)
    powers = {}
    for doppler_bin in bins:
        upper_lags = np.fft.ifft(upper * replica[(frequency - doppler_bin + 4) % model.POINTS])
        lower_lags = np.fft.ifft(lower * replica[(frequency - doppler_bin - 4) % model.POINTS])
        powers[doppler_bin] = np.abs(upper_lags) ** 2 + np.abs(lower_lags) ** 2
    return powers


def ratio(power):
    return float(power.max()) * model.POINTS / float(power.sum())


# ============================================================================
# Trials
# ============================================================================

def circular_distance(first, second, period):
    difference = abs(first - second) % period
    return min(difference, period - difference)


def signal_trial(arguments):
    cn0, seed, threshold = arguments
    rng = np.random.default_rng(seed)
    chips = signal.random_code(seed)
    delay = int(rng.integers(0, model.RAW_SAMPLES))
    doppler = float(rng.uniform(-4500.0, 4500.0))
    snapshot = signal.snapshot(chips, delay, doppler, cn0, seed + 1)

    config = model.Config(first_bin=FIRST_BIN, bin_count=BIN_COUNT, threshold=threshold)
    run = model.acquire(snapshot, chips, config)
    result = model.decode_result(run.beats)
    true_bin = int(round(doppler / 250.0))
    correct = (abs(result["best_bin"] - true_bin) <= 1
               and circular_distance(result["coarse_delay"], round(delay / 4.0), 4096) <= 1)
    refined = circular_distance(result["refined_delay"], delay, model.RAW_SAMPLES) <= 2

    bins = model.search_bins(FIRST_BIN, BIN_COUNT)
    reference = float_powers(run.samples, chips, bins)
    best = max(bins, key=lambda doppler_bin: reference[doppler_bin].max())
    float_detected = ratio(reference[best]) >= threshold / 256.0
    fixed_ratio = ratio(run.power(true_bin))
    float_ratio = ratio(reference[true_bin])
    return dict(cn0=cn0, detected=result["detected"], correct=result["detected"] and correct,
                refined=result["detected"] and correct and refined, float_detected=float_detected,
                fixed_ratio=fixed_ratio, float_ratio=float_ratio, saturated=result["saturated"])


def noise_trial(arguments):
    seed, threshold = arguments
    chips = signal.random_code(seed)
    snapshot = signal.snapshot(chips, 0, 0.0, None, seed + 1)
    monitor = model.Monitor()
    prepared = model.prepare(snapshot, chips, monitor=monitor)
    levels = np.array([4.0, 6.0, 8.0, 10.0])
    exceed = np.zeros(levels.size, dtype=np.int64)
    result = model.SearchResult()
    floor = []
    for doppler_bin in model.search_bins(FIRST_BIN, BIN_COUNT):
        power, saturated = model.bin_power(*prepared[4:7], doppler_bin)
        model.track(result, doppler_bin, power, saturated)
        mean = power.sum() / model.POINTS
        exceed += (power[None, :] > levels[:, None] * mean).sum(axis=1)
        floor.append(power)
    floor = np.concatenate(floor)
    return dict(detected=model.detected(result.peak, result.total, threshold),
                max_ratio=result.peak * model.POINTS / result.total, exceed=exceed,
                mean=float(floor.mean()), median=float(np.median(floor)),
                zero=float(np.mean(floor == 0)), levels=int(np.unique(floor[floor <= np.median(floor)]).size),
                spectrum_peak=max(monitor.peaks["upper stage 5"], monitor.peaks["lower stage 5"]))


def headroom_trial(arguments):
    cn0, seed = arguments
    rng = np.random.default_rng(seed)
    chips = signal.random_code(seed)
    delay = 4 * int(rng.integers(0, 4096))
    true_bin = int(rng.integers(-16, 17))
    snapshot = signal.snapshot(chips, delay, 250.0 * true_bin, cn0, seed + 1)
    monitor = model.Monitor()
    prepared = model.prepare(snapshot, chips, monitor=monitor)
    saturated = False
    for doppler_bin in range(true_bin - 2, true_bin + 3):
        saturated |= model.bin_power(*prepared[4:7], doppler_bin, monitor=monitor)[1]
    return dict(cn0=cn0, clamps=monitor.clamps, peaks=monitor.peaks, saturated=saturated)


def accuracy_trial(seed):
    rng = np.random.default_rng(seed)
    real = rng.integers(-834, 835, model.POINTS)
    imag = rng.integers(-834, 835, model.POINTS)
    out_real, out_imag = model.forward_sideband(real, imag)
    measured = out_real[model.REV4] + 1j * out_imag[model.REV4]
    error = np.abs(measured - np.fft.fft(real + 1j * imag) / 2 ** sum(model.PKG.scaling.sideband))
    return error


# ============================================================================
# Report
# ============================================================================

def chi_square_tail(level):
    # two summed sidebands give four degrees of freedom, scaled to unit mean
    return np.exp(-2.0 * level) * (1.0 + 2.0 * level)


def report_detection(results, cn0_list, lines):
    lines.append("Detection over 41 bins (-5 kHz .. +5 kHz), threshold 12.0")
    lines.append(f"{'C/N0':>6} {'trials':>6} {'Pd':>6} {'Pd ok':>6} {'refined':>7} "
                 f"{'Pd float':>8} {'loss dB':>7} {'sat':>4}")
    for cn0 in cn0_list:
        group = [item for item in results if item["cn0"] == cn0]
        count = len(group)
        loss = np.mean([10 * np.log10(item["float_ratio"] / item["fixed_ratio"]) for item in group])
        lines.append(f"{cn0:6.0f} {count:6d} "
                     f"{sum(item['detected'] for item in group) / count:6.3f} "
                     f"{sum(item['correct'] for item in group) / count:6.3f} "
                     f"{sum(item['refined'] for item in group) / count:7.3f} "
                     f"{sum(item['float_detected'] for item in group) / count:8.3f} "
                     f"{loss:7.2f} {sum(item['saturated'] for item in group):4d}")
    lines.append("")


def report_noise(results, threshold, lines):
    count = len(results)
    cells = count * BIN_COUNT * model.POINTS
    exceed = np.sum([item["exceed"] for item in results], axis=0)
    ratios = np.array([item["max_ratio"] for item in results])
    lines.append(f"Noise only, {count} acquisitions of 41 bins ({cells} cells)")
    lines.append(f"detections at threshold {threshold / 256:.2f}: {sum(item['detected'] for item in results)}")
    lines.append(f"largest peak-to-mean ratio: mean {ratios.mean():.2f}, "
                 f"99th percentile {np.percentile(ratios, 99):.2f}, max {ratios.max():.2f}")
    lines.append(f"{'level':>6} {'cells above':>11} {'measured':>10} {'chi2(4)':>10}")
    for level, above in zip((4.0, 6.0, 8.0, 10.0), exceed):
        lines.append(f"{level:6.1f} {above:11d} {above / cells:10.3e} {chi_square_tail(level):10.3e}")
    lines.append(f"{'level':>6} {'false alarm per acquisition (chi2(4) tail, 41 bins)':>6}")
    for level in (10.0, 11.0, 12.0, 13.0, 14.0):
        alarm = 1.0 - (1.0 - chi_square_tail(level)) ** (BIN_COUNT * model.POINTS)
        lines.append(f"{level:6.1f} {alarm:10.2e}")
    lines.append(f"power floor: mean {np.mean([item['mean'] for item in results]):.1f}, "
                 f"median {np.mean([item['median'] for item in results]):.1f}, "
                 f"zero cells {np.mean([item['zero'] for item in results]):.2e}, "
                 f"distinct values up to the median {min(item['levels'] for item in results)}")
    lines.append(f"largest sideband spectrum component on noise: "
                 f"{max(item['spectrum_peak'] for item in results)}")
    lines.append("")


def report_accuracy(errors, lines):
    errors = np.array(errors)
    rms = np.sqrt(np.mean(errors ** 2))
    rms_upper = np.sqrt(np.mean(errors[:, 16:] ** 2))
    lines.append(f"Forward transform against exact FFT, {len(errors)} random inputs up to 834")
    lines.append(f"error rms {rms:.2f} LSB, rms above bin 15 {rms_upper:.2f} LSB, "
                 f"largest {errors.max():.1f} LSB, mean at bin 0 {errors[:, 0].mean():.1f} LSB")
    lines.append("")


def report_headroom(results, lines):
    for cn0 in sorted({item["cn0"] for item in results}):
        group = [item for item in results if item["cn0"] == cn0]
        names = list(group[0]["peaks"].keys())
        lines.append(f"Headroom at {cn0:.0f} dB-Hz, {len(group)} snapshots, 5 bins around the signal")
        lines.append(f"{'point':24s} {'limit':>6} {'largest':>8} {'margin dB':>9} {'clamps':>7}")
        for name in names:
            limit = (model.SAT8 if "8-bit" in name
                     else model.POWER_MAX if name.startswith("power") else model.SAT16)
            peak = max(item["peaks"][name] for item in group)
            clamps = sum(item["clamps"][name] for item in group)
            margin = 20 * np.log10(limit / peak) if not name.startswith("power") else 10 * np.log10(limit / peak)
            lines.append(f"{name:24s} {limit:6d} {peak:8d} {margin:9.1f} {clamps:7d}")
        lines.append(f"saturation flag set in {sum(item['saturated'] for item in group)} of {len(group)}")
        lines.append("")


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="scaling study of the reference model")
    parser.add_argument("--trials", type=int, default=200, help="signal snapshots per C/N0")
    parser.add_argument("--noise", type=int, default=200, help="noise-only snapshots")
    parser.add_argument("--headroom", type=int, default=20, help="snapshots per headroom C/N0")
    parser.add_argument("--cn0", type=float, nargs="+", default=[38, 40, 42, 44, 46, 48, 50])
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=model.PKG.default_threshold)
    parser.add_argument("--parts", nargs="+", default=["detection", "noise", "headroom", "accuracy"],
                        choices=["detection", "noise", "headroom", "accuracy"])
    parser.add_argument("--out", default=str(model.ROOT / "build" / "model" / "study"))
    args = parser.parse_args(argv)

    started = time.time()
    lines = [f"scaling {model.PKG.scaling}", ""]
    with Pool(WORKERS) as pool:
        if "detection" in args.parts:
            jobs = [(cn0, 100000 * index + trial, args.threshold)
                    for index, cn0 in enumerate(args.cn0) for trial in range(args.trials)]
            report_detection(pool.map(signal_trial, jobs, chunksize=4), args.cn0, lines)

        if "noise" in args.parts:
            jobs = [(900000 + trial, args.threshold) for trial in range(args.noise)]
            report_noise(pool.map(noise_trial, jobs, chunksize=4), args.threshold, lines)

        if "headroom" in args.parts:
            jobs = [(cn0, 800000 + 1000 * index + trial)
                    for index, cn0 in enumerate((50.0, 55.0, 60.0)) for trial in range(args.headroom)]
            report_headroom(pool.map(headroom_trial, jobs, chunksize=2), lines)

        if "accuracy" in args.parts:
            report_accuracy(pool.map(accuracy_trial, range(700000, 700100)), lines)

    lines.append(f"run time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scaling_study.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
