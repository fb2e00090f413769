#!/usr/bin/env python3
# Write-queue fill cases for the ready bound

import argparse
import os
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import cases
import depkt_model as model
from cases import Sender, emit, enable, preamble, read_counters, reader_turn, scatter_plan
from depkt_model import FORMAT_1080I, FORMAT_720P, Run

# Row heads and rows per format, as in the bench's backpressure run
HEADS = {FORMAT_1080I: 1600, FORMAT_720P: 1200}
ROWS = {FORMAT_1080I: 5, FORMAT_720P: 6}


def fill_run(name, summary, streams):
    # Send each row tail as one burst around the reader's turn into that row,
    # as backpressure() in model/cases.py does. The burst meets the slot clear,
    # which holds the coverage sets and with them the queue head.
    run = Run(name, summary)
    run.bus_slack = 0.3
    senders = [Sender(channel, video, 0x4000 + 0x1000 * channel) for channel, video, _ in streams]
    beats = (32 + 3 * 80) // 8
    packets = [preamble(senders[0])]
    for sender, (_, video, start) in zip(senders, streams):
        head = HEADS[video]
        count = ROWS[video]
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

    # Enable, stream, and check every row and counter of each channel
    for channel, video, _ in streams:
        enable(run, channel, video)
    run.command('wait', 600)
    run.command('stream')
    for channel, video, _ in streams:
        run.command('wait_rows', channel, ROWS[video])
    run.command('wait_stream')
    run.command('wait', 300)
    for channel, _, _ in streams:
        read_counters(run, channel)
    run.command('end')
    for channel, video, _ in streams:
        run.check(channel, 0, range(ROWS[video]))
    return run


def fill_runs():
    formats = (FORMAT_1080I, FORMAT_720P, FORMAT_1080I, FORMAT_720P)
    runs = []
    for channel in range(4):
        runs.append(fill_run('fill%d' % channel,
                             'Row tails in bursts at each reader turn of channel %d, to back up its write queue' % channel,
                             [(channel, formats[channel], 300)]))

    # Run all four streams together, with their locks 600 cycles apart so that
    # the bursts of different channels seldom meet on the bus
    runs.append(fill_run('fill_all',
                         'Row tails in bursts at the reader turns of all four channels in one run',
                         [(channel, formats[channel], 300 + 600 * channel) for channel in range(4)]))

    # Lock all four streams in the same cycle, so that the bursts of channels
    # 0 and 2, and of channels 1 and 3, share the bus
    runs.append(fill_run('fill_together',
                         'Row tails in bursts at the reader turns of all four channels, locked together',
                         [(channel, formats[channel], 300) for channel in range(4)]))
    return runs


def main():
    parser = argparse.ArgumentParser(description='Write the write-queue fill cases')
    parser.add_argument('target', help='folder that receives one case folder per run')
    arguments = parser.parse_args()
    cases.HEADER = '# Written by tb/ready_bound/fill_cases.py, do not edit by hand'
    try:
        for run in fill_runs():
            prediction = model.predict(run)
            folder = os.path.join(arguments.target, run.name)
            cases.write_run(run, prediction, folder)
            print('fill_cases: %s, %d beats, %d datagrams, channels %s'
                  % (run.name, len(run.stream.beats), len(run.stream.datagrams),
                     ' '.join(str(channel) for channel in sorted(run.checks))))
    except model.ModelError as error:
        print('fill_cases: model error in %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
