# ============================================================================
# test_model.py : checks of the reference model against plain arithmetic
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))

import acq_model as model   # noqa: E402
import acq_signal as signal  # noqa: E402

CASES = MODEL.parent / "tests" / "cases"
SCALING = model.PKG.scaling


def random_points(seed, limit):
    rng = np.random.default_rng(seed)
    return (rng.integers(-limit, limit + 1, model.POINTS).astype(np.int64),
            rng.integers(-limit, limit + 1, model.POINTS).astype(np.int64))


def error_stats(measured, reference):
    error = np.abs(measured - reference)
    return error.max(), np.sqrt(np.mean(error ** 2))


# ============================================================================
# Package and helpers
# ============================================================================

def test_package_constants_read():
    assert model.PKG.lanes == 4
    assert len(SCALING.sideband) == len(SCALING.replica) == len(SCALING.inverse) == 6
    assert SCALING.twiddle_bits == 12
    assert model.PKG.default_threshold == 0x0C00


def test_package_without_shifts_refused(tmp_path):
    text = model.PACKAGE.read_text().replace("SHIFT_INVERSE", "SHIFT_OTHER")
    broken = tmp_path / "acq_pkg.sv"
    broken.write_text(text)
    with pytest.raises(ValueError):
        model.read_package(broken)


def test_digit_reverse():
    assert model.digit_reverse(1) == 1024
    assert model.digit_reverse(4) == 256
    assert model.digit_reverse(0b000110110001) == 0b010011100100
    assert np.array_equal(model.REV4[model.REV4], np.arange(model.POINTS))
    assert sorted(model.REV4.tolist()) == list(range(model.POINTS))


def test_twiddles():
    real, imag = model.twiddles(12, inverse=False)
    assert (real[0], imag[0]) == (4096, 0)
    assert (real[1024], imag[1024]) == (0, -4096)
    assert (real[512], imag[512]) == (2896, -2896)
    inverse_real, inverse_imag = model.twiddles(12, inverse=True)
    assert np.array_equal(inverse_real, real) and np.array_equal(inverse_imag, -imag)

    # no value near a half, so the float cosine cannot tip the rounding
    scaled = 4096 * np.cos(2 * np.pi * np.arange(4096) / 4096)
    assert np.min(np.abs(np.abs(scaled - np.trunc(scaled)) - 0.5)) > 1e-6


def test_round_half_away():
    assert model.round_half_away(np.array([2.5, -2.5, 1.49, -0.5])).tolist() == [3, -3, 1, -1]
    assert model.rnd(np.array([3, -3, 2, -2, 1]), 1).tolist() == [2, -1, 1, -1, 1]


def test_bin_wrap():
    assert model.search_bins(126, 4) == [126, 127, -128, -127]
    assert model.search_bins(-20, 41)[-1] == 20
    assert model.search_bins(-128, 1) == [-128]


# ============================================================================
# Transforms against numpy
# ============================================================================

# Rounding half up leaves a bias of about 0.25 LSB a stage, which collects in
# the lowest bins, so the worst-case bounds are wider than the RMS ones.

def forward_error(seed):
    real, imag = random_points(seed, 800)
    out_real, out_imag = model.forward_sideband(real, imag)
    reference = np.fft.fft(real + 1j * imag) / 2 ** sum(SCALING.sideband)
    measured = out_real[model.REV4] + 1j * out_imag[model.REV4]
    return error_stats(measured, reference)


def test_forward_sideband_matches_fft():
    worst, rms = forward_error(1)
    assert worst < 32.0
    assert rms < 1.5


def test_forward_check_catches_wrong_twiddle_sign(monkeypatch):
    original = model.twiddles
    monkeypatch.setattr(model, "twiddles", lambda bits, inverse: original(bits, not inverse))
    worst, rms = forward_error(1)
    assert rms > 100.0


def test_forward_check_catches_digit_reversed_input(monkeypatch):
    original = model.transform

    def reversed_input(real, imag, shifts, inverse, bits, **options):
        return original(real[model.REV4], imag[model.REV4], shifts, inverse, bits, **options)

    monkeypatch.setattr(model, "transform", reversed_input)
    worst, rms = forward_error(1)
    assert rms > 100.0


def test_forward_replica_matches_fft():
    chips = signal.random_code(5)
    real, imag = model.replica_samples(chips)
    assert set(np.unique(real).tolist()) == {-SCALING.amplitude, SCALING.amplitude}
    out_real, out_imag = model.forward_replica(real, imag)
    reference = np.conj(np.fft.fft(real + 1j * imag)) / 2 ** sum(SCALING.replica)
    measured = out_real[model.REV4] + 1j * out_imag[model.REV4]
    inside = (np.abs(reference.real) < 126) & (np.abs(reference.imag) < 126)
    worst, rms = error_stats(measured[inside], reference[inside])
    assert worst < 4.5
    assert rms < 0.8


def test_inverse_matches_ifft():
    real, imag = random_points(2, 3000)
    sum_real, sum_imag = model.transform(real, imag, SCALING.inverse, True, 12, exact_last=True)
    reference = np.fft.ifft(real + 1j * imag) * model.POINTS / 2 ** sum(SCALING.inverse[:5])
    measured = np.empty(model.POINTS, dtype=complex)
    measured[model.REV4] = sum_real + 1j * sum_imag
    worst, rms = error_stats(measured, reference)
    assert worst < 64.0
    assert rms < 3.0


def test_transform_saturates_symmetrically():
    real = np.full(model.POINTS, 30000, dtype=np.int64)
    imag = np.full(model.POINTS, -30000, dtype=np.int64)
    monitor = model.Monitor()
    out_real, out_imag = model.transform(real, imag, (0,) * 6, False, 12, monitor=monitor, label="test")
    assert monitor.clamps["test stage 0"] > 0 and monitor.peaks["test stage 0"] > 32767
    assert out_real.max() <= 32767 and out_imag.min() >= -32767


# ============================================================================
# Filters and replica
# ============================================================================

def test_filters_match_convolution():
    rng = np.random.default_rng(3)
    levels = np.array([-3, -1, 1, 3])
    real = levels[rng.integers(0, 4, model.RAW_SAMPLES)]
    imag = levels[rng.integers(0, 4, model.RAW_SAMPLES)]
    (upper_real, upper_imag), (lower_real, lower_imag) = model.sideband_filters(real, imag)

    samples = (real + 1j * imag) * np.exp(-0.5j * np.pi * np.arange(model.RAW_SAMPLES))
    padded = np.concatenate([samples[-7:], samples, samples[:7]])
    direct = np.convolve(padded, model.FILTER_TAPS[::-1], mode="valid")[0::4]
    assert np.allclose(upper_real + 1j * upper_imag, direct, atol=1e-6)

    samples = (real + 1j * imag) * np.exp(0.5j * np.pi * np.arange(model.RAW_SAMPLES))
    padded = np.concatenate([samples[-7:], samples, samples[:7]])
    direct = np.convolve(padded, model.FILTER_TAPS[::-1], mode="valid")[0::4]
    assert np.allclose(lower_real + 1j * lower_imag, direct, atol=1e-6)

    bound = 3 * np.abs(model.FILTER_TAPS).sum()
    assert bound == 834
    assert max(np.abs(upper_real).max(), np.abs(lower_imag).max()) <= bound


def test_decode_and_pack():
    snapshot = bytes([0x00, 0x3F, 0xA5]) + bytes(8189)
    real, imag = model.decode_samples(snapshot)
    assert (real[0], imag[0]) == (1, 1)
    assert (real[2], imag[2]) == (-3, -3)
    assert (real[3], imag[3]) == (-3, 1)
    assert (real[4], imag[4]) == (-1, -1)
    assert (real[5], imag[5]) == (3, 3)
    assert model.snapshot_words(snapshot)[0] & 0xFFFFFF == 0xA53F00


# ============================================================================
# Storage layouts and packets
# ============================================================================

def test_power_layout_covers_every_delay():
    delays = [model.power_delay(address, value) for address in range(256) for value in range(16)]
    assert sorted(delays) == list(range(model.POINTS))


def test_bank_split():
    for low in range(8):
        for word in range(512):
            if word & (3 << low):
                continue
            banks = [bin(word + (k << low)).count("1") & 1 for k in range(4)]
            assert sorted(banks) == [0, 0, 1, 1]


def test_packets():
    config = model.Config(slot=1, first_bin=-7, bin_count=5, threshold=0x0C00)
    assert config.header(0) == 0x0200000C0005F901
    assert model.Config.from_header(config.header(0)) == config
    chips = signal.random_code(9)
    assert np.array_equal(model.chips_from_beats(model.code_load_beats(chips)), chips)
    assert model.cycle_counters(41) == (23680, 41 * 12688, 1050)
    assert model.PKG.corr_samples == 16
    assert model.cycle_counters(3, lanes=2, corr_samples=4) == (42112, 3 * 24976, 4110)
    assert model.cycle_counters(1, lanes=8, corr_samples=8) == (14464, 6544, 2070)


def test_abort_responses():
    result = [(model.OP_RESULT << 56) | (7 << 48) | 1, 11, 12, 13, 14]
    ack = model.ack_beat(8, model.OP_ABORT)
    assert ack == 0x8008050000000000
    assert model.abort_responses(8, 100) == [[ack]]
    aborted = [(model.OP_RESULT << 56) | (7 << 48) | model.FLAG_ABORTED, 0, 0, 0, 0]
    for offset in range(-6, 3):
        packets = model.abort_responses(8, 1000 + offset, result, 1000)
        assert packets[-1] == [ack] and len(packets) == 2
        assert packets[0] == (aborted if offset <= -3 else result)


def test_capture_fails():
    assert model.capture_fails(50, 52)
    assert model.capture_fails(50, 90)
    assert not model.capture_fails(50, 51)
    assert not model.capture_fails(50, None)


def test_request_packets_after_reset():
    load = [(0x0100 << 48, False)] + [(i, i == 63) for i in range(64)]
    assert model.request_packets(load) == [[0x0100 << 48] + list(range(64))]
    # a sender that goes on after a reset has its last data beat taken as a header
    assert model.request_packets(load, resets={64}) == [[63]]
    restarted = load[:64] + load
    assert model.request_packets(restarted, resets={64}) == [[0x0100 << 48] + list(range(64))]


# ============================================================================
# Peak and tie rules
# ============================================================================

def test_bin_peak_ties():
    power = np.zeros(model.POINTS, dtype=np.int64)
    power[[1030, 2053, 5]] = 900
    assert model.bin_peak(power) == (900, 5)
    power[5] = 0
    assert model.bin_peak(power) == (900, 2053)
    power[2053] = 0
    assert model.bin_peak(power) == (900, 1030)
    power[:] = 0
    power[[3000, 1029, 2053]] = 77
    assert model.bin_peak(power) == (77, 1029)


def test_best_bin_ties():
    first = np.zeros(model.POINTS, dtype=np.int64)
    first[10] = 500
    second = np.zeros(model.POINTS, dtype=np.int64)
    second[20] = 500
    second[30] = 1
    third = np.zeros(model.POINTS, dtype=np.int64)
    third[40] = 501
    result = model.SearchResult()
    model.track(result, 5, first, False)
    model.track(result, 6, second, False)
    assert (result.best_bin, result.delay, result.total) == (5, 10, 500)
    model.track(result, 7, third, True)
    assert (result.best_bin, result.delay, result.total, result.saturated) == (7, 40, 501, True)


def test_main_peak_ties():
    powers = [[0] * 9 for _ in range(3)]
    powers[2][1] = 9
    powers[1][7] = 9
    assert model.main_peak(powers) == (0, 7, 9)
    powers[0][8] = 9
    assert model.main_peak(powers) == (-1, 8, 9)


def test_detection_rule():
    assert model.detected(1200, 409600, 0x0C00)
    assert not model.detected(1199, 409600, 0x0C00)


def test_power_clamp_sets_flag():
    spectrum = (np.full(model.POINTS, 32767, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    replica = (np.full(model.POINTS, 127, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    power, saturated = model.bin_power(spectrum, spectrum, replica, 0)
    assert saturated and power[0] == 65535
    quiet = (np.ones(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    power, saturated = model.bin_power(quiet, quiet, replica, 0)
    assert not saturated


# ============================================================================
# Correlator
# ============================================================================

def test_correlator_delays_wrap():
    assert model.correlator_delays(0)[:5] == [16380, 16381, 16382, 16383, 0]
    assert model.correlator_delays(4095)[8] == 0


def test_correlator_matches_circular_correlation():
    rng = np.random.default_rng(4)
    levels = np.array([-3, -1, 1, 3])
    real = levels[rng.integers(0, 4, model.RAW_SAMPLES)]
    imag = levels[rng.integers(0, 4, model.RAW_SAMPLES)]
    chips = signal.random_code(6)
    powers = model.correlator_powers(real, imag, chips, 1234, -3)

    replica = model.raw_replica(chips).astype(float)
    sample = np.arange(model.RAW_SAMPLES)
    for offset in (-1, 0, 1):
        step = (-3 * 2 ** 18 + offset * 87381) % 2 ** 32
        octant = ((sample * step) % 2 ** 32) >> 29
        carrier = model.CARRIER_COS[octant] - 1j * model.CARRIER_SIN[octant]
        wiped = (real + 1j * imag) * carrier
        lags = np.fft.ifft(np.fft.fft(wiped) * np.conj(np.fft.fft(replica)))
        for delay, start in enumerate(model.correlator_delays(1234)):
            assert powers[offset + 1][delay] == round(abs(lags[start]) ** 2)


# ============================================================================
# End to end
# ============================================================================

@pytest.mark.parametrize("delay, doppler_bin", [(5000, 3), (2, -5), (16380, 0)])
def test_noise_free_signal_found(delay, doppler_bin):
    chips = signal.random_code(7)
    waveform = signal.boc_waveform(chips, delay, doppler_bin * 250.0)
    carrier = np.exp(2j * np.pi * doppler_bin * 250.0 * np.arange(model.RAW_SAMPLES) / signal.SAMPLE_RATE + 0.3j)
    snapshot = signal.pack_bytes(signal.quantize(waveform * carrier))
    config = model.Config(first_bin=doppler_bin - 2, bin_count=5)
    result = model.decode_result(model.acquire(snapshot, chips, config).beats)
    assert result["detected"] == 1
    assert result["best_bin"] == doppler_bin
    assert result["coarse_delay"] in ((delay // 4) % 4096, (delay // 4 + 1) % 4096)
    assert result["refined_delay"] == delay
    assert result["offset"] == 0


def test_case_files_current():
    names = [line.split()[0] for line in (CASES / "cases.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    assert len(names) >= 10
    for name in names:
        snapshot, chips, expect = model.load_case(CASES, name)
        config = model.Config.from_header(expect[0])
        assert model.acquire(snapshot, chips, config).beats == expect[1:], name
