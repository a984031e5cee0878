# =============================================================================
# chirp.py  Base chirp and symbol waveforms
# =============================================================================
import numpy as np


def chirp_phase(sf, index):
    """Phase of C[n] in turns, exact for integer n: n^2/(2N) - n/2."""
    n_points = 1 << sf
    index = np.asarray(index, dtype=np.int64)
    numerator = (index * index - n_points * index) % (2 * n_points)
    return numerator / (2 * n_points)


def symbol_waveform(sf, value):
    n_points = 1 << sf
    index = (np.arange(n_points) + value) % n_points
    return np.exp(2j * np.pi * chirp_phase(sf, index))


def symbols_waveform(sf, values):
    return np.concatenate([symbol_waveform(sf, value) for value in values])
