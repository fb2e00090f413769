#!/usr/bin/env python3
# Cornflower-DEPKT bench cases

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import depkt_model as model
from depkt_model import FORMAT_1080I, FORMAT_720P, VIDEO_CYCLE, Run, Segment

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
HEADER = '# Written by model/cases.py, do not edit by hand'
ALL = 0xFFFFFFFF


# Datagrams of one sender

class Packet:
    def __init__(self, cycle, sender, chunks, label):
        self.cycle = cycle
        self.sender = sender
        self.channel = sender.channel
        self.chunks = chunks
        self.label = label
        self.build = None
        self.sequence = None
        self.copy_of = None
        self.lost = False
        self.gaps = None
        self.keep_fault = None
        self.resume = None

    def data(self):
        if self.build is not None:
            data, self.keep_fault = self.build(self.sequence)
            return data
        return self.sender.datagram(self.sequence, self.chunks)


class Sender:
    def __init__(self, channel, video, sequence):
        self.channel = channel
        self.video = video
        self.sequence = sequence & 0xFFFFFFFF
        self.ssrc = 0x21100000 + channel

    def take_sequence(self):
        number = self.sequence
        self.sequence = (number + 1) & 0xFFFFFFFF
        return number

    def datagram(self, sequence, chunks):
        segments = []
        frame = chunks[0][0]
        for frame, number, start, length in chunks:
            field, row = self.video.split(number)
            data = model.row_payload(self.channel, frame, self.video.code, number)[start:start + length]
            segments.append(Segment(field, row, start * 2 // 5, data))
        last = chunks[-1]
        marker = last[2] + last[3] == self.video.line_bytes and self.video.split(last[1])[1] == self.video.field_rows - 1
        timestamp = frame * (3003 if self.video.fields == 2 else 1502)
        return model.build_datagram(sequence, segments, timestamp, self.ssrc, marker)

    def packet(self, cycle, chunks, label=''):
        return Packet(cycle, self, chunks, label)

    def broken(self, cycle, kind, segment, label, sequence=None):
        # Build a malformed datagram once its sequence number is known
        packet = Packet(cycle, self, None, label)
        packet.sequence = sequence
        packet.build = lambda number: model.malformed_datagram(kind, number, segment, self.ssrc)
        return packet

    def copy(self, packet, cycle, label):
        duplicate = Packet(cycle, self, packet.chunks, label)
        duplicate.copy_of = packet
        return duplicate

    def send(self, frame, plan, row0_time, label=''):
        # Pace datagrams at line rate from the sender's row 0 time
        packets = []
        for chunks in plan:
            _, number, start, _ = chunks[0]
            lines = self.video.sender_lines(number) + start / self.video.line_bytes
            cycle = row0_time + lines * self.video.line_cycles
            chunks = [(frame,) + chunk[1:] for chunk in chunks]
            packets.append(self.packet(cycle, chunks, label))
        return packets


# Ways of cutting rows into datagrams

def row_plan(video, numbers, size):
    plan = []
    for number in numbers:
        for start in range(0, video.line_bytes, size):
            plan.append([(0, number, start, min(size, video.line_bytes - start))])
    return plan


def block_plan(video, numbers, size):
    # Fill every datagram with size bytes, splitting at row ends
    plan = []
    chunks = []
    room = size
    for number in numbers:
        start = 0
        while start < video.line_bytes:
            length = min(room, video.line_bytes - start)
            chunks.append((0, number, start, length))
            start += length
            room -= length
            if room == 0:
                plan.append(chunks)
                chunks = []
                room = size
    if chunks:
        plan.append(chunks)
    return plan


def mixed_plan(video, numbers, generator):
    # Cut rows into random segments, one to three to a datagram
    pieces = []
    for number in numbers:
        start = 0
        while start < video.line_bytes:
            length = 5 * generator.choice((2, 3, 7, 40, 90, 160, 240, 250))
            length = min(length, video.line_bytes - start)
            if video.line_bytes - start - length < 10:
                length = video.line_bytes - start
            pieces.append((0, number, start, length))
            start += length
    plan = []
    while pieces:
        count = min(len(pieces), generator.choice((1, 1, 2, 2, 3, 3)))
        taken = pieces[:count]
        while len(taken) > 1 and sum(piece[3] for piece in taken) > 1400:
            taken.pop()
        plan.append(taken)
        pieces = pieces[len(taken):]
    return plan


def short_plan(video, numbers, pattern):
    # Start each datagram with two ten-byte segments
    plan = []
    index = 0
    for number in numbers:
        start = 0
        while start < video.line_bytes:
            size = pattern[index % len(pattern)]
            index += 1
            size = min(size, video.line_bytes - start)
            chunks = []
            for length in (10, 10, size - 20):
                length = min(length, video.line_bytes - start)
                if length >= 10:
                    chunks.append((0, number, start, length))
                    start += length
            if video.line_bytes - start and video.line_bytes - start < 10:
                last = chunks[-1]
                chunks[-1] = last[:3] + (last[3] + video.line_bytes - start,)
                start = video.line_bytes
            plan.append(chunks)
    return plan


def preamble(sender):
    # The first datagram after a core reset is discarded, so lead with a spare one
    packet = sender.packet(0, [(9, 100, 0, 40)], 'discarded after reset')
    packet.sequence = (sender.sequence - 3) & 0xFFFFFFFF
    return packet


def emit(run, packets, exact=False):
    # Number each channel's datagrams in time order, then add them to the stream
    order = sorted(enumerate(packets), key=lambda item: (item[1].cycle, item[0]))
    for _, packet in order:
        if packet.sequence is not None:
            continue
        if packet.copy_of is not None:
            packet.sequence = packet.copy_of.sequence
        else:
            packet.sequence = packet.sender.take_sequence()
    for _, packet in order:
        if packet.lost:
            run.stream.note('channel %d, sequence %08x lost' % (packet.channel, packet.sequence))
            continue
        data = packet.data()
        run.stream.add(0 if exact else packet.cycle, packet.channel, data, packet.label, packet.gaps,
                       packet.keep_fault, packet.resume, exact)


def quiet(packets, begin, end):
    # Move datagrams out of a window so that a reset falls between datagrams
    moved = [packet for packet in packets if begin <= packet.cycle < end]
    for packet in moved:
        packet.cycle = end
    if moved:
        moved[0].label = 'first after a reset, discarded'


def stop(packets, channel, cycle):
    # End a sender's frame where it jumps ahead to a new one
    return [packet for packet in packets if packet.channel != channel or packet.cycle < cycle]


def split(packets, channel, cycle, beat=20):
    # Hold the tail of the last datagram before cycle back until cycle
    chosen = max((packet for packet in packets if packet.channel == channel and packet.cycle < cycle - 250),
                 key=lambda packet: packet.cycle)
    chosen.resume = (beat, cycle)
    chosen.label = 'held across a reset'
    return chosen


# Script helpers

def control(video, enable=True):
    return (1 if enable else 0) | (video.code << 1)


def write(run, address, value):
    run.command('write', address, value)


def read(run, address, mask=ALL):
    run.command('read', address, mask)


def enable(run, channel, video, lead=None):
    if lead is not None:
        write(run, model.register_address('LEAD', channel), lead)
    write(run, model.register_address('CTRL', channel), control(video))


def read_counters(run, channel, names=('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'EXPECTED')):
    for name in names:
        read(run, model.register_address(name, channel), 0xFFFF if name in ('WINDOW_DROPS', 'CONCEALED') else ALL)


def read_status(run, channel):
    read(run, model.register_address('STATUS', channel), 0x3)


def row_end(video, lock, lead, number):
    lines = video.raster_line(number) - video.raster_line(0)
    return lock + 40 + (lead + lines * video.samples_per_line + video.pixels) * VIDEO_CYCLE


# Runs

def workload():
    run = Run('workload', 'Four streams at line rate, channels 0 and 1 in 1080i and 2 and 3 in 720p, LEAD at reset, for throughput and power activity (DR-2, DR-9)')
    senders = [Sender(0, FORMAT_1080I, 0xFFFFFFF0), Sender(1, FORMAT_1080I, 0x0001FFF8),
               Sender(2, FORMAT_720P, 0x1234FFF0), Sender(3, FORMAT_720P, 100)]
    packets = [preamble(senders[0])]
    packets += senders[0].send(1, row_plan(FORMAT_1080I, range(4), 1200), 400)
    packets += senders[1].send(1, block_plan(FORMAT_1080I, range(4), 1260), 1100)
    packets += senders[2].send(1, row_plan(FORMAT_720P, range(5), 1100), 1800)
    packets += senders[3].send(1, block_plan(FORMAT_720P, range(5), 1260), 2500)
    emit(run, packets)

    for sender in senders:
        enable(run, sender.channel, sender.video)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 3, 4)
    for channel in range(4):
        read(run, model.register_address('CONCEALED', channel), 0xFFFF)
    run.command('wait_stream')
    run.command('wait', 300)
    for channel in range(4):
        read_counters(run, channel, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'WINDOW_DROPS', 'EXPECTED'))
        read_status(run, channel)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    for channel in range(4):
        run.check(channel, 0, range(3 if channel < 2 else 4))
    return run


def burst():
    run = Run('burst', 'Datagrams back to back to all four channels while the readers run, rate figures (DR-9)')
    run.bus_slack = 0.3
    senders = [Sender(0, FORMAT_1080I, 5000), Sender(1, FORMAT_1080I, 0x7FFFFFFE),
               Sender(2, FORMAT_720P, 0xFFFE), Sender(3, FORMAT_720P, 1)]
    lists = [senders[0].send(2, row_plan(FORMAT_1080I, range(2), 1200), 0),
             senders[1].send(2, row_plan(FORMAT_1080I, range(2), 1200), 0),
             senders[2].send(2, row_plan(FORMAT_720P, range(2), 1100), 0),
             senders[3].send(2, block_plan(FORMAT_720P, range(2), 1260), 0)]
    packets = [preamble(senders[3])]
    for index in range(max(len(item) for item in lists)):
        for item in lists:
            if index < len(item):
                packets.append(item[index])
    for order, packet in enumerate(packets):
        packet.cycle = order
    emit(run, packets, exact=True)

    for sender in senders:
        enable(run, sender.channel, sender.video)
    run.command('wait', 1000)
    run.command('stream')
    run.command('wait_stream')
    run.command('wait', 300)
    run.command('figures')
    run.command('wait_rows', 1, 2)
    run.command('wait', 500)
    for channel in range(4):
        read_counters(run, channel, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'EXPECTED'))
        read_status(run, channel)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    for channel in range(4):
        run.check(channel, 0, range(2))
    words = len(run.stream.beats)
    datagrams = len(run.stream.datagrams)
    run.notes.append('Offers %d words in %d datagrams, so burst_cycles may be at most %d' % (words, datagrams, words + datagrams))
    return run


def idle():
    run = Run('idle', 'No streams and every output off for idle power, register read-back with the video clocks stopped')
    read(run, model.register_address('ID'))
    read(run, model.register_address('LOCKED'), 0xF)
    write(run, model.register_address('SCRATCH'), 0x5A5AA5A5)
    read(run, model.register_address('SCRATCH'))
    for channel in range(4):
        read(run, model.register_address('CTRL', channel))
        read_status(run, channel)
    run.command('wait', 8000)
    read(run, model.register_address('SCRATCH'))
    for channel in range(4):
        read_counters(run, channel, ('RX_COUNT', 'WINDOW_DROPS', 'CONCEALED'))
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    return run


def lock():
    run = Run('lock', 'Outputs enabled mid-stream, lock at the next row 0 of field 0 and not of field 1, unlock after out-of-window rows with UNLOCK_LIMIT lowered during the run, relock at pixel 0, a longer LEAD taken at the next lock, the largest LEAD, relocks whose timing starts inside a reference or at an odd active sample, and an unlock that stops inside an SAV (DR-1)')
    lead = 1500
    longer = 5000
    largest = 0xFFFF
    first = Sender(0, FORMAT_1080I, 0x00FFFFF0)
    second = Sender(2, FORMAT_720P, 77)
    third = Sender(3, FORMAT_720P, 0x0ABC0000)
    fourth = Sender(1, FORMAT_720P, 0x0001E000)
    cut_leads = (1720, 1718, 1719)
    # Clear ENABLE of channel 2 this many cycles before the line's blanking, so that the
    # output stage's synchronized ENABLE falls on word 1 of the SAV of line 28. Found by
    # simulation: offsets from 229 to 225 fall on words 0 to 2, and the bench checks the
    # stop (expect_stop below).
    enable_cut = 227
    odd_leads = (58444, 58445)
    packets = [preamble(first)]

    # Send rows 300 and 540 of channel 0 before the lock, then frames 1 and 2
    packets += first.send(0, row_plan(FORMAT_1080I, [300], 1200)[:2], 100 - 300 * FORMAT_1080I.line_cycles)
    packets += first.send(0, row_plan(FORMAT_1080I, [540], 1200)[:2], 2300 - 562.5 * FORMAT_1080I.line_cycles)
    packets += first.send(1, row_plan(FORMAT_1080I, range(3), 1200), 4000)
    lock_time = 4000
    unlock_time = row_end(FORMAT_1080I, lock_time, lead, 1) + 600
    lowered = unlock_time + 250
    stray = []
    for index, count in enumerate((3, 2)):
        chunks = [(5, 200 + 3 * index + part, 100 * part, 10) for part in range(count)]
        stray.append(first.packet(unlock_time + 10 * index, chunks, 'out of window, UNLOCK_LIMIT 16'))
    chunks = [(5, 210 + part, 100 * part, 10) for part in range(3)]
    stray.append(first.packet(lowered + 250, chunks, 'out of window, UNLOCK_LIMIT 3'))
    relock = unlock_time + 1100
    packets = stop(packets, 0, unlock_time)
    packets += stray
    packets += first.send(2, row_plan(FORMAT_1080I, range(2), 1200), relock)

    # Send row 500 of channel 2 before the lock, frame 1, then frame 2 after the output is off and on
    packets += second.send(0, row_plan(FORMAT_720P, [500], 1100)[:2], 300 - 500 * FORMAT_720P.line_cycles)
    packets += second.send(1, row_plan(FORMAT_720P, range(3), 1100), 3000)
    reenable = row_end(FORMAT_720P, 3000, model.LEAD_RESET, 1) + 800

    # Lock frame 2 on ten bytes of row 0 and send the rest of it one line later, which is still
    # ahead of a reader that starts row 0 on its field signal
    relock_second = reenable + 1400
    packets.append(second.packet(relock_second, [(2, 0, 0, 10)], 'row 0 lock, LEAD 5000'))
    packets += second.send(2, row_plan(FORMAT_720P, range(2), 1100), relock_second + (longer - model.LEAD_RESET) * VIDEO_CYCLE)

    # Lock channel 3 with the largest LEAD, which starts the timing in active lines of the frame before
    packets.append(third.packet(1000, [(1, 0, 0, 1100)], 'row 0 lock, largest LEAD'))

    # Relock channel 1 with LEADs that start its timing inside a reference, then at
    # either parity of an active sample with an empty FIFO. Each out-of-window
    # segment unlocks it at UNLOCK_LIMIT 1, the first inside a reference. Each
    # relock waits a line, so that the flat blanking meets a timing reference.
    relock_delay = 900 + FORMAT_720P.line_cycles
    locks = [1000]
    unlocks = []
    packets += fourth.send(1, row_plan(FORMAT_720P, range(2), 1100), locks[0])

    # Place the first unlock so that the stop falls on word 2 of the SAV of row 2.
    # The segment queues behind a datagram of channel 2, so the offset only has to
    # reach that datagram, and the first LEAD sets where in the raster the stop
    # falls. Both were found by simulation and move with the unlock latency and the
    # other channels' traffic, so the bench checks the stop (expect_stop below).
    unlocks.append(row_end(FORMAT_720P, locks[0], cut_leads[0], 1) + 743)
    for index, cut_lead in enumerate(cut_leads[1:]):
        locks.append(unlocks[-1] + relock_delay)
        packets += fourth.send(2 + index, row_plan(FORMAT_720P, [0], 1100), locks[-1])
        unlocks.append(locks[-1] + cut_lead * VIDEO_CYCLE + 1500)
    for index, cycle in enumerate(unlocks):
        packets.append(fourth.packet(cycle, [(5, 400 + index, 0, 10)], 'out of window, UNLOCK_LIMIT 1'))
    locks.append(unlocks[-1] + relock_delay)
    locks.append(locks[-1] + 2 * FORMAT_720P.line_cycles + 2500)
    for index, cycle in enumerate(locks[-2:]):
        packets.append(fourth.packet(cycle, [(6 + index, 0, 0, 1100)], 'row 0 lock, LEAD %d' % odd_leads[index]))
    emit(run, packets)

    write(run, model.register_address('LEAD', 0), lead)
    write(run, model.register_address('LEAD', 3), largest)
    write(run, model.register_address('CTRL', 3), control(FORMAT_720P))
    write(run, model.register_address('LEAD', 1), cut_leads[0])
    write(run, model.register_address('UNLOCK_LIMIT', 1), 1)
    write(run, model.register_address('CTRL', 1), control(FORMAT_720P))
    run.command('wait', 600)
    run.command('stream')
    run.command('wait', 1500)
    write(run, model.register_address('CTRL', 0), control(FORMAT_1080I))
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P))
    run.command('wait', 4500)
    write(run, model.register_address('LEAD', 1), cut_leads[1])

    # Arm channel 1 for its first unlock, which must stop inside an SAV
    run.command('expect_stop', 1)
    run.command('wait_rows', 2, 2)
    read(run, model.register_address('LOCKED'), 0xD)
    read_status(run, 3)
    write(run, model.register_address('LEAD', 2), longer)

    # Arm channel 2 for a stop inside an SAV by ENABLE, which must finish the SAV
    run.command('expect_stop', 2)
    run.command('wait', int(reenable - row_end(FORMAT_720P, 3000, model.LEAD_RESET, 1)) - 20 - enable_cut)
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P, False))
    run.command('wait', 200)
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P))

    # Check that the stop of channel 1 blanked the line after a whole SAV, with UNDERRUN clear
    run.command('wait', enable_cut)
    run.command('check_stop', 1)

    # Lower UNLOCK_LIMIT of channel 0 after five segments out of window, so the sixth unlocks
    run.command('wait', int(lowered - reenable - 282))
    read(run, model.register_address('LOCKED'), 0x1)
    write(run, model.register_address('UNLOCK_LIMIT', 0), 3)
    run.command('wait', int(unlock_time + 700 - lowered - 12))
    read(run, model.register_address('LOCKED'), 0x1)
    read_status(run, 0)
    middle = (locks[1] + locks[2]) // 2 + 1200
    run.command('wait', int(middle - unlock_time - 750))

    # Check that channel 2's output finished its SAV before it stopped, with UNDERRUN clear
    run.command('check_stop', 2)
    write(run, model.register_address('LEAD', 1), cut_leads[2])
    run.command('wait', int(row_end(FORMAT_1080I, relock, lead, 1) + 600 - middle - 24))
    write(run, model.register_address('LEAD', 1), odd_leads[0])
    run.command('wait_rows', 2, 2)
    run.command('wait', 300)
    read(run, model.register_address('LOCKED'), 0xD)
    read_status(run, 0)
    read_counters(run, 0)
    read_counters(run, 2)
    read(run, model.register_address('LEAD', 2))

    # Take the second LEAD of an underrun once the first has unlocked channel 1
    second_shown = row_end(FORMAT_720P, relock_second, longer, 2) + 300 + 13 * 12
    run.command('wait', int(locks[4] - 1000 - second_shown))
    write(run, model.register_address('LEAD', 1), odd_leads[1])
    run.command('wait', int(2 * FORMAT_720P.line_cycles + 1600 - 12))
    read_status(run, 1)
    read(run, model.register_address('LOCKED'), 0x2)
    run.command('end')
    run.check(0, 0, range(2))
    run.check(0, 1, range(2))
    run.check(1, 0, range(2))
    run.check(2, 0, range(2))
    run.check(2, 1, range(2))
    return run


def conceal():
    run = Run('conceal', 'Block-packed loss with words split between datagrams, black after lock, concealment write-back, LOST and CONCEALED (DR-6, DR-8)')
    first = Sender(1, FORMAT_1080I, 0x0003FFF0)
    second = Sender(2, FORMAT_720P, 0x0000FFFE)
    packets = [preamble(first)]

    # Lose the channel 1 datagrams that start inside words 187 and 217 of rows 1 and 2
    sent = first.send(1, block_plan(FORMAT_1080I, range(5), 1260), 300)
    sent[5].lost = True
    sent[9].lost = True
    packets += sent
    packets.append(first.copy(sent[13], sent[13].cycle + 300, 'duplicate'))

    # Lose words 101 to 202 of rows 0 and 1 on channel 2, so that row 1 conceals from the write-back
    # of row 0, then words 202 to 303 of row 2, and swap the middle datagrams of row 3
    sent = second.send(1, row_plan(FORMAT_720P, range(6), 810), 600)
    for index in (1, 5, 10):
        sent[index].lost = True
    packets += sent
    emit(run, packets)
    swap(run, second, 10, 11)

    enable(run, 1, FORMAT_1080I)
    enable(run, 2, FORMAT_720P)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 1, 4)
    for channel in (1, 2):
        read(run, model.register_address('CONCEALED', channel), 0xFFFF)
    run.command('wait_stream')
    run.command('wait', 300)
    for channel in (1, 2):
        read_counters(run, channel)
    run.command('end')
    run.check(1, 0, range(4))
    run.check(2, 0, range(4))
    return run


def swap(run, sender, first, second):
    # Exchange the beats of two datagrams of one channel, keeping their times
    records = [record for record in run.stream.datagrams if record['dest'] == sender.channel]
    one, other = records[first], records[second]
    if one['count'] != other['count']:
        raise model.ModelError('swap needs datagrams of one size')
    beats = run.stream.beats
    for offset in range(one['count']):
        left = one['first'] + offset
        right = other['first'] + offset
        beats[left], beats[right] = beats[left][:1] + beats[right][1:], beats[right][:1] + beats[left][1:]
    for record in (one, other):
        run.stream.notes.setdefault(record['first'], []).append('channel %d, swapped' % sender.channel)


def segments():
    run = Run('segments', 'One, two and three segment headers per datagram, segments splitting lines across datagrams and rows, one datagram lost, and a sender that restarts its sequence numbers')
    generator = random.Random(2110)
    first = Sender(0, FORMAT_1080I, 0x00ABFFF0)
    second = Sender(3, FORMAT_720P, 0x55)
    packets = [preamble(first)]
    packets += first.send(3, mixed_plan(FORMAT_1080I, range(4), generator), 300)
    sent = second.send(3, mixed_plan(FORMAT_720P, range(5), generator), 900)

    # Lose the second datagram of row 1 on channel 3
    [packet for packet in sent if packet.chunks[0][1] == 1][1].lost = True
    packets += sent
    packets += restarts(Sender(1, FORMAT_1080I, 0), 400)
    emit(run, packets)

    enable(run, 0, FORMAT_1080I)
    enable(run, 3, FORMAT_720P)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 3, 4)
    run.command('wait_stream')
    run.command('wait', 300)
    for channel in (0, 1, 3):
        read_counters(run, channel)
    run.command('end')
    run.check(0, 0, range(3))
    run.check(3, 0, range(4))
    return run


def restarts(sender, start):
    # Send short datagrams numbered as a sender that restarts its sequence twice
    numbered = [(number, '') for number in range(1000000, 1000020)]
    numbered += [(5, 'sender restart')] + [(number, '') for number in range(6, 25)]
    numbered += [(35, '25 to 34 lost')] + [(number, '') for number in range(36, 55)]
    numbered += [(0x40000000, 'jump without a restart'), (55, 'in order after the jump')]
    numbered += [(0x00F00000, 'sender restart, upwards')] + [(number, '') for number in range(0x00F00001, 0x00F0000A)]
    numbered += [(0x00F00003, 'late')]

    # Send them in pairs back to back, so that each restart follows its jump at once
    packets = []
    for index, (number, label) in enumerate(numbered):
        packet = sender.packet(start + 150 * (index // 2), [(0, 5, 0, 10)], label)
        packet.sequence = number
        packets.append(packet)
    return packets


def window():
    run = Run('window', 'Late, early and malformed datagrams beyond WQ_DEPTH entries, an output-off channel with traffic (DR-4)')
    senders = [Sender(0, FORMAT_1080I, 0x100), Sender(1, FORMAT_720P, 0x2000),
               Sender(2, FORMAT_720P, 0x30000), Sender(3, FORMAT_720P, 0xFFFFFFFC)]
    packets = [preamble(senders[0])]

    # Malformed datagrams while channel 3 waits for row 0
    segment = Segment(0, 5, 0, model.row_payload(3, 0, 1, 5)[:400])
    for index, kind in enumerate(model.MALFORMED_KINDS + ('length_five', 'short_payload')):
        fixed = 0xBAD0 + index if kind in ('version', 'extension', 'csrc') else None
        packets.append(senders[3].broken(200 + 60 * index, kind, segment, 'malformed ' + kind, fixed))
    packets += senders[3].send(1, row_plan(FORMAT_720P, range(3), 1000), 1400)

    # Send a late and an early datagram once the channel 0 reader is in row 2
    sent = senders[0].send(1, row_plan(FORMAT_1080I, range(6), 1200), 300)
    packets += sent
    reader_row2 = row_end(FORMAT_1080I, 300, model.LEAD_RESET, 1) + 900
    packets.append(senders[0].copy(sent[2], reader_row2, 'late, row 0'))
    packets.append(senders[0].packet(reader_row2 + 200, [(7, 6, 0, 1200)], 'early, row 6, another picture'))

    # Send the last row of field 1 right after the lock, while the reader stands on it
    packets.append(senders[0].packet(900, [(1, 1079, 0, 1200)], 'row F1 R539 after the lock, in the window'))

    # Header faults on channel 0 carry another picture, so a wrong write shows
    for index, kind in enumerate(('length_short', 'odd_offset', 'third_continuation')):
        wrong = Segment(0, 3, 0, model.row_payload(0, 8, 0, 3)[:1200])
        packets.append(senders[0].broken(reader_row2 - 1500 + 100 * index, kind, wrong, 'malformed ' + kind))

    # Channels 1 and 2 carry traffic throughout, channel 2 with its output off
    packets += senders[1].send(1, row_plan(FORMAT_720P, range(6), 1100), 900)
    packets += senders[2].send(1, block_plan(FORMAT_720P, range(6), 1260), 500)
    emit(run, packets)

    enable(run, 0, FORMAT_1080I)
    enable(run, 1, FORMAT_720P)
    enable(run, 3, FORMAT_720P)
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P, False))
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 0, 4)
    read(run, model.register_address('WINDOW_DROPS', 0), 0xFFFF)
    read(run, model.register_address('WINDOW_DROPS', 2), 0xFFFF)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('wait_stream')
    run.command('wait', 300)
    for channel in range(4):
        names = ('LOST', 'REORDER', 'MALFORMED', 'EXPECTED') if channel in (0, 3) else ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'EXPECTED')
        read_counters(run, channel, names)
    run.command('end')
    run.check(0, 0, range(4))
    run.check(1, 0, range(4))
    run.check(3, 0, range(2))
    return run





def gaps():
    run = Run('gaps', 'Idle gaps of 1 to 20 cycles between words and datagrams, credit return across the write gate, unlock on out-of-window segments with UNLOCK_LIMIT lowered after the first, then every opening of the partition core clock gate after thousands of idle cycles (DR-2)')
    generator = random.Random(1120)
    senders = [Sender(1, FORMAT_1080I, 0x900), Sender(2, FORMAT_720P, 0xA00), Sender(0, FORMAT_720P, 0xB00)]
    short = Sender(3, FORMAT_720P, 0xC00)
    packets = [preamble(senders[0])]
    gapped = senders[0].send(1, row_plan(FORMAT_1080I, range(3), 600), 300)
    gapped += senders[1].send(1, block_plan(FORMAT_720P, range(4), 1260), 700)
    packets += gapped
    plain = senders[2].send(1, row_plan(FORMAT_720P, range(4), 400), 1100)
    packets += plain
    late = row_end(FORMAT_720P, 1100, model.LEAD_RESET, 1) + 900
    packets.append(senders[2].copy(plain[0], late, 'late, row 0'))
    for packet in gapped:
        count = (packet.sender.video.line_bytes + 100) // 8
        packet.gaps = [generator.randint(1, 20) if index == 0 or generator.random() < 0.1 else 0 for index in range(count)]

    # Unlock channel 2 with out-of-window segments once its row 2 has been shown. Its
    # UNLOCK_LIMIT is lowered from 16 to 3 after the first segment, so the third unlocks.
    unlock_time = row_end(FORMAT_720P, 700, model.LEAD_RESET, 2) + 600
    lowered = unlock_time + 200
    packets.append(senders[1].packet(unlock_time, [(5, 300, 0, 10)], 'out of window, UNLOCK_LIMIT 16'))
    chunks = [(5, 301 + part, 100 * part, 10) for part in range(3)]
    packets.append(senders[1].packet(lowered + 200, chunks, 'out of window, UNLOCK_LIMIT 3'))

    # Lock channel 3 with a LEAD too short for the field signal, so that it underruns
    packets.append(short.packet(1500, [(1, 0, 0, 400)], 'row 0, LEAD below the field signal'))

    # Wake the idle partition of channel 0, output off, with one datagram every gap.
    # A first beat lost behind a closed gate keeps its credit, and nine wakes
    # would then starve the channel's eight credits.
    idle_start = 17000
    gap = 2000
    wakes = [idle_start + 2 * gap + 1000 + gap * index for index in range(9)]
    for index, cycle in enumerate(wakes):
        packets.append(senders[2].packet(cycle, [(2, 5 + index, 0, 400)], 'wakes an idle partition'))

    # Enable channel 1 after the gap with LEAD and UNLOCK_LIMIT written while idle
    lead = 1900
    enable_one = wakes[2] + gap // 2
    frame_one = enable_one + model.FLUSH_TIME + 700
    packets += senders[0].send(2, row_plan(FORMAT_1080I, range(2), 1200), frame_one)
    unlock_one = row_end(FORMAT_1080I, frame_one, lead, 1) + 600
    for index in range(2):
        chunks = [(6, 400 + index, 0, 10)]
        packets.append(senders[0].packet(unlock_one + 30 * index, chunks, 'out of window, UNLOCK_LIMIT 2'))

    # Reset the video domain after the gap, then enable channel 2 after another
    video_reset = max(wakes[-1], unlock_one) + 2 * gap
    enable_two = video_reset + 400 + gap
    frame_two = enable_two + model.FLUSH_TIME + 700
    packets += senders[1].send(3, row_plan(FORMAT_720P, range(2), 1100), frame_two)

    # Reset the core domain after the gap, then send to channel 0 right after the coverage clear
    core_reset = row_end(FORMAT_720P, frame_two, model.LEAD_RESET, 1) + 800 + 2 * gap
    after_reset = core_reset + 1200
    packets.append(senders[2].packet(after_reset, [(3, 9, 0, 40)], 'first after a reset, discarded'))
    packets.append(senders[2].packet(after_reset + 200, [(3, 10, 0, 400)], 'after the core reset'))
    emit(run, packets)

    for sender in senders:
        enable(run, sender.channel, sender.video)
    enable(run, 3, FORMAT_720P, 600)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait', int(lowered) - 40)
    read(run, model.register_address('LOCKED'), 0xF)
    write(run, model.register_address('UNLOCK_LIMIT', 2), 3)
    run.command('wait', idle_start - int(lowered) - 12)
    read(run, model.register_address('LOCKED'), 0xF)
    for sender in senders:
        read_counters(run, sender.channel)

    # Turn every output off and leave the partitions idle
    for channel, video in ((0, FORMAT_720P), (1, FORMAT_1080I), (2, FORMAT_720P), (3, FORMAT_720P)):
        write(run, model.register_address('CTRL', channel), control(video, False))
    run.command('wait', gap)

    # CLEAR after the gap
    read_counters(run, 0, ('WINDOW_DROPS',))
    read_status(run, 3)
    write(run, model.register_address('CLEAR'), 0x9)
    read_counters(run, 0, ('WINDOW_DROPS', 'CONCEALED'))
    read_status(run, 3)

    # LEAD and UNLOCK_LIMIT written while idle, then ENABLE after the gap
    write(run, model.register_address('LEAD', 1), lead)
    write(run, model.register_address('UNLOCK_LIMIT', 1), 2)
    run.command('wait', enable_one - idle_start - gap - 250)
    write(run, model.register_address('CTRL', 1), control(FORMAT_1080I))
    run.command('wait', int(unlock_one) + 300 - enable_one)
    read(run, model.register_address('LOCKED'), 0xF)
    read_counters(run, 0, ('RX_COUNT', 'LOST', 'EXPECTED'))
    write(run, model.register_address('CTRL', 1), control(FORMAT_1080I, False))

    # Video reset after the gap
    run.command('wait', int(video_reset - unlock_one) - 400)
    run.command('reset', 'video', model.RESET_MIN_VIDEO)
    run.command('wait', int(enable_two - video_reset) - 60)
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P))
    shown = int(row_end(FORMAT_720P, frame_two, model.LEAD_RESET, 1)) + 800
    run.command('wait', shown - int(enable_two))
    read(run, model.register_address('LOCKED'), 0xF)
    write(run, model.register_address('CTRL', 2), control(FORMAT_720P, False))

    # Core reset after the gap, and a datagram right after the coverage clear
    run.command('wait', int(core_reset) - shown - 30)
    run.command('reset', 'core', model.RESET_MIN_VIDEO)
    run.command('wait_stream')
    run.command('wait', 300)
    read_counters(run, 0, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'EXPECTED'))
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    run.check(1, 0, range(3))
    run.check(2, 0, range(3))
    run.check(0, 0, range(3))
    run.check(1, 1, range(2))
    run.check(2, 1, range(2))
    return run


def scatter_plan(video, number, first, size=80):
    # Take one piece from each third of the row tail per datagram, so that coverage sets change word
    pieces = (video.line_bytes - first) // size
    bounds = [first + size * ((pieces * part + 2) // 3) for part in range(4)]
    plan = []
    for index in range((bounds[1] - bounds[0]) // size):
        chunks = []
        for part in range(3):
            start = bounds[part] + size * index
            if start < bounds[part + 1]:
                chunks.append((0, number, start, size))
        plan.append(chunks)
    return plan


def reader_turn(video, lock, lead, number):
    # Estimate when the reader enters row number, which starts a slot clear
    if number == 0:
        return lock + (lead - model.FIELD_SIGNAL_SAMPLES) * VIDEO_CYCLE
    return row_end(video, lock, lead, number - 1) - 40


def backpressure():
    run = Run('backpressure', 'Coverage sets that change word during each slot clear hold the queue head, so a write queue fills and s_axis_tready falls')
    run.bus_slack = 0.3
    senders = [Sender(0, FORMAT_1080I, 0x4000), Sender(1, FORMAT_720P, 0x5000)]
    starts = (300, 2675)
    heads = (1600, 1200)
    counts = (5, 6)
    beats = (32 + 3 * 80) // 8
    packets = [preamble(senders[0])]

    # Send each row head well ahead, and each row tail as one burst around the reader's turn into it.
    # The credit loop alone never empties twelve credits, so the burst must meet a slot clear, which
    # holds the coverage sets and with them the queue head. Shift each burst by 0.45 datagram more
    # than the last, so that some turns fall at the start of a datagram whatever the pipeline delays.
    for sender, start, head, count in zip(senders, starts, heads, counts):
        video = sender.video
        lock = start + 20
        packets += sender.send(1, [[(0, 0, 0, head)]], start)
        for number in range(count):
            turn = reader_turn(video, lock, model.LEAD_RESET, number)
            tail = sender.send(1, scatter_plan(video, number, head), 0)
            for packet in tail:
                packet.cycle = turn - beats * (len(tail) * 0.5 + number * 0.45)
            packets += tail
            if number + 1 < count:
                packets += sender.send(1, [[(0, number + 1, 0, head)]], 0)
                packets[-1].cycle = turn + video.line_cycles / 3
    emit(run, packets)

    enable(run, 0, FORMAT_1080I)
    enable(run, 1, FORMAT_720P)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 0, 5)
    run.command('wait_stream')
    run.command('wait_rows', 1, 1)
    run.command('wait', 300)
    for channel in (0, 1):
        read_counters(run, channel)
    run.command('end')
    run.check(0, 0, range(5))
    run.check(1, 0, range(6))
    return run


def bank_starts(video, bank):
    # List the starts of ten-byte segments whose entries each touch one bank,
    # for the first, second and third segment of a datagram with three headers
    starts = ([], [], [])
    for start in range(0, video.line_bytes - 10, 5):
        word, lane = divmod(start, 8)
        if word % 4 == (bank - 1) % 4 and 1 <= lane <= 6:
            starts[0].append(start)
        if word % 4 == bank and lane <= 1:
            starts[1].append(start)
        if word % 4 == bank and lane <= 3:
            starts[2].append(start)
    return starts


def contention():
    run = Run('contention', 'Datagrams of three ten-byte segments back to back into a playing 1080i channel, the six entries of each on one line bank, against received and concealed rows')
    video = FORMAT_1080I
    sender = Sender(0, video, 0x6000)
    generator = random.Random(2110)
    start = 300
    lock = start + 20
    flooded = 4
    packets = [preamble(sender)]

    # Send the even rows and the last one whole, and leave rows 1 and 3 to concealment
    numbers = list(range(0, flooded + 1, 2)) + [flooded + 1]
    packets += sender.send(1, row_plan(video, numbers, 1200), start)

    # Rewrite row n + 1 with its own bytes while the reader plays row n.
    # Each datagram has 32 header bytes and 30 payload bytes, so its six
    # entries come in six cycles of eight, all on the same bank.
    for number in range(flooded):
        begin = reader_turn(video, lock, model.LEAD_RESET, number) + 300
        starts = bank_starts(video, number % 4)
        for index in range(250):
            chunks = [(1, number + 1, generator.choice(choices), 10) for choices in starts]
            packets.append(sender.packet(begin + 8 * index, chunks))
    emit(run, packets)

    enable(run, 0, video)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 0, flooded + 1)
    read(run, model.register_address('CONCEALED', 0), 0xFFFF)
    run.command('wait_stream')
    run.command('wait', 300)
    read_counters(run, 0, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'WINDOW_DROPS', 'EXPECTED'))
    read_status(run, 0)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    run.check(0, 0, range(flooded + 1))
    return run


def registers():
    run = Run('registers', 'Reset values, read and write, unmapped addresses, CLEAR, back-to-back requests, UNDERRUN, a video reset under a relock after an underrun, accesses in the first cycle after each reset, ENABLE of each channel cut short by a core reset, scan shift, and capture with a lock and a stopped-clock reset (DR-5)')
    sender = Sender(1, FORMAT_720P, 0xFFFFFFFE)
    other = Sender(2, FORMAT_720P, 0x6000)
    packets = [preamble(sender)]
    made = sender.send(0, row_plan(FORMAT_720P, [10], 400), 0)
    for index, packet in enumerate(made):
        packet.cycle = 200 + 60 * index
    made[3].lost = True
    packets += made
    packets.append(sender.copy(made[5], 800, 'duplicate'))
    after_clear = sender.send(0, row_plan(FORMAT_720P, [11], 1600), 0)
    for packet in after_clear:
        packet.cycle = 1800
    packets += after_clear

    # Lock channels 1 and 2 with a LEAD too short for the field signal, so that row 0 underruns
    for source in (sender, other):
        packets.append(source.packet(2600, [(1, 0, 0, 400)], 'row 0, LEAD below the field signal'))

    # Relock channel 2 with the reset LEAD after its UNDERRUN is cleared
    packets += other.send(2, row_plan(FORMAT_720P, range(2), 1100), 5200)
    emit(run, packets)

    # Reset values
    read(run, model.register_address('ID'))
    read(run, model.register_address('LOCKED'))
    read(run, model.register_address('CLEAR'))
    read(run, model.register_address('SCRATCH'))
    for channel in range(4):
        for name in model.CHANNEL_REGISTERS:
            read(run, model.register_address(name, channel))

    # Read and write, with writes to read-only and unmapped addresses ignored
    for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x00000000, 0x12345678):
        write(run, model.register_address('SCRATCH'), value)
        read(run, model.register_address('SCRATCH'))
    read(run, 0x00F)
    write(run, model.register_address('ID'), 0)
    write(run, model.register_address('LOCKED'), 0xF)
    for address in (0x010, 0x0FC, 0x12C, 0x1FC, 0x50C, 0x80C, 0xFFC):
        write(run, address, 0xFFFFFFFF)
        read(run, address)
    read(run, model.register_address('ID'))
    read(run, model.register_address('SCRATCH'))
    for channel in range(4):
        write(run, model.register_address('LEAD', channel), 0xFFFFFFFF)
        write(run, model.register_address('UNLOCK_LIMIT', channel), 0xFFFFFFFF)
        write(run, model.register_address('CTRL', channel), 0xFFFFFFFF)
        write(run, model.register_address('STATUS', channel), 0xFFFFFFFF)
        write(run, model.register_address('LOST', channel), 0xFFFFFFFF)
        for name in ('LEAD', 'UNLOCK_LIMIT', 'CTRL', 'STATUS', 'LOST'):
            read(run, model.register_address(name, channel))
        write(run, model.register_address('LEAD', channel), 1100 + channel)
        write(run, model.register_address('CTRL', channel), 0)
        read(run, model.register_address('LEAD', channel))
        read(run, model.register_address('CTRL', channel))

    # Counters from traffic on an output-off channel, then CLEAR
    run.command('stream')
    run.command('wait', 1200)
    read_counters(run, 1, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'WINDOW_DROPS', 'CONCEALED', 'EXPECTED'))
    write(run, model.register_address('CLEAR'), 0x2)
    read(run, model.register_address('CLEAR'))
    read_counters(run, 1, ('RX_COUNT', 'LOST', 'REORDER', 'EXPECTED'))
    for channel in (1, 2):
        enable(run, channel, FORMAT_720P, 600)
    run.command('wait', 1800)
    read_counters(run, 1, ('RX_COUNT', 'LOST', 'REORDER', 'EXPECTED'))

    # UNDERRUN is sticky and unlocks, CLEAR takes it back
    run.command('wait', 1200)
    read(run, model.register_address('LOCKED'), 0xF)
    for channel in (1, 2):
        read_status(run, channel)
    write(run, model.register_address('CLEAR'), 0x4)
    for channel in (1, 2):
        read_status(run, channel)

    # Relock channel 2 and reset the video domain under the lock
    # One underrun leaves the channel's underrun toggle at 1 and the video reset
    # returns it to 0. The core side must not take that as an underrun.
    write(run, model.register_address('LEAD', 2), model.LEAD_RESET)
    run.command('wait_stream')
    run.command('wait_rows', 2, 2)
    run.command('wait', 300)
    read(run, model.register_address('LOCKED'), 0xF)
    read_status(run, 2)

    # Accesses in the first cycle after each reset
    run.command('reset', 'video', model.RESET_MIN_VIDEO)
    read(run, model.register_address('SCRATCH'))
    read(run, model.register_address('LEAD', 2))
    read(run, model.register_address('RX_COUNT', 1))
    for channel in (1, 2):
        read_status(run, channel)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('reset', 'core', model.RESET_MIN_VIDEO)
    read(run, model.register_address('SCRATCH'))
    read(run, model.register_address('LEAD', 2))
    read(run, model.register_address('RX_COUNT', 1))
    write(run, model.register_address('SCRATCH'), 0xCAFEF00D)
    run.command('reset', 'both', model.RESET_MIN_VIDEO)
    write(run, model.register_address('SCRATCH'), 0x0BADCAFE)
    read(run, model.register_address('SCRATCH'))
    read(run, model.register_address('UNLOCK_LIMIT', 3))

    # ENABLE of each channel cut short by a core reset once it has crossed the channel's route stages
    for channel in range(4):
        run.command('enable_reset', channel, channel)
    read(run, model.register_address('CTRL', 1))
    read(run, model.register_address('LOCKED'), 0xF)

    # Shift with both test controls high, which ends with both resets
    run.command('shift', 64)
    read(run, model.register_address('SCRATCH'))
    read(run, model.register_address('LOCKED'), 0xF)

    # Lock channel 0 in capture, then reset both domains with the clocks stopped inside a datagram
    tester = Sender(0, FORMAT_1080I, 0x0000CA00)
    run.command('capture', 1)
    run.command('wait', 150)
    write(run, model.register_address('CTRL', 0), control(FORMAT_1080I))
    run.command('wait', model.FLUSH_TIME)
    offer(run, tester, [(3, 100, 0, 40)])
    offer(run, tester, [(3, 0, 0, 400)])
    run.command('wait_stream')
    run.command('wait', 200)
    read(run, model.register_address('LOCKED'), 0xF)
    read_status(run, 0)
    offer(run, tester, [(3, 1, 0, 1200)])
    run.command('wait', 40)
    run.command('reset_stopped')
    run.command('wait_stream')
    run.command('wait', 120)
    read(run, model.register_address('ID'))
    read(run, model.register_address('LOCKED'), 0xF)
    read(run, model.register_address('CTRL', 0))
    run.command('capture', 0)
    read(run, model.register_address('SCRATCH'))
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    run.check(2, 1, [1])
    return run


def offer(run, sender, chunks):
    # Offer one datagram beat by beat from the script, outside the stream
    data = sender.datagram(sender.take_sequence(), chunks)
    for keep, word, last in model.datagram_beats(data):
        run.command('offer', sender.channel, 1 if last else 0, keep, word)


def reset_alone():
    run = Run('reset_alone', 'Each reset alone at minimum length mid-traffic, core reset mid-datagram and between datagrams, relock after each (DR-5, DR-6)')
    lead = 1500
    first = Sender(0, FORMAT_720P, 0x00C0FFEE)
    second = Sender(3, FORMAT_720P, 0x10)
    packets = [preamble(first)]

    # Frame 1 until the core resets
    frame1 = 300
    packets += first.send(1, row_plan(FORMAT_720P, range(5), 1200), frame1)
    packets += second.send(1, row_plan(FORMAT_720P, range(5), 800), frame1 + 150)
    core = int(row_end(FORMAT_720P, frame1, lead, 1) + 1200)
    split(packets, 0, core)
    core_second = core + 500
    quiet(packets, core_second - 400, core_second + 150)

    # Frame 2 after the core resets, with a lost datagram in row 0 of channel 0
    frame2 = core_second + 1000
    packets = stop(stop(packets, 0, frame2 - 100), 3, frame2 + 50)
    sent = first.send(2, row_plan(FORMAT_720P, range(4), 1200), frame2)
    sent[1].lost = True
    packets += sent
    packets += second.send(2, row_plan(FORMAT_720P, range(4), 800), frame2 + 150)
    video = int(row_end(FORMAT_720P, frame2, lead, 1) + 1200)
    video_second = video + 150

    # Frame 3 after the video resets
    frame3 = video_second + 900
    packets = stop(stop(packets, 0, frame3 - 100), 3, frame3 + 50)
    packets += first.send(3, row_plan(FORMAT_720P, range(2), 1200), frame3)
    packets += second.send(3, row_plan(FORMAT_720P, range(2), 800), frame3 + 150)
    emit(run, packets)

    for channel in (0, 3):
        enable(run, channel, FORMAT_720P, lead)
    write(run, model.register_address('UNLOCK_LIMIT', 3), 0)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait', core)
    run.command('reset', 'core', model.RESET_MIN_VIDEO)
    for channel in (0, 3):
        enable(run, channel, FORMAT_720P, lead)
    run.command('wait', core_second - core - 26 - 4 * 12)
    run.command('reset', 'core', model.RESET_MIN_VIDEO)
    for channel in (0, 3):
        enable(run, channel, FORMAT_720P, lead)
    write(run, model.register_address('SCRATCH'), 0x600DF00D)
    run.command('wait', video - core_second - 26 - 5 * 12)
    run.command('reset', 'video', model.RESET_MIN_VIDEO)
    read(run, model.register_address('SCRATCH'))
    run.command('wait', video_second - video - 26 - 12)
    run.command('reset', 'video', model.RESET_MIN_VIDEO + 4)
    read(run, model.register_address('CTRL', 0))
    run.command('wait', int(row_end(FORMAT_720P, frame3 + 150, lead, 1) + 500 - video_second - 33 - 12))
    read(run, model.register_address('LOCKED'), 0x9)
    for channel in (0, 3):
        read_counters(run, channel)
        read(run, model.register_address('LEAD', channel))
    run.command('end')
    for channel in (0, 3):
        for epoch in range(3):
            run.check(channel, epoch, range(2))
    return run


def reset_both():
    run = Run('reset_both', 'Both resets together at minimum length mid-datagram, then traffic, relock and counters (DR-5, DR-6)')
    lead = 1500
    first = Sender(1, FORMAT_1080I, 0x7FFFFFF0)
    second = Sender(2, FORMAT_720P, 0x3000)
    packets = [preamble(first)]
    frame1 = 300
    packets += first.send(1, row_plan(FORMAT_1080I, range(4), 1200), frame1)
    packets += second.send(1, row_plan(FORMAT_720P, range(5), 1100), frame1 + 200)
    both = int(row_end(FORMAT_1080I, frame1, lead, 1) + 1400)
    split(packets, 1, both)
    frame2 = both + 900
    packets = stop(stop(packets, 1, frame2 - 100), 2, frame2 + 100)
    sent = first.send(2, row_plan(FORMAT_1080I, range(3), 1200), frame2)
    sent[6].lost = True
    packets += sent
    packets += second.send(2, row_plan(FORMAT_720P, range(3), 1100), frame2 + 200)
    emit(run, packets)

    enable(run, 1, FORMAT_1080I, lead)
    enable(run, 2, FORMAT_720P, lead)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait', both)
    run.command('reset', 'both', model.RESET_MIN_VIDEO)
    enable(run, 1, FORMAT_1080I, lead)
    enable(run, 2, FORMAT_720P, lead)
    run.command('wait', int(row_end(FORMAT_1080I, frame2, lead, 1) + 300 - both - 26 - 4 * 12))
    read(run, model.register_address('LOCKED'), 0x6)
    for channel in (1, 2):
        read_counters(run, channel)
    run.command('end')
    for channel in (1, 2):
        for epoch in range(2):
            run.check(channel, epoch, range(2))
    return run


def field2():
    run = Run('field2', 'Long run outside the twelve: a 1080i channel with LEAD at reset plays through the end of the first field into the second, from a sender that spaces its fields by half a frame (DR-15)')
    sender = Sender(0, FORMAT_1080I, 0x00F2F2F0)
    packets = [preamble(sender)]

    # Send the first rows, the last rows of field 0 and the first rows of field 1, and leave the rest concealed
    numbers = list(range(3)) + list(range(537, 544))
    packets += sender.send(1, row_plan(FORMAT_1080I, numbers, 1200), 300)
    emit(run, packets)

    enable(run, 0, FORMAT_1080I)
    run.command('wait', 600)
    run.command('stream')
    run.command('wait_rows', 0, 544)
    run.command('wait_stream')
    run.command('wait', 300)
    read_counters(run, 0, ('RX_COUNT', 'LOST', 'REORDER', 'MALFORMED', 'WINDOW_DROPS', 'EXPECTED'))
    read_status(run, 0)
    read(run, model.register_address('LOCKED'), 0xF)
    run.command('end')
    run.check(0, 0, [0, 1, 2, 3, 538, 539, 540, 541, 542, 543])
    return run


RUNS = (workload, burst, idle, lock, conceal, segments, window, gaps, backpressure, registers, reset_alone, reset_both)

# Runs outside the bench's twelve, field2 started by scripts/long_sim.sh and contention by hand
LONG_RUNS = (field2, contention)


# Files

def script_line(command):
    word = command[0]
    if word == 'write':
        return 'write %03x %08x' % (command[1], command[2])
    if word == 'read':
        return 'read %03x %08x %08x' % (command[1], command[2], command[3])
    if word == 'offer':
        return 'offer %d %d %02x %016x' % command[1:]
    return ' '.join(str(item) for item in command)


def write_run(run, prediction, folder):
    os.makedirs(folder, exist_ok=True)
    lines = [HEADER, '# ' + run.summary]
    lines += ['# ' + note for note in run.notes]
    lines += [script_line(command) for command in prediction.script]
    with open(os.path.join(folder, 'script.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    lines = [HEADER]
    for index, (cycle, dest, last, keep, word) in enumerate(run.stream.beats):
        lines += ['# ' + text for text in run.stream.notes.get(index, [])]
        lines.append('%d %d %d %02x %016x' % (cycle, dest, 1 if last else 0, keep, word))
    lines += ['# ' + text for text in run.stream.notes.get(len(run.stream.beats), [])]
    with open(os.path.join(folder, 'stream.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    for channel in range(4):
        blocks = prediction.blocks[channel]
        if not blocks:
            continue
        lines = [HEADER]
        for field, row, showing, samples, _ in blocks:
            lines.append('row %d %d %d' % (field, row, showing))
            lines += ['%05x' % sample for sample in samples]
        with open(os.path.join(folder, 'expect%d.txt' % channel), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')


def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))


def generate(target, selected=None):
    total = 0
    for build in RUNS + LONG_RUNS:
        run = build()
        if selected and run.name not in selected:
            continue
        prediction = model.predict(run)
        folder = os.path.join(target, run.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        write_run(run, prediction, folder)
        size = folder_size(folder)
        total += size
        rows = ' '.join('%d:%d' % (channel, len(prediction.blocks[channel])) for channel in range(4) if prediction.blocks[channel])
        cycles = prediction.end[1] - prediction.times[0][0][0] + 30
        print('%-13s %6.0f cycles, %5d beats, %3d datagrams, rows checked %-15s %7.1f kB, reader slack %s'
              % (run.name, cycles, len(run.stream.beats), len(run.stream.datagrams),
                 rows or '-', size / 1000.0, prediction.slack_text()))
    print('total %.1f kB' % (total / 1000.0))


def compare(expected, actual):
    differences = []
    names = sorted(set(os.listdir(expected)) | set(os.listdir(actual)))
    for name in names:
        if name == 'README.rst':
            continue
        left = os.path.join(expected, name)
        right = os.path.join(actual, name)
        if os.path.isdir(left) and os.path.isdir(right):
            match, mismatch, errors = filecmp.cmpfiles(left, right, sorted(set(os.listdir(left)) | set(os.listdir(right))), shallow=False)
            differences += [os.path.join(name, item) for item in mismatch + errors]
        elif os.path.exists(left) != os.path.exists(right) or os.path.isdir(left) != os.path.isdir(right):
            differences.append(name)
    return differences


def main():
    parser = argparse.ArgumentParser(description='Write the bench cases in tests/cases')
    parser.add_argument('--check', action='store_true', help='regenerate into a temporary folder and compare')
    parser.add_argument('--only', nargs='*', help='write only these runs')
    arguments = parser.parse_args()
    try:
        if arguments.check:
            with tempfile.TemporaryDirectory() as folder:
                generate(folder)
                differences = compare(CASES, folder)
            if differences:
                print('tests/cases differs from model/cases.py:')
                for name in differences:
                    print('  ' + name)
                return 1
            print('tests/cases matches model/cases.py')
            return 0
        generate(CASES, arguments.only)
    except model.ModelError as error:
        print('model error in %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
