from dataclasses import dataclass

import numpy as np

BINS = 839
SAMPLE_LIMIT = 32767


def root_parameters(root):
    """u and c of the frequency-domain form of the time-domain root sequence of logical index root."""
    u = (-pow(root, -1, BINS)) % BINS
    c = ((u + 1) * 419) % BINS
    return u, c


def root_sequence(root):
    n = np.arange(BINS)
    return np.exp(-1j * np.pi * root * n * (n + 1) / BINS)


def preamble_spectrum(root, delay, offset=0.0):
    """Unit-power spectrum of a root delayed cyclically by delay samples and shifted by offset bins."""
    n = np.arange(BINS)
    k = np.arange(BINS)
    shifted = root_sequence(root) * np.exp(2j * np.pi * offset * n / BINS)
    spectrum = np.fft.fft(shifted) / np.sqrt(BINS)
    return spectrum * np.exp(-2j * np.pi * k * delay / BINS)


@dataclass
class Preamble:
    root: int            # logical root index
    delay: int           # cyclic delay in samples
    offset: float = 0.0  # frequency offset in bins
    snr_db: float = 0.0  # per-bin signal to noise power of each stream


def occasion_spectra(preambles, rng, streams=16, noise=True, amplitude=1500.0):
    """I and Q of every stream, int64 array (streams, 839, 2), each with an RMS of about amplitude."""
    noise_power = 1.0 if noise else 0.0
    signal_powers = [10.0 ** (preamble.snr_db / 10.0) if noise else 1.0 for preamble in preambles]
    total_power = noise_power + sum(signal_powers)
    scale = amplitude * np.sqrt(2.0 / total_power) if total_power > 0 else 0.0

    spectra = np.zeros((streams, BINS), dtype=complex)
    base = [preamble_spectrum(preamble.root, preamble.delay, preamble.offset) for preamble in preambles]
    for stream in range(streams):
        for preamble, power, spectrum in zip(preambles, signal_powers, base):
            gain = rng.uniform(0.5, 1.5) * np.exp(2j * np.pi * rng.uniform())
            spectra[stream] += np.sqrt(power) * gain * spectrum
        if noise:
            spectra[stream] += np.sqrt(noise_power / 2.0) * (rng.standard_normal(BINS)
                                                             + 1j * rng.standard_normal(BINS))

    samples = np.empty((streams, BINS, 2), dtype=np.int64)
    samples[:, :, 0] = np.clip(np.floor(spectra.real * scale + 0.5), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    samples[:, :, 1] = np.clip(np.floor(spectra.imag * scale + 0.5), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    return samples
