# =============================================================================
# receiver.py  Context control, slots and packet records
# =============================================================================
import heapq
from dataclasses import dataclass, field

from .coding import HEADER_CR, decode_block, decode_block_quality, parse_header, crc16, \
    payload_block_count, payload_nibble_count
from .dsp import process_window

SEARCH = "search"
WAIT_SYNC = "wait_sync"
SYNC2 = "sync2"
HEADER = "header"
PAYLOAD = "payload"

SLOTS = 16
SYNC_WAIT_LIMIT = 10
HEADER_SYMBOLS = 4 + HEADER_CR

FLAG_HEADER_GOOD = 0x01
FLAG_CRC_PRESENT = 0x02
FLAG_CRC_GOOD = 0x04


# -----------------------------------------------------------------------------
# Configuration and records
# -----------------------------------------------------------------------------
@dataclass
class Config:
    channel_enable: int = 0xFF
    sf_enable: int = 0xF
    threshold: int = 0x40
    preamble_min: int = 4
    sync_word: int = 0x34
    freq_corr: list = field(default_factory=lambda: [0] * 8)

    @property
    def detect(self):
        return (self.preamble_min << 8) | self.threshold


@dataclass
class Record:
    context: int
    kind: str
    nibbles: list = None
    flags: int = 0
    length: int = 0
    quality: int = 0
    sample: int = 0

    def line(self, quality=True):
        if self.kind == "B":
            fields = [f"{self.context:02x}", str(len(self.nibbles))]
            if quality:
                fields.append(f"{self.quality & 0xFFFF:04x}")
            fields.append("".join(f"{n:x}" for n in self.nibbles))
            return "B " + " ".join(fields)
        return f"S {self.context:02x} {self.flags:02x} {self.length}"


@dataclass
class Counters:
    packets_done: int = 0
    packets_refused: int = 0
    crc_errors: int = 0
    header_errors: int = 0


def near(a, b, n_points):
    return (a - b) % n_points in (0, 1, n_points - 1)


def context_byte(channel, sf):
    return (channel << 2) | (sf - 7)


# -----------------------------------------------------------------------------
# One context
# -----------------------------------------------------------------------------
class Context:
    def __init__(self, channel, sf, config):
        self.channel = channel
        self.sf = sf
        self.n_points = 1 << sf
        self.config = config
        self.start = 0
        self.state = SEARCH
        self.count = 0
        self.last_peak = None
        self.sync_waits = 0
        self.slot = None
        self.symbols = []
        self.header = None
        self.blocks_left = 0
        self.nibbles_left = 0
        self.payload = []
        self.trace = []

    @property
    def number(self):
        return context_byte(self.channel, self.sf)

    def sync_values(self):
        scale = 1 << (self.sf - 4)
        return (self.config.sync_word >> 4) * scale, (self.config.sync_word & 0xF) * scale

    def detected(self, result):
        return (result.peak >= 16
                and result.peak << (self.sf + 4) >= self.config.threshold * result.total)

    def to_search(self):
        self.state = SEARCH
        self.count = 0

    def step(self, result, receiver):
        """Apply one window's result; returns the next window start."""
        n_points = self.n_points
        start = self.start
        next_start = start + n_points
        self.trace.append((start, self.state, result.peak_bin, result.peak, result.total))
        sync1, sync2 = self.sync_values()

        # search
        if self.state == SEARCH:
            if self.detected(result):
                if self.last_peak is not None and near(result.peak_bin, self.last_peak, n_points):
                    self.count += 1
                else:
                    self.count = 1
                self.last_peak = result.peak_bin
                if self.count >= self.config.preamble_min:
                    next_start += (n_points - result.peak_bin) % n_points
                    self.state = WAIT_SYNC
                    self.sync_waits = 0
            else:
                self.count = 0

        # waiting for sync
        elif self.state == WAIT_SYNC:
            if near(result.peak_bin, 0, n_points):
                self.sync_waits += 1
                if self.sync_waits >= SYNC_WAIT_LIMIT:
                    receiver.events.append((start + n_points, "sync_limit", self.number, None))
                    self.to_search()
            elif near(result.peak_bin, sync1, n_points):
                self.state = SYNC2
            else:
                self.to_search()

        # second sync symbol and slot
        elif self.state == SYNC2:
            if near(result.peak_bin, sync2, n_points):
                self.slot = receiver.allocate_slot(self, start + n_points)
                if self.slot is None:
                    self.to_search()
                else:
                    self.state = HEADER
                    self.symbols = []
            else:
                self.to_search()

        # header block
        elif self.state == HEADER:
            self.symbols.append(result.llrs)
            if len(self.symbols) == HEADER_SYMBOLS:
                nibbles = decode_block(self.symbols, self.sf, HEADER_CR)
                self.symbols = []
                good, length, crc_on, cr = parse_header(nibbles)
                self.header = (good, length, crc_on, cr)
                if not good:
                    receiver.counters.header_errors += 1
                    self.finish(receiver, 0, 0, start + n_points)
                else:
                    self.blocks_left = payload_block_count(length, crc_on, self.sf)
                    self.nibbles_left = payload_nibble_count(length, crc_on)
                    self.payload = []
                    if self.blocks_left == 0:
                        self.finish_packet(receiver, start + n_points)
                    else:
                        self.state = PAYLOAD

        # payload blocks
        elif self.state == PAYLOAD:
            cr = self.header[3]
            self.symbols.append(result.llrs)
            if len(self.symbols) == 4 + cr:
                nibbles, quality = decode_block_quality(self.symbols, self.sf, cr)
                self.symbols = []
                count = min(self.sf, self.nibbles_left)
                nibbles = nibbles[:count]
                self.nibbles_left -= count
                self.payload += nibbles
                receiver.emit(Record(self.number, "B", nibbles=nibbles, quality=quality,
                                     sample=start + n_points))
                self.blocks_left -= 1
                if self.blocks_left == 0:
                    self.finish_packet(receiver, start + n_points)

        return next_start

    def finish_packet(self, receiver, sample):
        good, length, crc_on, cr = self.header
        flags = FLAG_HEADER_GOOD | (cr << 4)
        if crc_on:
            flags |= FLAG_CRC_PRESENT
            data = bytes(self.payload[2 * k] | (self.payload[2 * k + 1] << 4)
                         for k in range(len(self.payload) // 2))
            if crc16(data[:length]) == (data[length] << 8) | data[length + 1]:
                flags |= FLAG_CRC_GOOD
            else:
                receiver.counters.crc_errors += 1
        self.finish(receiver, flags, length, sample)

    def finish(self, receiver, flags, length, sample):
        receiver.emit(Record(self.number, "S", flags=flags, length=length, sample=sample))
        receiver.counters.packets_done += 1
        receiver.free_slot(self.slot)
        self.slot = None
        self.to_search()


# -----------------------------------------------------------------------------
# All contexts
# -----------------------------------------------------------------------------
class Receiver:
    def __init__(self, config):
        self.config = config
        self.counters = Counters()
        self.records = []
        self.slots = [None] * SLOTS
        self.events = []

    def allocate_slot(self, context, sample):
        for slot, owner in enumerate(self.slots):
            if owner is None:
                self.slots[slot] = context.number
                self.events.append((sample, "slot", context.number, slot))
                return slot
        self.counters.packets_refused += 1
        self.events.append((sample, "refused", context.number, None))
        return None

    def free_slot(self, slot):
        if slot is not None:
            self.slots[slot] = None

    def emit(self, record):
        self.records.append(record)

    def run(self, streams):
        """streams maps channel to (I, Q) integer arrays starting at sample 0."""
        contexts = []
        for channel, (i_samples, _) in sorted(streams.items()):
            if not (self.config.channel_enable >> channel) & 1:
                continue
            for sf in range(7, 11):
                if (self.config.sf_enable >> (sf - 7)) & 1:
                    contexts.append(Context(channel, sf, self.config))

        # Windows are taken in order of the sample that ends them, so slot
        # allocation follows the order in which sync windows complete.
        queue = [(ctx.n_points, ctx.number, ctx) for ctx in contexts]
        heapq.heapify(queue)
        while queue:
            end, _, ctx = heapq.heappop(queue)
            i_samples, q_samples = streams[ctx.channel]
            if end > len(i_samples):
                continue
            result = process_window(i_samples[ctx.start:end], q_samples[ctx.start:end],
                                    ctx.sf, self.config.freq_corr[ctx.channel])
            ctx.start = ctx.step(result, self)
            heapq.heappush(queue, (ctx.start + ctx.n_points, ctx.number, ctx))
        self.contexts = contexts
        return self.records
