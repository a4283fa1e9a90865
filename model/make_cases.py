#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ and the model traces in build/model/."""

import argparse
import csv
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frames import Beam, Channel, Stream, schedule_frames, marker_bits, KIND_DATA  # noqa: E402
from geometry import GEOMETRY  # noqa: E402
import sifaka_model as model  # noqa: E402
from case_phase_drift import Absolute, common_offset  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND_LINE = "python3 model/make_cases.py"
COMMAND_DELAYS = (10, 30, 150)

# Cycles from a frame's first symbol to its first data symbol's strobe
FIRST_DATA_CYCLES = 2 * 90 + model.STROBE_LAG

# Largest common ring offset, in LSB, of the 128APSK dwell of stat_patterns
COMMON_OFFSET_LIMIT = 8


def command(opcode, tag, address, data=0):
    return opcode << 56 | tag << 48 | address << 32 | (data & model.MASK32)


class Commands:
    """Host commands of one case, each with the stream cycle it is sent at."""

    def __init__(self):
        self.items = []
        self.tag = 0

    def add(self, cycle, opcode, address=0, data=0):
        self.tag = (self.tag + 1) & 0xFF
        self.items.append((cycle, command(opcode, self.tag, address, data)))

    def write(self, cycle, address, data):
        self.add(cycle, model.OP_WRITE, address, data)

    def read(self, cycle, address):
        self.add(cycle, model.OP_READ, address)


def setup(commands, beams, schedule, loop, lock_threshold=0x4000):
    for beam, word in sorted(beams.items()):
        commands.write(0, model.BEAM_BASE + 4 * beam, word)
    for entry, (beam, frames) in enumerate(schedule):
        commands.write(0, model.SCHED_BASE + 4 * entry, beam | frames << 8)
    commands.write(0, model.SCHED_LEN, len(schedule))
    commands.write(0, model.LOOP, loop)
    commands.write(0, model.LOCK_THRESHOLD, lock_threshold)
    commands.write(0, model.CTRL, 0x3)


def quiet_cycle(stream, wanted, frames, span=(60, 260), reduction=False):
    """Nearest cycle to wanted at which no frame event is near a register read."""
    events = []
    for start in stream.frame_start[:frames + 1]:
        events += [start, start + FIRST_DATA_CYCLES, start + FIRST_DATA_CYCLES + model.REDUCE_CYCLES]
    # For a read of FRAME_COUNT the whole reduction is kept clear too, since the
    # RTL's reducer need not take exactly the model's REDUCE_CYCLES.
    busy = [(start + FIRST_DATA_CYCLES, start + FIRST_DATA_CYCLES + model.REDUCE_CYCLES + 100)
            for start in stream.frame_start[:frames + 1]]
    for shift in range(0, 4000, 10):
        for cycle in (wanted + shift, wanted - shift):
            if cycle > len(stream) - 300:
                continue
            if all(not (cycle - span[0] <= event <= cycle + span[1]) for event in events) \
                    and (not reduction
                         or all(not (low - span[0] <= cycle <= high + span[1]) for low, high in busy)):
                return cycle
    raise RuntimeError("no quiet cycle near %d" % wanted)


def stream_end(stream, frame):
    """End early in frame's data, so that the frames before it are all reduced."""
    return stream.frame_start[frame] + FIRST_DATA_CYCLES + 200


# Cases

def case_workload(es_n0_db=26.0):
    rng = np.random.default_rng(20240601)
    beams = {3: Beam.word_of(2, 8, 4, 1)}
    schedule = [(3, 4)]
    frames = schedule_frames(schedule, beams, 0, 3, rng)
    tail = schedule_frames(schedule, beams, 0, 1, rng)[-1]
    channel = Channel(es_n0_db=es_n0_db, phase_deg=31.0, frequency=4e-6,
                      isi=[0.03 - 0.02j, 1.0, 0.06 + 0.04j],
                      compression=(1.0, 0.05, 0.05, 0.1))
    stream = Stream(frames, channel, rng, tail_symbols=120, tail_frame=tail, offset=1)
    stream.cut(stream_end(stream, 10))

    commands = Commands()
    commands.read(0, model.ID)
    commands.write(0, model.ID, 0)
    commands.read(0, 0x003C)
    commands.write(0, model.SCRATCH, 0xC35A_A5C3)
    commands.read(0, model.SCRATCH)
    commands.add(0, 0x7F, 0, 0)
    setup(commands, beams, schedule, loop=0x000B1204)
    commands.read(0, model.CTRL)
    first = quiet_cycle(stream, 3000, 10)
    second = quiet_cycle(stream, first + 11000, 10)
    commands.read(first, model.SYMBOL_COUNT)
    commands.read(quiet_cycle(stream, 7000, 10), model.STATUS)
    commands.read(quiet_cycle(stream, 9000, 10, reduction=True), model.FRAME_COUNT)
    commands.read(quiet_cycle(stream, 12000, 10), model.DWELL_COUNT)
    commands.read(second, model.SYMBOL_COUNT)
    notes = ["SYMBOL_COUNT is read at cycles %d and %d, %d cycles apart, so the two "
             "values should differ by about %d symbols." % (first, second, second - first,
                                                            (second - first) // 2)]
    description = ("Sustained workload: one 16APSK beam (beam 3, S = 8, P = 4, pilots on), "
                   "a one-entry schedule of 4-frame dwells, Es/N0 26 dB, 31 degrees of phase, "
                   "a frequency offset of 4e-6 cycles per sample, a short ISI filter and mild "
                   "AM/AM and AM/PM compression. Register reads in mid-traffic and a few bad "
                   "commands.")
    return stream, commands, description, notes


def case_modulations():
    rng = np.random.default_rng(20240602)
    beams = {code: Beam.word_of(code, 4, 2, 1) for code in range(7)}
    # Three-frame dwells take a measured set into the waiting buffer in their last
    # frame, which the next dwell start must discard (review case S2).
    schedule = [(code, 3 if code % 2 == 0 else 2) for code in range(7)]
    frames = schedule_frames(schedule, beams, 0, 8, rng)
    tail = schedule_frames(schedule, beams, 6, 1, rng)[-1]
    # An echo at half a symbol that the equalizer must take out before the
    # 256APSK dwell, with MU_SHIFT 8 so that it has converged by then
    echo = 10 ** (-15 / 20) * complex(math.cos(math.radians(60)), math.sin(math.radians(60)))
    channel = Channel(es_n0_db=34.0, phase_deg=-17.0, frequency=1e-6, isi=[0.0, 1.0, echo])
    stream = Stream(frames, channel, rng, tail_symbols=150, tail_frame=tail, offset=0)
    stream.cut(stream_end(stream, 19))
    commands = Commands()
    setup(commands, beams, schedule, loop=0x00081204)
    commands.read(quiet_cycle(stream, 18000, 19), model.DWELL_COUNT)
    description = ("Seven-entry hop schedule, entry i on beam i with modulation code i "
                   "(QPSK to 256APSK), 3 and 2 frames per dwell in turn, S = 4, P = 2, pilots on, back to "
                   "back, then entry 0 again. Es/N0 34 dB, -17 degrees of phase, a "
                   "frequency offset of 1e-6 cycles per sample and an echo at -15 dB, 60 degrees, "
                   "half a symbol late. MU_SHIFT 8. Each dwell's first frame "
                   "must be sliced with its own geometry.")
    return stream, commands, description, []


def stat_pattern_points(points, data_count, rng, frame_number):
    """Data points made of runs, alternations and neighbour pairs, rest random."""
    sequence = []
    for point in range(points):
        sequence += [point] * (3 + point % 5)
    sequence += [5] * 40
    for first, second in ((0, 1), (4, 9), (15, 3), (7, 8), (2, 14)):
        sequence += [first, second] * 6
    sequence += list(range(points)) + list(range(points - 2, -1, -1))
    for point in range(points):
        following = (point + 1) % points
        sequence += [point, following, following, point]
    rotation = (3 * frame_number) % points
    sequence = [(point + rotation) % points for point in sequence]
    sequence += list(rng.integers(0, points, max(0, data_count - len(sequence) - 1)))
    # Last data symbol on the point that the next frame starts with
    sequence = sequence[:data_count - 1]
    sequence.append((3 * (frame_number + 1)) % points)
    return sequence


def case_stat_patterns():
    rng = np.random.default_rng(20240603)
    beams = {1: Beam.word_of(2, 6, 3, 1), 2: Beam.word_of(5, 4, 16, 0)}
    schedule = [(1, 3), (2, 12)]

    def data_source(frame_number, beam):
        if beam.modulation != 2:
            return None
        geometry = GEOMETRY[beam.modulation]
        data_count = beam.layout()[0].count(KIND_DATA)
        return stat_pattern_points(geometry.points, data_count, rng, frame_number)

    frames = schedule_frames(schedule, beams, 0, 4, rng, data_source=data_source)
    tail = schedule_frames(schedule, beams, 0, 1, rng)[-1]
    channel = Channel()
    stream = Stream(frames, channel, rng, tail_symbols=100, tail_frame=tail, offset=1)
    stream.cut(stream_end(stream, 18))
    commands = Commands()
    setup(commands, beams, schedule, loop=0x000B1204)
    commands.read(quiet_cycle(stream, 18000, 18), model.FRAME_COUNT)
    description = ("Statistics patterns on a clean channel (no noise, offset or distortion): "
                   "a two-entry schedule of 3-frame dwells of one 16APSK beam (beam 1, S = 6, "
                   "P = 3, pilots on) and a 12-frame dwell of one 128APSK beam (beam 2, S = 4, "
                   "pilots off, random data). Each 16APSK frame's data holds runs of 3 to 7 "
                   "symbols on every point, a run of 40, alternations of two points, a sweep "
                   "over all points up and down, every pair of neighbouring points in both "
                   "orders, and ends on the point that the next frame's data starts with where that "
                   "frame is 16APSK too. The "
                   "128APSK dwell is sliced against measured sets from its third frame on, and "
                   "their common phase offset must stay below %d LSB." % COMMON_OFFSET_LIMIT)
    return stream, commands, description, []


def differential(x_i, x_q, n):
    """d[n] of the acquisition, as integers."""
    d_i = (x_i[n] * x_i[n - 2] + x_q[n] * x_q[n - 2] + 128) >> 8
    d_q = (x_q[n] * x_i[n - 2] - x_i[n] * x_q[n - 2] + 128) >> 8
    return np.clip(d_i, -4096, 4095), np.clip(d_q, -4096, 4095)


def marker_terms(stream, start, row):
    """Signed marker terms tau_j D_j of the frame starting at sample start."""
    bits = marker_bits(row)
    x_i = stream.i.astype(np.int64)
    x_q = stream.q.astype(np.int64)
    terms = []
    for j in range(1, 64):
        tau = (1 - 2 * bits[j]) * (1 - 2 * bits[j - 1])
        if (26 + j) % 2 == 0:
            tau = -tau
        d_i, d_q = differential(x_i, x_q, start + 2 * (26 + j))
        terms.append((tau, int(d_i), int(d_q)))
    return terms


def magnitude_bit5(value):
    """Bit 5 of the one's complement magnitude that the correlator adds."""
    return ((value if value >= 0 else -value - 1) >> 5) & 1


def marginal_marker(stream, frame, row, threshold):
    """Put a frame's marker exactly at MARKER_THRESHOLD.

    Eight header symbols are sent inverted, which brings the correlation down to
    about half of F. One symbol pair is then raised to 2.7 times its amplitude so
    that its differential saturates at +4095, and one more header sample is
    moved until 32 (|G_I| + |G_Q|) - threshold F is 0 or 16 with bit 5 of |G_I|
    set. A correlator that loses 2 in one saturated term or 32 in |G_I| then
    misses the marker.
    """
    start = stream.frame_start[frame]

    def centre(symbol):
        return start + 2 * symbol

    for symbol in (31, 35, 39, 43, 47, 55, 63, 71):
        stream.i[centre(symbol)] = -stream.i[centre(symbol)]
        stream.q[centre(symbol)] = -stream.q[centre(symbol)]

    # Saturating pair, on a term that adds to |G_Q| with a positive D_Q
    terms = marker_terms(stream, start, row)
    g_q = sum(tau * d_q for tau, _, d_q in terms)
    saturated = None
    for symbol in range(84, 89):
        tau, _, d_q = terms[symbol - 27]
        if d_q > 0 and tau * d_q * g_q > 0:
            saturated = symbol
            break
    require(saturated is not None, "capture: no header term to saturate")
    for symbol in (saturated - 1, saturated):
        stream.i[centre(symbol)] = int(round(2.7 * stream.i[centre(symbol)]))
        stream.q[centre(symbol)] = int(round(2.7 * stream.q[centre(symbol)]))
    terms = marker_terms(stream, start, row)
    require(terms[saturated - 27][2] == 4095, "capture: marker term does not saturate")

    # One sample moved: it enters the terms of its own symbol and the next
    tuned = 78
    n = centre(tuned)
    x_i = stream.i.astype(np.int64)
    x_q = stream.q.astype(np.int64)
    rest = [term for index, term in enumerate(terms) if index + 27 not in (tuned, tuned + 1)]
    base_i = sum(tau * d_i for tau, d_i, _ in rest)
    base_q = sum(tau * d_q for tau, _, d_q in rest)
    base_f = sum(abs(d_i) + abs(d_q) for _, d_i, d_q in rest)
    span = np.arange(-900, 901, dtype=np.int64)
    v_i, v_q = np.meshgrid(span, span, indexing="ij")
    g_i = np.full(v_i.shape, base_i, dtype=np.int64)
    g_q = np.full(v_i.shape, base_q, dtype=np.int64)
    f = np.full(v_i.shape, base_f, dtype=np.int64)
    for symbol, (a_i, a_q, b_i, b_q) in ((tuned, (v_i, v_q, x_i[n - 2], x_q[n - 2])),
                                        (tuned + 1, (x_i[n + 2], x_q[n + 2], v_i, v_q))):
        tau = terms[symbol - 27][0]
        d_i = np.clip((a_i * b_i + a_q * b_q + 128) >> 8, -4096, 4095)
        d_q = np.clip((a_q * b_i - a_i * b_q + 128) >> 8, -4096, 4095)
        g_i = g_i + tau * d_i
        g_q = g_q + tau * d_q
        f = f + np.abs(d_i) + np.abs(d_q)
    margin = 32 * (np.abs(g_i) + np.abs(g_q)) - threshold * f
    magnitude = np.where(g_i >= 0, g_i, -g_i - 1)
    good = (margin >= 0) & (margin < 32) & (((magnitude >> 5) & 1) == 1)
    require(good.any(), "capture: no sample value puts the marker at the threshold")
    distance = (v_i - x_i[n]) ** 2 + (v_q - x_q[n]) ** 2
    best = np.unravel_index(np.argmin(np.where(good, distance, np.iinfo(np.int64).max)), good.shape)
    stream.i[n] = int(v_i[best])
    stream.q[n] = int(v_q[best])

    terms = marker_terms(stream, start, row)
    g_i = sum(tau * d_i for tau, d_i, _ in terms)
    g_q = sum(tau * d_q for tau, _, d_q in terms)
    f = sum(abs(d_i) + abs(d_q) for _, d_i, d_q in terms)
    return 32 * (abs(g_i) + abs(g_q)) - threshold * f, g_i, g_q, f


def full_scale_symbols(stream, frame, positions, amplitude=1800.0):
    """Raise the centre samples of some symbols to a fixed amplitude, phase kept."""
    centres = []
    for position in positions:
        n = stream.frame_start[frame] + 2 * position
        scale = amplitude / abs(complex(stream.i[n], stream.q[n]))
        stream.i[n] = int(round(stream.i[n] * scale))
        stream.q[n] = int(round(stream.q[n] * scale))
        centres.append(n)
    return centres


def case_capture():
    rng = np.random.default_rng(20240604)
    beams = {0: Beam.word_of(2, 24, 8, 1), 1: Beam.word_of(0, 24, 8, 1),
             2: Beam.word_of(1, 24, 8, 1)}
    schedule = [(0, 1), (1, 1), (2, 1)]
    frames = schedule_frames(schedule, beams, 0, 4, rng)
    tail = schedule_frames(schedule, beams, 2, 1, rng)[-1]
    channel = Channel(es_n0_db=27.0, phase_deg=12.0, frequency=2e-6)
    stream = Stream(frames, channel, rng, tail_symbols=120, tail_frame=tail, offset=0)
    starts = stream.frame_start
    stream.cut(starts[3] + 2600)
    # A fade over the header of frame 2, the first frame of entry 2's dwell: its SOF
    # and superframe marker are lost, and the dwell must still start on frame count
    # and be logged with its marker unconfirmed (review case S3).
    fade = slice(starts[2] - 60, starts[2] + 190)
    stream.i[fade] = rng.integers(-3, 4, fade.stop - fade.start)
    stream.q[fade] = rng.integers(-3, 4, fade.stop - fade.start)
    stream.faded = {2}
    # Entry 1's marker right at the default MARKER_THRESHOLD, one of its terms
    # saturated, and four full-scale data symbols in frame 2
    stream.marker_margin = marginal_marker(stream, 1, 2, 16)
    stream.full_scale = full_scale_symbols(stream, 2, (550, 553, 556, 559))

    commands = Commands()
    setup(commands, beams, schedule, loop=0x000B1204)
    arm = starts[0] + 420
    commands.write(arm, model.CAPTURE_CTRL, 100 << 16 | 1 << 2 | 1)
    commands.add(starts[0] + 2400, model.OP_CAPTURE_READ)
    commands.read(starts[1] + 900, model.CAPTURE_STATUS)
    commands.add(starts[1] + 1000, model.OP_CAPTURE_READ)
    commands.add(starts[3] + 1500, model.OP_DWELL_LOG_READ)
    notes = ["The capture is armed at cycle %d with trigger source 1 and POST_COUNT 100, "
             "and triggers on the first symbol of frame 1 (cycle %d). The first "
             "CAPTURE_READ comes while it is armed and is answered BUSY. The capture "
             "readout (1,025 words) is asked for at cycle %d and ends before the next "
             "result, so no result may be dropped while m_axis_tready stays high."
             % (arm, starts[1], starts[1] + 1000)]
    description = ("Capture and dwell log: a three-entry schedule of one-frame dwells "
                   "(16APSK, QPSK, 8PSK beams, S = 24, P = 8, pilots on), Es/N0 27 dB, "
                   "with a fade over the header of entry 2's frame, entry 1's marker sent with "
                   "eight symbol errors and one saturating term so that it is confirmed exactly "
                   "at MARKER_THRESHOLD, and four full-scale data symbols (power above 8.0) in "
                   "frame 2. "
                   "Arm with trigger source 1, a CAPTURE_READ while armed, CAPTURE_STATUS "
                   "and a CAPTURE_READ after done, and a DWELL_LOG_READ after three dwells.")
    return stream, commands, description, notes


def case_plan_switch():
    rng = np.random.default_rng(20240605)
    beams = {0: Beam.word_of(2, 4, 2, 1)}
    schedule = [(0, 1)]
    frames = schedule_frames(schedule, beams, 0, 30, rng)
    tail = schedule_frames(schedule, beams, 0, 1, rng)[-1]
    channel = Channel(es_n0_db=28.0, phase_deg=8.0, frequency=1e-6)
    stream = Stream(frames, channel, rng, tail_symbols=120, tail_frame=tail, offset=0)
    stream.cut(stream_end(stream, 29))
    commands = Commands()
    setup(commands, beams, schedule, loop=0x000B1204)
    description = ("Plan-switch traffic: one 16APSK beam (S = 4, P = 2, pilots on) in a "
                   "one-entry schedule of one-frame dwells, so that every frame carries the "
                   "entry-0 superframe marker and the analyzer can lock again on any frame "
                   "after a clock switch. Es/N0 28 dB.")
    return stream, commands, description, []


# Phase pattern of a failed known block: +, +, -, - of this many degrees, which
# keeps the SOF detectable and moves the loop by a few LSB
FAIL_DEGREES = 20.0


def fail_blocks(frame, blocks):
    """Turn the first 26 symbols of known blocks (0 = SOF, i = pilot block i) so that they fail."""
    _, pilot_starts = frame.beam.layout()
    starts = [0] + pilot_starts
    for block in blocks:
        for k in range(26):
            sign = 1 if k % 4 < 2 else -1
            turn = complex(math.cos(math.radians(sign * FAIL_DEGREES)),
                           math.sin(math.radians(sign * FAIL_DEGREES)))
            frame.symbols[starts[block] + k] *= turn


def fade_sof(stream, frame, rng):
    """Near-silent samples over a frame's SOF, so that its SOF check misses."""
    start = stream.frame_start[frame]
    fade = slice(start - 4, start + 2 * 25 + 2)
    stream.i[fade] = rng.integers(-3, 4, fade.stop - fade.start)
    stream.q[fade] = rng.integers(-3, 4, fade.stop - fade.start)


def case_carrier_lock():
    rng = np.random.default_rng(20240606)
    beams = {0: Beam.word_of(0, 4, 1, 1), 1: Beam.word_of(0, 4, 1, 0)}
    schedule = [(0, 2), (1, 1), (0, 1), (0, 2)]

    # Three runs of the schedule from entry 0: the first lock, the run whose SOFs
    # fade until the lock is lost, and the run after the relock with the held
    # dwell-log readout, ended by CTRL.run = 0
    frames = schedule_frames(schedule, beams, 0, 4, rng)
    frames += schedule_frames(schedule, beams, 0, 4, rng)[:5]
    frames += schedule_frames(schedule, beams, 0, 5, rng)
    failed = {1: (2, 3), 3: (3,), 4: (0,), 13: (0,), 14: (0, 2, 3)}
    for number, blocks in failed.items():
        fail_blocks(frames[number], blocks)
    tail = schedule_frames(schedule, beams, 3, 1, rng)[-1]
    channel = Channel(es_n0_db=30.0, phase_deg=23.0, frequency=1e-6)
    stream = Stream(frames, channel, rng, tail_symbols=120, tail_frame=tail, offset=1)
    starts = stream.frame_start
    stream.cut(starts[17] + 1000)
    stream.faded = {7, 8, 9, 10}
    for number in sorted(stream.faded):
        fade_sof(stream, number, rng)
    stream.locks = (0, 11)

    commands = Commands()
    setup(commands, beams, schedule, loop=0x000B1204)
    arm = starts[13] - 700
    hold = starts[13] + 200
    release = starts[15] + 400
    stream.egress_holds = [(hold, release)]
    commands.add(hold + 200, model.OP_DWELL_LOG_READ)
    commands.read(release + 700, model.DWELL_COUNT)
    stream.stop = starts[16] + 2 * 250
    commands.write(stream.stop, model.CTRL, 0x2)
    commands.read(stream.stop + 800, model.DWELL_COUNT)
    commands.add(stream.stop + 900, model.OP_DWELL_LOG_READ)
    notes = ["The bench arms the capture at cycle %d (POST_COUNT 30, trigger at arm) with "
             "commands of its own, stops the egress at cycle %d and reads the capture, whose "
             "32 words fill the result FIFO, so that the dwell-log readout asked for at cycle "
             "%d stays in progress until the egress runs again at cycle %d. Results that find "
             "the FIFO full meanwhile are dropped and counted. CTRL.run = 0 stops the "
             "schedule in the last dwell, and no frame is reduced after it."
             % (arm, hold, hold + 200, release),
             "Egress hold at stream cycles: %d %d %d" % (arm, hold, release)]
    description = ("Carrier lock in the dwell log: a four-entry schedule of QPSK dwells of 2, "
                   "1, 1 and 2 frames (S = 4, P = 1, pilots on, entry 1 with pilots off), "
                   "Es/N0 30 dB. Known blocks sent with a phase pattern make pilot lock "
                   "fail and pass where wanted, four faded SOFs end a dwell by loss of lock, "
                   "two dwells end during one dwell-log readout held on a stalled egress, and "
                   "CTRL.run = 0 ends the last dwell.")
    return stream, commands, description, notes


# Write times of CTRL.run = 0 that the bench may try, in stream cycles before the fall
STOP_SEARCH_CYCLES = 300

# Cycles after the fall within which a tried write may still make its record: the
# longest command delay that the cases are checked with, and a guard
STOP_RECORD_REACH = max(COMMAND_DELAYS) + 100


def case_stop_at_fall():
    rng = np.random.default_rng(20240607)
    beams = {0: Beam.word_of(0, 8, 2, 1)}
    schedule = [(0, 16)]

    # Pilot lock is gained in frame 0 and falls at the judgement of frame 1's last
    # pilot block, which lies after the reduction of frame 0 and well before frame 2
    frames = schedule_frames(schedule, beams, 0, 1, rng)[:3]
    fail_blocks(frames[1], (2, 3))
    tail = schedule_frames(schedule, beams, 0, 1, rng)[-1]
    channel = Channel(es_n0_db=30.0, phase_deg=-41.0, frequency=1e-6)
    stream = Stream(frames, channel, rng, tail_symbols=120, tail_frame=tail, offset=0)
    starts = stream.frame_start
    stream.cut(starts[2] + 120)

    commands = Commands()
    setup(commands, beams, schedule, loop=0x000B1204)
    description = ("CTRL.run = 0 on a fall of pilot lock: one QPSK beam (S = 8, P = 2, pilots "
                   "on) in a 16-frame dwell, Es/N0 30 dB. Pilot lock is gained in frame 0, "
                   "the last two pilot blocks of frame 1 are sent turned so that it falls, and "
                   "the dwell is stopped by CTRL.run = 0 with its record made in the cycle of "
                   "the fall.")
    return stream, commands, description, []


def place_stop(stream, commands, eq_taps):
    """Put the stop's record on the one fall of pilot lock, and the reads after it."""
    free = simulate(stream, commands, eq_taps, 30)
    falls = free.pilot_lock_history.falls(0, len(stream))
    require(len(falls) == 1, "stop_at_fall: pilot lock falls at %s" % falls)
    fall = falls[0]
    low = fall - STOP_SEARCH_CYCLES
    stream.stop_record = fall
    stream.stop_window = (low, fall)
    commands.read(fall + 350, model.DWELL_COUNT)
    commands.add(fall + 400, model.OP_DWELL_LOG_READ)
    return ["The bench writes CTRL = 0x2 (run 0) itself, at a time that it finds by search among "
            "stream cycles %d to %d, so that the record of the stopped dwell is made in cycle %d, "
            "the cycle in which pilot lock falls. A record made before that cycle reads bits "
            "35 and 34 as 1 and 0, one made in it or up to %d cycles after it as 0 and 1. The "
            "expected readout holds the record made in cycle %d."
            % (low, fall, fall, STOP_RECORD_REACH, fall),
            "Stop window at stream cycles: %d %d" % (low, fall)]


def check_stop_at_fall(stream, commands, analyzer, eq_taps):
    """The stopped dwell's record against stops one cycle either side and at the window's ends."""
    low, fall = stream.stop_window
    records = analyzer.dwell_log
    require(len(records) == 1 and records[0].ended == 1 and records[0].cycle == fall,
            "stop_at_fall: records %s" % [(record.cycle, record.ended) for record in records])
    word = records[0].word()
    require((word >> 34) & 3 == 1, "stop_at_fall: bits 35:34 %s at the fall" % bin((word >> 34) & 3))

    # Pilot lock stands still over the whole reach of the search but for the fall
    setup_only = Commands()
    setup_only.items = [(cycle, word) for cycle, word in commands.items if cycle == 0]
    stopped_at = stream.stop_record
    stream.stop_record = None
    history = simulate(stream, setup_only, eq_taps, 30).pilot_lock_history
    first, last = low - CARRIER_LOCK_GUARD, fall + STOP_RECORD_REACH
    changes = [cycle for cycle, _ in history.changes if first <= cycle <= last]
    require(changes == [fall], "stop_at_fall: pilot lock changes at %s" % changes)

    # No frame event within the reach either, so only bits 35 and 34 depend on the stop
    events = [time for _, time, _ in analyzer.events if first <= time <= last]
    require(not events, "stop_at_fall: frame events at %s" % events)

    before = word & ~(3 << 34) | 2 << 34
    for cycle, wanted in ((low, before), (fall - 1, before), (fall + 1, word),
                          (fall + STOP_RECORD_REACH, word)):
        stream.stop_record = cycle
        other = simulate(stream, commands, eq_taps, 30)
        found = [record.word() for record in other.dwell_log]
        require(found == [wanted], "stop_at_fall: stopped at cycle %d, records %s, expected %016x"
                % (cycle, " ".join("%016x" % value for value in found), wanted))
    stream.stop_record = stopped_at
    return ["Record of the stopped dwell made from cycle %d on: %016x (bits 31:0 masked), "
            "before it: %016x." % (fall, word & ~model.MASK32, before & ~model.MASK32)]


CASES = {
    "workload": case_workload,
    "modulations": case_modulations,
    "stat_patterns": case_stat_patterns,
    "capture": case_capture,
    "plan_switch": case_plan_switch,
    "carrier_lock": case_carrier_lock,
    "stop_at_fall": case_stop_at_fall,
}


# Output

def simulate(stream, commands, eq_taps, delay, trace=False, forwarding=True, kind=model.Analyzer):
    analyzer = kind(eq_taps=eq_taps, command_delay=delay, forwarding=forwarding,
                    egress_holds=getattr(stream, "egress_holds", ()),
                    stop_record=getattr(stream, "stop_record", None))
    return analyzer.run(stream.valid, stream.i, stream.q, commands.items, trace=trace)


def expected(analyzer):
    def masked(entries):
        return [[(data & mask, mask) for data, mask in words] for _, words in entries]
    return {
        "results": masked(analyzer.results),
        "readouts": masked(analyzer.readouts),
        "answers": masked(analyzer.answers),
    }


def describe(words):
    kind = words[0][0] >> 56
    tag = (words[0][0] >> 48) & 0xFF
    if kind == model.RESULT:
        header = words[0][0]
        return "result frame_seq %d dwell_id %d frame_in_dwell %d" % (
            (header >> 16) & 0xFFFF, (header >> 8) & 0xFF, header & 0xFF)
    if kind == model.CAPTURE:
        return "capture readout, tag %d, %d payload words" % (tag, len(words) - 1)
    if kind == model.DWELL_LOG:
        return "dwell log readout, tag %d, %d records" % (tag, len(words) - 1)
    if kind == model.ACK:
        return "ACK tag %d address 0x%04x" % (tag, (words[0][0] >> 32) & 0xFFFF)
    return "DATA tag %d address 0x%04x" % (tag, (words[0][0] >> 32) & 0xFFFF)


def write_packets(path, header, packet_list):
    with open(path, "w") as handle:
        handle.write(header)
        for words in packet_list:
            handle.write("# %s\n" % describe(words))
            for data, mask in words:
                handle.write("%016x %016x\n" % (data, mask))


def write_case(directory, name, stream, commands, analyzer, description, notes, eq_taps):
    os.makedirs(directory, exist_ok=True)
    header = "# Generated by %s (case %s); do not edit.\n" % (COMMAND_LINE, name)

    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join("%07x" % word for word in stream.words()))
        handle.write("\n")

    with open(os.path.join(directory, "commands.txt"), "w") as handle:
        handle.write(header)
        for cycle, word in commands.items:
            handle.write("%d %016x\n" % (cycle, word))

    result = expected(analyzer)
    write_packets(os.path.join(directory, "expected_results.txt"), header, result["results"])
    write_packets(os.path.join(directory, "expected_readouts.txt"), header, result["readouts"])
    write_packets(os.path.join(directory, "expected_answers.txt"), header, result["answers"])

    acquisition = analyzer.acquisition
    frames = len(analyzer.reductions)
    lock_sample = acquisition.lock_detection
    dwell_starts = [number for number, frame in enumerate(stream.frames)
                    if frame.frame_in_dwell == 0 and stream.frame_start[number] < len(stream)]
    first_data = [time for kind, time, _ in analyzer.events if kind == "first_data"]
    next_first_data = stream.next_first_data
    lines = [
        header.rstrip("\n"),
        description,
        "",
        "EQ_TAPS %d. Sample stream: %d core cycles (one sample per line, smp_valid low "
        "for the first %d). Drive smp_valid low before and after the stream."
        % (eq_taps, len(stream), stream.first_centre),
        "Frame starts (centre sample of SOF symbol 0): %s."
        % ", ".join(str(start) for start in stream.frame_start if start < len(stream)),
        "Lock on the SOF ending at sample %d, first locked symbol at sample %d."
        % (lock_sample, lock_sample + 130),
        "Frames transmitted in the stream: %d; dwells started: %d; frames reduced: %d."
        % (sum(1 for start in stream.frame_start if start < len(stream)), len(dwell_starts), frames),
        "Expected packets: %d results, %d readouts, %d answers."
        % (len(result["results"]), len(result["readouts"]), len(result["answers"])),
        "Locked traffic: %d core cycles from the first locked symbol to the end of the stream."
        % (len(stream) - lock_sample - 130),
        "After the last sample the flywheel goes on with zero input, and the next first data "
        "symbol falls at cycle %d. Results of zero-filled frames can therefore leave from "
        "about cycle %d on, and the bench must stop before then or ignore them."
        % (next_first_data, next_first_data + 512),
        "Commands (cycle 0 = setup): %d." % len(commands.items),
    ]
    lines += notes
    lines.append("First data symbols at cycles: %s." % ", ".join(str(t) for t in first_data))
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_trace(path, analyzer):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(model.TRACE_COLUMNS)
        writer.writerows(analyzer.trace)


# Self-checks

class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_lock(name, stream, analyzer):
    acquisition = analyzer.acquisition
    first = stream.frame_start[0] + 50
    require(acquisition.lock_detection == first,
            "%s: locked on sample %s, expected %d" % (name, acquisition.lock_detection, first))
    require(acquisition.lost == 0, "%s: lock lost" % name)
    require(acquisition.recentres == 0, "%s: symbol phase moved" % name)
    early = [n for n in acquisition.search_detections if n != first and abs(n - first) <= 128]
    require(not early, "%s: detections %s overlap the locking marker check" % (name, early))
    registers = analyzer.registers
    for number, frame in enumerate(stream.frames):
        sof_end = stream.frame_start[number] + 50
        if sof_end + 130 >= len(stream):
            break
        if number in getattr(stream, "faded", ()):
            continue
        row0 = acquisition.marker_check(sof_end, registers.sf_row0)
        row1 = acquisition.marker_check(sof_end, registers.sf_row1)
        first = frame.frame_in_dwell == 0
        require(row0 == (first and frame.entry == 0) and row1 == (first and frame.entry != 0),
                "%s: frame %d marker check against rows 0 and 1 gives %s, %s"
                % (name, number, row0, row1))
    # A faded dwell's marker is lost; the cases fade no entry that repeats
    faded_entries = {stream.frames[number].entry for number in getattr(stream, "faded", ())}
    for record in analyzer.dwell_log:
        expected = 0 if record.entry in faded_entries else 1
        require(record.marker == expected, "%s: dwell %d marker %d, expected %d"
                % (name, record.dwell_id, record.marker, expected))
        stopped = record.cycle == getattr(stream, "stop_record", None)
        require(record.ended == stopped, "%s: dwell %d ended %s" % (name, record.dwell_id,
                                                                  "by frame count" if stopped else "early"))


# Bits 35:34 and bit 52 of every dwell record of carrier_lock, in the order made
CARRIER_LOCK_RECORDS = [(0, 1, 0), (0, 0, 0), (1, 0, 0), (1, 1, 0), (1, 0, 0), (1, 0, 0), (1, 1, 0),
                        (1, 0, 1), (1, 0, 0), (1, 0, 0), (0, 1, 0), (1, 0, 1)]

# Cycles that a change of pilot lock must keep from a moment the model cannot place exactly
CARRIER_LOCK_GUARD = 100


def check_carrier_lock(stream, analyzer):
    """Locks, the loss, the stop, the held readout and the record bits of carrier_lock."""
    acquisition = analyzer.acquisition
    starts = stream.frame_start
    wanted = [starts[number] + 2 * 90 for number in stream.locks]
    require(acquisition.lock_times == wanted,
            "carrier_lock: locked at %s, expected %s" % (acquisition.lock_times, wanted))
    require(acquisition.lost == 1 and acquisition.recentres == 0,
            "carrier_lock: %d losses, %d re-centres" % (acquisition.lost, acquisition.recentres))
    records = sorted(analyzer.dwell_log + analyzer.lost_records, key=lambda record: record.cycle)
    found = [(record.carrier_locked, record.carrier_lost, record.ended) for record in records]
    require(found == CARRIER_LOCK_RECORDS, "carrier_lock: records %s" % found)

    # Pilot lock stands still where the model places a moment only roughly
    history = analyzer.pilot_lock_history
    rough = [(time - CARRIER_LOCK_GUARD, time + CARRIER_LOCK_GUARD) for time in acquisition.lock_times]
    # The stop's own clear of pilot lock follows its record
    rough.append((stream.stop - CARRIER_LOCK_GUARD, records[-1].cycle))
    for low, high in rough:
        changes = [cycle for cycle, _ in history.changes if low <= cycle <= high]
        require(not changes, "carrier_lock: pilot lock changes at %s, within %d to %d"
                % (changes, low, high))

    # Two dwells end well inside the held readout, one waits and one is lost
    hold, release = stream.egress_holds[0]
    inside = [record for record in records
              if hold + 200 + max(COMMAND_DELAYS) + CARRIER_LOCK_GUARD <= record.cycle
              <= release - CARRIER_LOCK_GUARD]
    near = [record.cycle for record in records
            if hold - CARRIER_LOCK_GUARD <= record.cycle <= release + model.READOUT_DRAIN + 300
            and record not in inside]
    require(len(inside) == 2 and not near and analyzer.lost_records == inside[1:]
            and inside[0] in analyzer.dwell_log,
            "carrier_lock: records %s in the held readout, %s near its ends"
            % ([record.cycle for record in inside], near))
    return records


def carrier_lock_edges(records, stream, analyzer):
    """One line per record: its bits and the falls of pilot lock nearest its cycle."""
    history = analyzer.pilot_lock_history
    falls = history.falls(0, 1 << 40)
    lines = ["Dwell records in the order made (record cycle, bits 35 and 34, the falls of "
             "pilot lock in the dwell and the first fall after it, as offsets from the record "
             "cycle). Cycles count stream samples, the record cycle being RECORD_LAG %d "
             "cycles after the last sample that ends the dwell and a judgement showing "
             "PILOT_LOCK_LAG %d cycles after its strobe:" % (model.RECORD_LAG, model.PILOT_LOCK_LAG)]
    for record in records:
        inside = [cycle - record.cycle for cycle in falls if record.first_cycle <= cycle <= record.cycle]
        after = [cycle - record.cycle for cycle in falls if cycle > record.cycle]
        how = "frame count"
        if record.ended:
            how = "loss of frame lock"
        if record.ended and record.cycle >= stream.stop:
            how = "CTRL.run = 0, its cycle taken with a command delay of 30 cycles"
        state = " (lost in the held readout)" if record in analyzer.lost_records else ""
        lines.append("  dwell_id %d, entry %d, ended by %s%s: cycle %d, bits %d%d, falls in the "
                     "dwell %s, next fall %s"
                     % (record.dwell_id, record.entry, how, state, record.cycle, record.carrier_locked,
                        record.carrier_lost, " ".join("%+d" % offset for offset in inside) or "none",
                        "%+d" % after[0] if after else "none"))
    return lines


def sent_symbols(stream):
    """Map from centre sample to (frame number, position, point)."""
    table = {}
    for number, frame in enumerate(stream.frames):
        start = stream.frame_start[number]
        for position, point in enumerate(frame.points):
            table[start + 2 * position] = (number, position, int(point))
    return table


def decision_rate(stream, analyzer, frame_filter=None):
    table = sent_symbols(stream)
    columns = model.TRACE_COLUMNS
    centre_column = columns.index("centre")
    point_column = columns.index("point")
    kind_column = columns.index("kind")
    right = total = 0
    for row in analyzer.trace:
        if row[kind_column] != KIND_DATA:
            continue
        number, _, point = table[row[centre_column]]
        if frame_filter is not None and not frame_filter(number):
            continue
        total += 1
        right += point == row[point_column]
    return right, total


def check_statistics(name, analyzer):
    """Per-point sums of every reduced bank against numpy over the trace."""
    columns = model.TRACE_COLUMNS
    trace = np.array(analyzer.trace, dtype=np.int64)
    data = trace[(trace[:, columns.index("kind")] == KIND_DATA)
                 & (trace[:, columns.index("locked")] == 1)]
    # Frames in trace order; frame_seq starts again at every lock
    sequence = data[:, columns.index("frame_seq")]
    edges = np.flatnonzero(np.diff(sequence)) + 1
    groups = [(int(rows[0, columns.index("frame_seq")]), rows) for rows in np.split(data, edges) if len(rows)]
    position = 0
    for frame, snapshot in analyzer.statistics.snapshots:
        frame_seq = frame[5]
        while position < len(groups) and groups[position][0] != frame_seq:
            position += 1
        require(position < len(groups), "%s: frame %d not in the trace" % (name, frame_seq))
        rows = groups[position][1]
        position += 1
        points = rows[:, columns.index("point")]
        for point in range(256):
            hit = rows[points == point]
            expected_entry = [
                int(hit[:, columns.index("z_i")].sum()) & model.MASK32,
                int(hit[:, columns.index("z_q")].sum()) & model.MASK32,
                int(hit[:, columns.index("y_pow")].sum()) & model.MASK32,
                len(hit),
            ]
            require(snapshot[point] == expected_entry,
                    "%s: frame %d point %d bank %s, numpy %s"
                    % (name, frame_seq, point, snapshot[point], expected_entry))


def check_references(name, analyzer):
    """Bit 50 only for frames whose first data symbol had pilot lock."""
    columns = model.TRACE_COLUMNS
    first_lock = {}
    for row in analyzer.trace:
        if row[columns.index("locked")] and row[columns.index("first_data")]:
            first_lock[row[columns.index("frame_seq")]] = row[columns.index("pilot_lock")]
    for result in analyzer.reductions:
        if result["accepted"]:
            require(first_lock[result["frame_seq"]] == 1,
                    "%s: frame %d entered the waiting set without pilot lock"
                    % (name, result["frame_seq"]))
    require(not analyzer.reductions or not analyzer.reductions[0]["accepted"],
            "%s: the locking frame entered the waiting set" % name)


def largest_common_offset(name, analyzer):
    """Largest common ring offset of the 128APSK frames sliced against a measured set."""
    offsets = [common_offset(result) for result in analyzer.reductions
               if result["modulation"] == 5 and result["frame_in_dwell"] >= 2]
    require(offsets, "%s: no 128APSK frame sliced against a measured set" % name)
    return max(abs(offset) for offset in offsets)


def evm_percent(analyzer, skip=2):
    values = [result["evm"] for result in analyzer.reductions]
    values = values[skip:] or values
    return 100.0 * float(np.mean(values)) / 65536


def run_case(name, builder, output, eq_taps, trace_root):
    stream, commands, description, notes = builder()
    if name == "stop_at_fall":
        notes = notes + place_stop(stream, commands, eq_taps)
    runs = [simulate(stream, commands, eq_taps, delay, trace=(delay == 30))
            for delay in COMMAND_DELAYS]
    reference = expected(runs[1])
    for delay, analyzer in zip(COMMAND_DELAYS, runs):
        require(expected(analyzer) == reference,
                "%s: expected packets change with a command delay of %d cycles" % (name, delay))
    analyzer = runs[1]
    cycles = [cycle for cycle, _ in commands.items]
    require(cycles == sorted(cycles), "%s: commands out of cycle order" % name)
    if name == "carrier_lock":
        notes = notes + carrier_lock_edges(check_carrier_lock(stream, analyzer), stream, analyzer)
    else:
        check_lock(name, stream, analyzer)
    if name == "stop_at_fall":
        notes = notes + check_stop_at_fall(stream, commands, analyzer, eq_taps)
    limit = {"plan_switch": 32000, "carrier_lock": 24000}.get(name, 20000)
    require(len(stream) < limit, "%s: %d cycles, above %d" % (name, len(stream), limit))
    check_statistics(name, analyzer)
    check_references(name, analyzer)

    summary = "%-14s %6d cycles, %2d frames reduced, %2d dwell records, EVM %.2f%%" % (
        name, len(stream), len(analyzer.reductions), len(analyzer.dwell_log),
        evm_percent(analyzer))

    if name == "workload":
        require(len(stream) - analyzer.acquisition.lock_detection - 130 >= 12000,
                "workload: less than 12,000 cycles of locked traffic")
        others = []
        for es_n0_db in (32.0, 20.0):
            other_stream, other_commands, _, _ = case_workload(es_n0_db)
            others.append(simulate(other_stream, other_commands, eq_taps, 30))
        low, high = evm_percent(others[0]), evm_percent(others[1])
        require(low < evm_percent(analyzer) < high,
                "workload: EVM %.2f%% (32 dB), %.2f%% (26 dB), %.2f%% (20 dB) do not rise with noise"
                % (low, evm_percent(analyzer), high))
        summary += ", EVM at 32 / 20 dB %.2f%% / %.2f%%" % (low, high)

    if name == "stat_patterns":
        right, total = decision_rate(stream, analyzer)
        require(right == total, "stat_patterns: %d of %d points decided wrong" % (total - right, total))
        evm = [result["evm"] for result in analyzer.reductions]
        require(all(evm) and evm_percent(analyzer, skip=2) < 1.0,
                "stat_patterns: EVM %s not small and nonzero on a clean channel" % evm)
        require(analyzer.statistics.forwards > 100, "stat_patterns: forwarding hardly exercised")
        broken = simulate(stream, commands, eq_taps, 30, trace=True, forwarding=False)
        try:
            check_statistics(name, broken)
        except CheckFailure:
            pass
        else:
            raise CheckFailure("stat_patterns: the statistics check misses a lost forward")
        worst = largest_common_offset(name, analyzer)
        require(worst < COMMON_OFFSET_LIMIT, "stat_patterns: common ring offset %.1f LSB, limit %d"
                % (worst, COMMON_OFFSET_LIMIT))
        # The same stream with the common offset kept in the reference sets must fail
        kept = largest_common_offset(name, simulate(stream, commands, eq_taps, 30, kind=Absolute))
        require(kept >= COMMON_OFFSET_LIMIT,
                "stat_patterns: the common offset check misses a drifting set (%.1f LSB)" % kept)
        summary += ", %d forwards, all %d points right, common offset %.1f LSB (%.1f kept)" % (
            analyzer.statistics.forwards, total, worst, kept)

    if name == "modulations":
        for result in analyzer.reductions:
            require(result["modulation"] == result["entry"],
                    "modulations: frame %d reports modulation %d"
                    % (result["frame_seq"], result["modulation"]))
        for entry in range(7):
            dwell_frames = [number for number, frame in enumerate(stream.frames)
                            if frame.entry == entry and frame.frame_in_dwell == 0 and number > 1]
            right, total = decision_rate(stream, analyzer, lambda number: number in dwell_frames)
            if total:
                require(right >= 0.98 * total, "modulations: entry %d first frames %d of %d right"
                        % (entry, right, total))

    if name == "capture":
        readouts = reference["readouts"]
        require(len(readouts) == 2, "capture: expected a capture and a dwell-log readout")
        header = readouts[0][0][0]
        require((header >> 32) & 0xFFFF == 1024 and header & 0x3FF == 923 and header >> 31 & 1,
                "capture: header %016x" % header)
        columns = model.TRACE_COLUMNS
        by_centre = {row[columns.index("centre")]: row for row in analyzer.trace}
        row = by_centre[stream.frame_start[1]]
        low = (row[columns.index("y_q")] & 0xFFFF) << 16 | (row[columns.index("y_i")] & 0xFFFF)
        require(readouts[0][1 + 923][0] & model.MASK32 == low,
                "capture: trigger word does not start with frame 1's first symbol")
        margin, g_i, g_q, f = stream.marker_margin
        require(0 <= margin < 32 and magnitude_bit5(g_i),
                "capture: entry 1's marker margin %d (G %d %d, F %d)" % (margin, g_i, g_q, f))
        for centre in stream.full_scale:
            row = by_centre[centre]
            require(row[columns.index("locked")] and row[columns.index("kind")] == KIND_DATA
                    and row[columns.index("y_pow")] & 0x2000,
                    "capture: symbol at sample %d has y_pow %d" % (centre, row[columns.index("y_pow")]))
        summary += ", marker margin %d, full-scale y_pow %s" % (
            margin, " ".join(str(by_centre[centre][columns.index("y_pow")]) for centre in stream.full_scale))

    os.makedirs(output, exist_ok=True)
    write_case(os.path.join(output, name), name, stream, commands, analyzer, description, notes,
               eq_taps)
    if trace_root:
        write_trace(os.path.join(trace_root, name, "trace.csv"), analyzer)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eq-taps", type=int, default=4)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--trace-dir", default=os.path.join(ROOT, "build", "model"))
    parser.add_argument("--no-trace", action="store_true")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    failed = False
    for name in arguments.cases:
        try:
            print(run_case(name, CASES[name], arguments.output, arguments.eq_taps,
                           None if arguments.no_trace else arguments.trace_dir))
        except CheckFailure as failure:
            print("FAIL %s" % failure)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
