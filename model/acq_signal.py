# ============================================================================
# acq_signal.py : synthetic pilot codes and 2-bit snapshots
# ============================================================================

import numpy as np

from acq_model import CODE_CHIPS, RAW_SAMPLES, SLOT_CHIPS

SAMPLE_RATE = 4.096e6
CARRIER = 1575.42e6


def random_code(seed):
    """Pseudo-random 4,092-chip code padded with zero chips to the slot size."""
    rng = np.random.default_rng(seed)
    chips = np.zeros(SLOT_CHIPS, dtype=np.int64)
    chips[:CODE_CHIPS] = rng.integers(0, 2, CODE_CHIPS)
    return chips


def boc_waveform(chips, delay, doppler):
    """BOC(1,1) pilot waveform at each raw sample, delayed by delay raw samples.

    The code clock carries the Doppler scaled to the code rate.
    """
    sample = np.arange(RAW_SAMPLES, dtype=np.float64)
    chip_position = (sample - delay) * (CODE_CHIPS / RAW_SAMPLES) * (1.0 + doppler / CARRIER)
    chip = np.floor(chip_position).astype(np.int64) % CODE_CHIPS
    half = np.floor(2.0 * chip_position).astype(np.int64) % 2
    chips = np.asarray(chips, dtype=np.int64)
    return ((1 - 2 * chips[chip]) * (1 - 2 * half)).astype(np.float64)


def baseband(chips, delay, doppler, cn0, rng, phase=None):
    """Complex samples with unit noise variance per component."""
    noise = rng.standard_normal(RAW_SAMPLES) + 1j * rng.standard_normal(RAW_SAMPLES)
    if cn0 is None:
        return noise
    if phase is None:
        phase = rng.uniform(0.0, 2.0 * np.pi)

    # two-sided noise density of unit components at the sample rate is 2 / fs
    amplitude = np.sqrt(2.0 * 10.0 ** (cn0 / 10.0) / SAMPLE_RATE)
    sample = np.arange(RAW_SAMPLES)
    carrier = np.exp(1j * (2.0 * np.pi * doppler * sample / SAMPLE_RATE + phase))
    return noise + amplitude * boc_waveform(chips, delay, doppler) * carrier


def quantize(samples, threshold_sigma=1.0):
    """2-bit sign and magnitude nibbles, magnitude bit set above threshold_sigma."""
    threshold = threshold_sigma * np.sqrt(np.mean(np.abs(samples) ** 2) / 2.0)
    nibble = np.zeros(RAW_SAMPLES, dtype=np.uint8)
    nibble |= (samples.real < 0).astype(np.uint8)
    nibble |= (np.abs(samples.real) > threshold).astype(np.uint8) << 1
    nibble |= (samples.imag < 0).astype(np.uint8) << 2
    nibble |= (np.abs(samples.imag) > threshold).astype(np.uint8) << 3
    return nibble


def pack_bytes(nibble):
    return bytes((nibble[0::2] | (nibble[1::2] << 4)).astype(np.uint8))


def snapshot(chips, delay, doppler, cn0, seed, threshold_sigma=1.0, phase=None):
    rng = np.random.default_rng(seed)
    return pack_bytes(quantize(baseband(chips, delay, doppler, cn0, rng, phase), threshold_sigma))
