"""Transmitter and channel for the analyzer's test streams."""

import math

import numpy as np

from geometry import GEOMETRY

SOF_WORD = 0x18D2E82
SOF_BITS = [(SOF_WORD >> (25 - k)) & 1 for k in range(26)]
HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOT_BLOCK_LENGTH = 36
PILOT = complex(1, 1) / math.sqrt(2)

KIND_NONE = 0
KIND_HEADER = 1
KIND_PILOT = 2
KIND_DATA = 3


def marker_bits(row):
    return [bin(row & j).count("1") & 1 for j in range(64)]


def header_symbol(position, bit):
    base = complex(1, 1) if position % 2 == 0 else complex(-1, 1)
    return (1 - 2 * bit) * base / math.sqrt(2)


def sof_quadrant(position):
    """ref_quadrant of SOF symbol k: its phase is pi/4 + quadrant pi/2."""
    bit = SOF_BITS[position]
    return (position % 2) + 2 * bit


class Beam:
    """One BEAM[b] register value, with the out-of-range rules applied."""

    def __init__(self, word):
        self.word = word
        self.modulation = word & 7
        raw_slots = (word >> 8) & 0xFF
        raw_spacing = (word >> 16) & 0x1F
        self.slots = raw_slots if raw_slots >= 4 else 4
        self.pilot_spacing = raw_spacing if raw_spacing != 0 else 16
        self.pilots_on = (word >> 24) & 1

    @staticmethod
    def word_of(modulation, slots, pilot_spacing, pilots_on):
        return (modulation & 7) | (slots & 0xFF) << 8 | (pilot_spacing & 0x1F) << 16 | (pilots_on & 1) << 24

    def frame_length(self):
        pilot_blocks = (self.slots - 1) // self.pilot_spacing if self.pilots_on else 0
        return HEADER_LENGTH + SLOT_LENGTH * self.slots + PILOT_BLOCK_LENGTH * pilot_blocks

    def layout(self):
        """Kind of every symbol position, and the start of each known block."""
        kinds = [KIND_HEADER] * HEADER_LENGTH
        pilot_starts = []
        for slot in range(self.slots):
            kinds += [KIND_DATA] * SLOT_LENGTH
            last = slot == self.slots - 1
            if self.pilots_on and (slot + 1) % self.pilot_spacing == 0 and not last:
                pilot_starts.append(len(kinds))
                kinds += [KIND_PILOT] * PILOT_BLOCK_LENGTH
        return kinds, pilot_starts


class TxFrame:
    """Symbols of one transmitted frame and what they carry."""

    def __init__(self, beam, entry, beam_index, frame_in_dwell, marker_row, data_points, rng):
        self.beam = beam
        self.entry = entry
        self.beam_index = beam_index
        self.frame_in_dwell = frame_in_dwell
        self.marker_row = marker_row
        geometry = GEOMETRY[beam.modulation]
        kinds, _ = beam.layout()
        self.kinds = kinds
        length = len(kinds)
        data_count = kinds.count(KIND_DATA)
        if data_points is None:
            data_points = rng.integers(0, geometry.points, data_count)
        data_points = list(data_points)
        if len(data_points) != data_count:
            raise ValueError("frame needs %d data points, got %d" % (data_count, len(data_points)))
        if marker_row is None:
            code_bits = list(rng.integers(0, 2, 64))
        else:
            code_bits = marker_bits(marker_row)
        header_bits = SOF_BITS + code_bits
        self.symbols = np.zeros(length, dtype=complex)
        self.points = np.full(length, -1, dtype=int)
        data_index = 0
        for position, kind in enumerate(kinds):
            if kind == KIND_HEADER:
                self.symbols[position] = header_symbol(position, header_bits[position])
            elif kind == KIND_PILOT:
                self.symbols[position] = PILOT
            else:
                point = int(data_points[data_index])
                data_index += 1
                self.points[position] = point
                self.symbols[position] = geometry.point(point)


def schedule_frames(schedule, beams, start_entry, dwell_count, rng, sf_row0=1, sf_row1=2,
                    data_source=None):
    """Frames of dwell_count dwells from start_entry of a cyclic hop schedule.

    schedule is a list of (beam number, frames per dwell), beams a dict of
    BEAM register words. data_source(frame_number, beam) may return the data
    points of a frame, or None for random data.
    """
    frames = []
    entry = start_entry
    for _ in range(dwell_count):
        beam_index, frame_count = schedule[entry]
        beam = Beam(beams[beam_index])
        for frame_in_dwell in range(frame_count):
            marker = None
            if frame_in_dwell == 0:
                marker = sf_row0 if entry == 0 else sf_row1
            points = data_source(len(frames), beam) if data_source else None
            frames.append(TxFrame(beam, entry, beam_index, frame_in_dwell, marker, points, rng))
        entry = (entry + 1) % len(schedule)
    return frames


def raised_cosine(rolloff, span):
    """Raised-cosine pulse at two samples per symbol, span symbols each side."""
    t = np.arange(-2 * span, 2 * span + 1) / 2.0
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.where(singular, math.pi / 4 * np.sinc(1 / (2 * rolloff)),
                     pulse * np.cos(math.pi * rolloff * t) / safe)
    return pulse


class Channel:
    """Shaping, distortion, offsets and noise between transmitter and port."""

    def __init__(self, es_n0_db=None, phase_deg=0.0, frequency=0.0, isi=None,
                 compression=None, rolloff=0.2, amplitude=512.0):
        self.es_n0_db = es_n0_db
        self.phase = math.radians(phase_deg)
        self.frequency = frequency
        self.isi = isi
        self.compression = compression
        self.rolloff = rolloff
        self.amplitude = amplitude


def waveform(symbols, channel, rng, symbol_power):
    """Two samples per symbol, symbol k's centre at sample 2k."""
    span = 12
    pulse = raised_cosine(channel.rolloff, span)
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[0::2] = symbols
    signal = np.convolve(upsampled, pulse)[2 * span:2 * span + len(upsampled)]

    if channel.isi is not None:
        taps = np.asarray(channel.isi, dtype=complex)
        centre = len(taps) // 2
        signal = np.convolve(signal, taps)[centre:centre + len(signal)]

    if channel.compression is not None:
        # Saleh amplitude and phase curves, normalized to unit small-signal gain
        alpha_a, beta_a, alpha_p, beta_p = channel.compression
        magnitude = np.abs(signal)
        gain = alpha_a / (1.0 + beta_a * magnitude ** 2)
        rotation = alpha_p * magnitude ** 2 / (1.0 + beta_p * magnitude ** 2)
        signal = signal * gain * np.exp(1j * rotation)

    n = np.arange(len(signal))
    signal = signal * np.exp(1j * (channel.phase + 2 * math.pi * channel.frequency * n))

    if channel.es_n0_db is not None:
        noise_power = symbol_power / 10 ** (channel.es_n0_db / 10)
        noise = rng.normal(size=len(signal)) + 1j * rng.normal(size=len(signal))
        signal = signal + noise * math.sqrt(noise_power / 2)

    return signal * channel.amplitude


def quantize(signal):
    i = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(np.int64)
    q = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(np.int64)
    return i, q


class Stream:
    """Sample stream for the port, and where every transmitted symbol lies in it."""

    def __init__(self, frames, channel, rng, tail_symbols=0, tail_frame=None,
                 invalid_cycles=16, offset=0, end_sample=None):
        pieces = []
        info = []
        if tail_frame is not None and tail_symbols > 0:
            pieces.append(tail_frame.symbols[-tail_symbols:])
            info.append((None, len(tail_frame.symbols) - tail_symbols))
        for number, frame in enumerate(frames):
            pieces.append(frame.symbols)
            info.append((number, 0))
        symbols = np.concatenate(pieces)

        # Es is the mean power of the data symbols sent
        powers = [np.abs(frame.symbols[frame.points >= 0]) ** 2 for frame in frames]
        power = float(np.mean(np.concatenate(powers)))
        signal = waveform(symbols, channel, rng, power)
        i, q = quantize(signal)

        # Stream sample n holds waveform sample n - invalid_cycles - offset
        self.first_centre = invalid_cycles + offset
        total = invalid_cycles + offset + len(signal)
        self.valid = np.zeros(total, dtype=np.int64)
        self.i = np.zeros(total, dtype=np.int64)
        self.q = np.zeros(total, dtype=np.int64)
        start = invalid_cycles + offset
        self.valid[start:] = 1
        self.i[start:] = i
        self.q[start:] = q
        # Cycles ahead of the signal carry noise on the bus with smp_valid low
        self.i[:start] = rng.integers(-2048, 2048, start)
        self.q[:start] = rng.integers(-2048, 2048, start)

        self.frames = frames
        self.frame_start = []
        position = 0
        for number, skip in info:
            if number is None:
                position += tail_symbols
            else:
                self.frame_start.append(self.first_centre + 2 * position)
                position += len(frames[number].symbols)
        if end_sample is not None:
            self.cut(end_sample)

    def cut(self, end_sample):
        self.valid = self.valid[:end_sample]
        self.i = self.i[:end_sample]
        self.q = self.q[:end_sample]
        return self

    @property
    def next_first_data(self):
        """Sample of the first data symbol of the first frame whose data lies past the end."""
        for start in self.frame_start:
            if start + 2 * HEADER_LENGTH >= len(self.valid):
                return start + 2 * HEADER_LENGTH
        return self.frame_start[-1] + 2 * len(self.frames[-1].symbols) + 2 * HEADER_LENGTH

    def __len__(self):
        return len(self.valid)

    def words(self):
        word = (self.valid << 24) | ((self.i & 0xFFF) << 12) | (self.q & 0xFFF)
        return word
