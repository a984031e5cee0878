# =============================================================================
# coding.py  Packet CRCs, Hamming codes, interleaving, Gray map
# =============================================================================
from dataclasses import dataclass

import numpy as np

PREAMBLE_SYMBOLS = 8
HEADER_CR = 4
HEADER_NIBBLES = 5


# -----------------------------------------------------------------------------
# CRCs
# -----------------------------------------------------------------------------
def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


# -----------------------------------------------------------------------------
# Gray mapping
# -----------------------------------------------------------------------------
def gray(value):
    return value ^ (value >> 1)


def gray_inverse(value, sf):
    result = value
    for shift in range(1, sf):
        result = result ^ (value >> shift)
    return result


# -----------------------------------------------------------------------------
# Hamming codewords
# -----------------------------------------------------------------------------
# data bits feeding parity bits 4 to n-1
PARITY_TAPS = (
    (0, 1, 2),
    (1, 2, 3),
    (0, 1, 3),
    (0, 2, 3),
)


def parity_taps(cr):
    if cr == 1:
        return ((0, 1, 2, 3),)
    return PARITY_TAPS[:cr]


def encode_nibble(nibble, cr):
    bits = [(nibble >> b) & 1 for b in range(4)]
    for taps in parity_taps(cr):
        bits.append(sum(bits[t] for t in taps) & 1)
    return sum(bit << j for j, bit in enumerate(bits))


def codebook(cr):
    n = 4 + cr
    words = [encode_nibble(nibble, cr) for nibble in range(16)]
    return np.array([[(word >> j) & 1 for j in range(n)] for word in words], dtype=np.int64)


CODEBOOKS = {cr: codebook(cr) for cr in range(1, 5)}


def soft_decode_metric(llrs, cr):
    """Nibble whose codeword best fits llrs (positive favours 0), lowest on ties, and its metric."""
    signs = 1 - 2 * CODEBOOKS[cr]
    metrics = signs @ np.asarray(llrs, dtype=np.int64)
    nibble = int(np.argmax(metrics))
    return nibble, int(metrics[nibble])


def soft_decode(llrs, cr):
    return soft_decode_metric(llrs, cr)[0]


# -----------------------------------------------------------------------------
# Diagonal interleaving
# -----------------------------------------------------------------------------
def interleave(nibbles, sf, cr):
    n = 4 + cr
    codewords = [encode_nibble(nibble, cr) for nibble in nibbles]
    values = []
    for j in range(n):
        value = 0
        for row in range(sf):
            value |= ((codewords[(row + j) % sf] >> j) & 1) << row
        values.append(value)
    return values


def deinterleave_llrs(symbol_llrs, sf, cr):
    """Per-codeword llr vectors from the llr rows of one block's symbols."""
    n = 4 + cr
    return [[symbol_llrs[j][(c - j) % sf] for j in range(n)] for c in range(sf)]


def decode_block(symbol_llrs, sf, cr):
    return decode_block_quality(symbol_llrs, sf, cr)[0]


def to_quality(total):
    """Signed value of a sum held in the 16-bit quality field."""
    return ((total + 0x8000) & 0xFFFF) - 0x8000


def decode_block_quality(symbol_llrs, sf, cr):
    """Nibbles of all SF codewords and the block quality, the sum of their winning metrics."""
    nibbles = []
    total = 0
    for llrs in deinterleave_llrs(symbol_llrs, sf, cr):
        nibble, metric = soft_decode_metric(llrs, cr)
        nibbles.append(nibble)
        total += metric
    return nibbles, to_quality(total)


# -----------------------------------------------------------------------------
# Packet and header
# -----------------------------------------------------------------------------
@dataclass
class Packet:
    sf: int
    cr: int
    payload: bytes
    crc_on: bool = True
    sync_word: int = 0x34
    bad_crc: bool = False
    preamble: int = PREAMBLE_SYMBOLS
    bad_header: bool = False
    padding: int = 0

    @property
    def length(self):
        return len(self.payload)


def header_nibbles(length, crc_on, cr):
    flags = (int(crc_on) << 3) | cr
    check = crc8([length, flags])
    return [length & 0xF, length >> 4, flags, check & 0xF, check >> 4]


def parse_header(nibbles):
    """Return (good, length, crc_on, cr) from a decoded header block."""
    length = nibbles[0] | (nibbles[1] << 4)
    flags = nibbles[2]
    check = nibbles[3] | (nibbles[4] << 4)
    cr = flags & 0x7
    crc_on = bool(flags >> 3)
    good = check == crc8([length, flags]) and 1 <= cr <= 4
    return good, length, crc_on, cr


def payload_nibble_count(length, crc_on):
    return 2 * (length + 2 * int(crc_on))


def payload_block_count(length, crc_on, sf):
    return -(-payload_nibble_count(length, crc_on) // sf)


def payload_nibbles(packet):
    data = list(packet.payload)
    if packet.crc_on:
        crc = crc16(packet.payload)
        if packet.bad_crc:
            crc ^= 0x0100
        data += [crc >> 8, crc & 0xFF]
    nibbles = []
    for byte in data:
        nibbles += [byte & 0xF, byte >> 4]
    return nibbles


def packet_symbols(packet):
    """Symbol values on air, Gray mapped, preamble first."""
    sf = packet.sf
    scale = 1 << (sf - 4)
    symbols = [0] * packet.preamble
    symbols += [(packet.sync_word >> 4) * scale, (packet.sync_word & 0xF) * scale]

    # A bad header flips one bit of chk, so the check fails and cr stays valid.
    header = header_nibbles(packet.length, packet.crc_on, packet.cr)
    if packet.bad_header:
        header[3] ^= 0x4
    header += [0] * (sf - len(header))
    symbols += [gray(w) for w in interleave(header, sf, HEADER_CR)]

    nibbles = payload_nibbles(packet)
    blocks = payload_block_count(packet.length, packet.crc_on, sf)
    # Padding is 0 from a conforming sender. A non-zero fill is allowed so
    # that a case can show the receiver keeping it out of the records.
    nibbles += [packet.padding] * (blocks * sf - len(nibbles))
    for block in range(blocks):
        chunk = nibbles[block * sf:(block + 1) * sf]
        symbols += [gray(w) for w in interleave(chunk, sf, packet.cr)]
    return symbols
