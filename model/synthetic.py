"""Synthetic PIM case: a multi-carrier TX and the RX made of its third- and fifth-order PIM."""

import numpy as np

SAMPLE_RATE = 61.44e6
FULL_SCALE = 32768


def dbfs(power):
    return 10 * np.log10(power)


def quantize(signal):
    """Round a complex signal in full-scale units to Q1.15 I and Q integers."""
    i = np.clip(np.round(signal.real * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q = np.clip(np.round(signal.imag * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return i, q


def multicarrier(rng, samples, bandwidth, level_dbfs):
    """QPSK on every FFT bin within the band, one symbol over the whole record, clipped to full scale."""
    spectrum = np.zeros(samples, dtype=complex)
    bins = int(samples * bandwidth / SAMPLE_RATE / 2)
    used = np.r_[1:bins + 1, samples - bins:samples]
    spectrum[used] = np.exp(1j * np.pi / 2 * (rng.integers(0, 4, used.size) + 0.5))
    signal = np.fft.ifft(spectrum)
    signal *= np.sqrt(10 ** (level_dbfs / 10) / np.mean(np.abs(signal) ** 2))

    # Clip the magnitude just below 1.0, so that neither part can reach +1.0.
    limit = (FULL_SCALE - 1) / FULL_SCALE
    magnitude = np.abs(signal)
    over = magnitude > limit
    signal[over] *= limit / magnitude[over]
    return signal


def build(seed=1, samples=20000, nco_step=4096, tx_dbfs=-12.0, pim_dbfs=-40.0, noise_dbfs=-90.0,
          bandwidth=18e6):
    """Return a dict with the quantized TX and RX, and the PIM and noise in full-scale units."""
    rng = np.random.default_rng(seed)
    tx = multicarrier(rng, samples, bandwidth, tx_dbfs)
    tx_i, tx_q = quantize(tx)
    x = (tx_i + 1j * tx_q) / FULL_SCALE

    # PIM falls in the RX band at an offset of nco_step / 2^16 of the sample rate
    n = np.arange(samples)
    offset = np.exp(2j * np.pi * ((n * nco_step) % 65536) / 65536)
    third = x * np.abs(x) ** 2 * offset
    fifth = x * np.abs(x) ** 4 * offset

    # short memory: three taps per order with complex coefficients, fifth order 6 dB below third
    h3 = np.array([1.0, 0.35 * np.exp(0.9j), 0.12 * np.exp(-1.7j)]) * np.exp(0.4j)
    h5 = np.array([1.0, 0.4 * np.exp(-0.5j), 0.15 * np.exp(2.2j)]) * np.exp(-2.1j)
    third = np.convolve(third, h3)[:samples]
    fifth = np.convolve(fifth, h5)[:samples]
    fifth *= np.sqrt(np.mean(np.abs(third) ** 2) / np.mean(np.abs(fifth) ** 2) / 4)
    pim = third + fifth
    pim *= np.sqrt(10 ** (pim_dbfs / 10) / np.mean(np.abs(pim) ** 2))

    noise_power = 10 ** (noise_dbfs / 10)
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    rx_i, rx_q = quantize(pim + noise)

    return {
        "tx_i": tx_i, "tx_q": tx_q,
        "rx_i": rx_i, "rx_q": rx_q,
        "pim": pim, "noise": noise,
        "tx_dbfs": dbfs(np.mean(np.abs(x) ** 2)),
        "tx_peak_dbfs": dbfs(np.max(np.abs(x) ** 2)),
    }
