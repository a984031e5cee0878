# =============================================================================
# channel.py  Channel synthesis and 8-bit sample quantization
# =============================================================================
from dataclasses import dataclass

import numpy as np

from .chirp import symbols_waveform
from .coding import Packet, packet_symbols


@dataclass
class Burst:
    packet: Packet
    start: int
    amplitude: float = 48.0
    phase: float = 0.0

    def end(self):
        return self.start + len(packet_symbols(self.packet)) * (1 << self.packet.sf)


def synthesize(length, bursts, freq_offset, noise, seed):
    """Complex channel of `length` samples; freq_offset in 2^-20 turns a sample."""
    signal = np.zeros(length, dtype=np.complex128)
    for burst in bursts:
        wave = burst.amplitude * np.exp(1j * burst.phase) * \
            symbols_waveform(burst.packet.sf, packet_symbols(burst.packet))
        stop = min(length, burst.start + len(wave))
        signal[burst.start:stop] += wave[:stop - burst.start]

    index = np.arange(length, dtype=np.int64)
    signal *= np.exp(2j * np.pi * ((freq_offset * index) % (1 << 20)) / (1 << 20))

    rng = np.random.default_rng(seed)
    if noise > 0:
        signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return signal


def quantize(signal):
    i_samples = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    q_samples = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return i_samples, q_samples


def pack_words(i_samples, q_samples):
    """Four samples a 64-bit word, sample k in bits [16k+15:16k], I low."""
    assert len(i_samples) % 4 == 0
    words = []
    for w in range(len(i_samples) // 4):
        word = 0
        for k in range(4):
            sample = ((int(q_samples[4 * w + k]) & 0xFF) << 8) | (int(i_samples[4 * w + k]) & 0xFF)
            word |= sample << (16 * k)
        words.append(word)
    return words
