#!/usr/bin/env python3
"""Ring geometry and lookup tables of the analyzer, as integers."""

import math

# Modulation codes: (name, points per ring, radii, ring phases in radians)
_GAMMA_16 = 2.85
_GAMMA_32 = (2.84, 5.27)


def _uniform(counts):
    rings = len(counts)
    radii = [(i + 2) / (rings + 1) for i in range(rings)]
    phases = [math.pi / counts[i] if i % 2 else 0.0 for i in range(rings)]
    return radii, phases


MODULATIONS = {
    0: ("QPSK", [4], [1.0], [math.pi / 4]),
    1: ("8PSK", [8], [1.0], [0.0]),
    2: ("16APSK", [4, 12], [1 / _GAMMA_16, 1.0], [math.pi / 4, math.pi / 12]),
    3: ("32APSK", [4, 12, 16],
        [1 / _GAMMA_32[1], _GAMMA_32[0] / _GAMMA_32[1], 1.0],
        [math.pi / 4, math.pi / 12, 0.0]),
    4: ("64APSK", [16] * 4) + _uniform([16] * 4),
    5: ("128APSK", [16] * 5 + [48]) + _uniform([16] * 5 + [48]),
    6: ("256APSK", [32] * 8) + _uniform([32] * 8),
}

MAX_RINGS = 8


def round_half_up(value):
    return int(math.floor(value + 0.5))


class Geometry:
    """Integer ring table of one modulation code."""

    def __init__(self, code):
        self.code = code
        name, counts, radii, phases = MODULATIONS[code if code in MODULATIONS else 0]
        self.name = name if code in MODULATIONS else "reserved (QPSK)"
        self.nrings = len(counts)
        self.M = list(counts)
        self.radius = list(radii)
        self.phase = list(phases)
        self.BASE = [sum(counts[:i]) for i in range(self.nrings)]
        self.P_IDEAL = [round_half_up(1024 * r * r) for r in radii]
        self.R_IDEAL = [round_half_up(2048 * r) for r in radii]
        self.PHI_IDEAL = [round_half_up(65536 * p / (2 * math.pi)) for p in phases]
        self.RECIP = [round_half_up(65536 / m) for m in counts]
        points = sum(counts)
        power2 = sum(m * r ** 2 for m, r in zip(counts, radii)) / points
        power4 = sum(m * r ** 4 for m, r in zip(counts, radii)) / points
        self.CMA_POWER = round_half_up(1024 * power4 / power2)
        self.points = points
        self.ring_of_point = []
        for ring, count in enumerate(counts):
            self.ring_of_point += [ring] * count

    def point(self, index):
        """Ideal complex point (outer radius 1.0) of a bank index."""
        ring = self.ring_of_point[index]
        m = index - self.BASE[ring]
        angle = self.phase[ring] + 2 * math.pi * m / self.M[ring]
        return self.radius[ring] * complex(math.cos(angle), math.sin(angle))


GEOMETRY = {code: Geometry(code) for code in range(8)}

# Sine table, 1024 entries, amplitude 2047
COS_TAB = [round_half_up(2047 * math.cos(2 * math.pi * a / 1024)) for a in range(1024)]
SIN_TAB = [round_half_up(2047 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)]

# CORDIC arctangents, 65536 to the turn
ATAN_TAB = [round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]


def main():
    header = ("code", "modulation", "ring", "M", "BASE", "P_IDEAL", "R_IDEAL",
              "PHI_IDEAL", "RECIP", "nrings", "CMA_POWER")
    print("%-4s %-16s %4s %3s %4s %7s %7s %9s %5s %6s %9s" % header)
    for code in range(8):
        geometry = GEOMETRY[code]
        for ring in range(geometry.nrings):
            print("%-4d %-16s %4d %3d %4d %7d %7d %9d %5d %6d %9d" % (
                code, geometry.name, ring, geometry.M[ring], geometry.BASE[ring],
                geometry.P_IDEAL[ring], geometry.R_IDEAL[ring],
                geometry.PHI_IDEAL[ring], geometry.RECIP[ring],
                geometry.nrings, geometry.CMA_POWER))
    print()
    print("atan_tab: " + " ".join(str(value) for value in ATAN_TAB))


if __name__ == "__main__":
    main()
