#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : generates the testbench acquisition cases
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import acq_model as model   # noqa: E402
import acq_signal as signal  # noqa: E402

CODE_SEEDS = (4001, 4002)
TONE_LEVEL = 8.0
TONE_PHASE = 1.25 * np.pi     # gives negative as well as positive clamps
LINE_SHARE = 0.3              # chips that follow the square wave


@dataclass(frozen=True)
class Case:
    name: str
    delay: float
    doppler: float
    cn0: float
    seed: int
    first_bin: int
    bin_count: int
    purpose: str
    slot: int = 0
    threshold: int = model.PKG.default_threshold
    snapshot: str = None
    want: dict = None
    saturates: bool = False
    tone: float = None
    line: tuple = None


# ============================================================================
# Case list
# ============================================================================

CASES = [
    Case("mid_delay", 5000, 750, 45, 11, 1, 5, "detection at a mid-period delay and a positive bin",
         want=dict(detected=1, best_bin=3, coarse_delay=1250, refined_delay=5000, offset=0)),
    Case("mid_delay_high_threshold", 5000, 750, 45, 11, 1, 5,
         "same snapshot as mid_delay with threshold 255.99, not detected",
         threshold=0xFFFF, snapshot="mid_delay",
         want=dict(detected=0, best_bin=3, coarse_delay=1250, refined_delay=5000)),
    Case("delay_low", 5, 0, 45, 12, -2, 3, "raw delay near 0, correlator window without wrap",
         want=dict(detected=1, best_bin=0, coarse_delay=1, refined_delay=5, offset=0)),
    Case("delay_zero", 1, 250, 45, 13, -1, 4, "coarse delay 0, correlator window wraps below 0",
         want=dict(detected=1, best_bin=1, coarse_delay=0, refined_delay=1)),
    Case("delay_wrap", 16383, -500, 45, 14, -3, 3,
         "raw delay 16383, coarse delay wraps to 0, refined delay on the wrapped side",
         want=dict(detected=1, best_bin=-2, coarse_delay=0, refined_delay=16383)),
    Case("delay_top", 16381, 500, 45, 15, 0, 4, "coarse delay 4095, correlator window wraps past 16383",
         want=dict(detected=1, best_bin=2, coarse_delay=4095, refined_delay=16381)),
    Case("doppler_negative", 9000, -1250, 45, 16, -7, 5, "negative bin, code in slot 1", slot=1,
         want=dict(detected=1, best_bin=-5, coarse_delay=2250, refined_delay=9000, offset=0)),
    Case("bin_wrap", 12345, -32000, 45, 17, 126, 4, "span 126, 127, -128, -127 with the signal in bin -128",
         want=dict(detected=1, best_bin=-128, refined_delay=12345)),
    Case("offset_plus", 7000, 840, 47, 18, 2, 3, "signal 0.36 bin above bin 3, Doppler offset +1",
         want=dict(detected=1, best_bin=3, coarse_delay=1750, refined_delay=7000, offset=1)),
    Case("offset_minus", 3332, -1090, 47, 19, -5, 3, "signal 0.36 bin below bin -4, Doppler offset -1",
         want=dict(detected=1, best_bin=-4, coarse_delay=833, refined_delay=3332, offset=-1)),
    Case("noise_only", 0, 0, None, 20, -2, 5, "noise without signal, not detected",
         want=dict(detected=0)),
    Case("strong", 10000, 1500, 50, 21, 4, 5, "50 dB-Hz signal, no power saturation",
         want=dict(detected=1, best_bin=6, coarse_delay=2500, refined_delay=10000, offset=0)),
    Case("saturated", 14000, 250, 80, 23, 0, 3, "80 dB-Hz signal at a delay above 3,072, delay power clamps",
         saturates=True, want=dict(detected=1, best_bin=1, refined_delay=14000)),
    Case("interferer", 4000, 500, 48, 24, 0, 3,
         "tone 11 bins below the upper lobe, 8 times the noise, clamps 16-bit transform words",
         tone=1024000 - 2750, want=dict()),
    Case("replica_line", 6000, 250, 45, 25, -1, 3,
         "code with a line at replica bins 33 and -33, real part about -186, clamps to -127",
         line=(124, 92), want=dict(detected=1, best_bin=1, coarse_delay=1500, refined_delay=6000)),
    Case("single_bin", 2222, 0, 45, 26, 0, 1, "one bin, for short acquisitions in the capture and abort timing tests",
         want=dict(detected=1, best_bin=0, coarse_delay=556, refined_delay=2222, offset=0)),
    Case("code_word_edge", 608, 0, 45, 27, 0, 1,
         "coarse delay 152, a code word boundary just past the correlator's replica window, run twice on one snapshot",
         want=dict(detected=1, best_bin=0, coarse_delay=152, refined_delay=608, offset=0)),
    Case("workload", 6543, -4700, 45, 22, -20, 41, "workload, 41 bins from -5 kHz to +5 kHz",
         want=dict(detected=1, best_bin=-19, refined_delay=6543)),
    Case("workload_bins2", 6543, -4700, 45, 22, -20, 2, "workload snapshot searched over 2 bins",
         snapshot="workload", want=dict(detected=1, best_bin=-19, refined_delay=6543)),
    Case("workload_bins6", 6543, -4700, 45, 22, -20, 6, "workload snapshot searched over 6 bins",
         snapshot="workload", want=dict(detected=1, best_bin=-19, refined_delay=6543)),
]


# ============================================================================
# Generation
# ============================================================================

def line_code(seed, period, shift):
    """Random code with a share of its chips on a square wave of the given period."""
    chips = signal.random_code(seed)
    rng = np.random.default_rng(seed)
    index = np.arange(signal.CODE_CHIPS)
    square = ((index + shift) // (period // 2)) % 2
    follow = rng.random(signal.CODE_CHIPS) < LINE_SHARE
    chips[:signal.CODE_CHIPS] = np.where(follow, square, chips[:signal.CODE_CHIPS])
    return chips


def build(case):
    if case.line is None:
        chips = signal.random_code(CODE_SEEDS[case.slot])
    else:
        chips = line_code(CODE_SEEDS[case.slot] + 2, *case.line)
    if case.tone is None:
        snap = signal.snapshot(chips, case.delay, case.doppler, case.cn0, case.seed)
    else:
        rng = np.random.default_rng(case.seed)
        samples = signal.baseband(chips, case.delay, case.doppler, case.cn0, rng)
        time = np.arange(samples.size) / signal.SAMPLE_RATE
        samples = samples + TONE_LEVEL * np.exp(1j * (2 * np.pi * case.tone * time + TONE_PHASE))
        snap = signal.pack_bytes(signal.quantize(samples))
    config = model.Config(case.slot, case.first_bin, case.bin_count, case.threshold)
    run = model.acquire(snap, chips, config)
    return chips, snap, config, run


def check(case, run):
    result = model.decode_result(run.beats)
    wrong = {key: (result[key], value) for key, value in (case.want or {}).items() if result[key] != value}
    if result["saturated"] != int(case.saturates):
        wrong["saturated"] = (result["saturated"], int(case.saturates))
    return result, wrong


def write(case, out, chips, snap, config, run):
    model.write_hex(out / f"{case.name}.snap.hex", snap, 2)
    model.write_hex(out / f"{case.name}.code.hex", model.code_load_beats(chips), 16)
    model.write_hex(out / f"{case.name}.expect.hex", [config.header(0)] + run.beats, 16)


def case_line(case):
    cn0 = "none" if case.cn0 is None else f"{case.cn0:g}"
    return (f"{case.name:26s} {case.snapshot or case.name:18s} {case.delay:>7g} {case.doppler:>7g} "
            f"{cn0:>5s} {case.slot:>4d} {case.first_bin:>5d} {case.bin_count:>5d} "
            f"0x{case.threshold:04x}  {case.purpose}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the acquisition cases")
    parser.add_argument("--out", default=str(HERE))
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = 0
    lines = ["# name                     snapshot             delay doppler   cn0 slot first count threshold  purpose\n"]
    for case in CASES:
        chips, snap, config, run = build(case)
        result, wrong = check(case, run)
        write(case, out, chips, snap, config, run)
        lines.append(case_line(case))
        state = "ok" if not wrong else "WRONG " + ", ".join(f"{k} {v[0]} not {v[1]}" for k, v in wrong.items())
        print(f"{case.name:26s} detected {result['detected']} bin {result['best_bin']:4d} "
              f"coarse {result['coarse_delay']:4d} refined {result['refined_delay']:5d} "
              f"offset {result['offset']:2d} peak {result['peak']:5d} "
              f"mean {result['sum'] / 4096:6.1f}  {state}")
        failures += bool(wrong)
    (out / "cases.txt").write_text("".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
