#!/usr/bin/env python3
# =============================================================================
# test_cases.py  Generated case files and their robustness
# =============================================================================
import filecmp
import os
import re
import shutil
import sys
import tempfile

import harness
import numpy as np

import gen_cases
from alnwick import chirp, dsp, receiver
from alnwick.coding import payload_nibbles

CASES_DIR = os.path.join(os.path.dirname(harness.MODEL), "tests", "cases")
NAMES = ("decode_sf7_sf8", "decode_sf9_sf10", "back_to_back", "in_flight", "workload",
         "backpressure", "framing")
EVERY_CHANNEL = ("in_flight", "workload", "backpressure")
CHANNELS = gen_cases.built_channels()


# -----------------------------------------------------------------------------
# Committed files match the generator
# -----------------------------------------------------------------------------
def check_regenerated(committed):
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(scratch, quiet=True)
        for name in NAMES:
            fresh = os.path.join(scratch, name)
            files = sorted(os.listdir(fresh))
            assert sorted(os.listdir(os.path.join(committed, name))) == files, f"{name} file list"
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(committed, name), fresh, files,
                                                       shallow=False)
            assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"


def test_regenerated():
    """tests/cases is exactly what gen_cases.py writes today.

    Seen to fail with bad_regenerated, which flips one sample in a copy of the cases.
    """
    check_regenerated(CASES_DIR)


def bad_regenerated():
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "cases")
        shutil.copytree(CASES_DIR, copy)
        path = os.path.join(copy, "back_to_back", "stream_0.hex")
        lines = open(path).read().splitlines()
        lines[100] = f"{int(lines[100], 16) ^ 1:016x}"
        open(path, "w").write("\n".join(lines) + "\n")
        check_regenerated(copy)


# -----------------------------------------------------------------------------
# File format
# -----------------------------------------------------------------------------
RECORD = re.compile(r"^(B [0-9a-f]{2} (\d+) [0-9a-f]{4} ([0-9a-f]+)"
                    r"|S [0-9a-f]{2} [0-9a-f]{2} \d+)$")


def check_format(root):
    for name in NAMES:
        folder = os.path.join(root, name)
        params = {}
        for line in open(os.path.join(folder, "params.txt")).read().splitlines()[1:]:
            if not line.startswith("#"):
                key, value = line.split()
                params[key] = value
        mask = int(params["channels"], 16)
        words = int(params["words"])
        assert int(params["sample_period_ns"]) >= 50

        setup = open(os.path.join(folder, "setup.txt")).read().splitlines()
        assert setup[0].startswith(gen_cases.BANNER)
        writes = [line for line in setup if not line.startswith("#")]
        assert all(re.fullmatch(r"[0-9A-F]{2} [0-9A-F]{8}", line) for line in writes)
        assert writes[-1] == "01 00000001", f"{name}: CONTROL is not the last write"

        assert mask >> CHANNELS == 0, f"{name}: channels {mask:02X} beyond the {CHANNELS} built"
        if name in EVERY_CHANNEL:
            assert mask == (1 << CHANNELS) - 1, f"{name}: channels {mask:02X}, not every built one"
        for c in range(8):
            path = os.path.join(folder, f"stream_{c}.hex")
            assert os.path.exists(path) == bool((mask >> c) & 1), f"{name}: stream {c}"
            if os.path.exists(path):
                lines = open(path).read().splitlines()
                assert len(lines) == words, f"{name}: stream {c} has {len(lines)} words"
                assert all(re.fullmatch(r"[0-9a-f]{16}", line) for line in lines), \
                    f"{name}: stream {c} line format"

        expected = open(os.path.join(folder, "expected.txt")).read().splitlines()
        assert expected[0].startswith(gen_cases.BANNER)
        for line in expected[1:]:
            if line.startswith("#"):
                continue
            match = RECORD.match(line)
            assert match, f"{name}: record line {line!r}"
            if line.startswith("B"):
                assert int(match.group(2)) == len(match.group(3)), f"{name}: {line!r}"


def test_format():
    """Case files follow the agreed layout (banner, CONTROL last, W hex words a stream, records).

    A block record line carries four hex digits of quality between its count and its nibbles.

    Streams lie on built channels only, and in_flight, workload and backpressure use them all.

    Seen to fail with bad_format, which drops a digit from one sample word in a copy, and
    with bad_format_channels, which leaves out the top channel of the workload.
    """
    check_format(CASES_DIR)


def bad_format():
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "cases")
        shutil.copytree(CASES_DIR, copy)
        path = os.path.join(copy, "framing", "stream_0.hex")
        lines = open(path).read().splitlines()
        lines[3] = lines[3][1:]
        open(path, "w").write("\n".join(lines) + "\n")
        check_format(copy)


def bad_format_channels():
    """The workload without its top channel, as if built for one channel fewer."""
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "cases")
        shutil.copytree(CASES_DIR, copy)
        folder = os.path.join(copy, "workload")
        os.remove(os.path.join(folder, f"stream_{CHANNELS - 1}.hex"))
        path = os.path.join(folder, "params.txt")
        mask = (1 << (CHANNELS - 1)) - 1
        text = re.sub(r"(?m)^(channels\s+)\S+$", lambda match: f"{match.group(1)}{mask:02X}",
                      open(path).read())
        open(path, "w").write(text)
        check_format(copy)


# -----------------------------------------------------------------------------
# Records do not hinge on datapath rounding
# -----------------------------------------------------------------------------
def float_window(conjugate):
    def process(i_samples, q_samples, sf, freq_corr):
        n = np.arange(1 << sf)
        theta = 2 * np.pi * (chirp.chirp_phase(sf, n) + freq_corr * n / (1 << 20))
        rotation = np.exp(1j * theta) if conjugate else np.exp(-1j * theta)
        x = (np.asarray(i_samples) + 1j * np.asarray(q_samples)) * rotation * 64
        bins = np.fft.fft(x) / (1 << sf)
        return dsp.window_result(np.floor(np.abs(bins)).astype(np.int64), sf)
    return process


def check_float_datapath(process):
    original = receiver.process_window
    try:
        receiver.process_window = process
        for make in gen_cases.CASES:
            case = make(CHANNELS)
            gen_cases.check_case(case, gen_cases.run_case(case)[2])
    except SystemExit as error:
        raise AssertionError(str(error)[:200]) from None
    finally:
        receiver.process_window = original


def test_float_datapath():
    """Every case gives the same records with a floating-point dechirp, FFT and true magnitude.

    The cases therefore do not depend on a rounding detail of the datapath. The block quality
    is left out of this comparison, because it follows the soft values bit for bit and so
    changes with any rounding.
    Seen to fail with bad_float_datapath, whose dechirp turns the wrong way.
    """
    check_float_datapath(float_window(False))


def bad_float_datapath():
    check_float_datapath(float_window(True))


# -----------------------------------------------------------------------------
# Refusal clear of other slot events
# -----------------------------------------------------------------------------
def check_refusal(start=None):
    case = gen_cases.in_flight(CHANNELS, start)
    model = gen_cases.run_case(case)[2]
    assert model.counters.packets_refused == 1, "no refusal"
    try:
        gen_cases.check_refusal_margin(case, model)
    except SystemExit as error:
        raise AssertionError(str(error)) from None


def test_refusal_margin():
    """The in_flight refusal lies at least 256 samples from every slot allocation and release.

    Seen to fail with bad_refusal_margin, which starts the refused SF9 packet 300 samples later.
    """
    check_refusal()


def bad_refusal_margin():
    refused_start = gen_cases.in_flight(CHANNELS).refused[0][1]
    check_refusal(refused_start + 300)


# -----------------------------------------------------------------------------
# Packets that end early or carry a padding fill
# -----------------------------------------------------------------------------
def check_early_ends(case):
    model = gen_cases.run_case(case)[2]
    lines = [record.line(quality=False) for record in model.records]
    assert model.counters.header_errors == 1, f"{model.counters.header_errors} header errors"
    assert any(line.endswith(" 00 0") and line.startswith("S ") for line in lines), "no header error record"
    limits = [event for event in model.events if event[1] == "sync_limit"]
    assert len(limits) == len(case.unsynced) == 1, f"{len(limits)} sync limits"
    padded = [item.packet for plan in case.channels.values() for item in plan.bursts
              if item.packet.padding and len(payload_nibbles(item.packet)) % item.packet.sf % 2]
    assert padded, "no packet with a padding fill after an odd last nibble"


def test_early_ends():
    """decode_sf7_sf8 holds a header error, a packet that reaches the sync limit, and a
    padding fill after an odd last nibble.

    Seen to fail with bad_early_ends, which sends those packets in the ordinary way.
    """
    check_early_ends(gen_cases.decode_sf7_sf8(CHANNELS))


def bad_early_ends():
    case = gen_cases.decode_sf7_sf8(CHANNELS)
    for item in case.channels[2].bursts:
        item.packet.preamble = 8
        item.packet.bad_header = False
        item.packet.padding = 0
    case.unsynced = ()
    check_early_ends(case)


if __name__ == "__main__":
    harness.run(globals(), sys.argv)
