#!/usr/bin/env python3
# =============================================================================
# test_coding.py  CRC, Hamming, interleaving and header checks
# =============================================================================
import sys

import harness  # noqa: F401
import numpy as np

from alnwick import coding, receiver

CHECK_BYTES = b"123456789"


# -----------------------------------------------------------------------------
# CRCs
# -----------------------------------------------------------------------------
def check_crcs(crc8, crc16):
    # standard check values of these two polynomials with zero start, no reflection
    assert crc8(CHECK_BYTES) == 0xF4, "CRC-8 check value"
    assert crc16(CHECK_BYTES) == 0x31C3, "CRC-16 check value"
    assert crc16(b"") == 0


def test_crcs():
    """CRC-8 (0x07) and CRC-16 (0x1021) give the standard check values for "123456789".

    Seen to fail with bad_crcs, whose CRC-16 starts from 0xFFFF.
    """
    check_crcs(coding.crc8, coding.crc16)


def bad_crcs():
    def crc16_ones(data):
        crc = 0xFFFF
        for byte in data:
            crc ^= byte << 8
            for _ in range(8):
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
        return crc
    check_crcs(coding.crc8, crc16_ones)


# -----------------------------------------------------------------------------
# Gray mapping
# -----------------------------------------------------------------------------
def check_gray(inverse):
    for sf in (7, 10):
        for value in range(1 << sf):
            assert inverse(coding.gray(value), sf) == value, f"SF{sf} value {value}"


def test_gray():
    """Gray inverse undoes k = w ^ (w >> 1) for every SF7 and SF10 value.

    Seen to fail with bad_gray, which stops the inverse one bit short.
    """
    check_gray(coding.gray_inverse)


def bad_gray():
    check_gray(lambda value, sf: coding.gray_inverse(value, sf - 1))


# -----------------------------------------------------------------------------
# Hamming codes
# -----------------------------------------------------------------------------
def hard_llrs(codeword, n, weak=None):
    llrs = [20 if not (codeword >> j) & 1 else -20 for j in range(n)]
    if weak is not None:
        llrs[weak] = -llrs[weak] // 4
    return llrs


def check_hamming(encode):
    minimum = {1: 2, 2: 2, 3: 3, 4: 4}
    for cr in range(1, 5):
        n = 4 + cr
        words = [encode(nibble, cr) for nibble in range(16)]
        distance = min(bin(a ^ b).count("1") for a in words for b in words if a != b)
        assert distance == minimum[cr], f"CR{cr} distance {distance}"
        for nibble, word in enumerate(words):
            assert coding.soft_decode(hard_llrs(word, n), cr) == nibble
            # one weak wrong bit is outvoted by the others
            for j in range(n):
                assert coding.soft_decode(hard_llrs(word, n, weak=j), cr) == nibble, \
                    f"CR{cr} nibble {nibble} weak bit {j}"


def test_hamming():
    """Codebook distances 2, 2, 3, 4 for CR1 to CR4, and soft decoding outvotes one weak error.

    Seen to fail with bad_hamming, whose CR4 drops the fourth parity bit's d3 term.
    """
    check_hamming(coding.encode_nibble)


def bad_hamming():
    def encode(nibble, cr):
        word = coding.encode_nibble(nibble, cr)
        if cr == 4:
            word ^= ((nibble >> 3) & 1) << 7
        return word
    check_hamming(encode)


def test_soft_decode_ties():
    """With all soft values 0 every nibble ties and nibble 0 is taken.

    Seen to fail with bad_soft_decode_ties, which takes the highest nibble among equals.
    """
    check_ties(coding.soft_decode)


def check_ties(decode):
    for cr in range(1, 5):
        assert decode([0] * (4 + cr), cr) == 0, f"CR{cr}"


def bad_soft_decode_ties():
    def highest(llrs, cr):
        metrics = (1 - 2 * coding.CODEBOOKS[cr]) @ np.asarray(llrs)
        return int(15 - np.argmax(metrics[::-1]))
    check_ties(highest)


# -----------------------------------------------------------------------------
# Interleaving and header
# -----------------------------------------------------------------------------
def check_interleave(interleave):
    rng = np.random.default_rng(5)
    for sf in range(7, 11):
        for cr in range(1, 5):
            nibbles = [int(v) for v in rng.integers(0, 16, sf)]
            values = interleave(nibbles, sf, cr)
            rows = [[20 if not (value >> b) & 1 else -20 for b in range(sf)] for value in values]
            assert coding.decode_block(rows, sf, cr) == nibbles, f"SF{sf} CR{cr}"


def test_interleave():
    """Bit j of codeword c travels as bit (c - j) mod SF of symbol j and comes back.

    Seen to fail with bad_interleave, which rotates the other way.
    """
    check_interleave(coding.interleave)


def bad_interleave():
    def reversed_diagonal(nibbles, sf, cr):
        words = [coding.encode_nibble(nibble, cr) for nibble in nibbles]
        return [sum(((words[(row - j) % sf] >> j) & 1) << row for row in range(sf))
                for j in range(4 + cr)]
    check_interleave(reversed_diagonal)


def check_header(header_nibbles):
    for length in (0, 1, 20, 255):
        for crc_on in (False, True):
            for cr in range(1, 5):
                good, got_length, got_crc, got_cr = coding.parse_header(
                    header_nibbles(length, crc_on, cr))
                assert good and (got_length, got_crc, got_cr) == (length, crc_on, cr)
    nibbles = coding.header_nibbles(20, True, 5)
    assert not coding.parse_header(nibbles)[0], "CR 5 accepted"
    nibbles = coding.header_nibbles(20, True, 2)
    nibbles[0] ^= 1
    assert not coding.parse_header(nibbles)[0], "bad check accepted"


def test_header():
    """Header fields round-trip, and a bad check or a coding rate of 5 is a header error.

    Seen to fail with bad_header, which swaps the length nibbles.
    """
    check_header(coding.header_nibbles)


def bad_header():
    def swapped(length, crc_on, cr):
        nibbles = coding.header_nibbles(length, crc_on, cr)
        nibbles[0], nibbles[1] = nibbles[1], nibbles[0]
        return nibbles
    check_header(swapped)


def test_symbol_count():
    """SF7, CR 4/5 and 20 bytes with CRC is 8 + 2 + 8 + 7 x 5 = 53 symbols.

    Seen to fail with bad_symbol_count, which expects 43.
    """
    check_symbol_count(53)


def check_symbol_count(wanted):
    packet = coding.Packet(7, 1, bytes(20), True)
    assert len(coding.packet_symbols(packet)) == wanted


def bad_symbol_count():
    check_symbol_count(43)


# -----------------------------------------------------------------------------
# Block quality
# -----------------------------------------------------------------------------
def brute_force_quality(rows, sf, cr):
    total = 0
    for c in range(sf):
        llrs = [rows[j][(c - j) % sf] for j in range(4 + cr)]
        scores = []
        for nibble in range(16):
            word = coding.encode_nibble(nibble, cr)
            scores.append(sum(-llr if (word >> j) & 1 else llr for j, llr in enumerate(llrs)))
        total += max(scores)
    return total


def check_block_quality(decode):
    sf, cr = 7, 4
    nibbles = [3, 14, 0, 9, 5, 7, 12]
    values = coding.interleave(nibbles, sf, cr)
    rows = [[20 if not (value >> b) & 1 else -20 for b in range(sf)] for value in values]
    assert decode(rows, sf, cr) == (nibbles, 7 * 8 * 20), "clean block"

    # bit 2 of codeword 3 turned weak and wrong, still outvoted
    rows[2][1] = -rows[2][1] // 4
    assert decode(rows, sf, cr) == (nibbles, 7 * 8 * 20 - 20 - 5), "one weak bit"

    rng = np.random.default_rng(11)
    for sf in range(7, 11):
        for cr in range(1, 5):
            rows = [[int(v) for v in rng.integers(-31, 32, sf)] for _ in range(4 + cr)]
            quality = decode(rows, sf, cr)[1]
            assert quality == brute_force_quality(rows, sf, cr), f"SF{sf} CR{cr}"

    assert coding.to_quality(0x7FFF + 1) == -0x8000, "16-bit wrap"
    line = receiver.Record(0x05, "B", nibbles=[1, 2], quality=-3).line()
    assert line == "B 05 2 fffd 12", line


def test_block_quality():
    """Block quality is the sum of the winning metrics of all SF codewords, 16-bit two's complement.

    Seen to fail with bad_block_quality, which scores the nibble read from the signs of the
    data bits instead of the winning nibble.
    """
    check_block_quality(coding.decode_block_quality)


def bad_block_quality():
    def hard_nibbles(rows, sf, cr):
        nibbles, total = [], 0
        signs = 1 - 2 * coding.CODEBOOKS[cr]
        for llrs in coding.deinterleave_llrs(rows, sf, cr):
            nibble = sum(int(llrs[b] < 0) << b for b in range(4))
            nibbles.append(coding.soft_decode(llrs, cr))
            total += int(signs[nibble] @ np.asarray(llrs))
        return nibbles, coding.to_quality(total)
    check_block_quality(hard_nibbles)


# -----------------------------------------------------------------------------
# Padding fill
# -----------------------------------------------------------------------------
def check_padding_fill(fill):
    packet = coding.Packet(7, 1, b"\x12\x34", True, padding=0xF)
    nibbles = coding.payload_nibbles(packet)
    last = nibbles[7:] + [fill] * (14 - len(nibbles))
    wanted = [coding.gray(w) for w in coding.interleave(last, 7, 1)]
    assert coding.packet_symbols(packet)[-5:] == wanted, "last block on air"


def test_padding_fill():
    """A padding fill reaches the symbols of the last block, after the odd last nibble.

    Seen to fail with bad_padding_fill, which expects zero padding.
    """
    check_padding_fill(0xF)


def bad_padding_fill():
    check_padding_fill(0x0)


if __name__ == "__main__":
    harness.run(globals(), sys.argv)
