#!/usr/bin/env python3
# Cornflower-DEPKT reference model

import argparse
import functools
import sys

CORE_NS = 1000.0 / 120.0
VIDEO_NS = 1001.0 / 74.25
VIDEO_CYCLE = VIDEO_NS / CORE_NS

ID_VALUE = 0x44504B54
LEAD_RESET = 2420
UNLOCK_LIMIT_RESET = 16
FIELD_SIGNAL_SAMPLES = 1024
RESET_MIN_VIDEO = 16
SHIFT_SETTLE = 3
ENABLE_CUT = 3

BLANK_Y = 0x040
BLANK_C = 0x200

# Allowances of the untimed model, in clk_core cycles
REGISTER_ACCESS = (3, 20)
RESET_RELEASE = (0, 3)
READY_CLEAR = 100
LOCK_LATENCY = (5, 80)
ENTRY_LATENCY = (3, 40)
COUNTER_LATENCY = 40
READER_LEAD = 400
FLUSH_TIME = 300
UNDERRUN_LATENCY = 20
LEAD_SUPPORTED = 1100
LEAD_TOLERANCE = 200
MARGIN = 100

GLOBAL_REGISTERS = {
    'ID': 0x000,
    'LOCKED': 0x004,
    'CLEAR': 0x008,
    'SCRATCH': 0x00C,
}

CHANNEL_REGISTERS = {
    'CTRL': 0x00,
    'LEAD': 0x04,
    'UNLOCK_LIMIT': 0x08,
    'STATUS': 0x0C,
    'RX_COUNT': 0x10,
    'LOST': 0x14,
    'REORDER': 0x18,
    'MALFORMED': 0x1C,
    'WINDOW_DROPS': 0x20,
    'CONCEALED': 0x24,
    'EXPECTED': 0x28,
}

COUNTERS = ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'WINDOW_DROPS', 'CONCEALED', 'EXPECTED')
COUNTER_MAXIMUM = {'WINDOW_DROPS': 0xFFFF, 'CONCEALED': 0xFFFF}


class ModelError(Exception):
    pass


def channel_base(channel):
    return 0x100 * (channel + 1)


def register_address(name, channel=None):
    if channel is None:
        return GLOBAL_REGISTERS[name]
    return channel_base(channel) + CHANNEL_REGISTERS[name]


def decode_address(address):
    address &= 0xFFC
    for name, offset in GLOBAL_REGISTERS.items():
        if address == offset:
            return name, None
    channel = (address >> 8) - 1
    if 0 <= channel < 4:
        for name, offset in CHANNEL_REGISTERS.items():
            if address & 0xFF == offset:
                return name, channel
    return None, None


# Video formats

class VideoFormat:
    def __init__(self, name, code, pixels, field_rows, fields, samples_per_line,
                 active_start, lines, first_active_lines, field1_lines):
        self.name = name
        self.code = code
        self.pixels = pixels
        self.field_rows = field_rows
        self.fields = fields
        self.rows = field_rows * fields
        self.samples_per_line = samples_per_line
        self.active_start = active_start
        self.lines = lines
        self.first_active_lines = first_active_lines
        self.field1_lines = field1_lines
        self.line_bytes = pixels * 5 // 2
        self.line_words = self.line_bytes // 8
        self.line_cycles = samples_per_line * VIDEO_CYCLE

        # Samples from the last active sample of a frame to the first of row 0
        last_active = first_active_lines[-1] + field_rows - 1
        self.blanking_lead = 1 + (lines - last_active + first_active_lines[0] - 1) * samples_per_line + active_start

    def split(self, number):
        number %= self.rows
        return number // self.field_rows, number % self.field_rows

    def join(self, field, row):
        if field >= self.fields or row >= self.field_rows:
            return None
        return field * self.field_rows + row

    def raster_line(self, number):
        frame, index = divmod(number, self.rows)
        field, row = self.split(index)
        return frame * self.lines + self.first_active_lines[field] + row

    def starts_field(self, number):
        return number % self.field_rows == 0

    def line_flags(self, line):
        field = 0
        if self.field1_lines and self.field1_lines[0] <= line <= self.field1_lines[1]:
            field = 1
        vertical = 1
        for first in self.first_active_lines:
            if first <= line < first + self.field_rows:
                vertical = 0
        return field, vertical

    def sender_lines(self, number):
        field, row = self.split(number)
        return field * self.lines / 2.0 + row


FORMAT_1080I = VideoFormat('1080i', 0, 1920, 540, 2, 2200, 280, 1125, (21, 584), (564, 1125))
FORMAT_720P = VideoFormat('720p', 1, 1280, 720, 1, 1650, 370, 750, (26,), None)
FORMATS = {0: FORMAT_1080I, 1: FORMAT_720P}


# Pixel groups and pictures

def pack_group(cb, y0, cr, y1):
    value = (cb << 30) | (y0 << 20) | (cr << 10) | y1
    return value.to_bytes(5, 'big')


def unpack_group(data):
    value = int.from_bytes(bytes(data), 'big')
    return (value >> 30) & 0x3FF, (value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF


BLACK_GROUP = pack_group(BLANK_C, BLANK_Y, BLANK_C, BLANK_Y)


def black_word(word):
    return bytes(BLACK_GROUP[(8 * word + lane) % 5] for lane in range(8))


def samples_from_line(data):
    samples = []
    for start in range(0, len(data), 5):
        cb, y0, cr, y1 = unpack_group(data[start:start + 5])
        samples.append((y0 << 10) | cb)
        samples.append((y1 << 10) | cr)
    return samples


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def pixel_values(channel, frame, number, pixel):
    luma = 0x040 + (pixel * 5 + number * 97 + channel * 211 + frame * 331) % 0x380
    seed = channel * 0x01000193 + frame * 0x9E3779B1 + number * 0x85EBCA77 + pixel * 0xC2B2AE3D
    chroma = 0x040 + mix32(seed) % 0x380
    return luma, chroma


@functools.lru_cache(maxsize=256)
def row_payload(channel, frame, format_code, number):
    video = FORMATS[format_code]
    data = bytearray()
    for pixel in range(0, video.pixels, 2):
        y0, cb = pixel_values(channel, frame, number, pixel)
        y1, cr = pixel_values(channel, frame, number, pixel + 1)
        data += pack_group(cb, y0, cr, y1)
    return bytes(data)


# BT.1120 timing reference

def xyz(field, vertical, horizontal):
    p3 = vertical ^ horizontal
    p2 = field ^ horizontal
    p1 = field ^ vertical
    p0 = field ^ vertical ^ horizontal
    bits = (1, field, vertical, horizontal, p3, p2, p1, p0, 0, 0)
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def raster_sample(video, line, sample, active=None):
    field, vertical = video.line_flags(line)
    word = None
    if sample < 4:
        word = (0x3FF, 0x000, 0x000, xyz(field, vertical, 1))[sample]
    elif video.active_start - 4 <= sample < video.active_start:
        word = (0x3FF, 0x000, 0x000, xyz(field, vertical, 0))[sample - video.active_start + 4]
    if word is not None:
        return (word << 10) | word
    if vertical or sample < video.active_start or active is None:
        return (BLANK_Y << 10) | BLANK_C
    return active[sample - video.active_start]


# Datagrams

class Segment:
    def __init__(self, field, row, offset, data):
        self.field = field
        self.row = row
        self.offset = offset
        self.data = bytes(data)


def build_datagram(sequence, segments, timestamp=0, ssrc=0, marker=False, payload_type=96):
    data = bytearray()
    data.append(0x80)
    data.append((0x80 if marker else 0) | payload_type)
    data += (sequence & 0xFFFF).to_bytes(2, 'big')
    data += (timestamp & 0xFFFFFFFF).to_bytes(4, 'big')
    data += (ssrc & 0xFFFFFFFF).to_bytes(4, 'big')
    data += ((sequence >> 16) & 0xFFFF).to_bytes(2, 'big')
    for index, segment in enumerate(segments):
        more = 1 if index + 1 < len(segments) else 0
        data += len(segment.data).to_bytes(2, 'big')
        data += ((segment.field << 15) | segment.row).to_bytes(2, 'big')
        data += ((more << 15) | segment.offset).to_bytes(2, 'big')
    for segment in segments:
        data += segment.data
    return bytes(data)


MALFORMED_KINDS = (
    'version', 'extension', 'csrc', 'length_five', 'length_short', 'odd_offset',
    'third_continuation', 'short_header', 'short_payload', 'keep_middle', 'keep_last',
)


def malformed_datagram(kind, sequence, segment, ssrc=0):
    # Return (bytes, keep fault) for one datagram broken in the named way
    keep_fault = None
    if kind == 'third_continuation':
        parts = [Segment(segment.field, segment.row, segment.offset + 4 * index,
                         segment.data[10 * index:10 * index + 10]) for index in range(3)]
        data = bytearray(build_datagram(sequence, parts, ssrc=ssrc))
        data[14 + 12 + 4] |= 0x80
        return bytes(data), None
    data = bytearray(build_datagram(sequence, [segment], ssrc=ssrc))
    if kind == 'version':
        data[0] = 0x40
    elif kind == 'extension':
        data[0] = 0x90
    elif kind == 'csrc':
        data[0] = 0x81
    elif kind == 'length_five':
        length = len(segment.data) - 3
        data[14:16] = length.to_bytes(2, 'big')
    elif kind == 'length_short':
        data[14:16] = (5).to_bytes(2, 'big')
    elif kind == 'odd_offset':
        data[18:20] = (segment.offset | 1).to_bytes(2, 'big')
    elif kind == 'short_header':
        data[18] |= 0x80
        data = data[:20 + 3]
    elif kind == 'short_payload':
        data = data[:20 + len(segment.data) // 2]
    elif kind == 'keep_middle':
        keep_fault = 'middle'
    elif kind == 'keep_last':
        keep_fault = 'last'
    else:
        raise ValueError(kind)
    return bytes(data), keep_fault


def datagram_beats(data, keep_fault=None):
    beats = []
    count = (len(data) + 7) // 8
    for index in range(count):
        chunk = data[8 * index:8 * index + 8]
        keep = (1 << len(chunk)) - 1
        word = int.from_bytes(chunk.ljust(8, b'\0'), 'little')
        beats.append([keep, word, index == count - 1])

    # Break the byte enables where a case asks for it
    if keep_fault == 'middle':
        beats[min(3, count - 2)][0] = 0x7F
    elif keep_fault == 'last':
        beats[-1][0] = 0xFD if beats[-1][0] == 0xFF else (beats[-1][0] << 1) & 0xFF
    return [tuple(beat) for beat in beats]


def keep_contiguous(keep):
    return keep != 0 and (keep & (keep + 1)) == 0


class ParsedDatagram:
    def __init__(self):
        self.data = b''
        self.vxcc = False
        self.sequence = None
        self.segments = []
        self.malformed = None
        self.passed = 0


def parse_datagram(beats):
    parsed = ParsedDatagram()

    # Gather bytes up to the first byte enable fault
    data = bytearray()
    keep_fault_at = None
    for index, (keep, word, last) in enumerate(beats):
        good = keep == 0xFF if not last else keep_contiguous(keep)
        if not good:
            keep_fault_at = 8 * index
            break
        data += word.to_bytes(8, 'little')[:bin(keep).count('1')]
    parsed.data = bytes(data)

    # Check the fixed header
    if keep_fault_at is not None and keep_fault_at < 16:
        parsed.malformed = 'keep'
        return parsed
    first = data[0] if data else 0
    parsed.vxcc = (first >> 6) == 2 and not (first & 0x10) and (first & 0x0F) == 0
    if not parsed.vxcc:
        parsed.malformed = 'vxcc'
        return parsed
    if len(data) >= 16:
        parsed.sequence = (int.from_bytes(data[12:14], 'big') << 16) | int.from_bytes(data[2:4], 'big')

    # Walk the sample row data headers
    headers = []
    while True:
        start = 14 + 6 * len(headers)
        if len(data) < start + 6:
            parsed.malformed = 'keep' if keep_fault_at is not None else 'short_header'
            return parsed
        length = int.from_bytes(data[start:start + 2], 'big')
        field_row = int.from_bytes(data[start + 2:start + 4], 'big')
        more_offset = int.from_bytes(data[start + 4:start + 6], 'big')
        offset = more_offset & 0x7FFF
        if length % 5 or length < 10 or offset & 1:
            parsed.malformed = 'header'
            return parsed
        headers.append((field_row >> 15, field_row & 0x7FFF, offset, length))
        if not more_offset >> 15:
            break
        if len(headers) == 3:
            parsed.malformed = 'continuation'
            return parsed

    # Place the segments and find how far the payload passes
    position = 14 + 6 * len(headers)
    for field, row, offset, length in headers:
        parsed.segments.append((field, row, offset, length, position))
        position += length
    parsed.passed = min(len(data), position)
    if keep_fault_at is not None:
        parsed.malformed = 'keep'
        parsed.passed = min(parsed.passed, keep_fault_at)
    elif len(data) < position:
        parsed.malformed = 'short_payload'
    return parsed


def datagram_entries(parsed, video):
    # List (bus word, segment, first line byte, last line byte) for every entry
    entries = []
    for index, (field, row, offset, length, start) in enumerate(parsed.segments):
        origin = offset * 5 // 2
        end = min(start + length, parsed.passed)
        position = start
        while position < end:
            word_end = min(end, (position // 8 + 1) * 8)
            first = origin + position - start
            last = min(origin + word_end - 1 - start, video.line_bytes - 1)
            if first < video.line_bytes:
                entries.append((position // 8, index, first, last))
            position = word_end
    return entries


# Sequence numbers

# Distance beyond which a datagram is a jump of the sender's numbers
SEQUENCE_DISTANCE = 1 << 16


class SequenceState:
    def __init__(self):
        self.clear()

    def clear(self):
        self.started = False
        self.expected = 0
        self.lost = 0
        self.reorder = 0
        self.restart = None

    def receive(self, number):
        number &= 0xFFFFFFFF
        restart, self.restart = self.restart, None
        if not self.started:
            self.started = True
            self.expected = (number + 1) & 0xFFFFFFFF
            return
        difference = (number - self.expected) & 0xFFFFFFFF
        if difference < SEQUENCE_DISTANCE:
            self.lost = min(self.lost + difference, 0xFFFFFFFF)
            self.expected = (number + 1) & 0xFFFFFFFF
        elif difference >= (1 << 32) - SEQUENCE_DISTANCE:
            self.reorder = min(self.reorder + 1, 0xFFFFFFFF)
        elif number == restart:
            self.expected = (number + 1) & 0xFFFFFFFF
        else:
            self.restart = (number + 1) & 0xFFFFFFFF


# Stream of AXI beats

class Stream:
    def __init__(self):
        self.beats = []
        self.datagrams = []
        self.notes = {}
        self.free = 0

    def note(self, text):
        self.notes.setdefault(len(self.beats), []).append(text)

    def add(self, cycle, dest, data, label='', gaps=None, keep_fault=None, resume=None, exact=False):
        # Queue a datagram behind the previous one, or offer every beat at cycle when exact
        beats = datagram_beats(data, keep_fault)
        if label:
            self.note('channel %d, %s' % (dest, label))
        time = int(cycle) if exact else max(int(cycle), self.free)
        first = len(self.beats)
        for index, (keep, word, last) in enumerate(beats):
            if not exact:
                if index:
                    time += 1
                time += gaps[index] if gaps else 0
                if resume and index == resume[0]:
                    time = max(time, int(resume[1]))
            self.beats.append((time, dest, last, keep, word))
        self.datagrams.append({'dest': dest, 'first': first, 'count': len(beats), 'label': label})
        self.free = max(self.free, time + 1)
        return len(self.datagrams) - 1


# Run prediction

class Events:
    # Timed changes of one value, each with the script position that caused it where there is one
    def __init__(self):
        self.items = []

    def add(self, low, high, amount=1, maybe=False, order=None):
        self.items.append((low, high, 'add', amount, maybe, order))

    def set(self, low, high, value, maybe=False, order=None):
        self.items.append((low, high, 'set', value, maybe, order))

    def value(self, low, high, maximum=0xFFFFFFFF, position=None):
        value = 0
        certain = True
        for event_low, event_high, operation, amount, maybe, order in sorted(self.items, key=lambda item: item[0]):
            if order is not None and position is not None:
                before = order < position
                after = not before
            else:
                before = event_high < low
                after = event_low > high
            if after:
                continue
            if before:
                if operation == 'set':
                    value = amount
                    certain = True
                else:
                    if maybe and amount:
                        certain = False
                    value = min(value + amount, maximum)
            elif (operation == 'add' and amount) or (operation == 'set' and amount != value):
                certain = False
        return value, certain


class Epoch:
    def __init__(self, channel, video, lock, lead):
        self.channel = channel
        self.video = video
        self.lock = lock
        self.lead = lead
        self.end = None
        self.rows = {}
        self.segments = {}
        self.uncertain_rows = set()
        self.played = {}
        self.underrun = False

    def out_start(self, number, lock):
        lines = self.video.raster_line(number) - self.video.raster_line(0)
        return lock + (self.lead + lines * self.video.samples_per_line) * VIDEO_CYCLE

    def word_time(self, number, word, lock):
        return self.out_start(number, lock) + (8 * word / 2.5) * VIDEO_CYCLE

    def complete(self, number):
        active = self.video.pixels * VIDEO_CYCLE
        return (self.out_start(number, self.lock[0]) + active,
                self.out_start(number, self.lock[1]) + active + 2)

    def pass_time(self, number, word):
        return (self.word_time(number, word, self.lock[0]) - READER_LEAD,
                self.word_time(number, word, self.lock[1]))

    def position(self, time, lock, lead):
        # Return the reader's row and words passed, with row -1 standing before row 0
        words = self.video.line_words
        signal = self.out_start(0, lock) - FIELD_SIGNAL_SAMPLES * VIDEO_CYCLE
        if time < signal:
            return (-1, words)
        number = self.first_unfinished(time, lock, lead)
        while True:
            if number and self.video.starts_field(number):
                signal = self.out_start(number, lock) - FIELD_SIGNAL_SAMPLES * VIDEO_CYCLE
                if time < signal:
                    return (number - 1, words)
            elapsed = time + lead - self.out_start(number, lock)
            passed = int(elapsed // (3.2 * VIDEO_CYCLE)) + 1 if elapsed >= 0 else 0
            passed = max(0, min(words, passed))
            if passed < words:
                return (number, passed)
            number += 1

    def first_unfinished(self, time, lock, lead):
        # Skip to the first row that the reader may not have passed whole. Walking from
        # row 0 gives the same position, because every row before it is passed and its
        # field signal is past.
        finished = (self.video.line_words - 1) * 3.2 * VIDEO_CYCLE
        low = 0
        high = 1
        while time + lead - self.out_start(high, lock) >= finished:
            low = high
            high *= 2
        while high - low > 1:
            middle = (low + high) // 2
            if time + lead - self.out_start(middle, lock) >= finished:
                low = middle
            else:
                high = middle
        return low if time + lead - self.out_start(low, lock) < finished else high

    def positions(self, low, high):
        early = self.position(low - MARGIN, self.lock[1], 0)
        late = self.position(high + MARGIN, self.lock[0], READER_LEAD)
        return early, late

    def window(self, row, early, late, last_word=None):
        # Return the set of outcomes over every reader position between early and late
        words = self.video.line_words
        candidates = {early, late}
        for number in range(early[0], late[0] + 1):
            for passed in (0, words):
                candidates.add((number, passed))
            if last_word is not None:
                candidates.add((number, last_word))
                candidates.add((number, last_word + 1))
        outcomes = set()
        for number, passed in candidates:
            if (number, passed) < early or (number, passed) > late:
                continue
            distance = (row - number) % self.video.rows
            if distance in (0, 1):
                outcomes.add(True)
            elif distance == 2:
                outcomes.add(True if last_word is None else passed > last_word)
            else:
                outcomes.add(False)
        return outcomes


class Channel:
    def __init__(self, index):
        self.index = index
        self.counters = {name: Events() for name in COUNTERS}
        self.locked = Events()
        self.underrun = Events()
        self.epochs = []
        self.lines = []


class Prediction:
    def __init__(self):
        self.errors = []
        self.times = []
        self.accept = []
        self.fates = []
        self.channels = [Channel(index) for index in range(4)]
        self.blocks = {index: [] for index in range(4)}
        self.end = (0, 0)
        self.waited = {}
        self.slack = float('inf')

    def slack_text(self):
        return '-' if self.slack == float('inf') else '%.0f' % self.slack

    def fail(self, message):
        if message not in self.errors:
            self.errors.append(message)


class Run:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.stream = Stream()
        self.script = []
        self.checks = {}
        self.bus_slack = 0.05
        self.notes = []

    def command(self, *words):
        self.script.append(tuple(words))

    def check(self, channel, epoch, rows):
        self.checks.setdefault(channel, []).append((epoch, list(rows)))


def script_events(run, times):
    # Collect register writes and resets with their times
    writes = []
    release = times[0][0] if times else (0.0, 0.0)
    resets = [('both', (release[0] - 30.0, release[1] - 30.0), release, -1)]
    stream_start = (0.0, 0.0)
    for position, (command, (start, end)) in enumerate(zip(run.script, times)):
        if command[0] == 'write':
            writes.append((command[1], command[2], (start[0], end[1]), position))
        elif command[0] == 'reset':
            resets.append((command[1], start, end, position))
        elif command[0] == 'enable_reset':
            # A CTRL write that sets ENABLE, cut short by a core reset
            written = (start[0] + REGISTER_ACCESS[0], start[1] + REGISTER_ACCESS[1])
            writes.append((register_address('CTRL', int(command[1])), 1, (start[0], written[1]), position))
            asserted = (written[0], written[1] + int(command[2]) + ENABLE_CUT)
            resets.append(('core', asserted, end, position))
        elif command[0] == 'shift':
            # A scan shift ends with both resets at their minimum length
            shifted = (start[0] + int(command[1]) + SHIFT_SETTLE, start[1] + int(command[1]) + SHIFT_SETTLE + 2)
            resets.append(('both', shifted, end, position))
        elif command[0] in ('capture', 'reset_stopped'):
            # Entering and leaving capture and a stopped-clock reset all reset both domains
            resets.append(('both', start, end, position))
        elif command[0] == 'stream':
            stream_start = start
    return writes, resets, stream_start


def stream_resets(run, resets):
    # Resets issued after the last wait_stream cannot meet a beat
    words = [command[0] for command in run.script]
    done = max([position for position, word in enumerate(words) if word == 'wait_stream'], default=-2)
    return [item[:3] for item in resets if item[3] < done or done < 0 or item[3] < 0]


def accept_times(run, stream_start, resets):
    # Bound the cycle in which each beat is accepted
    beats = run.stream.beats
    low = []
    high = []
    blocks_low = []
    blocks_high = []
    for which, asserted, released in resets:
        clear = READY_CLEAR if which in ('core', 'both') else 0
        if clear:
            blocks_low.append((asserted[1], released[0] + 1))
        blocks_high.append((asserted[0], released[1] + clear + 2))
    previous_low = -1e9
    previous_high = -1e9
    starts = {record['first'] for record in run.stream.datagrams}
    for index, beat in enumerate(beats):
        time_low = max(stream_start[0] + beat[0], previous_low + 1)
        step = 1 + run.bus_slack + (1 if index in starts else 0)
        time_high = max(stream_start[1] + beat[0], previous_high + step)
        for begin, finish in blocks_low:
            if begin <= time_low < finish:
                time_low = finish
        for begin, finish in blocks_high:
            if begin <= time_high < finish:
                time_high = finish
        low.append(time_low)
        high.append(time_high)
        previous_low = time_low
        previous_high = time_high
    return list(zip(low, high))


def core_reset_fates(run, accept, resets, prediction, final):
    # Mark each beat as kept, cut by a core reset, discarded after it, or unsure
    fates = ['kept'] * len(run.stream.beats)
    for which, asserted, released in resets:
        if which not in ('core', 'both'):
            continue
        for record in run.stream.datagrams:
            first = record['first']
            last = first + record['count'] - 1
            if accept[last][1] < asserted[0] - 2:
                continue

            # Discard the whole datagram when the reset fell before it
            if accept[first][0] > asserted[1] + 2:
                for index in range(first, last + 1):
                    fates[index] = 'discarded'
                break

            # Otherwise the reset must fall inside it, and its tail is discarded
            if final and (accept[first][1] >= asserted[0] - 2 or accept[last][0] <= asserted[1] + 2):
                prediction.fail('core reset at %.0f-%.0f meets a datagram boundary' % asserted)
            for index in range(first, last + 1):
                if accept[index][1] < asserted[0] - 2:
                    fates[index] = 'cut'
                elif accept[index][0] > asserted[1] + 2:
                    fates[index] = 'discarded'
                else:
                    fates[index] = 'unsure'
            break
    return fates


def channel_actions(run, writes, resets, accept, fates, channel):
    actions = []
    for address, value, interval, position in writes:
        name, target = decode_address(address)
        if name == 'CLEAR' and value >> channel & 1:
            actions.append((interval, 0, 'clear', position))
        elif target == channel and name in ('CTRL', 'LEAD', 'UNLOCK_LIMIT'):
            actions.append((interval, 0, 'config', (name, value, position)))
    for which, asserted, released, position in resets:
        actions.append((asserted, 0, 'reset', (which, released, position)))
    for number, record in enumerate(run.stream.datagrams):
        if record['dest'] != channel:
            continue
        first = record['first']
        indices = range(first, first + record['count'])
        if all(fates[index] == 'discarded' for index in indices):
            continue
        actions.append((accept[first], 1, 'datagram', number))
    actions.sort(key=lambda item: (item[0][0], item[1]))
    return actions


def simulate(run, times, horizon, final):
    prediction = Prediction()
    writes, resets, stream_start = script_events(run, times)
    bus_resets = stream_resets(run, resets)
    accept = accept_times(run, stream_start, bus_resets)
    prediction.accept = accept
    fates = core_reset_fates(run, accept, bus_resets, prediction, final)
    prediction.fates = fates
    for channel in range(4):
        simulate_channel(run, prediction, writes, resets, accept, fates, channel, horizon, final)
    return prediction


def script_unlocks(actions):
    # Return the intervals of resets and CTRL writes that unlock the channel
    intervals = []
    control = 0
    for interval, _, kind, detail in actions:
        if kind == 'reset':
            intervals.append(interval)
            if detail[0] in ('core', 'both'):
                control = 0
        elif kind == 'config' and detail[0] == 'CTRL':
            value = detail[1] & 3
            if not value & 1 or (value ^ control) & 2:
                intervals.append(interval)
            control = value
    return intervals


def simulate_channel(run, prediction, writes, resets, accept, fates, index, horizon, final):
    state = prediction.channels[index]
    counters = state.counters
    sequence = SequenceState()
    config = {'CTRL': 0, 'LEAD': LEAD_RESET, 'UNLOCK_LIMIT': UNLOCK_LIMIT_RESET}
    config_time = {'CTRL': (-1e12, -1e12), 'LEAD': (-1e12, -1e12)}
    ready = (-1e12, -1e12)
    epoch = None
    underrun = None
    outside = 0
    serial = 0
    actions = channel_actions(run, writes, resets, accept, fates, index)
    unlocks = script_unlocks(actions)

    def report(message):
        if final:
            prediction.fail('channel %d: %s' % (index, message))

    def unlock(interval, order=None):
        nonlocal epoch, ready
        if epoch is not None:
            epoch.end = interval
            state.locked.set(interval[0], interval[1], 0, order=order)
            epoch = None
        ready = (max(ready[0], interval[0]), max(ready[1], interval[1] + FLUSH_TIME))

    def settle_underrun():
        # End a lock whose reader never got its field signal at the first active sample
        nonlocal underrun
        unlock(underrun)
        state.underrun.set(underrun[0], underrun[1], 1)
        underrun = None

    for interval, _, kind, detail in actions:
        if underrun is not None:
            if interval[0] > underrun[1] + MARGIN:
                settle_underrun()
            elif interval[1] + MARGIN >= underrun[0]:
                report('%s at %.0f meets the underrun at %.0f-%.0f' % (kind, interval[0], underrun[0], underrun[1]))

        if kind == 'reset':
            which, released, position = detail
            unlock(interval, position)
            clear = READY_CLEAR if which in ('core', 'both') else 0
            ready = (max(ready[0], released[0]), max(ready[1], released[1] + clear + FLUSH_TIME))
            if which in ('core', 'both'):
                for name in COUNTERS:
                    counters[name].set(interval[0], interval[1], 0, order=position)
                state.underrun.set(interval[0], interval[1], 0, order=position)
                sequence.clear()
                config = {'CTRL': 0, 'LEAD': LEAD_RESET, 'UNLOCK_LIMIT': UNLOCK_LIMIT_RESET}
                config_time = {'CTRL': interval, 'LEAD': interval}
            continue

        if kind == 'clear':
            for name in COUNTERS:
                counters[name].set(interval[0], interval[1], 0, order=detail)
            state.underrun.set(interval[0], interval[1], 0, order=detail)
            sequence.clear()
            continue

        if kind == 'config':
            name, value, position = detail
            if name == 'CTRL':
                old = config['CTRL']
                value &= 3
                if (old ^ value) & 2 or not value & 1:
                    unlock(interval, position)
                if value & 1 and not old & 1:
                    ready = (max(ready[0], interval[0]), max(ready[1], interval[1] + FLUSH_TIME))
                config['CTRL'] = value
                config_time['CTRL'] = interval
            elif name == 'LEAD':
                config['LEAD'] = value & 0xFFFF
                config_time['LEAD'] = interval
            else:
                config['UNLOCK_LIMIT'] = value & 0xFF
            continue

        # Parse the datagram as the block sees it
        record = run.stream.datagrams[detail]
        first = record['first']
        indices = list(range(first, first + record['count']))
        beats = [(run.stream.beats[item][3], run.stream.beats[item][4], run.stream.beats[item][2]) for item in indices]
        whole = all(fates[item] == 'kept' for item in indices)
        parsed = parse_datagram(beats)
        when = (accept[first][0], accept[indices[-1]][1] + COUNTER_LATENCY)
        video = FORMATS[(config['CTRL'] >> 1) & 1]
        following = [item for item in unlocks if item[1] >= accept[first][0]]
        cutoff = following[0] if following else (1e12, 1e12)

        # Count the datagram
        if whole:
            if parsed.malformed:
                counters['MALFORMED'].add(when[0], when[1])
            if parsed.sequence is not None:
                counters['RX_COUNT'].add(when[0], when[1], 1, maybe=bool(parsed.malformed))
                lost, reorder = sequence.lost, sequence.reorder
                sequence.receive(parsed.sequence)
                counters['LOST'].add(when[0], when[1], sequence.lost - lost)
                counters['REORDER'].add(when[0], when[1], sequence.reorder - reorder)
                counters['EXPECTED'].set(when[0], when[1], sequence.expected)
            elif parsed.malformed:
                counters['RX_COUNT'].add(when[0], when[1], 1, maybe=True)

        # Walk the segments and their entries
        entries = datagram_entries(parsed, video)
        for segment_index, (field, row, offset, length, start) in enumerate(parsed.segments):
            if start >= parsed.passed:
                break
            beat = indices[start // 8]
            if fates[beat] in ('discarded', 'unsure'):
                continue
            segment_time = accept[beat]
            number = video.join(field, row)
            origin = offset * 5 // 2
            serial += 1
            own = [entry for entry in entries if entry[1] == segment_index]

            # Lock on the first segment of row 0 of field 0
            if epoch is None:
                if number != 0 or not config['CTRL'] & 1:
                    continue
                enable_time = config_time['CTRL']
                opening = max(ready[1], enable_time[1])
                if opening + MARGIN < segment_time[0] and segment_time[1] + MARGIN < cutoff[0]:
                    if config_time['LEAD'][1] + MARGIN > segment_time[0]:
                        report('LEAD write too close to the lock')
                    lock = (segment_time[0] + LOCK_LATENCY[0], segment_time[1] + LOCK_LATENCY[1])
                    epoch = Epoch(index, video, lock, config['LEAD'])
                    epoch.index = len(state.epochs)
                    state.epochs.append(epoch)
                    state.locked.set(lock[0], lock[1], 1)
                    outside = 0
                    if config['LEAD'] < FIELD_SIGNAL_SAMPLES:
                        epoch.underrun = True
                        underrun = (epoch.out_start(0, lock[0]), epoch.out_start(0, lock[1]) + UNDERRUN_LATENCY)
                    elif config['LEAD'] < LEAD_SUPPORTED:
                        report('LEAD %d is below the supported range' % config['LEAD'])

                    # A LEAD beyond the vertical blanking starts the timing in active lines of the frame before
                    if config['LEAD'] > video.blanking_lead + LEAD_TOLERANCE:
                        epoch.underrun = True
                        underrun = (lock[0], lock[1] + 2 * video.line_cycles + UNDERRUN_LATENCY)
                    elif config['LEAD'] > video.blanking_lead - LEAD_TOLERANCE:
                        report('LEAD %d is on the edge of the vertical blanking' % config['LEAD'])
                else:
                    if segment_time[1] + MARGIN >= max(ready[0], enable_time[0]):
                        report('row 0 at %.0f meets the lock readiness (%.0f-%.0f)' % (segment_time[0], ready[0], ready[1]))
                    continue

            # Keep traffic of a lock that underruns to the rows written at the lock
            if epoch.underrun:
                if number not in (0, 1):
                    report('row %s reaches a lock that underruns' % number)
                continue

            # Count segments outside the window
            early, late = epoch.positions(segment_time[0], segment_time[1])
            inside = {False} if number is None else epoch.window(number, early, late)
            if len(inside) > 1:
                report('segment of row %s at %.0f on the window edge' % (number, segment_time[0]))
            if True in inside:
                outside = 0
            else:
                outside += 1
                if config['UNLOCK_LIMIT'] and outside >= config['UNLOCK_LIMIT']:
                    counters['WINDOW_DROPS'].add(segment_time[0], segment_time[1] + COUNTER_LATENCY, len(own), maybe=True)
                    unlock(segment_time)
                    continue

            # Write or drop each entry
            epoch.segments[serial] = (number, origin, origin + length)
            for word_index, _, first_byte, last_byte in own:
                beat_index = indices[word_index]
                if fates[beat_index] == 'discarded':
                    continue
                arrival = (accept[beat_index][0] + ENTRY_LATENCY[0], accept[beat_index][1] + ENTRY_LATENCY[1])
                if fates[beat_index] == 'unsure' or arrival[1] + MARGIN >= cutoff[0]:
                    if arrival[0] - MARGIN <= cutoff[1]:
                        epoch.uncertain_rows.add(number)
                        counters['WINDOW_DROPS'].add(arrival[0], arrival[1], 1, maybe=True)
                    continue
                if number is None:
                    counters['WINDOW_DROPS'].add(arrival[0], arrival[1])
                    continue
                first_word = first_byte // 8
                last_word = last_byte // 8
                early, late = epoch.positions(arrival[0], arrival[1])
                outcome = epoch.window(number, early, late, last_word)
                if len(outcome) > 1:
                    report('entry of row %d word %d at %.0f on the window edge' % (number, last_word, arrival[0]))
                    epoch.uncertain_rows.add(number)
                    continue
                if not outcome.pop():
                    counters['WINDOW_DROPS'].add(arrival[0], arrival[1])
                    continue
                for word in range(first_word, last_word + 1):
                    passed = epoch.pass_time(number, word)
                    prediction.slack = min(prediction.slack, passed[0] - arrival[1])
                    if arrival[1] + MARGIN >= passed[0]:
                        report('entry of row %d word %d at %.0f is not ahead of the reader (%.0f)'
                               % (number, word, arrival[1], passed[0]))
                        epoch.uncertain_rows.add(number)
                store = epoch.rows.setdefault(number, {})
                for line_byte in range(first_byte, last_byte + 1):
                    word, lane = divmod(line_byte, 8)
                    slot = store.setdefault(word, [bytearray(8), {}])
                    slot[0][lane] = parsed.data[start + line_byte - origin]
                    slot[1][serial] = slot[1].get(serial, 0) | (1 << lane)

    if underrun is not None and underrun[1] + MARGIN < horizon:
        settle_underrun()

    # Play every epoch up to its end or the horizon
    for epoch in state.epochs:
        play_epoch(prediction, state, epoch, horizon)


def covered(epoch, slot):
    # Accept a word written whole by one segment or by two adjacent segments of its row
    masks = slot[1]
    for serial, mask in masks.items():
        if mask == 0xFF:
            return True
        following = masks.get(serial + 1)
        if following is not None and mask | following == 0xFF:
            this = epoch.segments.get(serial)
            after = epoch.segments.get(serial + 1)
            if this and after and this[0] == after[0] and this[2] == after[1]:
                return True
    return False


def play_epoch(prediction, state, epoch, horizon):
    # Read every row of the lock in order, concealing words that were not received
    video = epoch.video
    end = epoch.end if epoch.end is not None else (horizon, horizon)
    if epoch.underrun:
        state.lines.append((epoch.complete(0), 'cut', epoch, 0))
        return
    previous = None
    number = 0
    while True:
        start = epoch.out_start(number, epoch.lock[0]) - FIELD_SIGNAL_SAMPLES * VIDEO_CYCLE
        if start > end[1] or number >= video.rows:
            break
        store = epoch.rows.get(number, {})
        words = []
        for word in range(video.line_words):
            slot = store.get(word)
            if slot is not None and covered(epoch, slot):
                words.append(bytes(slot[0]))
                continue
            words.append(previous[word] if previous is not None else black_word(word))
            passed = epoch.pass_time(number, word)
            if passed[1] < end[0]:
                state.counters['CONCEALED'].add(passed[0], passed[1] + COUNTER_LATENCY)
            elif passed[0] <= end[1]:
                state.counters['CONCEALED'].add(passed[0], passed[1] + COUNTER_LATENCY, 1, maybe=True)
        epoch.played[number] = b''.join(words)
        previous = words

        # Record how the line is shown
        complete = epoch.complete(number)
        first_sample = epoch.out_start(number, epoch.lock[0])
        if complete[1] < end[0]:
            state.lines.append((complete, 'shown', epoch, number))
        elif first_sample > end[1] + 1:
            break
        elif complete[0] > end[1]:
            state.lines.append((complete, 'cut', epoch, number))
        else:
            state.lines.append((complete, 'maybe', epoch, number))
        number += 1


def command_length(command, cursor, prediction):
    # Return the end interval of a command that starts at cursor
    word = command[0]
    if word in ('write', 'read', 'check_stop'):
        return (cursor[0] + REGISTER_ACCESS[0], cursor[1] + REGISTER_ACCESS[1])
    if word == 'wait':
        return (cursor[0] + int(command[1]), cursor[1] + int(command[1]) + 1)
    if word == 'reset':
        length = int(command[2]) * VIDEO_CYCLE
        return (cursor[0] + length + RESET_RELEASE[0], cursor[1] + length + RESET_RELEASE[1] + 2)
    if word == 'enable_reset':
        length = REGISTER_ACCESS[0] + RESET_MIN_VIDEO * VIDEO_CYCLE
        spread = REGISTER_ACCESS[1] - REGISTER_ACCESS[0] + int(command[2]) + ENABLE_CUT
        return (cursor[0] + length + RESET_RELEASE[0], cursor[1] + length + spread + RESET_RELEASE[1] + 2)
    if word == 'shift':
        length = int(command[1]) + SHIFT_SETTLE + RESET_MIN_VIDEO * VIDEO_CYCLE
        return (cursor[0] + length + RESET_RELEASE[0], cursor[1] + length + RESET_RELEASE[1] + 4)
    if word == 'capture':
        length = SHIFT_SETTLE if int(command[1]) else 1 + RESET_MIN_VIDEO * VIDEO_CYCLE
        return (cursor[0] + length + RESET_RELEASE[0], cursor[1] + length + RESET_RELEASE[1] + 4)
    if word == 'reset_stopped':
        # No clk_core edge passes while the clocks are stopped
        return (cursor[0] + 1, cursor[1] + 3)
    if word in ('offer', 'expect_stop'):
        return cursor
    if word == 'wait_stream':
        last = prediction.accept[-1] if prediction.accept else (0.0, 0.0)
        return (max(cursor[0], last[0]), max(cursor[1], last[1]) + 1)
    if word == 'wait_rows':
        channel, count = int(command[1]), int(command[2])
        lines = sorted(prediction.channels[channel].lines, key=lambda item: item[0][0])
        after = [line for line in lines if line[1] != 'cut' and line[0][1] >= cursor[0]]
        if len(after) < count:
            return (cursor[0] + 1e5, cursor[1] + 1e5)
        target = after[count - 1][0]
        return (max(cursor[0], target[0]), max(cursor[1], target[1]) + 2)
    return cursor


def schedule_script(run, prediction):
    # Return (start, end) of every command, in cycles from the stream command
    words = [command[0] for command in run.script]
    anchor = words.index('stream') if 'stream' in words else 0
    times = [None] * len(run.script)

    # Walk back from the stream command over register accesses and waits
    cursor = (0.0, 0.0)
    for position in range(anchor - 1, -1, -1):
        length = command_length(run.script[position], (0.0, 0.0), prediction)
        start = (cursor[0] - length[1], cursor[1] - length[0])
        times[position] = (start, cursor)
        cursor = start

    # Walk forward from it
    cursor = (0.0, 0.0)
    for position in range(anchor, len(run.script)):
        end = command_length(run.script[position], cursor, prediction)
        times[position] = (cursor, end)
        cursor = end
    return times


class CaptureChannel:
    def __init__(self):
        self.control = 0
        self.enabled_at = None
        self.locked_at = None


def capture_reads(run, times):
    # Resolve the reads of LOCKED and STATUS in capture, where every video domain
    # runs on clk_core and the offered datagrams are not part of the stream
    values = {}
    channels = [CaptureChannel() for _ in range(4)]
    inside = False
    queued = []
    beats = []
    offered_at = None
    reset_end = None
    discard = True

    def reset(end):
        nonlocal channels, discard, reset_end
        channels = [CaptureChannel() for _ in range(4)]
        discard = True
        reset_end = end

    def accept(datagram, accepted):
        # Take one datagram as the block sees it after its reset
        nonlocal discard
        data, offered, dest = datagram
        if discard:
            discard = False
            return
        if offered[0] < reset_end[0] + READY_CLEAR + MARGIN:
            raise ModelError('%s: capture datagram offered before the coverage clear ends' % run.name)
        state = channels[dest]
        parsed = parse_datagram(data)
        video = FORMATS[(state.control >> 1) & 1]
        for field, row, _, _, _ in parsed.segments:
            number = video.join(field, row)
            if state.locked_at is None and state.control & 1 and number == 0:
                if offered[0] < state.enabled_at[0] + FLUSH_TIME:
                    raise ModelError('%s: capture lock too close to the ENABLE write' % run.name)
                state.locked_at = accepted
            elif state.locked_at is not None and number not in (0, 1):
                raise ModelError('%s: capture predicts rows 0 and 1 only' % run.name)

    for position, (command, (start, end)) in enumerate(zip(run.script, times)):
        word = command[0]
        if word == 'capture':
            inside = bool(int(command[1]))
            reset(end)
            if queued or beats:
                raise ModelError('%s: capture starts or ends with datagrams still offered' % run.name)
            continue
        if not inside:
            continue
        if word == 'reset_stopped':
            # The reset must cut the one datagram in flight, whose tail is then discarded
            if beats or len(queued) != 1 or len(queued[0][0]) < start[1] - queued[0][1][1] + MARGIN:
                raise ModelError('%s: a stopped-clock reset must fall inside one long datagram' % run.name)
            queued = []
            reset(end)
        elif word == 'offer':
            if not beats:
                offered_at = start
            beats.append((command[3], command[4], command[2]))
            if command[2]:
                queued.append((beats, offered_at, command[1]))
                beats = []
        elif word == 'wait_stream':
            for datagram in queued:
                accept(datagram, end)
            queued = []
        elif word == 'write':
            name, channel = decode_address(command[1])
            if name == 'CTRL':
                channels[channel].control = command[2] & 3
                channels[channel].enabled_at = end
        elif word == 'read':
            name, channel = decode_address(command[1])
            if name not in ('LOCKED', 'STATUS'):
                continue
            value = 0
            for index in ([channel] if name == 'STATUS' else range(4)):
                state = channels[index]
                if state.locked_at is None:
                    continue
                if start[0] < state.locked_at[0] + LOCK_LATENCY[1] + MARGIN:
                    raise ModelError('%s: capture read of %s too close to the lock' % (run.name, name))
                if start[1] > state.locked_at[1] + LEAD_SUPPORTED - MARGIN:
                    raise ModelError('%s: capture read of %s may meet an underrun' % (run.name, name))
                value |= 1 if name == 'STATUS' else 1 << index
            values[position] = value
    return values


def check_script(run, prediction, times):
    # Verify waits and resolve every read
    resolved = []
    prediction.commands = run.script
    captured = capture_reads(run, times)
    inside = False
    armed = {}
    for position, (command, (start, end)) in enumerate(zip(run.script, times)):
        word = command[0]
        if word == 'capture':
            inside = bool(int(command[1]))
        if inside and word == 'read':
            name, _ = decode_address(command[1])
            if position in captured:
                value = captured[position]
            elif name in ('ID', 'SCRATCH', 'CTRL', 'LEAD', 'UNLOCK_LIMIT') or command[1] & 0xFFC == 0x008:
                value, _ = register_value(prediction, command[1], (start[0], end[1]), command[2], position)
            else:
                raise ModelError('%s: the model does not predict %s in capture' % (run.name, name))
            resolved.append(('read', command[1], value & command[2], command[2]))
            continue
        if word == 'wait_rows':
            channel, count = int(command[1]), int(command[2])
            lines = sorted(prediction.channels[channel].lines, key=lambda item: item[0][0])
            for complete, status, epoch, number in lines:
                if complete[0] - MARGIN <= start[1] and complete[1] + MARGIN >= start[0]:
                    prediction.fail('wait_rows %d at %.0f-%.0f meets a line end' % (channel, start[0], start[1]))
            after = [line for line in lines if line[1] != 'cut' and line[0][0] > start[1]]
            if len(after) < count:
                prediction.fail('wait_rows %d %d: too few lines' % (channel, count))
            elif any(line[1] == 'maybe' for line in after[:count]):
                prediction.fail('wait_rows %d %d counts a line that may be cut short' % (channel, count))
            else:
                target = after[count - 1][0][0]
                prediction.waited[channel] = max(prediction.waited.get(channel, target), target)
            resolved.append(command)
        elif word == 'read':
            address, mask = command[1], command[2]
            value, certain = register_value(prediction, address, (start[0], end[1]), mask, position)
            if not certain:
                prediction.fail('read %03x at %.0f-%.0f is not certain' % (address, start[0], end[1]))
            resolved.append(('read', address, value & mask, mask))
        elif word == 'expect_stop':
            channel = int(command[1])
            armed[channel] = armed_lock(prediction, channel, (start[0], end[1]))
            resolved.append(command)
        elif word == 'check_stop':
            channel = int(command[1])
            check_stop_time(prediction, channel, armed.pop(channel, None), (start[0], end[1]), position)
            resolved.append(command)
        else:
            resolved.append(command)
    return resolved


def armed_lock(prediction, channel, interval):
    # Return the lock that expect_stop falls inside, which an unlock must end
    for epoch in prediction.channels[channel].epochs:
        if epoch.lock[1] + MARGIN < interval[0] and epoch.end is not None and interval[1] + MARGIN < epoch.end[0]:
            return epoch
    prediction.fail('expect_stop %d at %.0f-%.0f is not inside a lock that ends' % (channel, interval[0], interval[1]))
    return None


def check_stop_time(prediction, channel, epoch, interval, position):
    # Place check_stop after the line of the stop has ended, where UNDERRUN is surely 0
    if epoch is None:
        prediction.fail('check_stop %d at %.0f has no lock armed by expect_stop' % (channel, interval[0]))
        return
    ended = epoch.end[1] + FLUSH_TIME + epoch.video.line_cycles
    if ended + MARGIN >= interval[0]:
        prediction.fail('check_stop %d at %.0f may come before the line of the stop ends (%.0f)' % (channel, interval[0], ended))
    underrun, certain = prediction.channels[channel].underrun.value(interval[0] - 4, interval[1], 1, position)
    if underrun or not certain:
        prediction.fail('check_stop %d at %.0f-%.0f may read UNDERRUN' % (channel, interval[0], interval[1]))


def register_value(prediction, address, interval, mask, position):
    name, channel = decode_address(address)
    low, high = interval
    if name is None or name == 'CLEAR':
        return 0, True
    if name == 'ID':
        return ID_VALUE, True
    if name == 'SCRATCH':
        return config_value(prediction, None, 'SCRATCH', position)
    if name == 'LOCKED':
        value = 0
        certain = True
        for index in range(4):
            if not mask >> index & 1:
                continue
            bit, sure = prediction.channels[index].locked.value(low, high, position=position)
            value |= bit << index
            certain = certain and sure
        return value, certain
    if name in ('CTRL', 'LEAD', 'UNLOCK_LIMIT'):
        return config_value(prediction, channel, name, position)
    if name == 'STATUS':
        locked, locked_sure = prediction.channels[channel].locked.value(low, high, position=position)
        if not mask & 2:
            return locked, locked_sure
        underrun, underrun_sure = prediction.channels[channel].underrun.value(low - 4, high, 1, position)
        return locked | underrun << 1, locked_sure and underrun_sure
    maximum = COUNTER_MAXIMUM.get(name, 0xFFFFFFFF)
    return prediction.channels[channel].counters[name].value(low - 4, high, maximum, position)


CONFIG_RESET = {'SCRATCH': 0, 'CTRL': 0, 'LEAD': LEAD_RESET, 'UNLOCK_LIMIT': UNLOCK_LIMIT_RESET}
CONFIG_MASK = {'SCRATCH': 0xFFFFFFFF, 'CTRL': 0x3, 'LEAD': 0xFFFF, 'UNLOCK_LIMIT': 0xFF}


def config_value(prediction, channel, name, position):
    # Take the last write or core reset before the read, in script order
    value = CONFIG_RESET[name]
    address = register_address(name, channel)
    for index, command in enumerate(prediction.commands[:position]):
        if command[0] == 'write' and command[1] & 0xFFC == address:
            value = command[2] & CONFIG_MASK[name]
        elif (command[0] == 'reset' and command[1] in ('core', 'both')) or command[0] in ('enable_reset', 'shift', 'capture', 'reset_stopped'):
            value = CONFIG_RESET[name]
    return value, True


def predict(run):
    # Iterate script timing and channel behaviour until the timing settles
    times = [((0.0, 0.0), (0.0, 0.0)) for _ in run.script]
    horizon = 60000.0
    prediction = None
    for _ in range(12):
        prediction = simulate(run, times, horizon, final=False)
        new_times = schedule_script(run, prediction)
        horizon = max(horizon, new_times[-1][1][1] + 20000.0) if new_times else horizon
        if new_times == times:
            break
        times = new_times
    else:
        raise ModelError('%s: script timing does not settle' % run.name)
    end = times[-1][1] if times else (0.0, 0.0)
    prediction = simulate(run, times, end[1] + 20000.0, final=True)
    writes, resets, _ = script_events(run, times)
    prediction.writes = writes
    prediction.resets = resets
    prediction.times = times
    prediction.end = end
    prediction.script = check_script(run, prediction, times)
    collect_blocks(run, prediction)
    if prediction.errors:
        raise ModelError('%s:\n  %s' % (run.name, '\n  '.join(prediction.errors)))
    return prediction


def collect_blocks(run, prediction):
    end = prediction.end
    for channel, requests in sorted(run.checks.items()):
        state = prediction.channels[channel]
        wanted = {}
        for epoch_index, rows in requests:
            for number in rows:
                wanted[(epoch_index, number)] = True
        showings = {}
        doubtful = set()
        for complete, status, epoch, number in sorted(state.lines, key=lambda item: item[0][0]):
            key = epoch.video.split(number)
            if status == 'cut':
                doubtful.add(key)
                continue
            waited = complete[0] <= prediction.waited.get(channel, -1e12)
            if complete[1] + MARGIN > end[0] and not waited:
                if (epoch.index, number) in wanted:
                    prediction.fail('channel %d epoch %d row %d ends after the run' % (channel, epoch.index, number))
                continue
            if status == 'maybe':
                doubtful.add(key)
                continue
            showings[key] = showings.get(key, 0) + 1
            if (epoch.index, number) not in wanted:
                continue
            del wanted[(epoch.index, number)]
            if key in doubtful:
                prediction.fail('channel %d row %s has an uncertain earlier showing' % (channel, key))
            if number in epoch.uncertain_rows:
                prediction.fail('channel %d epoch %d row %d has uncertain data' % (channel, epoch.index, number))
            samples = samples_from_line(epoch.played[number])
            prediction.blocks[channel].append((key[0], key[1], showings[key], samples, complete))
        for epoch_index, number in wanted:
            prediction.fail('channel %d epoch %d row %d is never shown' % (channel, epoch_index, number))


# Self-test

def self_test():
    results = {'passed': 0, 'failed': 0}

    def check(name, condition):
        if condition:
            results['passed'] += 1
            print('pass  %s' % name)
        else:
            results['failed'] += 1
            print('FAIL  %s' % name)

    # Pixel groups and black
    check('pixel group round trip', unpack_group(pack_group(0x123, 0x3FB, 0x004, 0x2AA)) == (0x123, 0x3FB, 0x004, 0x2AA))
    check('black group bytes', BLACK_GROUP == bytes([0x80, 0x04, 0x08, 0x00, 0x40]))
    check('black word 1 continues the pattern', black_word(1) == bytes([0x00, 0x40, 0x80, 0x04, 0x08, 0x00, 0x40, 0x80]))
    check('black samples', set(samples_from_line(b''.join(black_word(word) for word in range(5)))) == {(BLANK_Y << 10) | BLANK_C})

    # Timing references
    expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
    check('XYZ words with protection bits', all(xyz(*key) == value for key, value in expected.items()))
    check('1080i line 21 is active field 0', FORMAT_1080I.line_flags(21) == (0, 0))
    check('1080i line 563 is blanking field 0', FORMAT_1080I.line_flags(563) == (0, 1))
    check('1080i line 584 is active field 1', FORMAT_1080I.line_flags(584) == (1, 0))
    check('1080i line 1124 is blanking field 1', FORMAT_1080I.line_flags(1124) == (1, 1))
    check('720p line 745 active, 746 blanking', FORMAT_720P.line_flags(745) == (0, 0) and FORMAT_720P.line_flags(746) == (0, 1))
    active_lines = sum(1 for line in range(1, 1126) if FORMAT_1080I.line_flags(line)[1] == 0)
    check('1080i has 1080 active lines', active_lines == 1080)
    check('SAV sits before sample 280', raster_sample(FORMAT_1080I, 21, 279) == (0x200 << 10) | 0x200)
    check('EAV of a blanking line in 720p', raster_sample(FORMAT_720P, 1, 3) == (0x2D8 << 10) | 0x2D8)
    check('1080i row 540 is field 1 row 0 on line 584', FORMAT_1080I.split(540) == (1, 0) and FORMAT_1080I.raster_line(540) == 584)

    # Datagram round trip
    line = row_payload(2, 1, 0, 7)
    segments = [Segment(0, 7, 1916, line[4790:4800]), Segment(0, 8, 0, row_payload(2, 1, 0, 8)[:1000]),
                Segment(0, 8, 400, row_payload(2, 1, 0, 8)[1000:1015])]
    data = build_datagram(0x1234FFFF, segments, timestamp=77, ssrc=5)
    beats = datagram_beats(data)
    parsed = parse_datagram(beats)
    check('three-segment datagram parses', parsed.malformed is None and parsed.sequence == 0x1234FFFF)
    check('segment fields survive', [segment[:4] for segment in parsed.segments] == [(0, 7, 1916, 10), (0, 8, 0, 1000), (0, 8, 400, 15)])
    check('payload starts at byte 32', parsed.segments[0][4] == 32 and parsed.data[32:42] == line[4790:4800])
    check('last beat keep is contiguous', keep_contiguous(beats[-1][0]) and all(beat[0] == 0xFF for beat in beats[:-1]))
    check('byte 0 in bits 7:0 and byte 2 in bits 23:16', beats[0][1] & 0xFF == 0x80 and (beats[0][1] >> 16) & 0xFF == 0xFF)
    one = parse_datagram(datagram_beats(build_datagram(9, [Segment(0, 3, 0, line[:1200])])))
    check('one-segment datagram, payload at byte 20', one.segments == [(0, 3, 0, 1200, 20)] and one.passed == 1220)
    entries = datagram_entries(one, FORMAT_1080I)
    check('1,200 bytes from byte 20 make 151 entries', len(entries) == 151)
    two = parse_datagram(datagram_beats(data))
    two_entries = datagram_entries(two, FORMAT_1080I)
    words_with_two = len({entry[0] for entry in two_entries if sum(1 for other in two_entries if other[0] == entry[0]) == 2})
    check('a word holding a segment boundary makes two entries', words_with_two == 2)

    # Malformed datagrams
    base = Segment(0, 4, 100, line[:400])
    for kind in MALFORMED_KINDS:
        data, keep_fault = malformed_datagram(kind, 10, base)
        parsed = parse_datagram(datagram_beats(data, keep_fault))
        check('malformed %s' % kind, parsed.malformed is not None)
    data, _ = malformed_datagram('version', 10, base)
    check('version fault is not sequence-tracked', parse_datagram(datagram_beats(data)).sequence is None)
    data, _ = malformed_datagram('odd_offset', 10, base)
    check('header fault passes no payload', parse_datagram(datagram_beats(data)).passed == 0)
    data, _ = malformed_datagram('short_payload', 10, base)
    check('short payload passes what arrived', parse_datagram(datagram_beats(data)).passed == 220)

    # Sequence counter
    state = SequenceState()
    for number in (0xFFFFFFFE, 0xFFFFFFFF, 0x00000000):
        state.receive(number)
    check('in order across 2^32', (state.expected, state.lost, state.reorder) == (1, 0, 0))
    state.receive(4)
    check('gap of three counts three lost', (state.expected, state.lost) == (5, 3))
    state.receive(2)
    check('late datagram counts one reorder, keeps expected', (state.expected, state.reorder) == (5, 1))
    state.receive(4)
    check('duplicate counts one reorder', (state.expected, state.reorder, state.lost) == (5, 2, 3))
    state.receive(5 - (1 << 16))
    check('difference of -2^16 is late', (state.expected, state.reorder) == (5, 3))
    state.receive(5 + 0xFFFF)
    check('difference of 2^16 - 1 counts lost', (state.expected, state.lost) == (5 + 0x10000, 3 + 0xFFFF))
    state.receive(0x10005 + 0x10000)
    check('jump of 2^16 counts nowhere', (state.expected, state.lost, state.reorder) == (0x10005, 3 + 0xFFFF, 3))
    state.receive(0x10005 + 0x10001)
    check('datagram after a jump restarts', (state.expected, state.lost, state.reorder) == (0x20007, 3 + 0xFFFF, 3))
    state.receive(0x80000000)
    state.receive(0x20007)
    state.receive(0x80000001)
    check('restart needs the next datagram', (state.expected, state.reorder) == (0x20008, 3))
    state.clear()
    for number in range(1000000, 1000020):
        state.receive(number)
    for number in list(range(5, 25)) + list(range(35, 55)):
        state.receive(number)
    check('sender restart counts the loss after it', (state.expected, state.lost, state.reorder) == (55, 10, 0))
    state.clear()
    state.receive(1000)
    check('first after a clear only sets expected', (state.expected, state.lost, state.reorder) == (1001, 0, 0))

    # Concealment and a small run
    check('concealment rule', concealment_check())
    check('prediction of a small run', small_run_check())
    check('LEAD outside the field signal and the blanking underruns', underrun_check())
    check('check_stop only after the line of an armed stop', stop_check())

    # Line-rate pacing
    check('1080i line is 3,559 clk_core cycles', round(FORMAT_1080I.line_cycles) == 3559)
    check('720p line is 2,669 clk_core cycles', round(FORMAT_720P.line_cycles) == 2669)

    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return results['failed'] == 0


def concealment_check():
    # Lose word ranges in rows 0 and 1 and check black, previous row and write-back
    video = FORMAT_720P
    epoch = Epoch(0, video, (0.0, 0.0), LEAD_RESET)
    serial = 0
    for number in range(3):
        data = row_payload(0, 0, 1, number)
        serial += 1
        epoch.segments[serial] = (number, 0, video.line_bytes)
        store = epoch.rows.setdefault(number, {})
        for line_byte in range(video.line_bytes):
            word = line_byte // 8
            if number == 0 and 10 <= word < 20:
                continue
            if number == 1 and 15 <= word < 30:
                continue
            slot = store.setdefault(word, [bytearray(8), {}])
            slot[0][line_byte % 8] = data[line_byte]
            slot[1][serial] = slot[1].get(serial, 0) | (1 << (line_byte % 8))
    state = Channel(0)
    play_epoch(Prediction(), state, epoch, 1e9)
    row0 = row_payload(0, 0, 1, 0)
    row1 = row_payload(0, 0, 1, 1)
    played0 = epoch.played[0]
    played1 = epoch.played[1]
    good = played0[:80] == row0[:80] and played0[80:160] == b''.join(black_word(word) for word in range(10, 20))
    good = good and played1[120:160] == b''.join(black_word(word) for word in range(15, 20))
    good = good and played1[160:240] == row0[160:240] and played1[240:] == row1[240:]
    good = good and epoch.played[2] == row_payload(0, 0, 1, 2)
    return good


def underrun_check():
    # Lock on row 0 with a short LEAD, a largest LEAD and the reset LEAD, and read STATUS
    results = []
    for lead, expected in ((600, 2), (0xFFFF, 2), (LEAD_RESET, 1)):
        run = Run('underrun', 'self-test')
        run.stream.add(0, 0, build_datagram(7, [Segment(0, 9, 0, row_payload(0, 0, 1, 9)[:40])]))
        run.stream.add(300, 0, build_datagram(8, [Segment(0, 0, 0, row_payload(0, 0, 1, 0)[:400])]))
        run.command('write', register_address('LEAD', 0), lead)
        run.command('write', register_address('CTRL', 0), 3)
        run.command('wait', 600)
        run.command('stream')
        run.command('wait', 6000)
        run.command('read', register_address('STATUS', 0), 0x3)
        run.command('end')
        reads = [command for command in predict(run).script if command[0] == 'read']
        results.append(reads[0][2] == expected)
    return all(results)


def stop_check():
    # Unlock on an out-of-window segment and check the stop one line late and in time
    results = []
    for waited, good in ((400, False), (4000, True)):
        run = Run('stop', 'self-test')
        run.stream.add(0, 0, build_datagram(7, [Segment(0, 9, 0, row_payload(0, 0, 1, 9)[:40])]))
        run.stream.add(300, 0, build_datagram(8, [Segment(0, 0, 0, row_payload(0, 0, 1, 0)[:400])]))
        run.stream.add(6000, 0, build_datagram(9, [Segment(0, 400, 0, row_payload(0, 0, 1, 400)[:10])]))
        run.command('write', register_address('UNLOCK_LIMIT', 0), 1)
        run.command('write', register_address('CTRL', 0), 3)
        run.command('wait', 600)
        run.command('stream')
        run.command('wait', 3000)
        run.command('expect_stop', 0)
        run.command('wait', 3000 + waited)
        run.command('check_stop', 0)
        run.command('end')
        try:
            predict(run)
            results.append(good)
        except ModelError as error:
            results.append(not good and 'check_stop' in str(error))
    return all(results)


def small_run_check():
    # Lose datagram 1 of row 0 on channel 0 and expect black there and one datagram lost
    video = FORMAT_720P
    run = Run('small', 'self-test')
    run.stream.add(0, 0, build_datagram(7, [Segment(0, 9, 0, row_payload(0, 0, 1, 9)[:40])]))
    sequence = 100
    for number in range(2):
        data = row_payload(0, 1, 1, number)
        for part in range(4):
            cycle = 300 + (number + part / 4.0) * video.line_cycles
            datagram = build_datagram(sequence, [Segment(0, number, 320 * part, data[800 * part:800 * part + 800])])
            sequence += 1
            if number or part != 1:
                run.stream.add(cycle, 0, datagram)
    run.command('write', register_address('CTRL', 0), 3)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 0, 2)
    run.command('read', register_address('LOST', 0), 0xFFFFFFFF)
    run.command('read', register_address('RX_COUNT', 0), 0xFFFFFFFF)
    run.command('end')
    run.check(0, 0, range(2))
    prediction = predict(run)
    expected = bytearray(row_payload(0, 1, 1, 0))
    expected[800:1600] = b''.join(black_word(word) for word in range(100, 200))
    blocks = prediction.blocks[0]
    good = [block[:3] for block in blocks] == [(0, 0, 1), (0, 1, 1)]
    good = good and blocks[0][3] == samples_from_line(bytes(expected))
    good = good and blocks[1][3] == samples_from_line(row_payload(0, 1, 1, 1))
    reads = [command for command in prediction.script if command[0] == 'read']
    return good and reads[0][2] == 1 and reads[1][2] == 7


def main():
    parser = argparse.ArgumentParser(description='Cornflower-DEPKT reference model')
    parser.add_argument('--self-test', action='store_true', help='run the model checks')
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
