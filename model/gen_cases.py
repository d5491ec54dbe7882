#!/usr/bin/env python3
import argparse
import cmath
import dataclasses
import math
import pathlib
import random
import sys

import chest_model as model
from chest_model import Descriptor

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

SUBCARRIER_SPACING = 30e3
FULL_SCALE = 32768

# normalised doppler (doppler frequency times symbol time) of each class, about at the upper
# edge of the class that the reset thresholds give for DMRS three symbols apart
CLASS_DOPPLER = (0.010, 0.018, 0.026, 0.034, 0.048, 0.064, 0.090, 0.125)
BASIS_PEAK = 0.9
TERM_WEIGHT_FLOOR = 1 / 16


# basis design

def bessel_j0(x):
    total = 0.0
    term = 1.0
    quarter_square = x * x / 4
    k = 0
    while abs(term) > 1e-18 or k < 3:
        total += term
        k += 1
        term *= -quarter_square / (k * k)
    return total


def jacobi_eigen(matrix):
    size = len(matrix)
    a = [row[:] for row in matrix]
    vectors = [[1.0 if i == j else 0.0 for j in range(size)] for i in range(size)]
    for _ in range(100):
        off_diagonal = sum(a[i][j] ** 2 for i in range(size) for j in range(size) if i != j)
        if off_diagonal < 1e-30:
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if a[p][q] == 0.0:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                tangent = (1.0 if theta >= 0 else -1.0) / (abs(theta) + math.sqrt(theta * theta + 1))
                cosine = 1 / math.sqrt(tangent * tangent + 1)
                sine = tangent * cosine
                for k in range(size):
                    a[k][p], a[k][q] = cosine * a[k][p] - sine * a[k][q], sine * a[k][p] + cosine * a[k][q]
                for k in range(size):
                    a[p][k], a[q][k] = cosine * a[p][k] - sine * a[q][k], sine * a[p][k] + cosine * a[q][k]
                for k in range(size):
                    vectors[k][p], vectors[k][q] = (
                        cosine * vectors[k][p] - sine * vectors[k][q],
                        sine * vectors[k][p] + cosine * vectors[k][q],
                    )
    values = [a[i][i] for i in range(size)]
    return values, [[vectors[row][column] for row in range(size)] for column in range(size)]


def class_functions(doppler):
    """Leading four eigenvectors of the Jakes correlation over one slot, weighted."""
    correlation = [
        [bessel_j0(2 * math.pi * doppler * (l - m)) for m in range(model.SYMBOLS)]
        for l in range(model.SYMBOLS)
    ]
    values, vectors = jacobi_eigen(correlation)
    order = sorted(range(model.SYMBOLS), key=lambda index: -values[index])
    functions = []
    for index in order[: model.TERMS]:
        vector = vectors[index]
        # an eigenvector has no sign of its own, so the first clearly nonzero entry is made positive
        leading = next(value for value in vector if abs(value) > 0.05)
        # the noise loading is the same for every term, so each term is weighted by the root of
        # its share of the channel energy to make the loading act as this class's prior
        weight = max(math.sqrt(values[index] / values[order[0]]), TERM_WEIGHT_FLOOR)
        if leading < 0:
            weight = -weight
        functions.append([weight * value for value in vector])
    return functions


def design_basis():
    functions = [class_functions(doppler) for doppler in CLASS_DOPPLER]
    largest = max(abs(value) for terms in functions for vector in terms for value in vector)
    scale = BASIS_PEAK * FULL_SCALE / largest
    return [
        [[round(functions[cls][k][l] * scale) for k in range(model.TERMS)] for l in range(model.SYMBOLS)]
        for cls in range(model.CLASSES)
    ]


# channel and receiver front end

class Channel:
    """Sum of Doppler-shifted paths, own gains for every port and antenna."""

    def __init__(self, rng, doppler, power=0.04, paths=8, max_delay=60e-9):
        self.paths = []
        for _ in range(paths):
            angle = rng.uniform(0.0, 2 * math.pi)
            delay = rng.uniform(0.0, max_delay)
            self.paths.append((doppler * math.cos(angle), delay))
        amplitude = math.sqrt(power / paths / 2)
        self.gains = [
            [[complex(rng.gauss(0.0, amplitude), rng.gauss(0.0, amplitude)) for _ in range(paths)]
             for _ in range(model.ANTENNAS)]
            for _ in range(model.PORTS)
        ]

    def response(self, port, antenna, subcarrier, symbol):
        total = 0j
        for gain, (doppler, delay) in zip(self.gains[port][antenna], self.paths):
            phase = doppler * symbol - SUBCARRIER_SPACING * delay * subcarrier
            total += gain * cmath.exp(2j * math.pi * phase)
        return total


class FrontEnd:
    def __init__(self):
        self.saturated = 0
        self.samples = 0

    def quantise(self, value):
        level = math.floor(value * FULL_SCALE + 0.5)
        self.samples += 1
        if not -FULL_SCALE <= level <= FULL_SCALE - 1:
            self.saturated += 1
        return max(-FULL_SCALE, min(FULL_SCALE - 1, level))

    def dmrs_elements(self, descriptor, channel, noise_sigma, rng):
        elements = []
        for symbol in descriptor.positions:
            signs = model.pilot_signs(
                descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start,
                descriptor.rb_count
            )
            for rb in range(descriptor.rb_count):
                for element in range(model.ELEMENTS_PER_RB):
                    s_re, s_im = signs[rb * model.ELEMENTS_PER_RB + element]
                    pilot = complex(s_re, s_im) / math.sqrt(2)
                    subcarrier = 12 * (descriptor.rb_start + rb) + 2 * element
                    cover = 1 if element % 2 == 0 else -1
                    values = []
                    for antenna in range(model.ANTENNAS):
                        channel_value = 0j
                        for port in descriptor.ports:
                            weight = cover if port == 1 else 1
                            channel_value += weight * channel.response(port, antenna, subcarrier, symbol)
                        received = channel_value * pilot
                        if noise_sigma:
                            received += complex(rng.gauss(0.0, noise_sigma), rng.gauss(0.0, noise_sigma))
                        sample = (self.quantise(received.real), self.quantise(received.imag))
                        # both parts at -1.0 would take the derotation past 17 bits
                        if sample == (-FULL_SCALE, -FULL_SCALE):
                            sample = (-FULL_SCALE, -FULL_SCALE + 1)
                        values.append(sample)
                    elements.append(model.pack_antennas(values))
        return elements


    def extreme_elements(self, descriptor):
        """Full-scale samples that derotate to +-1.0: pairs alternate in sign on even DMRS symbols
        and agree on odd ones, so the noise and the RB estimate saturate."""
        elements = []
        for j, symbol in enumerate(descriptor.positions):
            signs = model.pilot_signs(
                descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start,
                descriptor.rb_count
            )
            for rb in range(descriptor.rb_count):
                for element in range(model.ELEMENTS_PER_RB):
                    s_re, s_im = signs[rb * model.ELEMENTS_PER_RB + element]
                    level = FULL_SCALE - 1
                    if j % 2 == 0 and element // 2 == 1:
                        level = -level
                    values = [
                        (s_re * level * sign, s_im * level * sign) for sign in (1, -1, 1, 1)
                    ]
                    elements.append(model.pack_antennas(values))
        return elements


# case description

@dataclasses.dataclass
class Slot:
    descriptor: Descriptor
    doppler: float = 0.0
    noise: float = 0.0
    power: float = 0.04
    extreme: bool = False
    max_delay: float = 60e-9
    csr: list = dataclasses.field(default_factory=list)
    back_to_back: bool = False
    elements: list = None


@dataclasses.dataclass
class Case:
    name: str
    seed: int
    setup: list
    slots: list


def descriptor(rb_start, rb_count, ports, positions, n_slot, n_id, reserved=0, unused=None, n_scid=0):
    port_mask = sum(1 << port for port in ports)
    padded = tuple(positions) + tuple(unused or (0,) * (4 - len(positions)))
    return Descriptor(rb_start, rb_count, port_mask, len(positions), padded[:4], n_slot, n_id, n_scid, reserved)


def settings_writes(**values):
    addresses = {
        "noise_scale": model.ADDR_NOISE_SCALE,
        "noise_floor": model.ADDR_NOISE_FLOOR,
        "class_ctrl": model.ADDR_CLASS_CTRL,
    }
    writes = []
    for name, value in values.items():
        if name == "thresholds":
            writes.extend((model.ADDR_THRESH + index, threshold) for index, threshold in enumerate(value))
        else:
            writes.append((addresses[name], value))
    return writes


def class_load_writes(cls, rows):
    table = [rows if index == cls else [[0] * model.TERMS] * model.SYMBOLS for index in range(model.CLASSES)]
    return model.basis_load_writes(table)[2 * model.SYMBOLS * cls: 2 * model.SYMBOLS * (cls + 1)]


def class_override(port0=None, port1=None):
    value = 0
    for port, override in ((0, port0), (1, port1)):
        if override is not None:
            value |= (8 | override) << (4 * port)
    return value


# cases

WORKLOAD_NOISE_SCALE = 0x00C0
MODERATE_NOISE = 0.05


def workload_case(basis):
    positions = (2, 5, 8, 11)
    slots = [
        Slot(descriptor(0, 273, (0, 1), positions, 4 + index, 0x2A5), doppler=doppler, noise=MODERATE_NOISE)
        for index, doppler in enumerate((0.012, 0.040, 0.070))
    ]
    setup = model.basis_load_writes(basis) + settings_writes(noise_scale=WORKLOAD_NOISE_SCALE)
    return Case("workload", 101, setup, slots)


def partial_case(basis):
    positions = (2, 5, 8, 11)
    slots = [
        Slot(descriptor(0, 68, (0,), positions, 8, 0x0017), doppler=0.020, noise=MODERATE_NOISE),
        Slot(descriptor(205, 68, (0,), positions, 9, 0x0017), doppler=0.055, noise=MODERATE_NOISE),
    ]
    setup = model.basis_load_writes(basis) + settings_writes(noise_scale=WORKLOAD_NOISE_SCALE)
    return Case("partial", 202, setup, slots)


def overlap_case(basis):
    slots = [
        Slot(descriptor(40, 24, (0, 1), (2, 5, 8, 11), 0, 0x1F3), doppler=0.080, noise=0.03),
        Slot(descriptor(40, 24, (0, 1), (3, 6, 9, 12), 1, 0x1F3), doppler=0.030, noise=0.03,
             back_to_back=True),
        Slot(descriptor(100, 24, (0, 1), (1, 4, 7, 10), 2, 0x1F3), doppler=0.005, noise=0.03,
             back_to_back=True),
        Slot(descriptor(150, 12, (0, 1), (0, 4, 9, 13), 3, 0x1F3, n_scid=1), doppler=0.050, noise=0.03,
             back_to_back=True),
        Slot(descriptor(150, 12, (0, 1), (0, 4, 9, 13), 3, 0x1F3), doppler=0.050, noise=0.03,
             back_to_back=True),
        Slot(descriptor(6, 12, (0,), (0, 13), 19, 0x1F3, n_scid=1), doppler=0.020, noise=0.03,
             back_to_back=True),
    ]
    setup = model.basis_load_writes(basis) + settings_writes(noise_scale=WORKLOAD_NOISE_SCALE)
    return Case("overlap", 303, setup, slots)


def illegal_descriptors():
    """One descriptor for each rule of the descriptor table, legal in every other field."""
    positions = (2, 5, 8, 11)
    return {
        "allocation past the carrier": descriptor(250, 30, (0, 1), positions, 3, 0x0400),
        "allocation one RB past the carrier": descriptor(272, 2, (0, 1), positions, 3, 0x0400),
        "first RB past the carrier": descriptor(300, 1, (0, 1), positions, 3, 0x0400),
        "no RB": descriptor(10, 0, (0, 1), positions, 3, 0x0400),
        "no port": descriptor(10, 4, (), positions, 3, 0x0400),
        "first position 14": descriptor(10, 4, (0, 1), (14,), 3, 0x0400),
        "second position 14": descriptor(10, 4, (0, 1), (5, 14), 3, 0x0400),
        "fourth position 15": descriptor(10, 4, (0, 1), (1, 4, 9, 15), 3, 0x0400),
        "positions descending": descriptor(10, 4, (0, 1), (8, 3), 3, 0x0400),
        "positions repeated": descriptor(10, 4, (0, 1), (2, 7, 7), 3, 0x0400),
        "slot number 20": descriptor(10, 4, (0, 1), positions, 20, 0x0400),
        "lowest reserved bit": descriptor(10, 4, (0, 1), positions, 3, 0x0400, reserved=0x01),
        "highest reserved bit": descriptor(10, 4, (0, 1), positions, 3, 0x0400, reserved=0x08),
    }


def reserved_slot(bit, n_scid):
    return Slot(descriptor(10, 4, (0, 1), (2, 5, 8, 11), 3, 0x0400, reserved=1 << (bit - 60), n_scid=n_scid))


def scrambling_slots():
    """n_scid = 1 at the first and last DMRS positions and at the ends of n_slot and n_id, then n_scid = 0
    again, between descriptors with bits 61 and 62 alone and with each reserved bit beside n_scid = 1."""
    return [
        Slot(descriptor(120, 3, (1,), (0, 6, 13), 19, 0x0400, n_scid=1), doppler=0.030, noise=0.02),
        reserved_slot(61, 0),
        Slot(descriptor(268, 5, (0, 1), (0, 13), 0, 0x0400, n_scid=1), doppler=0.030, noise=0.02),
        reserved_slot(62, 0),
        Slot(descriptor(0, 2, (0, 1), (13,), 7, 0xFFFF, n_scid=1), doppler=0.030, noise=0.02),
        reserved_slot(60, 1),
        reserved_slot(61, 1),
        Slot(descriptor(268, 5, (0, 1), (0, 13), 0, 0x0400), doppler=0.030, noise=0.02),
        reserved_slot(62, 1),
        reserved_slot(63, 1),
    ]


def small_case(basis):
    illegal = [Slot(word) for word in illegal_descriptors().values()]
    slots = [
        Slot(descriptor(30, 16, (0, 1), (2, 5, 8, 11), 0, 0x0400), doppler=0.085, noise=0.02),
        Slot(descriptor(100, 67, (1,), (2, 7, 11), 1, 0x0400, unused=(15,)), doppler=0.008, noise=0.02),
        *illegal[0:2],
        Slot(descriptor(272, 1, (0, 1), (2, 11), 2, 0x0400, unused=(13, 14)), doppler=0.030, noise=0.02),
        *illegal[2:4],
        Slot(descriptor(0, 1, (0, 1), (6,), 3, 0x0400, unused=(15, 15, 1)), doppler=0.030, noise=0.02),
        *illegal[4:6],
        Slot(descriptor(8, 4, (0, 1), (5,), 4, 0xFFFF), max_delay=0.0),
        *illegal[6:8],
        Slot(descriptor(8, 4, (0, 1), (3, 10), 5, 0xFFFF), max_delay=0.0),
        *illegal[8:10],
        Slot(descriptor(8, 4, (0, 1), (2, 7, 11), 6, 0xFFFF), max_delay=0.0),
        *illegal[10:12],
        Slot(descriptor(8, 4, (0, 1), (0, 4, 9, 13), 7, 0xFFFF), max_delay=0.0),
        *illegal[12:],
        Slot(descriptor(180, 6, (0, 1), (1, 6, 12), 8, 0x0400), doppler=0.040, noise=0.05, power=0.8),
        Slot(descriptor(60, 2, (0, 1), (2, 6, 9), 9, 0x0400), extreme=True),
        *scrambling_slots(),
    ]
    setup = model.basis_load_writes(basis)
    return Case("small", 404, setup, slots)


def near_singular_class(rows, positions):
    """Class rows whose first two terms differ only by a small bump at one DMRS symbol. The bump
    is the smallest from 150 up that drives the second pivot below zero with a loading of 1."""
    for bump in range(150, 1000):
        candidate = [
            [row[0], row[0] + (bump if symbol == positions[1] else 0), row[2] // 2, -row[3]]
            for symbol, row in enumerate(rows)
        ]
        dmrs_rows = [candidate[symbol] for symbol in positions]
        gram = model.gram_matrix(dmrs_rows, model.TERMS)
        matrix = model.system_matrix(gram, model.reference_matrix(dmrs_rows, model.TERMS), 1, model.TERMS)
        model.pivot_stage(matrix, 0)
        if matrix[1][1] < 0:
            return candidate
    raise ValueError("no bump gives a negative pivot")


def threshold_just_above(correlation, energy):
    """The smallest threshold that counts, T E = C 2^16 + r with 0 < r <= E. With E below 2^16 the
    excess r is decided by the low half of the classifier's split product alone."""
    threshold = correlation * (1 << 16) // energy + 1
    excess = threshold * energy - correlation * (1 << 16)
    if not (0 < excess < 1 << 16 and 0 < threshold <= 0xFFFF):
        raise ValueError(f"no threshold just above C {correlation} E {energy}")
    return threshold


def near_tie_slot(seed):
    """A short slow slot whose thresholds 3 and 4 sit just above the measured coefficient of
    ports 0 and 1, so its class, bound by the next slot, depends on the last unit of T E."""
    desc = descriptor(20, 2, (0, 1), (3, 6), 8, 0x0077)
    rng = random.Random(seed)
    channel = Channel(rng, 0.010)
    elements = FrontEnd().dmrs_elements(desc, channel, 0.03, rng)
    estimates, _ = model.ingest(desc, elements)
    ties = tuple(threshold_just_above(*model.lag_correlation(estimates, port)) for port in desc.ports)
    thresholds = (0xFFFF,) * 3 + ties + (0, 0)
    return Slot(desc, csr=settings_writes(thresholds=thresholds), elements=elements)


def settings_case(basis):
    rewritten = near_singular_class(basis[7], (2, 5, 8, 11))
    # a small constant first term and nothing else makes the projection and the coefficients saturate
    small_constant = [[512, 0, 0, 0]] * model.SYMBOLS
    illegal = descriptor(20, 8, (0, 1), (5, 5, 9, 12), 0, 0x0077)
    positions = (2, 5, 8, 11)

    slots = [
        Slot(descriptor(20, 8, (0, 1), positions, 0, 0x0077), doppler=0.060, noise=0.03),
        Slot(descriptor(20, 8, (0, 1), positions, 1, 0x0077), doppler=0.060, noise=0.03,
             csr=settings_writes(noise_scale=0xFFFF, thresholds=(0xABCD0000 | 32767, 0x8000, 0x4000, 0x2000,
                                                                  0x1000, 0x0800, 0x0001))),
        Slot(descriptor(20, 8, (0, 1), (4, 9), 2, 0x0077), doppler=0.060, noise=0.03,
             csr=settings_writes(noise_scale=0, noise_floor=0, thresholds=model.THRESH_RESET)),
        Slot(descriptor(20, 8, (0, 1), positions, 3, 0x0077), doppler=0.020, noise=0.03,
             csr=settings_writes(noise_floor=0x7FFF, class_ctrl=class_override(port0=7) | 0x30)),
        Slot(illegal, csr=[(0x0050, 0x12345678), (model.ADDR_ID, 0xFFFFFFFF)]),
        Slot(descriptor(20, 8, (0, 1), positions, 4, 0x0077), doppler=0.020, noise=0.03,
             csr=settings_writes(noise_scale=0x0400, noise_floor=0x8005, class_ctrl=class_override(port1=4),
                                 thresholds=(0xFFFF,) * 7)),
        Slot(descriptor(20, 8, (0, 1), positions, 5, 0x0077), doppler=0.020, noise=0.03, power=0.3,
             csr=settings_writes(noise_scale=0, noise_floor=0, class_ctrl=0x77, thresholds=model.THRESH_RESET)
             + class_load_writes(7, rewritten)),
        Slot(descriptor(20, 8, (1,), positions, 6, 0x0077), doppler=0.005, noise=0.03, power=0.3,
             csr=settings_writes(noise_floor=1, class_ctrl=class_override(port1=6))
             + class_load_writes(6, small_constant)),
        near_tie_slot(606),
        Slot(descriptor(20, 8, (0, 1), positions, 7, 0x0077), doppler=0.020, noise=0.03,
             csr=settings_writes(noise_scale=0x0100, noise_floor=0x0010, class_ctrl=0)),
    ]
    return Case("settings", 505, model.basis_load_writes(basis), slots)


def all_cases():
    basis = design_basis()
    return [builder(basis) for builder in (workload_case, partial_case, overlap_case, small_case, settings_case)]


# running and writing

@dataclasses.dataclass
class CaseOutput:
    files: dict
    results: list
    channels: list
    front_end: FrontEnd


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def run_case(case):
    rng = random.Random(case.seed)
    chest = model.Chest(release="2.2")
    front_end = FrontEnd()
    for address, data in case.setup:
        chest.csr_write(address, data)

    slot_lines = []
    csr_lines = []
    dmrs_lines = []
    est_lines = []
    results = []
    channels = []
    for slot in case.slots:
        if slot.csr and slot.back_to_back:
            raise ValueError(f"{case.name}: register writes need the previous slot to have finished")
        for address, data in slot.csr:
            chest.csr_write(address, data)
            csr_lines.append(address << 32 | data)

        desc = slot.descriptor
        elements = []
        channel = None
        if desc.legal() and slot.elements is not None:
            elements = slot.elements
        elif desc.legal() and slot.extreme:
            elements = front_end.extreme_elements(desc)
        elif desc.legal():
            channel = Channel(rng, slot.doppler, power=slot.power, max_delay=slot.max_delay)
            elements = front_end.dmrs_elements(desc, channel, slot.noise, rng)
        result = chest.run_slot(desc.encode(), elements)
        results.append(result)
        channels.append(channel)

        symbol_length = model.ELEMENTS_PER_RB * desc.rb_count
        for index, element in enumerate(elements):
            last = (index + 1) % symbol_length == 0
            dmrs_lines.append(int(last) << 128 | element)
        for data, last in result.beats:
            est_lines.append(int(last) << 128 | data)
        slot_lines.append(
            desc.encode() << 64 | len(elements) << 48 | len(result.beats) << 32
            | len(slot.csr) << 16 | int(slot.back_to_back)
        )

    setup_lines = [address << 32 | data for address, data in case.setup]
    meta = [len(setup_lines), len(slot_lines), len(dmrs_lines), len(est_lines)]
    files = {
        "meta.hex": hex_lines(meta, 8),
        "setup.hex": hex_lines(setup_lines, 12),
        "slots.hex": hex_lines(slot_lines, 32),
        "slotcsr.hex": hex_lines(csr_lines or [0], 12),
        "dmrs.hex": hex_lines(dmrs_lines, 33),
        "est.hex": hex_lines(est_lines, 33),
    }
    return CaseOutput(files, results, channels, front_end)


def write_case(directory, output):
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in output.files.items():
        (directory / name).write_text(text)


def estimate_error(result, channel):
    desc = result.descriptor
    error = 0.0
    power = 0.0
    beats = iter(result.beats)
    for symbol in range(model.SYMBOLS):
        for rb in range(desc.rb_count):
            for port in desc.ports:
                values = model.unpack_antennas(next(beats)[0])
                for antenna in range(model.ANTENNAS):
                    true = sum(
                        channel.response(port, antenna, 12 * (desc.rb_start + rb) + 2 * element, symbol)
                        for element in range(model.ELEMENTS_PER_RB)
                    ) / model.ELEMENTS_PER_RB
                    estimate = complex(*values[antenna]) / FULL_SCALE
                    error += abs(estimate - true) ** 2
                    power += abs(true) ** 2
    return 10 * math.log10(error / power) if error else -math.inf


def summary(case, output):
    lines = [f"{case.name}: saturated samples {output.front_end.saturated} of {output.front_end.samples}"]
    for index, result in enumerate(output.results):
        desc = result.descriptor
        if not result.accepted:
            lines.append(f"  slot {index}: dropped")
            continue
        measured = {port: value[0] for port, value in result.measured.items()}
        loadings = sorted(result.loading.values())
        lines.append(
            f"  slot {index}: rb {desc.rb_start}+{desc.rb_count} ports {desc.ports} d {desc.dmrs_count}"
            f" n_scid {desc.n_scid} bound {result.bound} measured {measured}"
            f" loading {loadings[0]}..{loadings[len(loadings) // 2]}..{loadings[-1]}"
            + (f" error {estimate_error(result, output.channels[index]):.1f} dB" if output.channels[index] else "")
        )
    return "\n".join(lines)


def trace(output):
    lines = []
    for index, result in enumerate(output.results):
        desc = result.descriptor
        lines.append(f"slot {index} desc {desc.encode():016x} accepted {int(result.accepted)}")
        if not result.accepted:
            continue
        for port, (value, correlation, energy) in sorted(result.measured.items()):
            lines.append(f"  measured port {port} class {value} C {correlation} E {energy}")
        lines.append(f"  bound {result.bound[0]} {result.bound[1]}")
        for rb in range(desc.rb_count):
            for port in desc.ports:
                projection = " ".join(str(value) for row in result.projections[rb, port] for value in row)
                lines.append(
                    f"  rb {desc.rb_start + rb} port {port} noise {result.noise[rb][port]}"
                    f" loading {result.loading[rb, port]} projection {projection}"
                )
                for j, estimates in enumerate(result.estimates):
                    values = " ".join(f"{re} {im}" for re, im in estimates[rb][port])
                    lines.append(f"    h{j} {values}")
                for antenna in range(model.ANTENNAS):
                    values = " ".join(f"{re} {im}" for re, im in result.coefficients[rb, port, antenna])
                    lines.append(f"    x antenna {antenna} {values}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--case", action="append")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--trace", type=pathlib.Path, help="folder for a text trace of the model's internals")
    args = parser.parse_args(argv)

    for case in all_cases():
        if args.case and case.name not in args.case:
            continue
        output = run_case(case)
        write_case(args.out / case.name, output)
        if args.summary:
            print(summary(case, output))
        if args.trace:
            args.trace.mkdir(parents=True, exist_ok=True)
            (args.trace / f"{case.name}.txt").write_text(trace(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
