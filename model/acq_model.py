#!/usr/bin/env python3
# ============================================================================
# acq_model.py : bit-exact reference model of Siskin-ACQ
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "acq_pkg.sv"

POINTS = 4096
RAW_SAMPLES = 16384
SNAPSHOT_BYTES = 8192
SNAPSHOT_WORDS = 256
WORD_SAMPLES = 64
CODE_CHIPS = 4092
SLOT_CHIPS = 4096
STAGES = 6

FILTER_TAPS = np.array([-1, -2, -3, 0, 12, 34, 55, 64, 55, 34, 12, 0, -3, -2, -1], dtype=np.int64)
FILTER_REACH = 7

SAT16 = 32767
SAT8 = 127
POWER_MAX = 65535

# carrier table of the correlator, indexed by the top three phase bits
CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
BIN_PHASE_STEP = 1 << 18
OFFSET_PHASE_STEP = 87381

OP_CONFIG = 0x02
OP_ABORT = 0x05
OP_ACK = 0x80
OP_RESULT = 0x81

FLAG_ABORTED = 1 << 1

# An ABORT that transfers later than three cycles before the RESULT header
# finds the acquisition finished.
ABORT_LAST_LEAD = 3


# ============================================================================
# Package constants
# ============================================================================

@dataclass(frozen=True)
class Scaling:
    sideband: tuple
    replica: tuple
    inverse: tuple
    product: int
    power: int
    amplitude: int
    twiddle_bits: int


@dataclass(frozen=True)
class Package:
    lanes: int
    corr_samples: int
    scaling: Scaling
    default_threshold: int


def read_package(path=PACKAGE):
    text = Path(path).read_text()
    scalars = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    arrays = {}
    for name, body in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*\[\d+\]\s*=\s*'\{([^}]*)\}", text):
        arrays[name] = tuple(int(value.split("'d")[-1]) for value in body.split(","))
    threshold = re.search(r"DEFAULT_THRESHOLD\s*=\s*16'h([0-9A-Fa-f_]+)", text)

    required = ["LANES", "CORR_READ_STEP", "SHIFT_PRODUCT", "SHIFT_POWER", "REPLICA_AMPLITUDE", "TWIDDLE_BITS"]
    missing = [name for name in required if name not in scalars]
    missing += [name for name in ("SHIFT_SIDEBAND", "SHIFT_REPLICA", "SHIFT_INVERSE") if name not in arrays]
    if missing or threshold is None:
        raise ValueError(f"{path}: constants not found: {missing or ['DEFAULT_THRESHOLD']}")
    for name in ("SHIFT_SIDEBAND", "SHIFT_REPLICA", "SHIFT_INVERSE"):
        if len(arrays[name]) != STAGES:
            raise ValueError(f"{path}: {name} needs {STAGES} values")

    scaling = Scaling(
        sideband=arrays["SHIFT_SIDEBAND"],
        replica=arrays["SHIFT_REPLICA"],
        inverse=arrays["SHIFT_INVERSE"],
        product=int(scalars["SHIFT_PRODUCT"]),
        power=int(scalars["SHIFT_POWER"]),
        amplitude=int(scalars["REPLICA_AMPLITUDE"]),
        twiddle_bits=int(scalars["TWIDDLE_BITS"]),
    )
    corr_samples = WORD_SAMPLES // int(scalars["CORR_READ_STEP"])
    return Package(int(scalars["LANES"]), corr_samples, scaling, int(threshold.group(1).replace("_", ""), 16))


PKG = read_package()


# ============================================================================
# Fixed-point helpers
# ============================================================================

def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, limit):
    return np.clip(value, -limit, limit)


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def rotate(real, imag, quarter_turns):
    """Multiply by j**quarter_turns."""
    quarter_turns %= 4
    if quarter_turns == 0:
        return real, imag
    if quarter_turns == 1:
        return -imag, real
    if quarter_turns == 2:
        return -real, -imag
    return imag, -real


def digit_reverse(index, digits=6):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for _ in range(digits):
        result = (result << 2) | (index & 3)
        index = index >> 2
    return result


REV4 = digit_reverse(np.arange(POINTS))


def twiddles(bits, inverse):
    angle = 2.0 * np.pi * np.arange(POINTS) / POINTS
    real = round_half_away((1 << bits) * np.cos(angle)).astype(np.int64)
    imag = round_half_away((1 << bits) * np.sin(angle)).astype(np.int64)
    return real, (imag if inverse else -imag)


# ============================================================================
# Capture
# ============================================================================

def snapshot_nibbles(snapshot):
    data = np.frombuffer(bytes(snapshot), dtype=np.uint8)
    if data.size != SNAPSHOT_BYTES:
        raise ValueError(f"snapshot has {data.size} bytes, expected {SNAPSHOT_BYTES}")
    nibbles = np.empty(RAW_SAMPLES, dtype=np.int64)
    nibbles[0::2] = data & 0xF
    nibbles[1::2] = data >> 4
    return nibbles


def decode_samples(snapshot):
    nibbles = snapshot_nibbles(snapshot)
    real = np.where(nibbles & 2, 3, 1) * np.where(nibbles & 1, -1, 1)
    imag = np.where(nibbles & 8, 3, 1) * np.where(nibbles & 4, -1, 1)
    return real.astype(np.int64), imag.astype(np.int64)


def snapshot_words(snapshot):
    data = bytes(snapshot)
    return [int.from_bytes(data[32 * word:32 * word + 32], "little") for word in range(256)]


# ============================================================================
# Sideband filters
# ============================================================================

def sideband_filters(real, imag):
    centres = 4 * np.arange(POINTS)
    upper = [np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)]
    lower = [np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)]
    for offset in range(-FILTER_REACH, FILTER_REACH + 1):
        tap = FILTER_TAPS[offset + FILTER_REACH]
        if tap == 0:
            continue
        index = (centres + offset) % RAW_SAMPLES
        tap_real = tap * real[index]
        tap_imag = tap * imag[index]

        # (-j)**t for the upper band, (+j)**t for the lower band
        rotated = rotate(tap_real, tap_imag, -offset)
        upper[0] += rotated[0]
        upper[1] += rotated[1]
        rotated = rotate(tap_real, tap_imag, offset)
        lower[0] += rotated[0]
        lower[1] += rotated[1]
    return (upper[0], upper[1]), (lower[0], lower[1])


# ============================================================================
# Replica generation
# ============================================================================

def replica_samples(chips, scaling=PKG.scaling):
    chips = np.asarray(chips, dtype=np.int64)
    chip = chips[np.arange(POINTS) * CODE_CHIPS // POINTS]
    real = scaling.amplitude * (1 - 2 * chip)
    return real.astype(np.int64), np.zeros(POINTS, dtype=np.int64)


# ============================================================================
# Radix-4 transforms
# ============================================================================

class Monitor:
    """Clamp counts and largest magnitudes before clamping, by point of the datapath."""

    def __init__(self):
        self.clamps = {}
        self.peaks = {}

    def record(self, name, values, limit):
        count = 0
        peak = 0
        for value in values:
            magnitude = np.abs(value)
            count += int(np.count_nonzero(magnitude > limit))
            peak = max(peak, int(magnitude.max()))
        self.clamps[name] = self.clamps.get(name, 0) + count
        self.peaks[name] = max(self.peaks.get(name, 0), peak)


def transform(real, imag, shifts, inverse, twiddle_bits, exact_last=False, monitor=None, label="",
              trace=None):
    """Six radix-4 decimation-in-frequency stages on algorithm indices.

    With exact_last the exact sums of stage 5 are returned unrounded. A trace
    list receives the rounded output of every stage.
    """
    twiddle_real, twiddle_imag = twiddles(twiddle_bits, inverse)
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    turn = 1 if inverse else -1

    for stage in range(STAGES):
        stride = 4 ** (5 - stage)
        block_real = real.reshape(4 ** stage, 4, stride)
        block_imag = imag.reshape(4 ** stage, 4, stride)

        # butterfly sums
        sum_real = np.zeros_like(block_real)
        sum_imag = np.zeros_like(block_imag)
        for k in range(4):
            for q in range(4):
                part = rotate(block_real[:, q, :], block_imag[:, q, :], turn * q * k)
                sum_real[:, k, :] += part[0]
                sum_imag[:, k, :] += part[1]
        if stage == STAGES - 1 and exact_last:
            return sum_real.reshape(POINTS), sum_imag.reshape(POINTS)

        # twiddle product, round and clamp
        exponent = (np.arange(4)[:, None] * np.arange(stride)[None, :] * 4 ** stage) % POINTS
        product_real = sum_real * twiddle_real[exponent] - sum_imag * twiddle_imag[exponent]
        product_imag = sum_real * twiddle_imag[exponent] + sum_imag * twiddle_real[exponent]
        shift = twiddle_bits + shifts[stage]
        rounded_real = rnd(product_real, shift)
        rounded_imag = rnd(product_imag, shift)
        if monitor is not None:
            monitor.record(f"{label} stage {stage}", (rounded_real, rounded_imag), SAT16)
        real = sat(rounded_real, SAT16).reshape(POINTS)
        imag = sat(rounded_imag, SAT16).reshape(POINTS)
        if trace is not None:
            trace.append((real, imag))
    return real, imag


def forward_sideband(time_real, time_imag, scaling=PKG.scaling, monitor=None, label="sideband",
                     trace=None):
    """Natural-order time array in, spectrum out with bin f at position rev4(f)."""
    return transform(time_real, time_imag, scaling.sideband, False, scaling.twiddle_bits,
                     monitor=monitor, label=label, trace=trace)


def forward_replica(time_real, time_imag, scaling=PKG.scaling, monitor=None):
    """Returns the stored conjugate replica spectrum, bin f at position rev4(f)."""
    real, imag = transform(time_real, time_imag, scaling.replica, False, scaling.twiddle_bits,
                           monitor=monitor, label="replica")
    if monitor is not None:
        monitor.record("replica 8-bit", (real, imag), SAT8)
    return sat(real, SAT8), -sat(imag, SAT8)


# ============================================================================
# Doppler search
# ============================================================================

def wrap_bin(value):
    return ((value + 128) % 256) - 128


def search_bins(first_bin, bin_count):
    return [wrap_bin(first_bin + index) for index in range(bin_count)]


def inverse_product(spectrum, replica, doppler_bin, sideband_offset, scaling, monitor=None):
    """Stage-0 input of an inverse transform in algorithm (natural bin) order."""
    bins = np.arange(POINTS)
    spectrum_real = spectrum[0][REV4]
    spectrum_imag = spectrum[1][REV4]
    replica_bins = REV4[(bins - doppler_bin + sideband_offset) % POINTS]
    replica_real = replica[0][replica_bins]
    replica_imag = replica[1][replica_bins]
    product_real = rnd(spectrum_real * replica_real - spectrum_imag * replica_imag, scaling.product)
    product_imag = rnd(spectrum_real * replica_imag + spectrum_imag * replica_real, scaling.product)
    if monitor is not None:
        monitor.record("product", (product_real, product_imag), SAT16)
    return sat(product_real, SAT16), sat(product_imag, SAT16)


def sideband_power(spectrum, replica, doppler_bin, sideband_offset, scaling, monitor=None,
                   trace=None):
    """Delay power of one sideband in natural delay order, and where it clamped."""
    real, imag = inverse_product(spectrum, replica, doppler_bin, sideband_offset, scaling, monitor)
    sum_real, sum_imag = transform(real, imag, scaling.inverse, True, scaling.twiddle_bits,
                                   exact_last=True, monitor=monitor, label="inverse", trace=trace)
    raw = (sum_real * sum_real + sum_imag * sum_imag) >> scaling.power
    if monitor is not None:
        monitor.record("power of a sideband", (raw,), POWER_MAX)
    power = np.empty(POINTS, dtype=np.int64)
    clamped = np.empty(POINTS, dtype=bool)
    power[REV4] = np.minimum(raw, POWER_MAX)
    clamped[REV4] = raw > POWER_MAX
    return power, clamped


def bin_power(upper_spectrum, lower_spectrum, replica, doppler_bin, scaling=PKG.scaling,
              monitor=None):
    """Delay power array of one bin in natural delay order and its saturation flag."""
    upper, upper_clamped = sideband_power(upper_spectrum, replica, doppler_bin, 4, scaling, monitor)
    lower, lower_clamped = sideband_power(lower_spectrum, replica, doppler_bin, -4, scaling, monitor)
    total = upper + lower
    if monitor is not None:
        monitor.record("power sum", (total,), POWER_MAX)
    clamped = upper_clamped | lower_clamped | (total > POWER_MAX)
    return np.minimum(total, POWER_MAX), bool(clamped.any())


# ============================================================================
# Peak tracker
# ============================================================================

def bin_peak(power):
    """Largest value of one bin and its delay, ties to the smallest delay mod 1024, then delay."""
    power = np.asarray(power, dtype=np.int64)
    peak = int(power.max())
    delays = np.flatnonzero(power == peak)
    order = (delays & 1023) * 4 + (delays >> 10)
    return peak, int(delays[np.argmin(order)])


@dataclass
class SearchResult:
    best_bin: int = 0
    delay: int = 0
    peak: int = 0
    total: int = 0
    saturated: bool = False
    started: bool = False


def track(result, doppler_bin, power, saturated):
    peak, delay = bin_peak(power)
    if not result.started or peak > result.peak:
        result.best_bin = doppler_bin
        result.delay = delay
        result.peak = peak
        result.total = int(np.asarray(power, dtype=np.int64).sum())
    result.started = True
    result.saturated |= saturated
    return result


def detected(peak, total, threshold):
    return peak * (1 << 20) >= threshold * total


# ============================================================================
# Correlator
# ============================================================================

def raw_replica(chips):
    chips = np.asarray(chips, dtype=np.int64)
    sample = np.arange(RAW_SAMPLES)
    chip = chips[sample * CODE_CHIPS // RAW_SAMPLES]
    half = (sample * 2 * CODE_CHIPS // RAW_SAMPLES) % 2
    return (1 - 2 * chip) * (1 - 2 * half)


def correlator_delays(coarse_delay):
    return [(4 * coarse_delay + delay - 4) % RAW_SAMPLES for delay in range(9)]


def correlator_powers(real, imag, chips, coarse_delay, best_bin):
    """27 powers indexed [offset + 1][delay]."""
    replica = raw_replica(chips)
    sample = np.arange(RAW_SAMPLES, dtype=np.int64)
    powers = [[0] * 9 for _ in range(3)]
    for offset in (-1, 0, 1):
        step = (best_bin * BIN_PHASE_STEP + offset * OFFSET_PHASE_STEP) % (1 << 32)
        phase = (sample * step) % (1 << 32)
        octant = phase >> 29
        cos = CARRIER_COS[octant]
        sin = CARRIER_SIN[octant]
        wiped_real = real * cos + imag * sin
        wiped_imag = imag * cos - real * sin
        for delay, start in enumerate(correlator_delays(coarse_delay)):
            reference = replica[(sample - start) % RAW_SAMPLES]
            z_real = int(np.dot(wiped_real, reference))
            z_imag = int(np.dot(wiped_imag, reference))
            powers[offset + 1][delay] = z_real * z_real + z_imag * z_imag
    return powers


def main_peak(powers):
    """(offset, delay index, power) of the largest of 27, ties to the lowest index."""
    best = None
    for index in range(27):
        value = powers[index // 9][index % 9]
        if best is None or value > best[2]:
            best = (index // 9 - 1, index % 9, value)
    return best


# ============================================================================
# Packets
# ============================================================================

@dataclass(frozen=True)
class Config:
    slot: int = 0
    first_bin: int = -20
    bin_count: int = 41
    threshold: int = PKG.default_threshold

    def header(self, tag=0):
        return ((OP_CONFIG << 56) | ((tag & 0xFF) << 48) | ((self.threshold & 0xFFFF) << 24)
                | ((self.bin_count & 0xFF) << 16) | ((self.first_bin & 0xFF) << 8) | (self.slot & 1))

    @staticmethod
    def from_header(header):
        first = (header >> 8) & 0xFF
        return Config(slot=header & 1, first_bin=first - 256 if first >= 128 else first,
                      bin_count=(header >> 16) & 0xFF, threshold=(header >> 24) & 0xFFFF)


def code_load_beats(chips):
    chips = np.asarray(chips, dtype=np.int64)
    if chips.size != SLOT_CHIPS:
        raise ValueError(f"code has {chips.size} chips, expected {SLOT_CHIPS}")
    return [int(sum(int(chips[64 * beat + bit]) << bit for bit in range(64))) for beat in range(64)]


def chips_from_beats(beats):
    return np.array([(beats[index // 64] >> (index % 64)) & 1 for index in range(SLOT_CHIPS)],
                    dtype=np.int64)


def cycle_counters(bin_count, lanes=PKG.lanes, corr_samples=PKG.corr_samples):
    stage = POINTS // lanes + 32
    preparation = (4096 + 32) + (512 + 32) + 18 * stage
    search = bin_count * (12 * stage + 16)
    last_read = 17 + (SNAPSHOT_WORDS - 1) * (WORD_SAMPLES // corr_samples)
    correlation = last_read + 13
    return preparation, search, correlation


def ack_beat(tag, opcode):
    return (OP_ACK << 56) | ((tag & 0xFF) << 48) | ((opcode & 0xFF) << 40)


def abort_responses(abort_tag, abort_cycle, result=None, result_cycle=None):
    """Response packets, in order, to an ABORT whose last beat transfers in
    abort_cycle. result holds the five RESULT beats of the acquisition that
    is running, and result_cycle the cycle in which its header is offered;
    both are None while idle."""
    ack = [ack_beat(abort_tag, OP_ABORT)]
    if result is None:
        return [ack]
    if abort_cycle <= result_cycle - ABORT_LAST_LEAD:
        result = [(result[0] & (0xFFFF << 48)) | FLAG_ABORTED, 0, 0, 0, 0]
    return [list(result), ack]


def capture_fails(start_cycle, rise_cycle):
    """A START that transfers in start_cycle while fe_rst_n is low ends with a
    capture error unless fe_rst_n rises in the next cycle."""
    return rise_cycle is not None and rise_cycle - start_cycle >= 2


def request_packets(beats, resets=()):
    """Request packets as the block parses (data, last) beats. A core reset
    before beat i drops the packet in progress, and beat i is a header."""
    packets = []
    current = []
    for index, (data, last) in enumerate(beats):
        if index in resets:
            current = []
        current.append(data)
        if last:
            packets.append(current)
            current = []
    return packets


# ============================================================================
# Acquisition
# ============================================================================

@dataclass
class Acquisition:
    beats: list
    config: Config
    samples: tuple = None
    upper_time: tuple = None
    lower_time: tuple = None
    replica_time: tuple = None
    upper_spectrum: tuple = None
    lower_spectrum: tuple = None
    replica_spectrum: tuple = None
    search: SearchResult = None
    powers: list = None
    refined: tuple = None
    monitor: Monitor = None
    bin_maxima: dict = field(default_factory=dict)

    def power(self, doppler_bin, scaling=PKG.scaling):
        return bin_power(self.upper_spectrum, self.lower_spectrum, self.replica_spectrum,
                         doppler_bin, scaling)[0]


def prepare(snapshot, chips, scaling=PKG.scaling, monitor=None):
    samples = decode_samples(snapshot)
    upper_time, lower_time = sideband_filters(*samples)
    replica_time = replica_samples(chips, scaling)
    replica_spectrum = forward_replica(*replica_time, scaling, monitor)
    upper_spectrum = forward_sideband(*upper_time, scaling, monitor, "upper")
    lower_spectrum = forward_sideband(*lower_time, scaling, monitor, "lower")
    return samples, upper_time, lower_time, replica_time, upper_spectrum, lower_spectrum, replica_spectrum


def acquire(snapshot, chips, config=Config(), tag=0, scaling=PKG.scaling, lanes=PKG.lanes):
    monitor = Monitor()
    (samples, upper_time, lower_time, replica_time,
     upper_spectrum, lower_spectrum, replica_spectrum) = prepare(snapshot, chips, scaling, monitor)

    result = SearchResult()
    maxima = {}
    for doppler_bin in search_bins(config.first_bin, config.bin_count):
        power, saturated = bin_power(upper_spectrum, lower_spectrum, replica_spectrum, doppler_bin,
                                     scaling, monitor)
        maxima[doppler_bin] = bin_peak(power)[0]
        track(result, doppler_bin, power, saturated)

    powers = correlator_powers(*samples, chips, result.delay, result.best_bin)
    offset, delay_index, refined_power = main_peak(powers)
    refined_delay = correlator_delays(result.delay)[delay_index]

    preparation, search_cycles, correlation = cycle_counters(config.bin_count, lanes)
    flag = detected(result.peak, result.total, config.threshold)
    beats = [
        (OP_RESULT << 56) | ((tag & 0xFF) << 48) | int(flag) | (int(result.saturated) << 4),
        (result.best_bin & 0xFF) | (result.delay << 8) | (refined_delay << 20) | ((offset & 3) << 34),
        result.peak | (result.total << 16),
        search_cycles | (preparation << 24) | (correlation << 48),
        refined_power,
    ]
    return Acquisition(beats, config, samples, upper_time, lower_time, replica_time,
                       upper_spectrum, lower_spectrum, replica_spectrum, result, powers,
                       (refined_delay, offset, refined_power), monitor, maxima)


def decode_result(beats):
    best = beats[1] & 0xFF
    offset = (beats[1] >> 34) & 3
    return {
        "detected": beats[0] & 1,
        "aborted": (beats[0] >> 1) & 1,
        "capture_error": (beats[0] >> 2) & 1,
        "overflow": (beats[0] >> 3) & 1,
        "saturated": (beats[0] >> 4) & 1,
        "best_bin": best - 256 if best >= 128 else best,
        "coarse_delay": (beats[1] >> 8) & 0xFFF,
        "refined_delay": (beats[1] >> 20) & 0x3FFF,
        "offset": {0: 0, 1: 1, 3: -1}.get(offset, offset),
        "peak": beats[2] & 0xFFFF,
        "sum": (beats[2] >> 16) & 0xFFFFFFF,
        "search_cycles": beats[3] & 0xFFFFFF,
        "preparation_cycles": (beats[3] >> 24) & 0xFFFFFF,
        "correlation_cycles": (beats[3] >> 48) & 0xFFFF,
        "refined_power": beats[4] & ((1 << 40) - 1),
    }


# ============================================================================
# Memory images
# ============================================================================

def point_words(real, imag, bits=16):
    """Words of a point array, eight 16-bit or sixteen 8-bit points each."""
    mask = (1 << bits) - 1
    per_word = 256 // (2 * bits)
    words = []
    for word in range(POINTS // per_word):
        value = 0
        for point in range(per_word):
            index = per_word * word + point
            packed = (int(real[index]) & mask) | ((int(imag[index]) & mask) << bits)
            value |= packed << (2 * bits * point)
        words.append(value)
    return words


def bank_images(real, imag):
    """Two macro images of a 16-bit point array, word W in bank parity(W) at W >> 1."""
    banks = [[0] * 256, [0] * 256]
    for word, value in enumerate(point_words(real, imag)):
        banks[bin(word).count("1") & 1][word >> 1] = value
    return banks


def power_delay(address, value):
    return 8 * (address >> 1) + (value % 8) + 1024 * (2 * (address % 2) + value // 8)


def power_image(power):
    words = []
    for address in range(256):
        word = 0
        for value in range(16):
            word |= int(power[power_delay(address, value)]) << (16 * value)
        words.append(word)
    return words


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    return [int(line.split("//")[0], 16) for line in Path(path).read_text().split() if line.strip()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def load_case(directory, name):
    directory = Path(directory)
    snapshot = bytes(read_hex(directory / f"{name}.snap.hex"))
    chips = chips_from_beats(read_hex(directory / f"{name}.code.hex"))
    expect = read_hex(directory / f"{name}.expect.hex")
    return snapshot, chips, expect


def write_points(stem, real, imag):
    for bank, image in enumerate(bank_images(real, imag)):
        write_hex(f"{stem}_bank{bank}.hex", image, 64)
    with open(f"{stem}.txt", "w") as handle:
        for index in range(POINTS):
            handle.write(f"{index:4d} {int(real[index]):6d} {int(imag[index]):6d}\n")


def dump(directory, name, out, doppler_bin=None):
    snapshot, chips, expect = load_case(directory, name)
    config = Config.from_header(expect[0])
    run = acquire(snapshot, chips, config, tag=(expect[0] >> 48) & 0xFF)
    if doppler_bin is None:
        doppler_bin = run.search.best_bin
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    write_hex(out / "snapshot.hex", snapshot_words(snapshot), 64)
    arrays = {
        "upper_time": run.upper_time, "lower_time": run.lower_time, "replica_time": run.replica_time,
        "upper_spectrum": run.upper_spectrum, "lower_spectrum": run.lower_spectrum,
    }
    for label, (real, imag) in arrays.items():
        write_points(out / label, real, imag)
    write_hex(out / "replica_spectrum.hex", point_words(*run.replica_spectrum, bits=8), 64)
    with open(out / "replica_spectrum.txt", "w") as handle:
        for index in range(POINTS):
            handle.write(f"{index:4d} {int(run.replica_spectrum[0][index]):4d} "
                         f"{int(run.replica_spectrum[1][index]):4d}\n")

    # work array after each stage, in storage order
    stages = []
    forward_sideband(*run.upper_time, trace=stages)
    for stage, (real, imag) in enumerate(stages[:5]):
        write_points(out / f"upper_forward_stage{stage}", real, imag)
    stages = []
    sideband_power(run.upper_spectrum, run.replica_spectrum, doppler_bin, 4, PKG.scaling, trace=stages)
    for stage, (real, imag) in enumerate(stages):
        stored_real = np.empty(POINTS, dtype=np.int64)
        stored_imag = np.empty(POINTS, dtype=np.int64)
        stored_real[REV4] = real
        stored_imag[REV4] = imag
        write_points(out / f"upper_inverse_bin{doppler_bin}_stage{stage}", stored_real, stored_imag)

    power = run.power(doppler_bin)
    write_hex(out / f"power_bin{doppler_bin}.hex", power_image(power), 64)
    with open(out / f"power_bin{doppler_bin}.txt", "w") as handle:
        for delay in range(POINTS):
            handle.write(f"{delay:4d} {int(power[delay]):5d}\n")
    with open(out / "result.txt", "w") as handle:
        for key, value in decode_result(run.beats).items():
            handle.write(f"{key:20s} {value}\n")
        handle.write("".join(f"beat{index} {beat:016x}\n" for index, beat in enumerate(run.beats)))
    return run


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Siskin-ACQ reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("run", "dump"):
        sub = commands.add_parser(command)
        sub.add_argument("name", help="case name in the case folder")
        sub.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
        if command == "dump":
            sub.add_argument("--out", default=None)
            sub.add_argument("--bin", type=int, default=None, help="bin of the power dump (best bin)")
    args = parser.parse_args(argv)

    if args.command == "dump":
        out = args.out or str(ROOT / "build" / "model" / "dump" / args.name)
        run = dump(args.cases, args.name, out, args.bin)
        print(f"memory images of {args.name} written to {out}")
    else:
        snapshot, chips, expect = load_case(args.cases, args.name)
        run = acquire(snapshot, chips, Config.from_header(expect[0]), tag=(expect[0] >> 48) & 0xFF)

    for key, value in decode_result(run.beats).items():
        print(f"{key:20s} {value}")
    mismatches = 0
    _, _, expect = load_case(args.cases, args.name)
    for index, beat in enumerate(run.beats):
        status = "ok" if beat == expect[index + 1] else "MISMATCH"
        mismatches += beat != expect[index + 1]
        print(f"beat{index} {beat:016x} {status}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
