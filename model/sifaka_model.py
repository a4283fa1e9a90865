"""Bit-exact reference model of the Sifaka-EVM analyzer, one symbol strobe at a time."""

import math
from collections import deque

import numpy as np

from frames import (Beam, SOF_BITS, KIND_HEADER, KIND_PILOT, KIND_DATA,
                    marker_bits, sof_quadrant)
from geometry import GEOMETRY, COS_TAB, SIN_TAB, ATAN_TAB, MAX_RINGS

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

# Egress packet types
ACK = 0x81
DATA = 0x82
RESULT = 0x90
CAPTURE = 0x91
DWELL_LOG = 0x92

# Status codes
OK = 0
CORE_DOWN = 1
BAD_COMMAND = 2
BAD_ADDRESS = 3
BUSY = 4
OVERFLOW = 5

# Opcodes
OP_WRITE = 0x01
OP_READ = 0x02
OP_PLAN = 0x03
OP_CAPTURE_READ = 0x10
OP_DWELL_LOG_READ = 0x11

# Registers
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
SYMBOL_COUNT = 0x000C
ACQ = 0x0010
LOOP = 0x0014
LOCK_THRESHOLD = 0x0018
SCHED_LEN = 0x001C
CAPTURE_CTRL = 0x0020
CAPTURE_STATUS = 0x0024
RESULT_DROPS = 0x0028
DWELL_COUNT = 0x002C
FRAME_COUNT = 0x0030
SCRATCH = 0x0034
BEAM_BASE = 0x0100
SCHED_BASE = 0x0200
PLAN_STATUS = 0x8000
HOST_STATUS = 0x8004

ID_VALUE = 0x51FA0100

# Registers whose value depends on the exact cycle of the read
TIMING_REGISTERS = {SYMBOL_COUNT}

# Cycles from the symbol centre to the strobe that handles it (o + t_c)
STROBE_LAG = 3

# Core cycles from a swap to the end of its reduction, the common offset's division last
REDUCE_CYCLES = 4 + 2 * 256 + 16 + 37

# A judgement of pilot lock shows in the carrier unit's register PILOT_LOCK_LAG
# core cycles after the strobe of the known block's 26th symbol, and the clear at
# a loss of frame lock as long after the first unlocked strobe
PILOT_LOCK_LAG = 31

# A dwell record is made RECORD_LAG cycles after the last sample that the flywheel
# needs to see the dwell end: the centre sample of the dwell's last symbol, or the
# sample after the expected end of the fourth missed SOF
RECORD_LAG = 10

# A CTRL.run = 0 that takes effect at a strobe makes its record this many cycles
# after the strobe: the sample after the strobe's centre, then RECORD_LAG
STOP_RECORD_LAG = 1 - STROBE_LAG + RECORD_LAG

# Cycles that a dwell-log readout is taken to last beyond its own words, for the
# host crossing and the egress; a record made meanwhile waits or is lost
READOUT_DRAIN = 600

SOF_END = 25
FIRST_DATA = 90
MARKER_LAST = 89


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


class Registers:
    """Configuration registers on the core side, with their reset values."""

    def __init__(self):
        self.ctrl = 0x00000002
        self.acq = 0x02011014
        self.loop = 0x000B1204
        self.lock_threshold = 0x00004000
        self.sched_len = 0x00000001
        self.capture_ctrl = 0
        self.scratch = 0
        self.beam = [0x00100400] * 32
        self.sched = [0x00000100] * 32

    @property
    def run(self):
        return self.ctrl & 1

    @property
    def dd_enable(self):
        return (self.ctrl >> 1) & 1

    @property
    def eq_freeze(self):
        return (self.ctrl >> 2) & 1

    @property
    def acq_threshold(self):
        return self.acq & 0xFF

    @property
    def marker_threshold(self):
        return (self.acq >> 8) & 0xFF

    @property
    def sf_row0(self):
        return (self.acq >> 16) & 0x3F

    @property
    def sf_row1(self):
        return (self.acq >> 24) & 0x3F

    @property
    def kp_shift(self):
        return self.loop & 0x1F

    @property
    def ki_shift(self):
        return (self.loop >> 8) & 0x1F

    @property
    def mu_shift(self):
        return (self.loop >> 16) & 0x1F

    @property
    def schedule_length(self):
        length = self.sched_len & 0x3F
        return length if length else 1


class Tag:
    """Per-symbol tag from acquisition (sym_tag_t)."""

    __slots__ = ("locked", "kind", "known", "ref_quadrant", "block_start", "first_data",
                 "dwell_first", "running", "beam", "sched_index", "modulation", "dwell_id",
                 "frame_in_dwell", "frame_seq", "position")

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)


class Strobe:
    __slots__ = ("index", "centre", "time", "tag")


class DwellRecord:
    def __init__(self, beam, entry, dwell_id, first_count, first_cycle):
        self.beam = beam
        self.entry = entry
        self.dwell_id = dwell_id
        self.first_count = first_count
        self.first_cycle = first_cycle
        self.cycle = None
        self.marker = 0
        self.ended = 0
        self.frames_seen = 0
        self.carrier_locked = 0
        self.carrier_lost = 0

    def word(self):
        return (self.beam << 59 | self.entry << 54 | self.marker << 53 | self.ended << 52
                | (self.frames_seen & 0xFF) << 44 | (self.dwell_id & 0xFF) << 36
                | self.carrier_locked << 35 | self.carrier_lost << 34
                | (self.first_count & MASK32))


class PilotLockHistory:
    """The carrier unit's pilot lock register, cycle by cycle, as a list of changes."""

    def __init__(self):
        self.changes = []

    def set(self, cycle, value):
        self.changes.append((cycle, value))

    def value(self, cycle):
        value = 0
        for when, new in self.changes:
            if when <= cycle:
                value = new
        return value

    def falls(self, first, last):
        """Cycles from first to last, both included, in which the register fell."""
        cycles = []
        value = 0
        for when, new in sorted(self.changes, key=lambda change: change[0]):
            if value and not new and first <= when <= last:
                cycles.append(when)
            value = new
        return cycles

    def finish(self, record):
        record.carrier_locked = self.value(record.cycle)
        record.carrier_lost = 1 if self.falls(record.first_cycle, record.cycle) else 0


class Acquisition:
    """Correlator, marker check, SEARCH/LOCKED and the frame flywheel."""

    def __init__(self, valid, smp_i, smp_q, registers, on_dwell_end):
        self.registers = registers
        self.on_dwell_end = on_dwell_end
        length = len(valid)
        pad = 160
        self.length = length
        self.valid = np.zeros(length + pad, dtype=np.int64)
        self.valid[:length] = valid
        x_i = np.zeros(length + pad, dtype=np.int64)
        x_q = np.zeros(length + pad, dtype=np.int64)
        x_i[:length] = np.where(valid != 0, smp_i, 0)
        x_q[:length] = np.where(valid != 0, smp_q, 0)
        self.x_i = x_i
        self.x_q = x_q

        # Differential products d[n] = sat_13((x[n] conj(x[n-2]) + 128) >> 8)
        old_i = np.concatenate(([0, 0], x_i[:-2]))
        old_q = np.concatenate(([0, 0], x_q[:-2]))
        self.d_i = np.clip((x_i * old_i + x_q * old_q + 128) >> 8, -4096, 4095)
        self.d_q = np.clip((x_q * old_i - x_i * old_q + 128) >> 8, -4096, 4095)

        # SOF correlator, n the centre sample of SOF symbol 25
        a_sum = np.zeros(length + pad, dtype=np.int64)
        b_sum = np.zeros(length + pad, dtype=np.int64)
        e_sum = np.zeros(length + pad, dtype=np.int64)
        for k in range(1, 26):
            sigma = (1 - 2 * SOF_BITS[k]) * (1 - 2 * SOF_BITS[k - 1])
            if k % 2 == 0:
                sigma = -sigma
            lag = 2 * (25 - k)
            a_sum[lag:] += sigma * self.d_i[:len(self.d_i) - lag]
            b_sum[lag:] += sigma * self.d_q[:len(self.d_q) - lag]
            e_sum[lag:] += np.abs(self.d_i[:len(self.d_i) - lag]) + np.abs(self.d_q[:len(self.d_q) - lag])
        self.m_sum = np.abs(a_sum) + np.abs(b_sum)
        self.e_sum = e_sum

        self.state_locked = False
        self.strobe_index = 0
        self.next_centre = 0
        self.scan = 0
        self.checks = []
        self.detections = []
        self.recentres = 0
        self.lost = 0
        self.lock_detection = None
        self.search_detections = []
        self.lock_times = []
        self._lock_pending = None

    # Detection test at sample n
    def detection(self, n):
        if n < 1 or n + 1 >= len(self.m_sum):
            return False
        m = int(self.m_sum[n])
        e = int(self.e_sum[n])
        return (32 * m >= self.registers.acq_threshold * e and e > 0
                and m >= int(self.m_sum[n - 1]) and m > int(self.m_sum[n + 1]))

    def marker_check(self, sof_end, row):
        bits = marker_bits(row)
        g_i = g_q = f = 0
        for j in range(1, 64):
            tau = (1 - 2 * bits[j]) * (1 - 2 * bits[j - 1])
            if (26 + j) % 2 == 0:
                tau = -tau
            n = sof_end + 2 * (1 + j)
            if n >= len(self.d_i):
                return False
            d_i = int(self.d_i[n])
            d_q = int(self.d_q[n])
            g_i += tau * d_i
            g_q += tau * d_q
            f += abs(d_i) + abs(d_q)
        return f > 0 and 32 * (abs(g_i) + abs(g_q)) >= self.registers.marker_threshold * f

    def sof_window_invalid(self, expected):
        low = max(expected - 51, 0)
        return bool(np.any(self.valid[low:expected + 2] == 0))

    # Dwell bookkeeping
    def start_dwell(self, entry, first, first_count, first_cycle):
        registers = self.registers
        sched = registers.sched[entry]
        self.entry = entry
        self.beam_index = sched & 0x1F
        frames = (sched >> 8) & 0xFF
        self.frames_per_dwell = frames if frames else 256
        self.beam = Beam(registers.beam[self.beam_index])
        self.frame_length = self.beam.frame_length()
        kinds, pilot_starts = self.beam.layout()
        self.kinds = kinds
        self.pilot_starts = set(pilot_starts)
        self.frame_in_dwell = 0
        if not first:
            self.dwell_id = (self.dwell_id + 1) & 0xFF
        self.record = DwellRecord(self.beam_index, entry, self.dwell_id, first_count, first_cycle)

    def end_dwell(self, ended, centre, record_cycle=None):
        self.record.ended = ended
        self.record.cycle = centre + RECORD_LAG if record_cycle is None else record_cycle
        self.on_dwell_end(self.record, self.strobe_index)

    def lock(self, detection):
        if self.lock_detection is None:
            self.lock_detection = detection
        self.state_locked = True
        self.frame_start = detection - 50
        self.position = FIRST_DATA
        self.lock_frame = True
        self.misses = 0
        self.dwell_id = 0
        self.frame_seq = 0
        self.start_dwell(0, first=True, first_count=self.strobe_index,
                         first_cycle=self.frame_start + 2 * FIRST_DATA)
        self.lock_times.append(self.frame_start + 2 * FIRST_DATA)
        self.record.marker = 1
        self.record.frames_seen = 1

    def unlock(self, centre, ended, record_cycle=None):
        self.end_dwell(ended, centre + 1, record_cycle)
        self.state_locked = False
        self.next_centre = centre + 2
        self.scan = centre + 1
        self.checks = []

    def stop(self, centre, record_cycle=None):
        if self.state_locked:
            self.unlock(centre, ended=1, record_cycle=record_cycle)

    def next_strobe(self):
        strobe = Strobe()
        strobe.index = self.strobe_index
        tag = Tag()
        if self.state_locked:
            centre = self.frame_start + 2 * self.position
            self.locked_symbol(centre, tag)
        else:
            centre = self.search(tag)
        strobe.centre = centre
        strobe.time = centre + STROBE_LAG
        strobe.tag = tag
        self.strobe_index += 1
        return strobe

    def search(self, tag):
        if self._lock_pending is not None:
            detection = self._lock_pending
            self._lock_pending = None
            self.lock(detection)
            centre = self.frame_start + 2 * self.position
            self.locked_symbol(centre, tag)
            return centre

        centre = self.next_centre
        self.next_centre += 2
        for n in range(self.scan, centre + 1):
            if self.detection(n):
                self.checks.append(n)
                self.detections.append(n)
                self.search_detections.append(n)
        self.scan = max(self.scan, centre + 1)

        done = [n for n in self.checks if n + 128 <= centre]
        self.checks = [n for n in self.checks if n + 128 > centre]
        for n in done:
            if self.marker_check(n, self.registers.sf_row0) and self.registers.run:
                self._lock_pending = n
                self.checks = []
                break
        return centre

    def locked_symbol(self, centre, tag):
        position = self.position
        lost = False

        if position == SOF_END and not self.lock_frame:
            found = None
            if not self.sof_window_invalid(centre):
                for candidate in (centre, centre - 1, centre + 1):
                    if self.detection(candidate):
                        found = candidate
                        break
            if found is None:
                self.misses += 1
                lost = self.misses >= 4
            else:
                self.detections.append(found)
                self.misses = 0
                self.record.frames_seen += 1
                if found != centre:
                    self.recentres += 1
                    self.frame_start += found - centre
                    centre = found

        if position == MARKER_LAST and self.frame_in_dwell == 0 and not self.lock_frame:
            row = self.registers.sf_row0 if self.entry == 0 else self.registers.sf_row1
            self.record.marker = 1 if self.marker_check(centre - 128, row) else 0

        kind = self.kinds[position]
        tag.locked = 1
        tag.running = 1
        tag.kind = kind
        tag.position = position
        if position < 26:
            tag.known = 1
            tag.ref_quadrant = sof_quadrant(position)
            tag.block_start = 1 if position == 0 else 0
        elif kind == KIND_PILOT:
            tag.known = 1
            tag.block_start = 1 if position in self.pilot_starts else 0
        if position == FIRST_DATA:
            tag.first_data = 1
            tag.dwell_first = 1 if self.frame_in_dwell == 0 else 0
        tag.beam = self.beam_index
        tag.sched_index = self.entry
        tag.modulation = self.beam.modulation
        tag.dwell_id = self.dwell_id
        tag.frame_in_dwell = self.frame_in_dwell & 0xFF
        tag.frame_seq = self.frame_seq & MASK16

        # The symbol of the fourth missed SOF is still tagged locked; the lock ends after it
        if lost:
            self.lost += 1
            self.unlock(centre, ended=1)
            return

        self.position += 1
        if self.position == self.frame_length:
            self.position = 0
            self.lock_frame = False
            self.frame_start += 2 * self.frame_length
            self.frame_in_dwell += 1
            self.frame_seq += 1
            if self.frame_in_dwell >= self.frames_per_dwell:
                self.end_dwell(0, centre)
                self.start_dwell((self.entry + 1) % self.registers.schedule_length, first=False,
                                 first_count=self.strobe_index + 1,
                                 first_cycle=self.record.cycle + 1)


class Equalizer:
    """T/2-spaced complex FIR with delayed LMS (constant-modulus or decision-directed error)."""

    DELAY = 16

    def __init__(self, taps):
        self.taps = taps
        self.centre = taps // 2 - 1
        self.updates = {}
        self.reset_taps()

    def reset_taps(self):
        self.w_i = [0] * self.taps
        self.w_q = [0] * self.taps
        self.w_i[self.centre] = 1 << 21
        self.updates = {}

    def window(self, x_i, x_q, centre):
        """X_t = x[centre + t_c - t], zero outside the stream."""
        values = []
        for t in range(self.taps):
            n = centre + self.centre - t
            if 0 <= n < len(x_i):
                values.append((int(x_i[n]), int(x_q[n])))
            else:
                values.append((0, 0))
        return values

    def apply_updates(self, index, frozen):
        update = self.updates.pop(index, None)
        if update is None or frozen:
            return
        for t, (d_i, d_q) in enumerate(update):
            self.w_i[t] = sat(self.w_i[t] + d_i, 24)
            self.w_q[t] = sat(self.w_q[t] + d_q, 24)

    def filter(self, window):
        acc_i = acc_q = 0
        for t, (x_i, x_q) in enumerate(window):
            c_i = self.w_i[t] >> 8
            c_q = self.w_q[t] >> 8
            acc_i += c_i * x_i - c_q * x_q
            acc_q += c_i * x_q + c_q * x_i
        return sat(acc_i >> 11, 14), sat(acc_q >> 11, 14)

    def schedule_update(self, index, error, window, mu_shift):
        e_i, e_q = error
        update = []
        for x_i, x_q in window:
            p_i = e_i * x_i + e_q * x_q
            p_q = e_q * x_i - e_i * x_q
            update.append((sat(p_i >> mu_shift, 24), sat(p_q >> mu_shift, 24)))
        self.updates[index + self.DELAY] = update


def cordic_angle(z_i, z_q):
    if z_i < 0:
        x, y, theta = -z_i, -z_q, 32768
    else:
        x, y, theta = z_i, z_q, 0
    for i in range(14):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + ATAN_TAB[i]
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - ATAN_TAB[i]
        x = signed(x, 18)
        y = signed(y, 18)
    return theta & MASK16


class RingReferences:
    def __init__(self, power, phase):
        self.power = list(power) + [0] * (MAX_RINGS - len(power))
        self.phase = list(phase) + [0] * (MAX_RINGS - len(phase))

    @classmethod
    def ideal(cls, modulation):
        geometry = GEOMETRY[modulation]
        return cls(geometry.P_IDEAL, geometry.PHI_IDEAL)


class Carrier:
    """Derotator, angle, ring and sector decisions, phase error, PI loop and NCO."""

    DELAY = 8

    def __init__(self):
        self.f = 0
        self.phi = 0
        self.history = deque([0] * self.DELAY, maxlen=self.DELAY)
        self.modulation = 0
        self.active = RingReferences.ideal(0)
        self.waiting = None
        self.pilot_lock = 0
        self.pilot_target = 0
        self.passes = 0
        self.failures = 0
        self.block_count = 0
        self.block_sum = 0

    def frame_start(self, tag):
        if tag.dwell_first:
            self.modulation = tag.modulation
            self.active = RingReferences.ideal(tag.modulation)
            self.waiting = None
        elif self.waiting is not None:
            self.active = self.waiting
            self.waiting = None

    def offer(self, references, dwell_id, current_dwell_id):
        if dwell_id == current_dwell_id:
            self.waiting = references
            return True
        return False

    def clear_lock(self):
        self.pilot_lock = 0
        self.pilot_target = 0
        self.passes = 0
        self.failures = 0
        self.block_count = 0

    def symbol(self, y, y_pow, tag, registers, out):
        geometry = GEOMETRY[self.modulation]
        if tag.kind == KIND_DATA:
            self.pilot_lock = self.pilot_target

        # Derotation with Phi(k - 8)
        phase = self.history[0]
        a = ((phase + (1 << 21)) >> 22) % 1024
        c = COS_TAB[a]
        s = SIN_TAB[a]
        y_i, y_q = y
        z_i = sat((y_i * c + y_q * s) >> 11, 14)
        z_q = sat((y_q * c - y_i * s) >> 11, 14)
        theta = cordic_angle(z_i, z_q)

        # Ring and sector decisions
        ring = 0
        for i in range(geometry.nrings - 1):
            if 2 * y_pow > self.active.power[i] + self.active.power[i + 1]:
                ring += 1
        points = geometry.M[ring]
        u = ((theta - self.active.phase[ring]) & MASK16) * points
        m = ((u + 32768) >> 16) % points
        rho = ((u + 32768) & MASK16) - 32768
        e_dd = (rho * geometry.RECIP[ring]) >> 16
        point = geometry.BASE[ring] + m

        # Phase error
        if tag.known:
            error = ((theta - 8192 - 16384 * tag.ref_quadrant + 32768) & MASK16) - 32768
        elif tag.kind == KIND_DATA and registers.dd_enable and self.pilot_lock:
            error = e_dd
        else:
            error = 0

        # Loop filter and NCO
        scaled = error << 16
        self.f = (self.f + (scaled >> registers.ki_shift)) & MASK32
        self.phi = (self.phi + self.f + (scaled >> registers.kp_shift)) & MASK32
        self.history.append(self.phi)

        # Pilot lock on the first 26 symbols of each known block
        if tag.known:
            if tag.block_start:
                self.block_count = 0
                self.block_sum = 0
            if self.block_count < 26:
                self.block_sum += abs(error)
                self.block_count += 1
                if self.block_count == 26:
                    if self.block_sum < (registers.lock_threshold & 0x3FFFFF):
                        self.passes += 1
                        self.failures = 0
                        if self.passes >= 2:
                            self.pilot_target = 1
                    else:
                        self.failures += 1
                        self.passes = 0
                        if self.failures >= 2:
                            self.pilot_target = 0

        # Error against the ideal point, or against the known point of a known symbol
        alpha = (geometry.PHI_IDEAL[ring] + m * geometry.RECIP[ring]) & MASK16
        delta = ((theta - alpha + 32768) & MASK16) - 32768
        if tag.known:
            b = 128 + 256 * tag.ref_quadrant
            radius = 2048
        else:
            b = ((alpha + 32) >> 6) % 1024
            radius = geometry.R_IDEAL[ring]
        d_i = (radius * COS_TAB[b]) >> 11
        d_q = (radius * SIN_TAB[b]) >> 11
        err_pow = ((z_i - d_i) ** 2 + (z_q - d_q) ** 2) >> 2

        out.update(phi_used=phase, cos=c, sin=s, z_i=z_i, z_q=z_q, theta=theta, ring=ring,
                   point=point, e_dd=e_dd, phase_error=error, phi=self.phi, f=self.f,
                   pilot_lock=self.pilot_lock, delta=delta, err_pow=err_pow,
                   miss_i=z_i - d_i, miss_q=z_q - d_q, p_ideal=geometry.P_IDEAL[ring])
        return ring, point


class Bank:
    def __init__(self):
        self.entries = [[0, 0, 0, 0] for _ in range(256)]
        self.frame = None
        self.delta_sum = [0] * MAX_RINGS
        self.err_sum = 0
        self.ref_sum = 0
        self.count = 0
        self.first_pilot_lock = 0
        self.lock_ended = False

    def start(self, tag):
        self.frame = (tag.beam, tag.sched_index, tag.modulation, tag.dwell_id,
                      tag.frame_in_dwell, tag.frame_seq)
        self.delta_sum = [0] * MAX_RINGS
        self.err_sum = 0
        self.ref_sum = 0
        self.count = 0
        self.first_pilot_lock = 0
        self.lock_ended = False


class Statistics:
    """Ping-pong banks with the read-modify-write schedule, and the reducer."""

    def __init__(self, forwarding=True):
        self.banks = [Bank(), Bank()]
        self.accumulating = 0
        self.pending = None
        self.forwarding = forwarding
        self.forwards = 0
        self.snapshots = []

    def commit(self):
        if self.pending is not None:
            bank, point, value = self.pending
            self.banks[bank].entries[point] = value
            self.pending = None

    def swap(self, tag):
        self.commit()
        idle = self.banks[self.accumulating]
        self.accumulating ^= 1
        self.banks[self.accumulating].start(tag)
        return idle

    def add(self, point, ring, z_i, z_q, y_pow, delta, err_pow, p_ideal, pilot_lock, first_data):
        bank_number = self.accumulating
        bank = self.banks[bank_number]
        if first_data:
            bank.first_pilot_lock = pilot_lock
        # Symbol k reads at edge 2k, before symbol k - 1 writes at 2k + 1
        if self.pending is not None and self.pending[0] == bank_number and self.pending[1] == point \
                and self.forwarding:
            entry = list(self.pending[2])
            self.forwards += 1
        else:
            entry = list(bank.entries[point])
        self.commit()
        entry[0] = (entry[0] + z_i) & MASK32
        entry[1] = (entry[1] + z_q) & MASK32
        entry[2] = (entry[2] + y_pow) & MASK32
        entry[3] = (entry[3] + 1) & MASK32
        self.pending = (bank_number, point, entry)
        bank.delta_sum[ring] = signed(bank.delta_sum[ring] + delta, 32)
        bank.err_sum = (bank.err_sum + err_pow) & MASK48
        bank.ref_sum = (bank.ref_sum + (p_ideal << 10)) & MASK48
        bank.count = (bank.count + 1) & MASK32

    def idle_strobe(self):
        self.commit()

    def lock_end(self):
        # The filling frame stays in its bank until the next lock's first swap
        self.banks[self.accumulating].lock_ended = True

    def reduce(self, bank):
        """Sweep one bank; returns the result fields and clears the bank."""
        frame = bank.frame
        snapshot = [list(entry) for entry in bank.entries]
        for entry in bank.entries:
            entry[:] = [0, 0, 0, 0]
        if frame is None:
            return None
        beam, entry_index, modulation, dwell_id, frame_in_dwell, frame_seq = frame
        geometry = GEOMETRY[modulation]
        ring_power = [0] * geometry.nrings
        ring_count = [0] * geometry.nrings
        for point in range(geometry.points):
            ring = geometry.ring_of_point[point]
            ring_power[ring] += snapshot[point][2]
            ring_count[ring] += snapshot[point][3]
        rings = []
        for ring in range(geometry.nrings):
            count = ring_count[ring]
            if count:
                power = ring_power[ring] // count
                offset = trunc_div(bank.delta_sum[ring], count)
            else:
                power = 0
                offset = 0
            rings.append((power & MASK16, offset, count & MASK32))
        # Count-weighted mean of the ring offsets, taken out of the reference set
        total = signed(sum(bank.delta_sum), 32)
        common = trunc_div(total, bank.count) if bank.count else 0
        if bank.ref_sum:
            ratio = min(MASK32, (bank.err_sum << 32) // bank.ref_sum)
            evm = math.isqrt(ratio)
        else:
            evm = 0
        self.snapshots.append((frame, snapshot))
        return {
            "beam": beam, "entry": entry_index, "modulation": modulation,
            "dwell_id": dwell_id, "frame_in_dwell": frame_in_dwell, "frame_seq": frame_seq,
            "count": bank.count, "err_sum": bank.err_sum, "ref_sum": bank.ref_sum,
            "evm": evm, "rings": rings, "common": common,
            "complete": all(count for _, _, count in rings),
            "pilot_lock": bank.first_pilot_lock,
            "lock_ended": bank.lock_ended,
        }


def result_packet(result, accepted):
    rings = result["rings"]
    header = (RESULT << 56 | (4 + len(rings)) << 32 | result["frame_seq"] << 16
              | result["dwell_id"] << 8 | result["frame_in_dwell"])
    words = [header]
    words.append(result["beam"] << 59 | result["entry"] << 54 | (result["modulation"] & 7) << 51
                 | (1 if accepted else 0) << 50 | (result["count"] & MASK32))
    words.append(result["err_sum"] & MASK48)
    words.append(result["ref_sum"] & MASK48)
    words.append(result["evm"] & MASK16)
    for power, offset, count in rings:
        words.append(power << 48 | (offset & MASK16) << 32 | count)
    return words


class Capture:
    """Capture buffer: two equalized symbols a word, trigger and post count."""

    def __init__(self):
        self.armed = False
        self.triggered = False
        self.done = False
        self.words = []
        self.trigger_word = None
        self.source = 0
        self.post_count = 0
        self.remaining = 0
        self.low = None
        self.low_trigger = False
        self.parity = 0
        self.force = False
        self.arm_trigger = False

    def arm(self, value):
        self.armed = True
        self.triggered = False
        self.done = False
        self.words = []
        self.trigger_word = None
        self.source = (value >> 2) & 3
        self.post_count = (value >> 16) & 0x3FF
        self.low = None
        self.low_trigger = False
        self.arm_trigger = self.source == 0

    def force_trigger(self):
        if self.armed and not self.triggered:
            self.force = True

    def status(self):
        return ((1 if self.armed and not self.done else 0) | (1 if self.triggered else 0) << 1
                | (1 if self.done else 0) << 2 | min(len(self.words), 1024) << 16)

    def symbol(self, y, tag):
        # Words pair even and odd frame positions; block and data starts are even
        if tag.locked and (tag.block_start or tag.first_data):
            self.parity = 0
        else:
            self.parity ^= 1
        if not self.armed or self.done:
            return
        fire = False
        if not self.triggered:
            frame_first = tag.locked and tag.kind == KIND_HEADER and tag.block_start
            if self.arm_trigger or self.force:
                fire = True
            elif self.source == 1 and frame_first:
                fire = True
            elif self.source == 2 and frame_first and tag.frame_in_dwell == 0:
                fire = True
        if self.parity == 0:
            self.low = y
            self.low_trigger = fire
            if fire:
                self.arm_trigger = False
                self.force = False
            return
        if self.low is None:
            return
        word = (y[1] & MASK16) << 48 | (y[0] & MASK16) << 32 | (self.low[1] & MASK16) << 16 \
            | (self.low[0] & MASK16)
        self.words.append(word)
        self.low = None
        if not self.triggered and (self.low_trigger or fire):
            self.triggered = True
            self.arm_trigger = False
            self.force = False
            self.trigger_word = len(self.words) - 1
            self.remaining = self.post_count
            if self.remaining == 0:
                self.done = True
        elif self.triggered:
            self.remaining -= 1
            if self.remaining == 0:
                self.done = True

    def readout(self, tag):
        payload = self.words[-1024:]
        dropped = len(self.words) - len(payload)
        index = 0
        if self.triggered and self.trigger_word is not None and self.trigger_word >= dropped:
            index = self.trigger_word - dropped
        header = (CAPTURE << 56 | tag << 48 | len(payload) << 32
                  | (1 if self.triggered else 0) << 31 | index)
        return [header] + payload


class Analyzer:
    """The analyzer core and the visible behaviour of the host unit."""

    def __init__(self, eq_taps=6, command_delay=30, forwarding=True, egress_holds=(), stop_record=None):
        self.registers = Registers()
        self.stop_record = stop_record
        self.pilot_lock_history = PilotLockHistory()
        self.egress_holds = list(egress_holds)
        self.log_readouts = []
        self.log_busy_until = None
        self.log_waiting = None
        self.lost_records = []
        self.equalizer = Equalizer(eq_taps)
        self.carrier = Carrier()
        self.statistics = Statistics(forwarding)
        self.capture = Capture()
        self.command_delay = command_delay
        self.dwell_log = []
        self.dwell_times = []
        self.frame_count = 0
        self.reduction_ends = []
        self.symbol_count = 0
        self.results = []
        self.readouts = []
        self.answers = []
        self.trace = []
        self.events = []
        self.reductions = []
        self.acquisition = None

    # Host commands
    def execute(self, word, time):
        opcode = (word >> 56) & 0xFF
        tag = (word >> 48) & 0xFF
        address = (word >> 32) & 0xFFFF
        data = word & MASK32
        if opcode == OP_WRITE:
            self.answer(time, ACK, tag, address, self.write(address, data))
        elif opcode == OP_READ:
            status, value = self.read(address)
            if status == OK:
                mask = 0 if address in TIMING_REGISTERS else MASK32
                self.answer(time, DATA, tag, address, value, mask)
            else:
                self.answer(time, ACK, tag, address, status)
        elif opcode == OP_PLAN:
            self.answer(time, ACK, tag, address, OK)
        elif opcode == OP_CAPTURE_READ:
            if self.capture.armed and not self.capture.done:
                self.answer(time, ACK, tag, address, BUSY)
            else:
                words = self.capture.readout(tag)
                self.readouts.append((time, [(word, MASK64) for word in words]))
        elif opcode == OP_DWELL_LOG_READ:
            # Record words are filled in after the run, once every change of pilot lock is known
            records = self.dwell_log[-256:]
            self.log_readouts.append((len(self.readouts), tag, records))
            self.readouts.append((time, []))
            self.log_busy_until = self.readout_end(time, len(records) + 1)
        else:
            self.answer(time, ACK, tag, address, BAD_COMMAND)

    def answer(self, time, kind, tag, address, value, mask=MASK32):
        word = kind << 56 | tag << 48 | address << 32 | (value & MASK32)
        self.answers.append((time, [(word, (MASK64 ^ MASK32) | mask)]))

    def write(self, address, data):
        registers = self.registers
        if address == CTRL:
            registers.ctrl = data & 0x7
            if data & 0x8:
                self.equalizer.reset_taps()
            if not registers.run and self.acquisition is not None:
                self.acquisition.stop(self.current_centre)
        elif address == ACQ:
            registers.acq = data & 0x3F3FFFFF
        elif address == LOOP:
            registers.loop = data & 0x001F1F1F
        elif address == LOCK_THRESHOLD:
            registers.lock_threshold = data & 0x3FFFFF
        elif address == SCHED_LEN:
            registers.sched_len = data & 0x3F
        elif address == CAPTURE_CTRL:
            registers.capture_ctrl = data & 0x03FF000C
            if data & 1:
                self.capture.arm(data)
            if data & 2:
                self.capture.force_trigger()
        elif address == SCRATCH:
            registers.scratch = data & MASK32
        elif BEAM_BASE <= address < BEAM_BASE + 128 and address % 4 == 0:
            registers.beam[(address - BEAM_BASE) // 4] = data & 0x011FFF07
        elif SCHED_BASE <= address < SCHED_BASE + 128 and address % 4 == 0:
            registers.sched[(address - SCHED_BASE) // 4] = data & 0xFF1F
        else:
            return BAD_ADDRESS
        return OK

    def read(self, address):
        registers = self.registers
        acquisition = self.acquisition
        locked = acquisition is not None and acquisition.state_locked
        if address == ID:
            return OK, ID_VALUE
        if address == CTRL:
            return OK, registers.ctrl
        if address == STATUS:
            value = (1 if locked else 0) | (1 if locked else 0) << 1 | self.carrier.pilot_lock << 2
            value |= (1 if self.capture.armed and not self.capture.done else 0) << 4
            value |= (1 if self.capture.done else 0) << 5
            if locked:
                value |= acquisition.entry << 8 | acquisition.beam_index << 16 | acquisition.dwell_id << 24
            return OK, value
        if address == SYMBOL_COUNT:
            return OK, self.symbol_count & MASK32
        if address == ACQ:
            return OK, registers.acq
        if address == LOOP:
            return OK, registers.loop
        if address == LOCK_THRESHOLD:
            return OK, registers.lock_threshold
        if address == SCHED_LEN:
            return OK, registers.schedule_length if registers.sched_len == 0 else registers.sched_len
        if address == CAPTURE_CTRL:
            return OK, registers.capture_ctrl
        if address == CAPTURE_STATUS:
            return OK, self.capture.status()
        if address == RESULT_DROPS:
            return OK, 0
        if address == DWELL_COUNT:
            return OK, len(self.dwell_log) & MASK32
        if address == SCRATCH:
            return OK, registers.scratch
        if address == FRAME_COUNT:
            # A frame counts once its reduction has ended
            ended = sum(1 for done in self.reduction_ends if done <= self.current_time)
            return OK, ended & MASK32
        if BEAM_BASE <= address < BEAM_BASE + 128 and address % 4 == 0:
            return OK, registers.beam[(address - BEAM_BASE) // 4]
        if SCHED_BASE <= address < SCHED_BASE + 128 and address % 4 == 0:
            return OK, registers.sched[(address - SCHED_BASE) // 4]
        if address == PLAN_STATUS:
            return OK, 0x8
        if address == HOST_STATUS:
            return OK, 0
        return BAD_ADDRESS, 0

    def equalizer_error(self, y, y_pow, tag, out):
        """Constant-modulus error before pilot lock, decision-directed after; None for no update."""
        if not out["pilot_lock"]:
            gain = GEOMETRY[tag.modulation].CMA_POWER - y_pow
            return sat((y[0] * gain) >> 12, 14), sat((y[1] * gain) >> 12, 14)
        if not (tag.known or tag.kind == KIND_DATA):
            return None
        # d - z turned back by the derotation of the symbol
        c, s = out["cos"], out["sin"]
        u, v = -out["miss_i"], -out["miss_q"]
        return sat((u * c - v * s) >> 11, 14), sat((v * c + u * s) >> 11, 14)

    def readout_end(self, time, words):
        """Cycle by which a readout started at time has handed all its words to the egress."""
        end = time + 2 * words
        for start, stop in self.egress_holds:
            if start <= time < stop:
                end = stop + 2 * words
        return end + READOUT_DRAIN

    def dwell_end(self, record, strobe_index):
        # During a readout one record waits in the holding register and any later one is lost
        if self.log_busy_until is not None and self.current_time < self.log_busy_until:
            if self.log_waiting is None:
                self.log_waiting = record
            else:
                self.lost_records.append(record)
            return
        self.dwell_log.append(record)
        self.dwell_times.append(self.current_time)

    def readout_done(self):
        if self.log_busy_until is not None and self.current_time >= self.log_busy_until:
            self.log_busy_until = None
            if self.log_waiting is not None:
                self.dwell_log.append(self.log_waiting)
                self.dwell_times.append(self.current_time)
                self.log_waiting = None

    def finish_dwell_log(self):
        history = self.pilot_lock_history
        for record in self.dwell_log + self.lost_records:
            history.finish(record)
        for index, tag, records in self.log_readouts:
            header = DWELL_LOG << 56 | tag << 48 | len(records) << 32
            packet = [(header, MASK64)]
            packet += [(record.word(), MASK64 ^ MASK32) for record in records]
            self.readouts[index] = (self.readouts[index][0], packet)

    # Main loop
    def run(self, valid, smp_i, smp_q, commands, trace=False):
        """commands: list of (cycle, word); cycle 0 is setup ahead of the stream."""
        setup = [word for cycle, word in commands if cycle == 0]
        timed = sorted(((cycle + self.command_delay, number, word)
                        for number, (cycle, word) in enumerate(commands) if cycle > 0))
        self.current_time = 0
        self.current_centre = 0
        for word in setup:
            self.execute(word, 0)

        acquisition = Acquisition(np.asarray(valid), np.asarray(smp_i), np.asarray(smp_q),
                                  self.registers, self.dwell_end)
        self.acquisition = acquisition
        pending_commands = deque(timed)
        stream_end = len(valid)
        was_locked = False

        while True:
            strobe = acquisition.next_strobe()
            if strobe.time >= stream_end:
                break
            self.current_time = strobe.time
            self.current_centre = strobe.centre
            self.readout_done()
            while pending_commands and pending_commands[0][0] <= strobe.time:
                _, _, word = pending_commands.popleft()
                self.execute(word, strobe.time)
            # A CTRL.run = 0 placed by its record's cycle, not by a command
            if self.stop_record is not None and strobe.time + STOP_RECORD_LAG >= self.stop_record:
                self.registers.ctrl &= ~1
                acquisition.stop(strobe.centre, self.stop_record)
                self.stop_record = None
            target = self.carrier.pilot_target
            self.step(strobe, trace)
            if self.carrier.pilot_target != target:
                self.pilot_lock_history.set(strobe.time + PILOT_LOCK_LAG, self.carrier.pilot_target)
            tag = strobe.tag
            if was_locked and not tag.locked:
                if self.carrier.pilot_target:
                    self.pilot_lock_history.set(strobe.time + PILOT_LOCK_LAG, 0)
                self.carrier.clear_lock()
                self.statistics.lock_end()
                self.withdraw_reduction(strobe.time)
            was_locked = bool(tag.locked)

        for _, _, word in pending_commands:
            self.execute(word, stream_end)
        self.finish_dwell_log()
        return self

    def withdraw_reduction(self, time):
        """A reduction still running when the lock ends does not enter the waiting set."""
        if not self.reductions:
            return
        result = self.reductions[-1]
        if not result["accepted"] or result["done"] <= time:
            return
        result["accepted"] = False
        self.carrier.waiting = None
        words = [(word, MASK64) for word in result_packet(result, False)]
        self.results[result["packet"]] = (result["done"], words)

    def step(self, strobe, trace):
        registers = self.registers
        tag = strobe.tag
        index = strobe.index
        acquisition = self.acquisition
        self.symbol_count = index

        self.equalizer.apply_updates(index, registers.eq_freeze)
        window = self.equalizer.window(acquisition.x_i, acquisition.x_q, strobe.centre)
        y = self.equalizer.filter(window)
        y_pow = min(65535, (y[0] * y[0] + y[1] * y[1]) >> 12)

        if tag.locked and tag.first_data:
            self.carrier.frame_start(tag)
            idle = self.statistics.swap(tag)
            result = self.statistics.reduce(idle)
            self.events.append(("first_data", strobe.time, tag.frame_seq))
            if result is not None:
                accepted = False
                if result["complete"] and result["pilot_lock"] and not result["lock_ended"]:
                    geometry = GEOMETRY[result["modulation"]]
                    power = [p for p, _, _ in result["rings"]]
                    phase = [(geometry.PHI_IDEAL[r] + offset - result["common"]) & MASK16
                             for r, (_, offset, _) in enumerate(result["rings"])]
                    accepted = self.carrier.offer(RingReferences(power, phase),
                                                  result["dwell_id"], tag.dwell_id)
                self.frame_count += 1
                done = strobe.time + REDUCE_CYCLES
                self.reduction_ends.append(done)
                result["packet"] = len(self.results)
                self.results.append((done, [(word, MASK64) for word in result_packet(result, accepted)]))
                self.events.append(("reduced", done, result["frame_seq"]))
                result["accepted"] = accepted
                result["done"] = done
                self.reductions.append(result)

        out = {}
        ring, point = self.carrier.symbol(y, y_pow, tag, registers, out)

        error = self.equalizer_error(y, y_pow, tag, out) if tag.locked else None
        if error is not None and not registers.eq_freeze:
            self.equalizer.schedule_update(index, error, window, registers.mu_shift)
        if error is None:
            error = (0, 0)

        if tag.locked and tag.running and tag.kind == KIND_DATA:
            self.statistics.add(point, ring, out["z_i"], out["z_q"], y_pow, out["delta"],
                                out["err_pow"], out["p_ideal"], out["pilot_lock"], tag.first_data)
        else:
            self.statistics.idle_strobe()

        self.capture.symbol(y, tag)

        if trace:
            self.trace.append((index, strobe.centre, tag.locked, tag.kind, tag.known,
                               tag.ref_quadrant, tag.block_start, tag.first_data,
                               tag.dwell_first, tag.running, tag.beam, tag.sched_index,
                               tag.modulation, tag.dwell_id, tag.frame_in_dwell, tag.frame_seq,
                               tag.position, y[0], y[1], y_pow, out["phi_used"], out["z_i"],
                               out["z_q"], out["theta"], ring, point, out["phase_error"],
                               out["phi"], out["pilot_lock"], out["delta"], out["err_pow"],
                               error[0], error[1]))


TRACE_COLUMNS = ("strobe", "centre", "locked", "kind", "known", "ref_quadrant", "block_start",
                 "first_data", "dwell_first", "running", "beam", "sched_index", "modulation",
                 "dwell_id", "frame_in_dwell", "frame_seq", "position", "y_i", "y_q", "y_pow",
                 "phi_used", "z_i", "z_q", "theta", "ring", "point", "phase_error", "phi",
                 "pilot_lock", "delta", "err_pow", "eq_error_i", "eq_error_q")
