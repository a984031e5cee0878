# =============================================================================
# dsp.py  Bit-exact receiver datapath
# =============================================================================
import math
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .coding import gray_inverse

PHASE_BITS = 20
CORDIC_X0 = 1244
CORDIC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
COS_TABLE = np.array([math.floor(16384 * math.cos(2 * math.pi * m / 1024) + 0.5)
                      for m in range(257)], dtype=np.int64)
WORD_MIN = -(1 << 15)
WORD_MAX = (1 << 15) - 1
LLR_LIMIT = 31


# -----------------------------------------------------------------------------
# Dechirp
# -----------------------------------------------------------------------------
def dechirp_phase(sf, freq_corr):
    n = np.arange(1 << sf, dtype=np.int64)
    theta = n * n * (1 << (19 - sf)) - n * (1 << 19) + freq_corr * n
    return theta % (1 << PHASE_BITS)


def cordic(theta):
    angle = np.asarray(theta, dtype=np.int64) >> 6
    quadrant = angle >> 12
    z = (angle & 0xFFF) << 2
    x = np.full(angle.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(angle.shape, dtype=np.int64)
    for i, step in enumerate(CORDIC_ATAN):
        d = np.where(z >= 0, 1, -1)
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * step

    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)
    return cos, sin


@lru_cache(maxsize=None)
def dechirp_table(sf, freq_corr):
    return cordic(dechirp_phase(sf, freq_corr))


def dechirp(i_samples, q_samples, sf, freq_corr):
    cos, sin = dechirp_table(sf, freq_corr)
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    real = (i_samples * cos + q_samples * sin + 16) >> 5
    imag = (q_samples * cos - i_samples * sin + 16) >> 5
    return real, imag


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------
def twiddle(m):
    m = np.asarray(m, dtype=np.int64)
    low = m <= 256
    real = np.where(low, COS_TABLE[np.minimum(m, 256)], -COS_TABLE[np.clip(512 - m, 0, 256)])
    imag = np.where(low, -COS_TABLE[np.clip(256 - m, 0, 256)], -COS_TABLE[np.clip(m - 256, 0, 256)])
    return real, imag


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for b in range(bits):
        result |= ((values >> b) & 1) << (bits - 1 - b)
    return result


def transform(real, imag, sf):
    """Constant-geometry DIF transform, returned in bin order, scaled by 1/N."""
    n_points = 1 << sf
    half = n_points // 2
    index = np.arange(half, dtype=np.int64)
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)

    for s in range(sf):
        a_real, a_imag = real[:half], imag[:half]
        b_real, b_imag = real[half:], imag[half:]
        u_real, u_imag = a_real + b_real, a_imag + b_imag
        v_real, v_imag = a_real - b_real, a_imag - b_imag
        w_real, w_imag = twiddle(((index >> s) << s) * (1024 // n_points))

        out_real = np.empty(n_points, dtype=np.int64)
        out_imag = np.empty(n_points, dtype=np.int64)
        out_real[0::2] = (u_real + 1) >> 1
        out_imag[0::2] = (u_imag + 1) >> 1
        out_real[1::2] = (v_real * w_real - v_imag * w_imag + (1 << 14)) >> 15
        out_imag[1::2] = (v_real * w_imag + v_imag * w_real + (1 << 14)) >> 15
        real, imag = out_real, out_imag
        assert real.min() >= WORD_MIN and real.max() <= WORD_MAX
        assert imag.min() >= WORD_MIN and imag.max() <= WORD_MAX

    order = bit_reverse(np.arange(n_points), sf)
    bins_real = np.empty_like(real)
    bins_imag = np.empty_like(imag)
    bins_real[order] = real
    bins_imag[order] = imag
    return bins_real, bins_imag


# -----------------------------------------------------------------------------
# Magnitudes, maxima and soft values
# -----------------------------------------------------------------------------
def magnitudes(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


@lru_cache(maxsize=None)
def demap_masks(sf):
    values = np.array([gray_inverse(k, sf) for k in range(1 << sf)], dtype=np.int64)
    return [((values >> b) & 1).astype(bool) for b in range(sf)]


def soft_values(peak_magnitude, max0, max1):
    shift = max(0, peak_magnitude.bit_length() - 1 - 4) if peak_magnitude else 0
    return [max(-LLR_LIMIT, min(LLR_LIMIT, (zero - one) >> shift))
            for zero, one in zip(max0, max1)]


@dataclass
class WindowResult:
    peak_bin: int
    peak: int
    total: int
    max0: list
    max1: list
    llrs: list


def window_result(mags, sf):
    peak_bin = int(np.argmax(mags))
    peak = int(mags[peak_bin])
    max0 = []
    max1 = []
    for mask in demap_masks(sf):
        max0.append(int(mags[~mask].max()))
        max1.append(int(mags[mask].max()))
    return WindowResult(peak_bin, peak, int(mags.sum()), max0, max1,
                        soft_values(peak, max0, max1))


def process_window(i_samples, q_samples, sf, freq_corr):
    real, imag = dechirp(i_samples, q_samples, sf, freq_corr)
    real, imag = transform(real, imag, sf)
    return window_result(magnitudes(real, imag), sf)
