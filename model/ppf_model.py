"""Reference model of pastel-ppf."""

import collections
import random

PORTS = 12
CHANNELS = 16
RETURNS = 3
ROWS = CHANNELS * RETURNS
MAP_BITS = PORTS * ROWS
SLOTS = 10
SEQ_MOD = 4096
HEADER_WORDS = 24
BEAT_WORDS = 8
PAYLOAD_WORDS = 1024
FIRST_BLOCK_WORD = 8
CRC_WORD = PAYLOAD_WORDS - 1
BLOCK_MARKER = 0x50504642
ID_VALUE = 0x50504602
CORE_NS = 9.259
RX_NS = 12.5
HCLK_NS = 20.0

# status bits of a block, as bits 26:24 of header word 4
MISSING = 1
TIMED_OUT = 2
FORCED = 4

GAIN_BASE = 0x080

# when all resets fall together, the bench releases hresetn and rx_rst_n at their minimum lengths
# and the one named last this many core_clk cycles after the core reset would have been
RESET_ALL_STAGGER = 6

# a transfer that follows another on the bus at once takes one hclk cycle
PIPELINED_CYCLES = 2
AHB_RESET_CYCLES = 5
RX_RESET_CYCLES = 22

# counter copies: at most 32 hclk cycles old, 0 for up to 8 hclk cycles after hresetn
COUNTER_LAG = 75
COUNTER_FIRST_COPY = int(8 * HCLK_NS / CORE_NS) + 4
# a core reset that has lasted this long is seen on the hclk side, with the counters at 0
CORE_RESET_SEEN = 80
# the core takes the registers sent again after a core reset within 40 hclk cycles
RESEND_CYCLES = int(40 * HCLK_NS / CORE_NS) + 4

# the scan run: resets held in functional mode, three phases in scan mode, and the way out
SCAN_NS = 40.0
SCAN_ENTRY_CYCLES = 40


class Config:
    """The writable registers, as the AHB side holds them or the core uses them."""

    def __init__(self):
        self.timeout = 2560
        self.flush_cycles = 512
        self.range_scale = 0x8000
        self.gain_shift = 8
        self.gain = [0x0100] * 32

    def copy(self):
        other = Config()
        other.timeout = self.timeout
        other.flush_cycles = self.flush_cycles
        other.range_scale = self.range_scale
        other.gain_shift = self.gain_shift
        other.gain = list(self.gain)
        return other

    def same_lanes(self, other):
        return (self.range_scale == other.range_scale and self.gain_shift == other.gain_shift
                and self.gain == other.gain)

    def read(self, address):
        if address == 0x010:
            return self.timeout
        if address == 0x014:
            return self.flush_cycles
        if address == 0x018:
            return self.range_scale
        if address == 0x01C:
            return self.gain_shift
        if GAIN_BASE <= address < GAIN_BASE + 128:
            return self.gain[(address - GAIN_BASE) >> 2]
        raise ValueError(address)

    def write(self, address, value):
        if address == 0x010:
            self.timeout = value & 0xFFFFF
        elif address == 0x014:
            self.flush_cycles = value & 0xFFFF
        elif address == 0x018:
            self.range_scale = value & 0xFFFF
        elif address == 0x01C:
            self.gain_shift = value & 0xF
        elif GAIN_BASE <= address < GAIN_BASE + 128:
            self.gain[(address - GAIN_BASE) >> 2] = value & 0xFFFF
        else:
            raise ValueError(address)


# register map: address -> (name, writable)
COUNTERS = {
    0x040: 'late',
    0x044: 'fire_drop',
    0x048: 'invalid',
    0x04C: 'timeout',
    0x050: 'forced',
    0x054: 'block',
    0x058: 'payload',
}
# error counters hold 0xFFFF until the core reset, the others wrap
SATURATING = {'late', 'fire_drop', 'invalid', 'timeout', 'forced'}
COUNTER_MAX = 0xFFFF
WRITABLE = [0x010, 0x014, 0x018, 0x01C] + [GAIN_BASE + 4 * i for i in range(32)]
READ_ONLY = [0x000, 0x004, 0x020] + sorted(COUNTERS)


def register_kind(address, size=2):
    """Return 'rw', 'ro' or 'error' for a transfer."""
    if size != 2 or address & 3:
        return 'error'
    if address in WRITABLE:
        return 'rw'
    if address in READ_ONLY:
        return 'ro'
    return 'error'


# records and points

class Record:
    __slots__ = ('seq', 'channel', 'ret', 'rng', 'intensity', 'flags', 'eof')

    def __init__(self, seq, channel, ret, rng=0, intensity=0, flags=0, eof=0):
        self.seq = seq % SEQ_MOD
        self.channel = channel
        self.ret = ret
        self.rng = rng
        self.intensity = intensity
        self.flags = flags
        self.eof = eof

    @property
    def row(self):
        return self.channel * RETURNS + self.ret

    def encode(self):
        return ((self.seq << 36) | (self.channel << 32) | (self.ret << 30) | (self.rng << 13)
                | (self.intensity << 5) | (self.flags << 1) | self.eof)

    @staticmethod
    def decode(value):
        return Record((value >> 36) & 0xFFF, (value >> 32) & 0xF, (value >> 30) & 3,
                      (value >> 13) & 0x1FFFF, (value >> 5) & 0xFF, (value >> 1) & 0xF, value & 1)

    def __repr__(self):
        return 'Record(seq=%d ch=%d ret=%d eof=%d)' % (self.seq, self.channel, self.ret, self.eof)


def lane(rng, intensity, cfg):
    """Range in 2 mm units and reflectivity, as every lane computes them."""
    range_2mm = min(65535, (rng * cfg.range_scale) >> 16)
    index = range_2mm >> 11
    fraction = range_2mm & 0x7FF
    g0 = cfg.gain[index]
    g1 = cfg.gain[min(index + 1, 31)]
    gain = g0 + ((g1 - g0) * fraction) // 2048
    reflectivity = min(255, (intensity * gain) >> cfg.gain_shift)
    return range_2mm, reflectivity


def point_word(record, cfg):
    range_2mm, reflectivity = lane(record.rng, record.intensity, cfg)
    return (range_2mm << 16) | (reflectivity << 8) | (record.flags << 4) | (record.ret << 2)


def mixed_words(record, first, second):
    """Every word of a point computed while the core goes from one configuration to the other, each of
    the range scale, the gain table and the gain shift taken from either."""
    words = set()
    for scale in (first, second):
        for table in (first, second):
            for shift in (first, second):
                cfg = Config()
                cfg.range_scale = scale.range_scale
                cfg.gain = table.gain
                cfg.gain_shift = shift.gain_shift
                words.add(point_word(record, cfg))
    return words


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        out += (word & 0xFFFFFFFF).to_bytes(4, 'little')
    return bytes(out)


# blocks

class Block:
    """One retired firing: its descriptor, status and the returns in its block."""

    def __init__(self, seq, descriptor, status):
        self.seq = seq
        self.descriptor = descriptor
        self.status = status
        self.entries = {}
        self.words = {}
        self.alternatives = {}

    def order(self):
        """(port, row) of each point, in stream order."""
        return sorted(self.entries, key=lambda key: (key[1], key[0]))

    def bitmap(self):
        value = 0
        for port, row in self.entries:
            value |= 1 << (port * ROWS + row)
        return value

    def header_words(self, block_count):
        time, azimuth = self.descriptor if self.descriptor else (0, 0)
        bitmap = self.bitmap()
        words = [BLOCK_MARKER, time & 0xFFFFFFFF, (time >> 32) & 0xFFFFFFFF,
                 (self.seq & 0xFFF) | ((azimuth & 0xFFFF) << 16),
                 len(self.entries) | (self.status << 24)]
        words += [(bitmap >> (32 * i)) & 0xFFFFFFFF for i in range(MAP_BITS // 32)]
        words.append(block_count & 0xFFFFFFFF)
        return words

    def all_words(self, block_count, cfg=None):
        words = self.header_words(block_count)
        for key in self.order():
            if key in self.words:
                words.append(self.words[key])
            else:
                words.append(point_word(self.entries[key], cfg))
        return words


def frame(block_words, flush_after=(), status=None, first_count=0):
    """Payloads for a sequence of blocks (lists of words), padded after the blocks
    whose index is in flush_after.  status(payload index) gives words 2 and 3."""
    flush_after = set(flush_after)
    payloads = []
    current = None
    remaining = 0

    def open_payload():
        index = len(payloads)
        late, drop, invalid = status(index) if status else (0, 0, 0)
        header = [(first_count + index) & 0xFFFFFFFF, FIRST_BLOCK_WORD + remaining,
                  (late & 0xFFFF) | ((drop & 0xFFFF) << 16), invalid & 0xFFFF, 0, 0, 0, 0]
        return header

    def close_payload(words):
        while len(words) < CRC_WORD:
            words.append(0)
        words.append(crc32(words_to_bytes(words)))
        payloads.append(words)

    for index, words in enumerate(block_words):
        position = 0
        while position < len(words):
            if current is None:
                remaining = len(words) - position if position else 0
                current = open_payload()
            room = CRC_WORD - len(current)
            take = min(room, len(words) - position)
            current += words[position:position + take]
            position += take
            if len(current) == CRC_WORD:
                close_payload(current)
                current = None
                remaining = 0
        if index in flush_after and current is not None:
            close_payload(current)
            current = None
    if current is not None:
        close_payload(current)
    return payloads


def parse_payloads(payloads):
    """Read blocks back from payloads as a DMA reader would, checking the framing."""
    blocks = []
    partial = None
    for number, words in enumerate(payloads):
        assert len(words) == PAYLOAD_WORDS
        assert crc32(words_to_bytes(words[:CRC_WORD])) == words[CRC_WORD]
        assert crc32(words_to_bytes(words)) ^ 0xFFFFFFFF == 0xDEBB20E3
        offset = words[1] & 0xFFFF
        position = FIRST_BLOCK_WORD
        if partial is not None:
            need = partial[1] - len(partial[0])
            take = min(need, CRC_WORD - position)
            partial[0].extend(words[position:position + take])
            position += take
            if len(partial[0]) == partial[1]:
                blocks.append(partial[0])
                partial = None
        assert offset == position, (number, offset, position)
        while position < CRC_WORD:
            if words[position] == 0:
                assert all(word == 0 for word in words[position:CRC_WORD])
                break
            assert words[position] == BLOCK_MARKER
            count = words[position + 4] & 0x3FF if position + 4 < CRC_WORD else None
            if count is None:
                raise AssertionError('header split before its count')
            length = HEADER_WORDS + count
            take = min(length, CRC_WORD - position)
            chunk = list(words[position:position + take])
            position += take
            if take < length:
                partial = [chunk, length]
            else:
                blocks.append(chunk)
    return blocks


# script commands, shared by the timed model and the case generator

class Command:
    def __init__(self, op, delay=0, **fields):
        self.op = op
        self.delay = delay
        self.__dict__.update(fields)

    def __repr__(self):
        return 'Command(%s)' % ', '.join('%s=%r' % item for item in sorted(self.__dict__.items()))


# timed model

class Timing:
    """One set of latencies that the specification leaves open, in core_clk cycles."""

    FIELDS = {
        'rec_latency': (3, 16),
        'rec_spacing': (1.35, 1.7),
        'fifo_depth': (8, 10),
        'fire_latency': (1, 2),
        'timeout_extra': (0, 4),
        'fence': (2, 4),
        'header_latency': (2, 6),
        'point_latency': (4, 16),
        'buffer_words': (110, 420),
        'end_latency': (2, 3),
        'update_latency': (5, 35),
        'ahb_time': (4, 9),
        'core_entry': (1, 9),
        'ready_release': (6, 11),
        'rx_entry': (1, 4),
        'rx_loss': (0, 2),
        'reconfigure': (8, 86),
        'counter_lag': (0, 70),
        'tready_seed': (1, 1 << 30),
    }
    INTEGER = {'rec_latency', 'fifo_depth', 'fire_latency', 'timeout_extra', 'fence',
               'header_latency', 'point_latency', 'buffer_words', 'end_latency',
               'update_latency', 'ahb_time', 'core_entry', 'ready_release', 'rx_entry',
               'rx_loss', 'reconfigure', 'counter_lag', 'tready_seed'}

    def __init__(self, pick):
        for name, (low, high) in self.FIELDS.items():
            value = pick(name, low, high)
            if name in self.INTEGER:
                value = int(round(value))
            setattr(self, name, value)

    @staticmethod
    def variants(count, seed):
        rng = random.Random(seed)
        result = [Timing(lambda name, low, high: low), Timing(lambda name, low, high: high)]
        # fast path with little buffering, and slow path with much
        result.append(Timing(lambda name, low, high: high if name in ('buffer_words',) else low))
        result.append(Timing(lambda name, low, high: low if name in ('buffer_words',) else high))
        while len(result) < count:
            result.append(Timing(lambda name, low, high: rng.uniform(low, high)))
        for index, timing in enumerate(result):
            timing.tready_seed = 1 + index * 7919 + seed
        return result


class Slot:
    def __init__(self, seq):
        self.seq = seq
        self.fired = False
        self.descriptor = None
        self.arrival = None
        self.entries = {}
        self.entry_cycle = {}
        self.closes = {}
        self.written = []
        self.oldest_since = None
        self.fire_index = None


class Retire:
    def __init__(self, slot, status, start, lanes, timing):
        self.slot = slot
        self.status = status
        self.start = start
        self.block = Block(slot.seq, slot.descriptor, status)
        self.block.entries = {key: record for key, record in slot.entries.items()}
        self.rows = []
        counts = collections.Counter(row for _, row in self.block.entries)
        for row in range(ROWS):
            if counts[row]:
                self.rows.append(counts[row])
        self.keys = self.block.order()
        self.first_row = start + timing.fence
        self.header_ready = start + timing.header_latency
        self.header_loaded = None
        self.row_index = 0
        self.last_row = None
        self.end = None
        self.header_in_packer = False
        self.first_out = None
        self.words_left = None


class ModelError(Exception):
    pass


class TimedModel:
    """Cycle-by-cycle model of what the ports, registers and stream show.

    Every latency that the specification leaves open comes from a Timing, so that
    a case can be run under several and checked to give the same result."""

    def __init__(self, lanes, timing):
        self.lanes = lanes
        self.effective_lanes = min(lanes, 8)
        self.carry = lanes * 6 + PORTS - 1
        self.timing = timing
        self.cycle = 0
        self.regs = Config()
        self.core_cfg = Config()
        self.cfg_events = []
        self.update_busy_until = -1
        self.status_busy_until = -1
        self.status_loose_until = -1
        self.status_in_reset = None
        self.counter_zero_until = -1
        self.lanes_unsure = None
        self.core_reset_asserted = False
        self.core_entered = None
        self.lenient = False
        self.blocks = []
        self.block_done = []
        self.reads = []
        self.payload_status = []
        self.status_marks = []
        self.events = []
        self.notes = collections.Counter()
        self.counter_history = {name: [(-10 ** 9, 0)] for name in COUNTERS.values()}
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.tready = 1.0
        self.tready_rng = random.Random(timing.tready_seed)
        self.bench_queues = [collections.deque() for _ in range(PORTS)]
        self.transit = [collections.deque() for _ in range(PORTS)]
        self.heads = [None] * PORTS
        self.next_accept = [0.0] * PORTS
        self.port_blocked_until = [0.0] * PORTS
        self.rate_check = 0
        self.fire_times = []
        self.core_reset_until = None
        self.core_reset_pending = None
        self.fire_live_from = 0
        self.reset_core_state()

    # state

    def reset_core_state(self):
        self.window_open = False
        self.base = 0
        self.slots = {}
        self.held = None
        self.retire = None
        self.pending_fires = []
        self.tokens = self.carry
        self.packer_words = 0
        self.packer_queue = collections.deque()
        self.points_in_flight = collections.deque()
        self.stream_blocks = collections.deque()
        self.in_payload = False
        self.payload_position = 0
        self.padding = False
        self.idle = 0
        self.header_queue = collections.deque()
        for name in self.counters:
            self.set_counter(name, 0)

    def set_counter(self, name, value):
        if name in SATURATING:
            value = min(value, COUNTER_MAX)
        value &= COUNTER_MAX
        if self.counters[name] != value:
            self.counters[name] = value
            history = self.counter_history[name]
            # several events in one cycle give one new value
            if history[-1][0] == self.cycle:
                history.pop()
            history.append((self.cycle, value))

    def bump(self, name):
        self.set_counter(name, self.counters[name] + 1)

    def counter_range(self, name, cycle, lag):
        history = self.counter_history[name]
        low = high = None
        for index, (when, value) in enumerate(history):
            until = history[index + 1][0] if index + 1 < len(history) else 10 ** 12
            if until <= cycle - lag or when > cycle:
                continue
            low = value if low is None else min(low, value)
            high = value if high is None else max(high, value)
        return low, high

    def slot(self, seq):
        slot = self.slots.get(seq)
        if slot is None:
            slot = Slot(seq)
            self.slots[seq] = slot
        return slot

    def distance(self, seq):
        return (seq - self.base) % SEQ_MOD

    def later_fired(self):
        arrivals = [slot.arrival for seq, slot in self.slots.items() if slot.fired and seq != self.base]
        if self.held is not None:
            arrivals.append(self.held['arrival'])
        return min(arrivals) if arrivals else None

    # configuration

    def apply_cfg_events(self):
        keep = []
        for when, cfg in self.cfg_events:
            if when <= self.cycle:
                if self.lanes_unsure and cfg is self.lanes_unsure['reset']:
                    self.lanes_unsure['before'] = self.core_cfg
                self.core_cfg = (cfg or self.regs).copy()
            else:
                keep.append((when, cfg))
        self.cfg_events = keep

    # firings

    def take_fire(self, fire):
        if self.cycle < self.fire_live_from:
            return
        self.pending_fires.append((self.cycle + self.timing.fire_latency, fire))
        self.fire_times.append(self.cycle)

    def decide_fire(self, fire):
        seq = fire['seq']
        record = {'seq': seq, 'descriptor': (fire['time'], fire['azimuth']), 'arrival': self.cycle,
                  'index': fire['index']}
        if fire.get('repeat'):
            self.drop_only(fire)
            return
        if not self.window_open:
            self.window_open = True
            self.base = seq
            self.slots = {}
            self.store(record)
            self.slot(seq).oldest_since = self.cycle
            return
        # the first case that matches decides
        d = self.distance(seq)
        if self.held is not None:
            self.bump('fire_drop')
            self.events.append((self.cycle, 'dropped', seq))
            return
        if d >= 2048:
            self.bump('fire_drop')
            self.events.append((self.cycle, 'stale', seq))
            return
        if d < 9 or (d == 9 and self.retire is None):
            if seq in self.slots and self.slots[seq].fired:
                self.bump('fire_drop')
                self.events.append((self.cycle, 'duplicate', seq))
            else:
                self.store(record)
            return
        self.held = record
        self.events.append((self.cycle, 'held', seq))

    def drop_only(self, fire):
        """A repeated firing carries the bench's noise as descriptor, so it must be dropped."""
        seq = fire['seq']
        d = self.distance(seq)
        if not self.window_open:
            raise ModelError('repeated firing seq %d would open the window' % seq)
        if self.held is not None or d >= 2048:
            self.bump('fire_drop')
            self.events.append((self.cycle, 'dropped' if self.held is not None else 'stale', seq))
            return
        if (d < 9 or (d == 9 and self.retire is None)) and seq in self.slots and self.slots[seq].fired:
            self.bump('fire_drop')
            self.events.append((self.cycle, 'duplicate', seq))
            return
        raise ModelError('repeated firing seq %d at d = %d would be taken' % (seq, d))

    def store(self, record):
        slot = self.slot(record['seq'])
        slot.fired = True
        slot.descriptor = record['descriptor']
        slot.arrival = record['arrival']
        slot.fire_index = record['index']

    # ports

    def port_step(self, port):
        timing = self.timing
        queue = self.bench_queues[port]
        transit = self.transit[port]
        cycle = self.cycle
        if queue and cycle >= self.port_blocked_until[port]:
            pipeline = int(timing.rec_latency / timing.rec_spacing) + 1
            space = timing.fifo_depth + pipeline - len(transit) - (1 if self.heads[port] else 0)
            start = max(self.next_accept[port], queue[0][0])
            if space > 0 and cycle >= start:
                pushed, record, tag = queue.popleft()
                transit.append((cycle + timing.rec_latency, record, tag))
                self.next_accept[port] = max(start, cycle) + timing.rec_spacing
            elif space <= 0 and self.rate_check & (1 << port):
                raise ModelError('port %d refuses a record during a rate check at %d' % (port, cycle))
        if self.heads[port] is None and transit and transit[0][0] <= cycle:
            self.heads[port] = transit.popleft()
        head = self.heads[port]
        if head is None:
            return
        _, record, tag = head
        if not self.window_open:
            self.note_wait(port, 'no firing')
            return
        d = self.distance(record.seq)
        if d >= 2048:
            self.bump('late')
            self.events.append((cycle, 'late', port, record.seq, tag))
            self.heads[port] = None
            return
        if d < 9 or (d == 9 and self.retire is None):
            slot = self.slot(record.seq)
            if record.ret != 3:
                slot.entries[(port, record.row)] = record
                slot.entry_cycle[(port, record.row)] = cycle
            if record.eof:
                slot.closes[port] = cycle + 2
            if record.ret != 3 or record.eof:
                slot.written.append(cycle + 2)
            self.events.append((cycle, 'accepted', port, record.seq, tag))
            self.heads[port] = None
            return
        self.note_wait(port, 'ahead' if d >= 10 else 'd9')

    def note_wait(self, port, why):
        if self.rate_check & (1 << port):
            raise ModelError('port %d waits (%s) during a rate check at %d' % (port, why, self.cycle))
        self.notes['wait ' + why] += 1

    # retire

    def timeout_start(self, slot, oldest_since):
        """The cycle from which the oldest slot's timeout runs, or None while nothing has started it."""
        # a sequence not yet fired starts once a later firing or a record of its own has arrived
        marks = list(slot.written) if slot is not None else []
        later = self.later_fired()
        if later is not None:
            marks.append(later)
        missing = max(oldest_since, min(marks)) if marks else None
        if slot is not None and slot.fired:
            # a firing that comes after that start keeps it
            return slot.arrival if missing is None else min(slot.arrival, missing)
        return missing

    def oldest_state(self):
        slot = self.slots.get(self.base)
        if slot is None:
            slot = self.slot(self.base)
        if slot.oldest_since is None:
            slot.oldest_since = self.cycle
        cycle = self.cycle
        closed = slot.fired and len([p for p, when in slot.closes.items() if when <= cycle]) == PORTS
        start = self.timeout_start(slot, slot.oldest_since)
        self.timeout_from = start
        self.expiry = None if start is None else start + self.core_cfg.timeout + self.timing.timeout_extra
        expired = start is not None and cycle >= self.expiry
        forced = False
        if self.held is not None:
            forced = self.distance(self.held['seq']) >= 10
        return slot, closed, expired, forced

    def retire_step(self):
        cycle = self.cycle
        timing = self.timing
        job = self.retire
        if job is not None:
            if job.header_loaded is None and cycle >= job.header_ready and self.header_free():
                job.header_loaded = cycle
                self.header_queue.append(job)
            if job.header_loaded is not None and job.end is None:
                if job.row_index < len(job.rows):
                    if cycle >= job.first_row and cycle > job.header_loaded:
                        count = job.rows[job.row_index]
                        room = timing.buffer_words - self.buffered_words()
                        if count <= self.tokens and count <= room:
                            self.tokens -= count
                            first = sum(job.rows[:job.row_index])
                            keys = job.keys[first:first + count]
                            self.points_in_flight.append((cycle + timing.point_latency, job, keys))
                            job.row_index += 1
                            job.last_row = cycle
                elif job.rows:
                    job.end = job.last_row + timing.end_latency
                else:
                    job.end = job.header_loaded + 1
            if job.end is not None and cycle >= job.end:
                self.finish_retire(job)
        self.tokens = min(self.carry, self.tokens + self.effective_lanes)
        if self.retire is None and self.window_open:
            if self.held is not None and self.distance(self.held['seq']) <= 9:
                held = self.held
                self.held = None
                self.store(held)
            slot, closed, expired, forced = self.oldest_state()
            status = None
            if closed:
                status = 0
            elif expired:
                status = TIMED_OUT | (0 if slot.fired else MISSING)
                self.bump('timeout')
            elif forced:
                status = FORCED | (0 if slot.fired else MISSING)
                self.bump('forced')
            if status is not None:
                self.start_retire(slot, status)
                self.retire.delayed = status & TIMED_OUT and cycle > self.expiry
                self.retire.early = bool(status & TIMED_OUT) and slot.fired and self.timeout_from < slot.arrival

    def start_retire(self, slot, status):
        job = Retire(slot, status, self.cycle + 1, self.lanes, self.timing)
        del self.slots[slot.seq]
        self.base = (self.base + 1) % SEQ_MOD
        nxt = self.slot(self.base)
        nxt.oldest_since = self.cycle + 1
        self.retire = job
        job.timeout_value = self.core_cfg.timeout
        job.idle_stream = (self.packer_words == 0 and not self.stream_blocks and not self.points_in_flight
                           and not self.header_queue and self.tready >= 1.0 and not self.padding)
        self.bump('block')
        job.index = len(self.blocks)
        job.lenient = self.lenient
        self.blocks.append(job)
        self.block_done.append(None)
        self.events.append((self.cycle, 'retire', slot.seq, status))
        if self.held is not None and self.distance(self.held['seq']) < 9:
            held = self.held
            self.held = None
            self.store(held)

    def finish_retire(self, job):
        self.retire = None
        job.ended = self.cycle
        if self.held is not None and self.distance(self.held['seq']) <= 9:
            held = self.held
            self.held = None
            self.store(held)

    def header_free(self):
        return not self.header_queue

    def buffered_words(self):
        return self.packer_words + sum(len(keys) for _, _, keys in self.points_in_flight)

    # packer and stream

    def packer_step(self):
        cycle = self.cycle
        if self.header_queue:
            job = self.header_queue[0]
            older = self.points_in_flight and self.points_in_flight[0][1] is not job
            if not older and self.packer_words + HEADER_WORDS <= self.timing.buffer_words:
                self.header_queue.popleft()
                job.header_in_packer = True
                self.packer_queue.append([job, HEADER_WORDS])
                self.packer_words += HEADER_WORDS
                job.words_left = HEADER_WORDS + len(job.keys)
                self.stream_blocks.append(job)
        while self.points_in_flight and self.points_in_flight[0][0] <= cycle:
            _, job, keys = self.points_in_flight[0]
            if not job.header_in_packer:
                break
            self.points_in_flight.popleft()
            unsure = self.lanes_unsure
            for key in keys:
                job.block.words[key] = point_word(job.block.entries[key], self.core_cfg)
                if unsure and unsure['from'] <= cycle <= unsure['until']:
                    other = unsure['reset'] if unsure['before'] is None else unsure['before']
                    job.block.alternatives[key] = mixed_words(job.block.entries[key], self.core_cfg, other)
            self.packer_queue.append([job, len(keys)])
            self.packer_words += len(keys)
        self.stream_step()

    def upstream_idle(self):
        return (self.retire is None and not self.header_queue and not self.points_in_flight)

    def take_words(self, count):
        taken = 0
        while taken < count and self.packer_queue:
            item = self.packer_queue[0]
            use = min(item[1], count - taken)
            item[1] -= use
            taken += use
            self.packer_words -= use
            job = item[0]
            if job.first_out is None:
                job.first_out = self.cycle
            job.words_left -= use
            if job.words_left == 0:
                self.block_done[job.index] = self.cycle
                self.stream_blocks.popleft()
            if item[1] == 0:
                self.packer_queue.popleft()
        return taken

    def stream_step(self):
        ready = self.tready >= 1.0 or (self.tready > 0 and self.tready_rng.random() < self.tready)
        flush = self.core_cfg.flush_cycles
        if not self.in_payload:
            self.idle = 0
            if self.packer_words > 0 and ready:
                self.in_payload = True
                self.payload_position = FIRST_BLOCK_WORD
                self.padding = False
                self.bump('payload')
                self.payload_status.append((self.counters['late'], self.counters['fire_drop'],
                                            self.counters['invalid']))
            return
        need = min(BEAT_WORDS, CRC_WORD - self.payload_position)
        if self.padding:
            if ready:
                self.payload_position += BEAT_WORDS
                if self.payload_position >= PAYLOAD_WORDS:
                    self.in_payload = False
            return
        if self.packer_words >= need:
            self.idle = 0
            if ready:
                self.take_words(need)
                self.payload_position += BEAT_WORDS
                if self.payload_position >= PAYLOAD_WORDS:
                    self.in_payload = False
            return
        if self.upstream_idle():
            self.idle += 1
            if self.idle >= max(flush, 1):
                self.take_words(self.packer_words)
                self.padding = True
                self.notes['flush'] += 1
        else:
            self.idle = 0

    # resets

    def core_reset_effect(self):
        self.core_entered = self.cycle
        for job in self.blocks:
            if self.block_done[job.index] is None:
                if not job.lenient:
                    raise ModelError('block %d (seq %d) in flight at a core reset' % (job.index, job.block.seq))
                self.block_done[job.index] = -1
        self.reset_core_state()
        self.core_cfg = Config()
        self.cfg_events = []
        for port in range(PORTS):
            self.bench_queues[port].clear()
            self.transit[port].clear()
            self.heads[port] = None

    def rx_reset_effect(self, assert_cycle):
        cutoff = assert_cycle + self.timing.rx_entry - self.timing.rx_loss
        for port in range(PORTS):
            self.bench_queues[port].clear()
            self.transit[port].clear()
            self.heads[port] = None
        for slot in self.slots.values():
            for key, when in list(slot.entry_cycle.items()):
                if when >= cutoff:
                    del slot.entries[key]
                    del slot.entry_cycle[key]
            for port, when in list(slot.closes.items()):
                if when - 2 >= cutoff:
                    del slot.closes[port]
            slot.written = [when for when in slot.written if when - 2 < cutoff]

    # running a script

    def idle_now(self):
        return (not any(self.bench_queues) and not any(self.transit) and not any(self.heads)
                and self.retire is None and not self.header_queue and not self.points_in_flight
                and self.packer_words == 0 and not self.pending_fires)

    def step(self):
        self.apply_cfg_events()
        if self.core_reset_pending is not None and self.cycle >= self.core_reset_pending:
            self.core_reset_pending = None
            self.core_reset_effect()
        if self.core_reset_until is not None:
            if self.cycle >= self.core_reset_until:
                self.core_reset_until = None
            else:
                self.cycle += 1
                return
        keep = []
        for when, fire in self.pending_fires:
            if when <= self.cycle:
                self.decide_fire(fire)
            else:
                keep.append((when, fire))
        self.pending_fires = keep
        for port in range(PORTS):
            if self.bench_queues[port] or self.transit[port] or self.heads[port]:
                self.port_step(port)
        self.retire_step()
        self.packer_step()
        self.cycle += 1

    def next_wake(self, target):
        """First cycle before target at which anything can change while idle, or None."""
        if not self.idle_now() or self.core_reset_until is not None or self.core_reset_pending is not None:
            return None
        if self.held is not None:
            return None
        wake = target
        for when, _ in self.cfg_events:
            wake = min(wake, max(when, self.cycle))
        if self.in_payload:
            if self.padding or self.tready < 1.0:
                return None
            wake = min(wake, self.cycle + max(0, self.core_cfg.flush_cycles - self.idle - 2))
        if self.window_open:
            slot = self.slots.get(self.base)
            since = slot.oldest_since if slot is not None and slot.oldest_since is not None else self.cycle
            start = self.timeout_start(slot, since)
            if start is not None:
                wake = min(wake, max(self.cycle, start + self.core_cfg.timeout - 2))
        return wake

    def run_until(self, cycle):
        while self.cycle < cycle:
            wake = self.next_wake(cycle)
            if wake is not None and wake > self.cycle + 1:
                if self.in_payload:
                    self.idle += wake - self.cycle
                self.cycle = wake
                continue
            self.step()

    def describe(self):
        slots = ', '.join('%d%s%s/%d' % (seq, '*' if slot.fired else '', 'c' * len(slot.closes), len(slot.entries))
                          for seq, slot in sorted(self.slots.items()))
        heads = [(port, head[1].seq) for port, head in enumerate(self.heads) if head]
        return ('base %d open %s retire %s held %s slots [%s] heads %s queues %s packer %d payload %s'
                % (self.base, self.window_open, self.retire and self.retire.block.seq,
                   self.held and self.held['seq'], slots, heads,
                   [len(queue) for queue in self.bench_queues], self.packer_words, self.in_payload))

    def run_while(self, condition, limit):
        start = self.cycle
        while condition():
            if self.cycle - start > limit:
                raise ModelError('wait at %d did not end within %d cycles: %s' % (start, limit, self.describe()))
            self.step()

    def ahb_write(self, address, value, size=2, taken=True, pipelined=False):
        timing = self.timing
        kind = register_kind(address, size)
        self.run_until(self.cycle + (PIPELINED_CYCLES if pipelined else timing.ahb_time))
        if kind != 'rw' or not taken:
            return
        if self.core_reset_asserted:
            # no wait in a core reset, and the registers go to the core at its end
            self.regs.write(address, value)
            if self.core_settled_in_reset():
                self.status_in_reset = 1
            else:
                self.status_loose_until = 10 ** 12
            return
        if self.cycle < self.update_busy_until:
            self.run_until(self.update_busy_until + 1)
        self.regs.write(address, value)
        self.start_update()
        self.status_busy_until = self.update_busy_until

    def start_update(self):
        arrival = self.cycle + self.timing.update_latency
        self.update_busy_until = arrival
        self.cfg_events.append((arrival, self.regs.copy()))

    def core_settled_in_reset(self):
        return (self.core_reset_asserted and self.core_entered is not None
                and self.cycle - self.core_entered >= CORE_RESET_SEEN)

    def status_read(self):
        """CFG_STATUS, or (0, 1) where a core reset makes the arrival of an update uncertain."""
        if self.core_reset_asserted:
            if self.status_in_reset is not None:
                return self.status_in_reset
            return (0, 1) if self.status_loose_until >= 10 ** 12 else 0
        if self.cycle < self.status_loose_until:
            return (0, 1)
        return 1 if self.cycle < self.status_busy_until else 0

    def counter_read(self, name):
        """A value, a range (low, high), or a set of values where the copy may still be 0."""
        if self.core_settled_in_reset():
            return (0, 0)
        low, high = self.counter_range(name, self.cycle, COUNTER_LAG)
        if self.core_reset_asserted or self.cycle < self.counter_zero_until:
            if low == high:
                return frozenset((0, high))
            low = 0
        return (low, high)

    def assert_core_reset(self):
        self.core_reset_pending = self.cycle + self.timing.core_entry
        self.fire_live_from = 10 ** 12
        self.core_reset_asserted = True
        self.core_entered = None
        self.status_in_reset = None
        if self.cycle < self.status_busy_until or self.cycle < self.status_loose_until:
            self.status_loose_until = 10 ** 12

    def release_ahb(self):
        # The reset values go out once an update on its way at hresetn has arrived. Until the latest
        # they can reach the core, a point may be computed with them or with what the core had.
        start = max(self.cycle, self.update_busy_until)
        self.status_busy_until = -1
        self.status_loose_until = -1
        self.status_in_reset = None
        self.counter_zero_until = self.cycle + COUNTER_FIRST_COPY
        self.update_busy_until = start + self.timing.update_latency
        values = self.regs.copy()
        self.cfg_events.append((self.update_busy_until, values))
        self.lanes_unsure = {'from': start, 'until': start + Timing.FIELDS['update_latency'][1],
                             'reset': values, 'before': None}

    def ahb_read(self, command):
        address = command.address
        pipelined = getattr(command, 'pipelined', False)
        self.run_until(self.cycle + (PIPELINED_CYCLES if pipelined else self.timing.ahb_time))
        kind = register_kind(address, command.size)
        if kind == 'error':
            value = None
        elif address == 0x000:
            value = ID_VALUE
        elif address == 0x004:
            value = self.lanes
        elif address == 0x020:
            value = self.status_read()
        elif address in COUNTERS:
            value = self.counter_read(COUNTERS[address])
        else:
            value = self.regs.read(address)
        self.reads.append((command.index, value))

    def release_core(self):
        timing = self.timing
        if self.status_in_reset is not None or self.status_loose_until >= 10 ** 12:
            self.status_loose_until = self.cycle + RESEND_CYCLES
        self.status_in_reset = None
        self.core_reset_asserted = False
        self.core_reset_until = self.cycle + 2
        self.fire_live_from = self.cycle + 2
        for port in range(PORTS):
            self.port_blocked_until[port] = max(self.port_blocked_until[port] if
                                                self.port_blocked_until[port] < 10 ** 11 else 0,
                                                self.cycle + timing.ready_release)
        self.cfg_events.append((self.cycle + timing.reconfigure, None))
        self.lenient = False

    def port_quiet(self, port):
        if self.port_blocked_until[port] >= 10 ** 11:
            return True
        if self.transit[port]:
            return False
        if self.heads[port] is None:
            return not self.bench_queues[port]
        record = self.heads[port][1]
        return not self.window_open or 10 <= self.distance(record.seq) < 2048

    def settled(self):
        if not (self.retire is None and not self.header_queue and not self.points_in_flight
                and self.held is None and not self.pending_fires
                and all(self.block_done[job.index] is not None for job in self.blocks)):
            return False
        if self.core_reset_until is not None or self.core_reset_pending is not None:
            return False
        if not all(self.port_quiet(port) for port in range(PORTS)):
            return False
        for slot in self.slots.values():
            if any(when >= self.cycle for when in slot.closes.values()):
                return False
        if self.window_open:
            slot, closed, expired, forced = self.oldest_state()
            if closed or expired or forced:
                return False
        return True

    def run(self, commands):
        timing = self.timing
        fires = 0
        for index, command in enumerate(commands):
            command.index = index
            self.run_until(self.cycle + command.delay)
            op = command.op
            if op == 'fire':
                self.take_fire({'seq': command.seq % SEQ_MOD, 'time': command.time,
                                'azimuth': command.azimuth, 'index': fires})
                fires += 1
                self.run_until(self.cycle + 1)
            elif op == 'fire_repeat':
                for _ in range(command.count):
                    self.take_fire({'seq': command.seq % SEQ_MOD, 'time': 0, 'azimuth': 0,
                                    'index': fires, 'repeat': True})
                    fires += 1
                    self.run_until(self.cycle + 1)
            elif op == 'rec_repeat':
                queue = self.bench_queues[command.port]
                for _ in range(command.count):
                    queue.append((self.cycle, command.record, index))
            elif op == 'expect_status':
                if self.in_payload:
                    raise ModelError('payload status expected at %d while a payload is open' % self.cycle)
                self.status_marks.append((index, len(self.payload_status)))
            elif op == 'rec':
                self.bench_queues[command.port].append((self.cycle + command.gap * 1.35,
                                                        command.record, index))
            elif op == 'write':
                self.ahb_write(command.address, command.value, command.size,
                               not (command.unselected or command.busy), command.pipelined)
            elif op == 'read':
                self.ahb_read(command)
            elif op == 'tready':
                self.tready = command.duty
            elif op == 'sync_blocks':
                self.run_while(lambda: not self.settled(), command.limit)
                command.seen = getattr(command, 'seen', []) + [self.strict_started()]
            elif op == 'sync_started':
                target = self.strict_out() + 1 if command.count is None else command.count
                command.seen = getattr(command, 'seen', []) + [target]
                self.run_while(lambda: self.strict_out() < target, command.limit)
            elif op == 'sync_flush':
                self.run_while(lambda: self.in_payload or not self.settled() or self.packer_words,
                               command.limit)
            elif op == 'sync_queues':
                self.run_while(lambda: any(self.bench_queues[p] for p in range(PORTS)
                                           if command.mask >> p & 1), command.limit)
            elif op == 'reset_core':
                phase = getattr(command, 'phase', 'pulse')
                if phase in ('pulse', 'assert'):
                    self.assert_core_reset()
                if phase == 'assert':
                    for port in range(PORTS):
                        self.port_blocked_until[port] = 10 ** 12
                if phase == 'pulse':
                    self.run_until(self.cycle + command.length)
                if phase in ('pulse', 'release'):
                    self.release_core()
            elif op == 'reset_rx':
                start = self.cycle
                self.run_until(self.cycle + timing.rx_entry)
                self.rx_reset_effect(start)
                for port in range(PORTS):
                    self.port_blocked_until[port] = 10 ** 12
                self.run_until(start + command.length)
                for port in range(PORTS):
                    self.port_blocked_until[port] = self.cycle + timing.ready_release
            elif op == 'reset_ahb':
                self.regs = Config()
                self.run_until(self.cycle + int(HCLK_NS / CORE_NS * (command.length + 1)) + 1)
                self.release_ahb()
                if command.follow == 'write':
                    self.ahb_write(command.address, command.value)
                elif command.follow == 'read':
                    self.ahb_read(command)
            elif op == 'reset_all':
                start = self.cycle
                self.assert_core_reset()
                self.status_busy_until = -1
                self.status_loose_until = -1
                self.regs = Config()
                for port in range(PORTS):
                    self.port_blocked_until[port] = 10 ** 12
                last = start + command.length + RESET_ALL_STAGGER
                core_release = last if command.last == 'core' else start + command.length
                ahb_release = last if command.last == 'ahb' else start + AHB_RESET_CYCLES
                rx_release = last if command.last == 'rx' else start + RX_RESET_CYCLES
                for when, what in sorted([(core_release, 'core'), (ahb_release, 'ahb'), (rx_release, 'rx')]):
                    self.run_until(when)
                    if what == 'core':
                        self.release_core()
                    elif what == 'ahb':
                        self.release_ahb()
                release = max(core_release, rx_release)
                for port in range(PORTS):
                    self.port_blocked_until[port] = release + timing.ready_release
                self.run_until(last + 2)
            elif op == 'scan':
                # the core is held in reset, then runs idle from scan_clk until the full reset that follows
                self.assert_core_reset()
                for port in range(PORTS):
                    self.port_blocked_until[port] = 10 ** 12
                scan_cycles = 3 * command.cycles + 4
                self.run_until(self.cycle + SCAN_ENTRY_CYCLES + int(scan_cycles * SCAN_NS / CORE_NS) + 1)
            elif op == 'lenient':
                if command.on:
                    pending = [job for job in self.blocks
                               if not job.lenient and self.block_done[job.index] is None]
                    if pending:
                        raise ModelError('lenient phase begins with block seq %d pending'
                                         % pending[0].block.seq)
                self.lenient = bool(command.on)
            elif op == 'rate_check':
                self.rate_check = command.mask
            elif op in ('check_ports', 'wave', 'expect_seen', 'lanes', 'label', 'bounds', 'ahb_sync',
                        'end'):
                pass
            else:
                raise ModelError('unknown command %s' % op)
        return self

    def strict_out(self):
        return sum(1 for job in self.blocks if not job.lenient and job.first_out is not None)

    def strict_jobs(self):
        return [job for job in self.blocks if not job.lenient]

    def strict_done(self):
        return sum(1 for job in self.blocks if not job.lenient and self.block_done[job.index] is not None)

    def strict_started(self):
        return sum(1 for job in self.blocks if not job.lenient)


# several timings, one expectation

class Expected:
    """What every timing agrees on, and the alternatives where they differ."""

    def __init__(self):
        self.blocks = []
        self.reads = {}


class ExpectedBlock:
    def __init__(self, job):
        block = job.block
        self.seq = block.seq
        self.descriptor = block.descriptor
        self.statuses = {block.status}
        self.required = block.bitmap()
        self.possible = block.bitmap()
        self.words = {key: {word} for key, word in block.words.items()}
        self.fire_index = job.slot.fire_index if block.descriptor else None
        self.fire_cycles = {job.slot.arrival}
        self.delayed = bool(getattr(job, 'delayed', False))
        self.early = bool(getattr(job, 'early', False))
        self.flags = 0
        for key, words in block.alternatives.items():
            self.words.setdefault(key, set()).update(words)

    def merge(self, job):
        block = job.block
        index = job.slot.fire_index if block.descriptor else None
        if index != self.fire_index:
            raise ModelError('timings disagree on the firing of block seq %d' % self.seq)
        self.fire_cycles.add(job.slot.arrival)
        if block.seq != self.seq or block.descriptor != self.descriptor:
            raise ModelError('timings disagree on block seq %d / %d' % (self.seq, block.seq))
        self.statuses.add(block.status)
        self.delayed |= bool(getattr(job, 'delayed', False))
        self.early |= bool(getattr(job, 'early', False))
        bitmap = block.bitmap()
        self.required &= bitmap
        self.possible |= bitmap
        for key, word in block.words.items():
            self.words.setdefault(key, set()).add(word)
        for key, words in block.alternatives.items():
            self.words.setdefault(key, set()).update(words)

    def keys(self):
        keys = [(port, row) for port in range(PORTS) for row in range(ROWS)
                if self.possible >> (port * ROWS + row) & 1]
        return sorted(keys, key=lambda key: (key[1], key[0]))


def expect(lanes, commands, variants=10, seed=1):
    """Run the commands under several timings and merge what they give."""
    models = []
    for command in commands:
        if command.op in ('sync_blocks', 'sync_started'):
            command.seen = []
    for timing in Timing.variants(variants, seed):
        model = TimedModel(lanes, timing)
        try:
            model.run(commands)
        except ModelError as error:
            raise ModelError('timing %d: %s' % (len(models), error))
        models.append(model)
    for command in commands:
        if command.op in ('sync_blocks', 'sync_started'):
            if len(set(command.seen)) != 1:
                raise ModelError('timings disagree on the blocks before sync %d: %s'
                                 % (command.index, command.seen))
            command.count = command.seen[0]
    expected = Expected()
    reference = models[0].strict_jobs()
    for number, model in enumerate(models):
        jobs = model.strict_jobs()
        if [job.block.seq for job in jobs] != [job.block.seq for job in reference]:
            raise ModelError('timing %d gives blocks %s, timing 0 gives %s'
                             % (number, [job.block.seq for job in jobs][:40],
                                [job.block.seq for job in reference][:40]))
        for job in jobs:
            if model.block_done[job.index] is None:
                raise ModelError('timing %d: block seq %d never completes' % (number, job.block.seq))
    for position, job in enumerate(reference):
        merged = ExpectedBlock(job)
        for model in models[1:]:
            merged.merge(model.strict_jobs()[position])
        expected.blocks.append(merged)
    for model in models:
        for index, value in model.reads:
            expected.reads.setdefault(index, []).append(value)
    expected.models = models
    return expected
