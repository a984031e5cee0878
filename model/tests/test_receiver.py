#!/usr/bin/env python3
# =============================================================================
# test_receiver.py  Packet loopback through the receiver contexts
# =============================================================================
import sys

import harness  # noqa: F401
import numpy as np

from alnwick import coding
from alnwick import receiver as rx
from alnwick.channel import Burst, quantize, synthesize
from alnwick.chirp import symbols_waveform
from alnwick.coding import Packet, packet_symbols, payload_nibbles


def receive(bursts, length, sf_enable, freq_offset=0, noise=2.0, sync_word=0x34, seed=1):
    config = rx.Config(channel_enable=0x1, sf_enable=sf_enable, sync_word=sync_word)
    config.freq_corr[0] = freq_offset
    streams = {0: quantize(synthesize(length, bursts, freq_offset, noise, seed))}
    receiver = rx.Receiver(config)
    receiver.run(streams)
    return receiver


def sent_lines(packet):
    number = rx.context_byte(0, packet.sf)
    nibbles = payload_nibbles(packet)
    lines = []
    for start in range(0, len(nibbles), packet.sf):
        chunk = nibbles[start:start + packet.sf]
        lines.append(f"B {number:02x} {len(chunk)} " + "".join(f"{n:x}" for n in chunk))
    flags = 0x01 | (packet.cr << 4) | (0x06 if packet.crc_on else 0)
    lines.append(f"S {number:02x} {flags:02x} {packet.length}")
    return lines


# -----------------------------------------------------------------------------
# Loopback
# -----------------------------------------------------------------------------
def check_loopback(rx_sync_word):
    for sf in range(7, 11):
        for cr in range(1, 5):
            length = (3 * sf + cr) % 7
            packet = Packet(sf, cr, bytes(range(40 + cr, 40 + cr + length)), cr % 2 == 0)
            start = 97 * cr + sf
            burst = Burst(packet, start, 50.0, 0.7 * cr)
            receiver = receive([burst], burst.end() + 64, 1 << (sf - 7), freq_offset=310 - 90 * cr,
                               sync_word=rx_sync_word, seed=sf * 8 + cr)
            lines = [record.line(quality=False) for record in receiver.records]
            assert lines == sent_lines(packet), f"SF{sf} CR{cr}: {lines}"


def test_loopback():
    """Every SF and coding rate decodes at an unaligned start with a corrected frequency offset.

    Seen to fail with bad_loopback, where the receiver expects another sync word.
    """
    check_loopback(0x34)


def bad_loopback():
    check_loopback(0x43)


def check_back_to_back(gap):
    first = Burst(Packet(7, 2, b"\x11\x22\x33\x44", True), 150, 50.0)
    second = Burst(Packet(7, 3, b"", False), first.end() + gap, 50.0, 1.1)
    third = Burst(Packet(7, 1, b"\x99", True), second.end() + gap, 50.0, -0.4)
    receiver = receive([first, second, third], third.end() + 64, 0x1)
    lines = [record.line(quality=False) for record in receiver.records]
    assert lines == sent_lines(first.packet) + sent_lines(second.packet) + \
        sent_lines(third.packet), lines


def test_back_to_back():
    """Three SF7 packets with no gap, one without payload nibbles, all decode.

    Seen to fail with bad_back_to_back, where each packet overlaps the one before by six symbols.
    """
    check_back_to_back(0)


def bad_back_to_back():
    check_back_to_back(-6 * 128)


def check_crc_flag(bad_crc):
    packet = Packet(8, 2, b"\x01\x02\x03", True, bad_crc=bad_crc)
    burst = Burst(packet, 300, 50.0)
    receiver = receive([burst], burst.end() + 64, 0x2)
    status = receiver.records[-1]
    assert status.kind == "S" and status.flags & rx.FLAG_CRC_GOOD, f"flags {status.flags:02x}"
    assert receiver.counters.crc_errors == 0


def test_crc_flag():
    """A packet with a good CRC has the CRC-good flag and counts no CRC error.

    Seen to fail with bad_crc_flag, which sends a corrupted CRC.
    """
    check_crc_flag(False)


def bad_crc_flag():
    check_crc_flag(True)


def check_header_error(corrupt):
    packet = Packet(7, 2, b"\x10\x20", True)
    original = coding.header_nibbles

    def header(length, crc_on, cr):
        nibbles = original(length, crc_on, cr)
        if corrupt:
            nibbles[3] ^= 0x4
        return nibbles
    try:
        coding.header_nibbles = header
        burst = Burst(packet, 180, 50.0)
        receiver = receive([burst], burst.end() + 64, 0x1)
    finally:
        coding.header_nibbles = original
    assert [record.line() for record in receiver.records] == ["S 00 00 0"], \
        [record.line() for record in receiver.records]
    assert receiver.counters.header_errors == 1


def test_header_error():
    """A header whose check fails ends the packet with one status record, flags 0 and length 0.

    Seen to fail with bad_header_error, which sends a good header.
    """
    check_header_error(True)


def bad_header_error():
    check_header_error(False)


# -----------------------------------------------------------------------------
# Sync rules
# -----------------------------------------------------------------------------
def check_long_preamble(preamble):
    sf = 7
    packet = Packet(sf, 1, b"\x5a", False)
    symbols = [0] * (preamble - 8) + packet_symbols(packet)
    length = 256 + len(symbols) * 128 + 64
    signal = np.zeros(length, dtype=np.complex128)
    signal[256:256 + len(symbols) * 128] = 50 * symbols_waveform(sf, symbols)
    config = rx.Config(channel_enable=1, sf_enable=1)
    receiver = rx.Receiver(config)
    receiver.run({0: quantize(signal)})
    assert [record.line(quality=False) for record in receiver.records] == sent_lines(packet), \
        f"{preamble} preamble symbols"


def test_sync_wait_limit():
    """Thirteen preamble symbols still sync. The ten-window limit falls on the sync symbol at 14.

    Seen to fail with bad_sync_wait_limit, which sends fourteen.
    """
    check_long_preamble(13)


def bad_sync_wait_limit():
    check_long_preamble(14)


def check_refusal(busy):
    packet = Packet(7, 1, b"\x01", False)
    burst = Burst(packet, 200, 50.0)
    config = rx.Config(channel_enable=1, sf_enable=1)
    receiver = rx.Receiver(config)
    receiver.slots = [0x7F] * busy + [None] * (rx.SLOTS - busy)
    receiver.run({0: quantize(synthesize(burst.end() + 64, [burst], 0, 2.0, 9))})
    assert receiver.records == [], "records from a refused packet"
    assert receiver.counters.packets_refused == 1


def test_refusal():
    """With all 16 slots taken a packet is refused, counted and gives no record.

    Seen to fail with bad_refusal, which leaves one slot free.
    """
    check_refusal(16)


def bad_refusal():
    check_refusal(15)


if __name__ == "__main__":
    harness.run(globals(), sys.argv)
