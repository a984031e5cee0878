#!/usr/bin/env python3
# =============================================================================
# test_dsp.py  Datapath checks against floating point
# =============================================================================
import sys

import harness  # noqa: F401
import numpy as np

from alnwick import dsp
from alnwick.chirp import symbol_waveform
from alnwick.coding import gray_inverse

CORDIC_GAIN = 1244 * np.prod([np.sqrt(1 + 4.0 ** -i) for i in range(12)])


def to_samples(wave):
    return np.round(wave.real).astype(np.int64), np.round(wave.imag).astype(np.int64)


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------
def check_cordic(cordic, tolerance=8):
    theta = np.arange(0, 1 << 20, 16)
    cos, sin = cordic(theta)
    angle = 2 * np.pi * theta / (1 << 20)
    assert np.abs(cos - CORDIC_GAIN * np.cos(angle)).max() <= tolerance, "cosine off"
    assert np.abs(sin - CORDIC_GAIN * np.sin(angle)).max() <= tolerance, "sine off"
    assert max(np.abs(cos).max(), np.abs(sin).max()) < 1 << 12, "exceeds 13 bits"


def test_cordic():
    """Cosine and sine within 8 LSB of the scaled true values over every 2^-16 turn.

    Seen to fail with bad_cordic, whose quadrant 1 rotation has the wrong sign.
    """
    check_cordic(dsp.cordic)


def bad_cordic():
    def wrong_quadrant(theta):
        cos, sin = dsp.cordic(theta)
        quadrant = (np.asarray(theta) >> 18) == 1
        return np.where(quadrant, -cos, cos), np.where(quadrant, -sin, sin)
    check_cordic(wrong_quadrant)


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------
def check_transform(transform):
    rng = np.random.default_rng(7)
    for sf in range(7, 11):
        n_points = 1 << sf
        for _ in range(4):
            real = rng.integers(-(1 << 14), 1 << 14, n_points)
            imag = rng.integers(-(1 << 14), 1 << 14, n_points)
            out_real, out_imag = transform(real, imag, sf)
            reference = np.fft.fft(real + 1j * imag) / n_points
            # each pass adds at most one LSB of rounding
            error = max(np.abs(out_real - reference.real).max(),
                        np.abs(out_imag - reference.imag).max())
            assert error <= sf, f"SF{sf} transform off by {error:.2f}"


def test_transform_matches_numpy():
    """Bit-exact transform within one LSB a pass of numpy's FFT divided by N, SF7 to SF10.

    Seen to fail with bad_transform_matches_numpy, which conjugates the twiddles.
    """
    check_transform(dsp.transform)


def bad_transform_matches_numpy():
    original = dsp.twiddle
    try:
        dsp.twiddle = lambda m: (original(m)[0], -original(m)[1])
        check_transform(dsp.transform)
    finally:
        dsp.twiddle = original


def test_transform_full_scale():
    """Full-scale inputs stay within the 16-bit words on every pass.

    Seen to fail with bad_transform_full_scale, which feeds twice the dechirp range.
    """
    check_full_scale(1 << 14)


def check_full_scale(level):
    for sf in range(7, 11):
        n_points = 1 << sf
        for sign in (1, -1):
            try:
                dsp.transform(np.full(n_points, sign * level), np.full(n_points, sign * level), sf)
            except AssertionError:
                raise AssertionError(f"SF{sf} overflows at {level}") from None


def bad_transform_full_scale():
    check_full_scale(1 << 15)


# -----------------------------------------------------------------------------
# Dechirp and symbols
# -----------------------------------------------------------------------------
def check_symbol_peaks(process):
    rng = np.random.default_rng(3)
    for sf in range(7, 11):
        n_points = 1 << sf
        for value in rng.integers(0, n_points, 6):
            i_samples, q_samples = to_samples(90 * symbol_waveform(sf, int(value)))
            result = process(i_samples, q_samples, sf, 0)
            assert result.peak_bin == value, f"SF{sf} symbol {value} at bin {result.peak_bin}"

        # a preamble that starts d samples into the window
        for delay in (1, 37, n_points - 5):
            wave = np.concatenate([symbol_waveform(sf, 0)] * 2)[n_points - delay:2 * n_points - delay]
            i_samples, q_samples = to_samples(90 * wave)
            result = process(i_samples, q_samples, sf, 0)
            assert result.peak_bin == (n_points - delay) % n_points, \
                f"SF{sf} delay {delay} at bin {result.peak_bin}"


def test_symbol_peaks():
    """A symbol of value k peaks at bin k, and a preamble d samples late at (N - d) mod N.

    Seen to fail with bad_symbol_peaks, whose dechirp uses the complex conjugate.
    """
    check_symbol_peaks(dsp.process_window)


def bad_symbol_peaks():
    check_symbol_peaks(lambda i, q, sf, f: dsp.process_window(i, -q, sf, f))


def check_frequency_correction(sign):
    for sf in range(7, 11):
        n_points = 1 << sf
        offset = (1 << 20) // n_points * 45 // 100
        index = np.arange(n_points)
        wave = symbol_waveform(sf, 5) * np.exp(2j * np.pi * offset * index / (1 << 20))
        i_samples, q_samples = to_samples(90 * wave)
        result = dsp.process_window(i_samples, q_samples, sf, sign * offset)
        corrected = dsp.process_window(*to_samples(90 * symbol_waveform(sf, 5)), sf, 0)
        assert result.peak_bin == 5, f"SF{sf} corrected peak at {result.peak_bin}"
        assert abs(result.peak - corrected.peak) * 50 <= corrected.peak, \
            f"SF{sf} peak {result.peak} against {corrected.peak} without offset"


def test_frequency_correction():
    """A tone turning +F 2^-20 turns a sample is removed by FREQ_CORR = +F (0.45 bin offsets).

    Seen to fail with bad_frequency_correction, which writes FREQ_CORR = -F.
    """
    check_frequency_correction(1)


def bad_frequency_correction():
    check_frequency_correction(-1)


# -----------------------------------------------------------------------------
# Maxima and soft values
# -----------------------------------------------------------------------------
def check_maxima(result_of):
    rng = np.random.default_rng(11)
    for sf in (7, 10):
        n_points = 1 << sf
        mags = rng.integers(0, 5000, n_points)
        mags[[9, 40]] = 9000
        result = result_of(mags, sf)
        assert result.peak_bin == 9 and result.peak == 9000, "peak is not the lowest of equals"
        assert result.total == mags.sum()
        demapped = np.array([gray_inverse(k, sf) for k in range(n_points)])
        for b in range(sf):
            bit = (demapped >> b) & 1
            assert result.max0[b] == mags[bit == 0].max(), f"max0[{b}]"
            assert result.max1[b] == mags[bit == 1].max(), f"max1[{b}]"
        shift = max(0, int(result.peak).bit_length() - 5)
        for b in range(sf):
            llr = (result.max0[b] - result.max1[b]) >> shift
            assert result.llrs[b] == max(-31, min(31, llr)), f"llr[{b}]"


def test_maxima_and_soft_values():
    """Peak, sum, per-bit maxima over Gray-inverse values, and clamped soft values.

    Seen to fail with bad_maxima_and_soft_values, which takes the highest bin among equals.
    """
    check_maxima(dsp.window_result)


def bad_maxima_and_soft_values():
    def last_of_equals(mags, sf):
        result = dsp.window_result(mags, sf)
        result.peak_bin = int(len(mags) - 1 - np.argmax(mags[::-1]))
        return result
    check_maxima(last_of_equals)


def test_magnitude():
    """Magnitude is max + min / 2 of the absolute parts.

    Seen to fail with bad_magnitude, which rounds the half up.
    """
    check_magnitude(dsp.magnitudes)


def check_magnitude(magnitudes):
    real = np.array([3, -3, 0, -32768, 5, 1])
    imag = np.array([-1, 7, -9, 32767, 5, -1])
    assert list(magnitudes(real, imag)) == [3, 8, 9, 49151, 7, 1]


def bad_magnitude():
    check_magnitude(lambda r, i: np.maximum(abs(r), abs(i)) + ((np.minimum(abs(r), abs(i)) + 1) >> 1))


if __name__ == "__main__":
    harness.run(globals(), sys.argv)
