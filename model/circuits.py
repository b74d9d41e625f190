# Circuits and traffic for the vector generator

import math

from sws_model import (BRANCHES, LEGS, NODES, SOURCES, SWITCHES, TARGET_MATRIX,
                       WORD_LEG_NODES, MASK32,
                       branch_record, leg_node_record, matrix_payload, parameter_payload,
                       sat, slope_record, source_node_record)

CURRENT_ONE = 1 << 20
COEFFICIENT_ONE = 1 << 14
SLOPE_ONE = 1 << 16

COEFFICIENT_MAX = (1 << 17) - 1
COEFFICIENT_MIN = -(1 << 17)
SLOPE_MAX = (1 << 20) - 1
SLOPE_MIN = -(1 << 20)
WORD_MAX = (1 << 31) - 1
WORD_MIN = -(1 << 31)

BRANCH_USED = 0x3 | 0xF0 | 0x1F00 | 0x1F0000 | (0x3FFFF << 32)


def fixed(value, fraction, bits):
    return sat(int(round(value * (1 << fraction))), bits)


def unused_bits(number):
    if number < BRANCHES:
        return ((1 << 64) - 1) & ~BRANCH_USED
    if number < WORD_LEG_NODES:
        return 1 << 63
    return ((1 << 64) - 1) & ~((1 << 40) - 1)


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [x / scale for x in work[column]]
        for r in range(size):
            if r != column and work[r][column]:
                factor = work[r][column]
                work[r] = [x - factor * y for x, y in zip(work[r], work[column])]
    return [row[size:] for row in work]


class Circuit:
    """One configuration image: branch, leg and source records and the matrix."""

    def __init__(self):
        self.branches = [(0, 0, 0, 0, 0)] * BRANCHES
        self.slopes = [(0, 0, 0)] * LEGS
        self.legs = [(0, 0)] * LEGS
        self.sources = [0] * SOURCES
        self.matrix = [[0] * NODES for _ in range(NODES)]
        self.duty = [0.5] * LEGS
        self.junk = {}
        self.matrix_junk = []

    def copy(self):
        other = Circuit()
        other.branches = list(self.branches)
        other.slopes = list(self.slopes)
        other.legs = list(self.legs)
        other.sources = list(self.sources)
        other.matrix = [list(row) for row in self.matrix]
        other.duty = list(self.duty)
        other.junk = dict(self.junk)
        other.matrix_junk = list(self.matrix_junk)
        return other

    def words(self):
        words = [branch_record(*branch) for branch in self.branches]
        words += [slope_record(*slopes) for slopes in self.slopes]
        words += [leg_node_record(self.legs[0:4]), leg_node_record(self.legs[4:8])]
        words.append(source_node_record(self.sources))
        for number, bits in self.junk.items():
            words[number] |= bits & unused_bits(number)
        return words

    def payload(self, target):
        if target == TARGET_MATRIX:
            payload = matrix_payload(self.matrix)
            for address, bits in enumerate(self.matrix_junk):
                payload[address] |= (bits << 18) & MASK32
            return payload
        return parameter_payload(self.words())


def physical_circuit(rng, shunt=(0.3, 0.8), conductance=(0.15, 1.0)):
    """A companion network with a true inverse and legs near their balance duty."""
    circuit = Circuit()
    nodal = [[0.0] * (NODES + 1) for _ in range(NODES + 1)]

    def stamp(p, n, value):
        nodal[p][p] += value
        nodal[n][n] += value
        nodal[p][n] -= value
        nodal[n][p] -= value

    # shunts to ground
    for node in range(1, NODES + 1):
        stamp(node, 0, rng.uniform(*shunt))

    # companion branches
    kinds = [3] * SWITCHES + [1] * 7 + [2] * 7 + [0] * 2
    rng.shuffle(kinds)
    switch = 0
    for b, kind in enumerate(kinds):
        p = rng.randint(1, NODES)
        n = 0 if rng.random() < 0.15 else rng.choice([x for x in range(1, NODES + 1) if x != p])
        value = rng.uniform(*conductance)
        stamp(p, n, value)
        if kind == 3:
            sw = switch
            switch += 1
        else:
            sw = rng.randrange(SWITCHES)
        circuit.branches[b] = (kind, sw, p, n, fixed(2 * value, 14, 18))

    # inverse matrix
    inverse = invert([row[1:] for row in nodal[1:]])
    circuit.matrix = [[fixed(x, 14, 18) for x in row] for row in inverse]

    # legs and sources
    for k in range(LEGS):
        n = rng.randint(1, NODES)
        p = 0 if rng.random() < 0.5 else rng.choice([x for x in range(1, NODES + 1) if x != n])
        circuit.legs[k] = (p, n)
        rise = rng.uniform(0.5, 3.0)
        fall = -rng.uniform(0.2, 1.5)
        off = -rng.uniform(1.5, 5.0)
        circuit.slopes[k] = (fixed(rise, 16, 21), fixed(fall, 16, 21), fixed(off, 16, 21))
        balance = -fall / (rise - fall)
        circuit.duty[k] = min(0.9, max(0.1, balance + rng.uniform(-0.08, 0.08)))
    circuit.sources = [rng.randint(1, NODES) for _ in range(SOURCES)]
    return circuit


def perturbed(circuit, rng, spread=0.15):
    """The same topology with its slopes, coefficients and source nodes moved a little."""
    other = circuit.copy()
    for k in range(LEGS):
        other.slopes[k] = tuple(sat(int(x * (1 + rng.uniform(-spread, spread))), 21)
                                for x in circuit.slopes[k])
    other.branches = [(kind, sw, p, n, sat(int(g * (1 + rng.uniform(-spread, spread))), 18))
                      for kind, sw, p, n, g in circuit.branches]
    other.matrix = [[sat(int(x * (1 + rng.uniform(-spread, spread))), 18) for x in row]
                    for row in circuit.matrix]
    other.sources = [rng.randint(1, NODES) for _ in range(SOURCES)]
    return other


def pwm_edges(duty, rng, dead=6):
    """Two edges a switch: the high side on for its duty, the low side on around it."""
    items = []
    for k in range(LEGS):
        width = max(1, int(duty[k] * 1024))
        width = min(width, 1024 - 2 * dead - 4)
        start = rng.randint(dead + 1, 1023 - dead - width - 1)
        stop = start + width
        items.append((2 * k, 1, start))
        items.append((2 * k, 0, stop))
        items.append((2 * k + 1, 0, start - dead))
        items.append((2 * k + 1, 1, stop + dead))
    items.sort(key=lambda item: (item[2], item[0]))
    return items


def wave_sources(rng, step, amplitude=(0.5, 4.0), phases=None):
    values = []
    for k in range(SOURCES):
        size = rng.uniform(*amplitude)
        phase = phases[k] if phases else rng.uniform(0, 2 * math.pi)
        value = size * math.sin(2 * math.pi * step / 16 + phase) + rng.uniform(-0.1, 0.1)
        values.append(fixed(value, 20, 32))
    return values

