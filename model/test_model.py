import fractions
import math
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chest_model as model  # noqa: E402
from chest_model import Descriptor, rnd  # noqa: E402


def nearest_away(numerator, denominator):
    value = fractions.Fraction(numerator, denominator)
    magnitude = math.floor(abs(value) + fractions.Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def naive_gold(c_init, length):
    total = model.GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + model.GOLD_OFFSET] + x2[n + model.GOLD_OFFSET]) % 2 for n in range(length)]


def jumped_gold(c_init, length):
    sequence = model.GoldSequence(c_init)
    sequence.jump(model.GOLD_OFFSET)
    return [sequence.next_bit() for _ in range(length)]


class RoundingTest(unittest.TestCase):
    def test_ties_away_from_zero(self):
        cases = [
            (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
            (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2),
            (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
            (0, 4, 0), (8, 4, 1), (-8, 4, -1), (7, 4, 0), (-7, 4, 0),
            (24, 4, 2), (-24, 4, -2), (1 << 17, 18, 1), (-(1 << 17), 18, -1),
        ]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(rnd(value, shift), expected)

    def test_against_exact_fractions(self):
        generator = random.Random(1)
        for _ in range(5000):
            shift = generator.randint(1, 30)
            value = generator.randint(-(1 << 40), 1 << 40)
            self.assertEqual(rnd(value, shift), nearest_away(value, 1 << shift))
        for shift in range(1, 20):
            for value in (1 << (shift - 1), -(1 << (shift - 1)), 3 << (shift - 1), -(3 << (shift - 1))):
                self.assertEqual(rnd(value, shift), nearest_away(value, 1 << shift))

    def test_shift_zero_refused(self):
        with self.assertRaises(ValueError):
            rnd(5, 0)


class SaturationTest(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(model.sat16(32767), 32767)
        self.assertEqual(model.sat16(32768), 32767)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual(model.sat16(-32769), -32768)
        self.assertEqual(model.sat8(127), 127)
        self.assertEqual(model.sat8(128), 127)
        self.assertEqual(model.sat8(-129), -128)
        self.assertEqual(model.usat16(-1), 0)
        self.assertEqual(model.usat16(65535), 65535)
        self.assertEqual(model.usat16(65536), 65535)

    def test_packing(self):
        values = [(-32768, 32767), (1, -1), (0, -2), (12345, -12345)]
        word = model.pack_antennas(values)
        self.assertEqual(word >> 96, 0x3039CFC7)
        self.assertEqual(word & 0xFFFFFFFF, 0x80007FFF)
        self.assertEqual(model.unpack_antennas(word), values)


class ReciprocalTest(unittest.TestCase):
    def test_table_ends(self):
        # the formula gives 32640 at index 0 (2^29 / 16448 = 32640.498)
        self.assertEqual(len(model.RECIP), 128)
        self.assertEqual(model.RECIP[0], 32640)
        self.assertEqual(model.RECIP[127], 16416)

    def test_table_against_exact_fractions(self):
        for index, value in enumerate(model.RECIP):
            divisor = (1 << 14) + 128 * index + 64
            self.assertEqual(value, nearest_away(1 << 29, divisor))
        self.assertTrue(all(model.RECIP[i] > model.RECIP[i + 1] for i in range(127)))

    def test_pivot_normalisation(self):
        self.assertEqual(model.pivot_reciprocal(4096), (model.RECIP[0], 12))
        self.assertEqual(model.pivot_reciprocal(0), (model.RECIP[0], 0))
        self.assertEqual(model.pivot_reciprocal(-500), (model.RECIP[0], 0))
        self.assertEqual(model.pivot_reciprocal(32767), (model.RECIP[127], 14))
        self.assertEqual(model.pivot_reciprocal(6144), (model.RECIP[64], 12))
        self.assertEqual(model.pivot_reciprocal(3), (model.RECIP[64], 1))


class GoldTest(unittest.TestCase):
    def test_c_init_zero_prefix(self):
        naive = naive_gold(0, 256)
        self.assertEqual(jumped_gold(0, 256), naive)
        prefix = int("".join(str(bit) for bit in naive[:64]), 2)
        self.assertEqual(prefix, 0x021A127A25950356)

    def test_c_init_zero_by_polynomial(self):
        # with x2 all zero, c(n) = x1(n + 1600), the constant term of z^(n + 1600) mod z^31 + z^3 + 1
        modulus = (1 << 31) | (1 << 3) | 1

        def multiply(a, b):
            product = 0
            while b:
                if b & 1:
                    product ^= a
                b >>= 1
                a <<= 1
                if a >> 31:
                    a ^= modulus
            return product

        def power(exponent):
            result, base = 1, 2
            while exponent:
                if exponent & 1:
                    result = multiply(result, base)
                base = multiply(base, base)
                exponent >>= 1
            return result

        expected = [power(model.GOLD_OFFSET + n) & 1 for n in range(128)]
        self.assertEqual(jumped_gold(0, 128), expected)

    def test_many_c_init(self):
        generator = random.Random(2)
        for _ in range(20):
            c_init = generator.randrange(1 << 31)
            self.assertEqual(jumped_gold(c_init, 300), naive_gold(c_init, 300))

    def test_c_init_formula(self):
        self.assertEqual(model.pilot_c_init(0, 0, 0, 0), 1 << 17)
        self.assertEqual(model.pilot_c_init(1, 2, 3, 0), ((1 << 17) * 17 * 7 + 6) % (1 << 31))
        self.assertEqual(model.pilot_c_init(19, 13, 65535, 0), ((1 << 17) * 280 * 131071 + 131070) % (1 << 31))
        self.assertEqual(model.pilot_c_init(0, 0, 0, 1), (1 << 17) + 1)
        self.assertEqual(model.pilot_c_init(1, 2, 3, 1), ((1 << 17) * 17 * 7 + 7) % (1 << 31))
        self.assertEqual(model.pilot_c_init(19, 13, 65535, 1), ((1 << 17) * 280 * 131071 + 131071) % (1 << 31))

    def test_c_init_bit_zero_is_n_scid(self):
        for n_slot, symbol, n_id in scrambling_inputs():
            for n_scid in (0, 1):
                c_init = model.pilot_c_init(n_slot, symbol, n_id, n_scid)
                self.assertEqual(c_init & 1, n_scid)
                self.assertEqual(c_init >> 1, model.pilot_c_init(n_slot, symbol, n_id, 1 - n_scid) >> 1)

    def test_n_scid_zero_is_release_21(self):
        for n_slot, symbol, n_id in scrambling_inputs():
            release_21 = ((1 << 17) * (14 * n_slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)
            self.assertEqual(model.pilot_c_init(n_slot, symbol, n_id, 0), release_21)

    def test_n_scid_changes_the_pilot(self):
        for symbol in (0, 13):
            first = model.pilot_signs(19, symbol, 0xFFFF, 0, 268, 5)
            second = model.pilot_signs(19, symbol, 0xFFFF, 1, 268, 5)
            self.assertEqual(len(first), len(second))
            self.assertGreater(sum(a != b for a, b in zip(first, second)), len(first) // 4)
            bits = naive_gold(model.pilot_c_init(19, symbol, 0xFFFF, 1), 12 * 273)
            self.assertEqual(second[0], (1 - 2 * bits[12 * 268], 1 - 2 * bits[12 * 268 + 1]))

    def test_jump_from_rb_start_equals_stepping(self):
        for rb_start in (0, 1, 67, 205, 272):
            c_init = model.pilot_c_init(7, 5, 0x3A1, 1)
            jumped = model.GoldSequence(c_init)
            jumped.jump(model.GOLD_OFFSET + 12 * rb_start)
            stepped = model.GoldSequence(c_init)
            for _ in range(model.GOLD_OFFSET + 12 * rb_start):
                stepped.next_bit()
            self.assertEqual((jumped.x1, jumped.x2), (stepped.x1, stepped.x2))

    def test_pilot_signs_follow_carrier_rb(self):
        whole = model.pilot_signs(3, 8, 0x155, 0, 0, 273)
        for rb_start, rb_count in ((0, 273), (1, 5), (100, 67), (272, 1)):
            part = model.pilot_signs(3, 8, 0x155, 0, rb_start, rb_count)
            self.assertEqual(part, whole[6 * rb_start: 6 * (rb_start + rb_count)])
        bits = naive_gold(model.pilot_c_init(3, 8, 0x155, 0), 12 * 273)
        self.assertEqual(whole[10], (1 - 2 * bits[20], 1 - 2 * bits[21]))


class DescriptorTest(unittest.TestCase):
    def legal(self, **changes):
        fields = dict(rb_start=10, rb_count=20, port_mask=3, dmrs_count=4, dmrs_pos=(2, 5, 8, 11),
                      n_slot=4, n_id=0x1234)
        fields.update(changes)
        return Descriptor(**fields)

    def test_field_positions(self):
        word = self.legal().encode()
        self.assertEqual(word & 0x1FF, 10)
        self.assertEqual(word >> 9 & 0x1FF, 20)
        self.assertEqual(word >> 18 & 3, 3)
        self.assertEqual(word >> 20 & 3, 3)
        self.assertEqual([word >> (22 + 4 * j) & 15 for j in range(4)], [2, 5, 8, 11])
        self.assertEqual(word >> 38 & 31, 4)
        self.assertEqual(word >> 43 & 0xFFFF, 0x1234)
        self.assertEqual(word >> 59, 0)
        self.assertEqual(Descriptor.decode(word), self.legal())

    def test_n_scid_and_reserved_bits(self):
        word = self.legal(n_scid=1).encode()
        self.assertEqual(word >> 59, 1)
        self.assertEqual(word ^ self.legal().encode(), 1 << 59)
        self.assertEqual(Descriptor.decode(word), self.legal(n_scid=1))
        self.assertEqual(Descriptor.decode(1 << 59).n_scid, 1)
        self.assertEqual(Descriptor.decode(1 << 59).reserved, 0)
        for bit in range(60, 64):
            with self.subTest(bit=bit):
                decoded = Descriptor.decode(self.legal().encode() | 1 << bit)
                self.assertEqual(decoded.reserved, 1 << (bit - 60))
                self.assertEqual(decoded.n_scid, 0)
                self.assertEqual(self.legal(reserved=1 << (bit - 60)).encode() >> 59, 1 << (bit - 59))
        with self.assertRaises(ValueError):
            self.legal(n_scid=2).encode()
        with self.assertRaises(ValueError):
            self.legal(reserved=16).encode()

    def test_legality(self):
        self.assertTrue(self.legal().legal())
        self.assertTrue(self.legal(rb_start=272, rb_count=1).legal())
        self.assertTrue(self.legal(rb_start=0, rb_count=273).legal())
        self.assertTrue(self.legal(dmrs_count=1, dmrs_pos=(13, 0, 0, 0)).legal())
        self.assertTrue(self.legal(dmrs_count=2, dmrs_pos=(3, 4, 1, 15)).legal())
        self.assertTrue(self.legal(n_slot=19, n_id=0xFFFF).legal())
        self.assertTrue(self.legal(n_scid=1).legal())
        self.assertFalse(self.legal(rb_start=273, rb_count=1).legal())
        self.assertFalse(self.legal(rb_start=1, rb_count=273).legal())
        self.assertFalse(self.legal(rb_count=0).legal())
        self.assertFalse(self.legal(port_mask=0).legal())
        self.assertFalse(self.legal(dmrs_pos=(2, 5, 5, 11)).legal())
        self.assertFalse(self.legal(dmrs_pos=(2, 5, 8, 14)).legal())
        self.assertFalse(self.legal(dmrs_count=1, dmrs_pos=(14, 0, 0, 0)).legal())
        self.assertFalse(self.legal(n_slot=20).legal())
        self.assertFalse(self.legal(reserved=1).legal())
        for reserved in (1, 2, 4, 8):
            self.assertFalse(self.legal(reserved=reserved, n_scid=1).legal())


def scrambling_inputs():
    for n_slot in range(20):
        for symbol in range(14):
            for n_id in (0, 1, 0x0400, 0x7FFF, 0xFFFF):
                yield n_slot, symbol, n_id


class IngestTest(unittest.TestCase):
    def test_flat_rb_by_hand(self):
        # every pilot +1+j and every sample 1000: z = 1000 - 1000j, g0 = 2000 - 2000j, g1 = 0
        signs = [(1, 1)] * 6
        samples = [(1000, 0)] * 6
        derotated = [model.derotate(sample, sign) for sample, sign in zip(samples, signs)]
        self.assertEqual(derotated[0], (1000, -1000))
        port0, port1 = model.despread(derotated)
        self.assertEqual(port0, [(2000, -2000)] * 3)
        self.assertEqual(port1, [(0, 0)] * 3)
        # 6000 * 3862 / 2^15 = 707.15
        self.assertEqual(model.rb_estimate(port0), (707, -707))
        self.assertEqual(model.noise_contribution([port0] * 4), 0)

    def test_derotation_signs(self):
        self.assertEqual(model.derotate((300, -200), (1, -1)), (500, 100))
        self.assertEqual(model.derotate((300, -200), (-1, 1)), (-500, -100))
        self.assertEqual(model.derotate((-32768, 32767), (-1, 1)), (65535, 1))

    def test_noise_by_hand(self):
        pairs = [(10, 0), (14, -3), (9, -3)]
        # antenna sum 4 + 3 + 5 + 0 = 12, four antennas 48, (48 + 8) >> 4 = 3
        self.assertEqual(model.noise_contribution([pairs] * 4), 3)
        pairs = [(0, 0), (7, 0), (7, 0)]
        # four antennas 28, (28 + 8) >> 4 = 2
        self.assertEqual(model.noise_contribution([pairs] * 4), 2)
        self.assertEqual(model.noise_contribution([[(-131072, 0), (131071, 0), (-131072, 0)]] * 4), 65535)

    def test_estimate_saturates(self):
        self.assertEqual(model.rb_estimate([(131070, -131072)] * 3), (32767, -32768))


class ClassifierTest(unittest.TestCase):
    def test_classifier_value(self):
        self.assertEqual(model.classifier_value((128, -128)), (1, -1))
        self.assertEqual(model.classifier_value((127, -127)), (0, 0))
        self.assertEqual(model.classifier_value((32767, -32768)), (127, -128))

    def test_class_count(self):
        thresholds = model.THRESH_RESET
        self.assertEqual(model.doppler_class(100, 200, thresholds), 0)
        self.assertEqual(model.doppler_class(0, 200, thresholds), 7)
        self.assertEqual(model.doppler_class(-50, 200, thresholds), 7)
        # coefficient 0.95: below 0.99 and 0.97 only
        self.assertEqual(model.doppler_class(95, 200, thresholds), 2)
        # exactly on a threshold counts as not above it
        self.assertEqual(model.doppler_class(26214, 65536, thresholds), 4)
        self.assertEqual(model.doppler_class(0, 0, thresholds), 0)

    def test_lag_correlation_by_hand(self):
        def estimates_for(values):
            return [[[[value] * 4, [(0, 0)] * 4]] for value in values]
        estimates = estimates_for([(256, 512), (512, -256), (1280, 0)])
        # u = (1, 2), (2, -1), (5, 0): C = 4 * (0 + 10), E = 4 * ((5 + 5) + (5 + 25))
        self.assertEqual(model.lag_correlation(estimates, 0), (40, 160))
        self.assertEqual(model.lag_correlation(estimates, 1), (0, 0))


class ClassRegistersTest(unittest.TestCase):
    def test_one_slot_delay_and_override(self):
        registers = model.ClassRegisters()
        registers.end_ingest({0: (3, 0, 0), 1: (5, 0, 0)})
        self.assertEqual(registers.start_fit(0), [0, 0])
        registers.end_ingest({0: (6, 0, 0)})
        self.assertEqual(registers.start_fit(0), [3, 5])
        registers.end_ingest({})
        self.assertEqual(registers.start_fit(0x0F), [7, 5])
        self.assertEqual(registers.next, [6, 5])
        registers.end_ingest({1: (1, 0, 0)})
        self.assertEqual(registers.start_fit(0x20), [6, 5])
        self.assertEqual(registers.start_fit(0xA0), [6, 2])
        self.assertEqual(registers.next, [6, 1])


class SolveTest(unittest.TestCase):
    def test_unit_system_by_hand(self):
        gram = [[4096, 0, 0, 0], [0, 4096, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
        reference = [[2048, -1024, 0, 0], [512, 4096, 0, 0], [0] * 4, [0] * 4]
        projection = model.solve_projection(gram, reference, 1, 2)
        # pivot 4097: index 0, reciprocal 32640, 2048 * 32640 / 2^15 = 2040
        self.assertEqual(projection[0], [2040, -1020, 0, 0])
        self.assertEqual(projection[1], [510, 4080, 0, 0])
        self.assertEqual(projection[2], [0, 0, 0, 0])
        self.assertEqual(projection[3], [0, 0, 0, 0])

    def test_pivot_stage_by_hand(self):
        matrix = [
            [8192, 2048, 0, 0, 1000, 0, 0, 0],
            [2048, 4096, 0, 0, 0, 1000, 0, 0],
            [0, 0, 4096, 0, 0, 0, 0, 0],
            [0, 0, 0, 4096, 0, 0, 0, 0],
        ]
        model.pivot_stage(matrix, 0)
        # pivot 8192: exponent 13, index 0; 2048 * 32640 >> 16 = 1020, 1000 * 32640 / 2^16 = 498.05
        self.assertEqual(matrix[0], [4096, 1020, 0, 0, 498, 0, 0, 0])
        # 4096 - 2048 * 1020 / 4096 = 3586, 0 - 2048 * 498 / 4096 = -249
        self.assertEqual(matrix[1], [0, 3586, 0, 0, -249, 1000, 0, 0])

    def test_against_floating_point(self):
        generator = random.Random(3)
        worst = 0
        for _ in range(200):
            rows = [[generator.randint(-20000, 20000) for _ in range(4)] for _ in range(4)]
            gram = model.gram_matrix(rows, 4)
            reference = model.reference_matrix(rows, 4)
            loading = generator.randint(200, 2000)
            projection = model.solve_projection(gram, reference, loading, 4)
            a = [[gram[k][m] / 4096 + (loading / 4096 if k == m else 0) for m in range(4)] for k in range(4)]
            r = [[reference[k][j] / 4096 for j in range(4)] for k in range(4)]
            exact = gauss_jordan(a, r)
            if max(abs(value) for row in exact for value in row) > 4:
                continue
            for k in range(4):
                for j in range(4):
                    worst = max(worst, abs(projection[k][j] - exact[k][j] * 4096))
        self.assertLess(worst, 64)

    def test_noise_loading(self):
        self.assertEqual(model.noise_loading(0, 256, 16), 16)
        self.assertEqual(model.noise_loading(0, 0, 0), 1)
        self.assertEqual(model.noise_loading(1000, 256, 0), 4)
        self.assertEqual(model.noise_loading(640, 256, 1), 3)
        self.assertEqual(model.noise_loading(65535, 65535, 16), 32767)
        self.assertEqual(model.noise_loading(10, 10, 32767), 32767)

    def test_gram_and_reference(self):
        rows = [[16384, -16384, 32767, 4], [16384, 16384, -32768, -4]]
        gram = model.gram_matrix(rows, 2)
        self.assertEqual(gram[0][0], 2048)
        self.assertEqual(gram[0][1], 0)
        self.assertEqual(gram[2], [0, 0, 0, 0])
        reference = model.reference_matrix(rows, 2)
        self.assertEqual(reference[0][:2], [2048, 2048])
        self.assertEqual(reference[1][:2], [-2048, 2048])
        self.assertEqual(reference[2], [0, 0, 0, 0])


def gauss_jordan(a, r):
    size = len(a)
    matrix = [a[i][:] + r[i][:] for i in range(size)]
    for k in range(size):
        pivot = matrix[k][k]
        matrix[k] = [value / pivot for value in matrix[k]]
        for i in range(size):
            if i != k:
                factor = matrix[i][k]
                matrix[i] = [matrix[i][j] - factor * matrix[k][j] for j in range(2 * size)]
    return [row[size:] for row in matrix]


class LaneTest(unittest.TestCase):
    def test_fit_and_evaluation_rounding(self):
        row = [4096, 0, 0, 0]
        self.assertEqual(model.lane_operation(row, [(4, -4), (0, 0), (0, 0), (0, 0)], 15), (1, -1))
        self.assertEqual(model.lane_operation(row, [(3, -3), (0, 0), (0, 0), (0, 0)], 15), (0, 0))
        row = [32767, 32767, 32767, 32767]
        big = [(32767, -32768)] * 4
        self.assertEqual(model.lane_operation(row, big, 12), (32767, -32768))
        self.assertEqual(model.evaluate([16384, 8192, 0, 0], [(4096, 0), (0, 4096), (0, 0), (0, 0)]),
                         (16384, 8192))


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        chest = model.Chest(lanes=6)
        self.assertEqual(chest.csr_read(model.ADDR_ID), 0x43480006)
        self.assertEqual(chest.csr_read(model.ADDR_NOISE_SCALE), 0x0100)
        self.assertEqual(chest.csr_read(model.ADDR_NOISE_FLOOR), 0x0010)
        self.assertEqual(chest.csr_read(model.ADDR_CLASS_CTRL), 0)
        self.assertEqual([chest.csr_read(model.ADDR_THRESH + i) for i in range(7)],
                         [32440, 31785, 30802, 29491, 26214, 21299, 13107])
        self.assertEqual(chest.csr_read(model.ADDR_CLASS), 0)
        self.assertEqual(chest.csr_read(0x0123), 0)

    def test_masks_and_ignored_writes(self):
        chest = model.Chest()
        chest.csr_write(model.ADDR_NOISE_FLOOR, 0xFFFF8005)
        self.assertEqual(chest.csr_read(model.ADDR_NOISE_FLOOR), 5)
        chest.csr_write(model.ADDR_CLASS_CTRL, 0x1234)
        self.assertEqual(chest.csr_read(model.ADDR_CLASS_CTRL), 0x34)
        chest.csr_write(model.ADDR_THRESH + 6, 0xABCD1234)
        self.assertEqual(chest.csr_read(model.ADDR_THRESH + 6), 0x1234)
        chest.csr_write(model.ADDR_ID, 0)
        self.assertEqual(chest.csr_read(model.ADDR_ID), 0x43480006)

    def test_error_bits(self):
        chest = model.Chest()
        chest.csr_write(model.ADDR_BASIS + 3, 1, slot_in_progress=True)
        self.assertEqual(chest.csr_read(model.ADDR_ERROR), 1)
        chest.csr_write(model.ADDR_ERROR, 2)
        self.assertEqual(chest.csr_read(model.ADDR_ERROR), 1)
        chest.csr_write(model.ADDR_ERROR, 1)
        self.assertEqual(chest.csr_read(model.ADDR_ERROR), 0)

    def test_basis_staging(self):
        chest = model.Chest()
        chest.csr_write(model.ADDR_BASIS + 20, 0x8000FFFF)
        self.assertEqual(chest.basis[10], [0, 0, 0, 0])
        chest.csr_write(model.ADDR_BASIS + 21, 0x00017FFF)
        self.assertEqual(chest.basis[10], [-1, -32768, 32767, 1])
        self.assertEqual(chest.csr_read(model.ADDR_BASIS + 20), 0x8000FFFF)
        self.assertEqual(chest.csr_read(model.ADDR_BASIS + 21), 0x00017FFF)
        chest.csr_write(model.ADDR_BASIS + 255, 0x12345678)
        self.assertEqual(chest.basis[127], [-1, -32768, 0x5678, 0x1234])


def polynomial_basis():
    table = []
    for cls in range(model.CLASSES):
        rows = []
        for symbol in range(model.SYMBOLS):
            t = (symbol - 6.5) / 6.5
            rows.append([28672, round(16000 * t), round(12000 * (1.5 * t * t - 0.5)),
                         round(8000 * (2.5 * t ** 3 - 1.5 * t))])
        table.append(rows)
    return table


def gain_tolerance(expected):
    # the 128-entry reciprocal is good to about 1/256 a pivot, so the fitted gain may be off by
    # up to about half a percent on top of the rounding
    return 4 + abs(expected) / 160


def transmit(descriptor, channel):
    elements = []
    for symbol in descriptor.positions:
        signs = model.pilot_signs(descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid,
                                  descriptor.rb_start, descriptor.rb_count)
        for rb in range(descriptor.rb_count):
            for element in range(6):
                pilot = complex(*signs[6 * rb + element]) / math.sqrt(2)
                cover = 1 if element % 2 == 0 else -1
                values = []
                for antenna in range(4):
                    h = sum((cover if port == 1 else 1) * channel[port][antenna] for port in descriptor.ports)
                    y = h * pilot * 32768
                    values.append((round(y.real), round(y.imag)))
                elements.append(model.pack_antennas(values))
    return elements


class EndToEndTest(unittest.TestCase):
    def setUp(self):
        self.chest = model.Chest()
        for address, data in model.basis_load_writes(polynomial_basis()):
            self.chest.csr_write(address, data)
        self.chest.csr_write(model.ADDR_NOISE_SCALE, 0)
        self.chest.csr_write(model.ADDR_NOISE_FLOOR, 1)
        generator = random.Random(4)
        self.channel = [
            [complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3)) for _ in range(4)]
            for _ in range(2)
        ]

    def test_constant_channel_is_reproduced(self):
        cases = [((5,), 0, 3), ((3, 10), 40, 2), ((2, 7, 11), 272, 1), ((0, 4, 9, 13), 100, 3)]
        for positions, rb_start, port_mask in cases:
            descriptor = Descriptor(rb_start, 1, port_mask, len(positions),
                                    tuple(positions) + (0,) * (4 - len(positions)), 2, 77)
            result = self.chest.run_slot(descriptor.encode(), transmit(descriptor, self.channel))
            self.assertTrue(result.accepted)
            ports = descriptor.ports
            self.assertEqual(len(result.beats), 14 * len(ports))
            self.assertEqual([last for _, last in result.beats], [False] * (14 * len(ports) - 1) + [True])
            for index, (word, _) in enumerate(result.beats):
                port = ports[index % len(ports)]
                for antenna, value in enumerate(model.unpack_antennas(word)):
                    expected = self.channel[port][antenna] * 32768
                    with self.subTest(positions=positions, beat=index, antenna=antenna):
                        self.assertLess(abs(complex(*value) - expected), gain_tolerance(expected))

    def test_illegal_descriptor_is_dropped(self):
        descriptor = Descriptor(200, 100, 1, 2, (1, 2, 0, 0), 0, 0)
        result = self.chest.run_slot(descriptor.encode(), [])
        self.assertFalse(result.accepted)
        self.assertEqual(result.beats, [])
        self.assertEqual(self.chest.csr_read(model.ADDR_SLOT_ERROR), 1)
        self.assertEqual(self.chest.classes.bound, [0, 0])
        self.chest.csr_write(model.ADDR_SLOT_ERROR, 1)
        self.assertEqual(self.chest.csr_read(model.ADDR_SLOT_ERROR), 0)

    def test_ports_alternate_in_output(self):
        descriptor = Descriptor(10, 3, 3, 2, (2, 9, 0, 0), 1, 5)
        result = self.chest.run_slot(descriptor.encode(), transmit(descriptor, self.channel))
        self.assertEqual(len(result.beats), 14 * 3 * 2)
        for index, (word, _) in enumerate(result.beats):
            value = model.unpack_antennas(word)[0]
            expected = self.channel[index % 2][0] * 32768
            self.assertLess(abs(complex(*value) - expected), gain_tolerance(expected))


class FramingCheckTest(unittest.TestCase):
    def setUp(self):
        self.descriptor = Descriptor(30, 2, 3, 3, (2, 7, 11, 0), 6, 0x2A5)
        generator = random.Random(5)
        channel = [
            [complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3)) for _ in range(4)]
            for _ in range(2)
        ]
        self.elements = model.mark_symbol_ends(self.descriptor, transmit(self.descriptor, channel))
        self.symbol_length = 6 * self.descriptor.rb_count

    def chest(self, release):
        chest = model.Chest(release=release)
        for address, data in model.basis_load_writes(polynomial_basis()):
            chest.csr_write(address, data)
        return chest

    def moved(self, old, new):
        elements = list(self.elements)
        if old is not None:
            elements[old] &= ~model.DMRS_LAST
        if new is not None:
            elements[new] |= model.DMRS_LAST
        return elements

    def slot_error_after(self, elements, release="1.1"):
        chest = self.chest(release)
        chest.run_slot(self.descriptor.encode(), elements)
        return chest.csr_read(model.ADDR_SLOT_ERROR)

    def test_markers_of_a_correct_slot(self):
        ends = [index for index, element in enumerate(self.elements) if element & model.DMRS_LAST]
        self.assertEqual(ends, [11, 23, 35])
        self.assertEqual(model.framing_errors(self.descriptor, self.elements), [])

    def test_id_gives_release(self):
        self.assertEqual(model.Chest(lanes=6).csr_read(model.ADDR_ID), 0x43480006)
        self.assertEqual(model.Chest(lanes=6, release="1.1").csr_read(model.ADDR_ID), 0x43480106)
        chest = model.Chest(lanes=3, release="1.1")
        chest.csr_write(model.ADDR_ID, 0)
        self.assertEqual(chest.csr_read(model.ADDR_ID), 0x43480103)
        with self.assertRaises(ValueError):
            model.Chest(release="1.2")

    def test_correct_slot_leaves_last_clear(self):
        self.assertEqual(self.slot_error_after(self.elements), 0)

    def test_early_marker_sets_last(self):
        elements = self.moved(2 * self.symbol_length - 1, 2 * self.symbol_length - 2)
        self.assertEqual(model.framing_errors(self.descriptor, elements), [22, 23])
        self.assertEqual(self.slot_error_after(elements), model.SLOT_ERROR_LAST)

    def test_late_marker_sets_last(self):
        elements = self.moved(self.symbol_length - 1, self.symbol_length)
        self.assertEqual(model.framing_errors(self.descriptor, elements), [11, 12])
        self.assertEqual(self.slot_error_after(elements), model.SLOT_ERROR_LAST)

    def test_missing_marker_sets_last(self):
        for index in (self.symbol_length - 1, len(self.elements) - 1):
            with self.subTest(index=index):
                elements = self.moved(index, None)
                self.assertEqual(model.framing_errors(self.descriptor, elements), [index])
                self.assertEqual(self.slot_error_after(elements), model.SLOT_ERROR_LAST)

    def test_stray_marker_sets_last(self):
        elements = self.moved(None, 0)
        self.assertEqual(self.slot_error_after(elements), model.SLOT_ERROR_LAST)

    def test_release_10_ignores_markers(self):
        elements = self.moved(self.symbol_length - 1, self.symbol_length)
        self.assertEqual(self.slot_error_after(elements, release="1.0"), 0)
        chest = self.chest("1.0")
        chest.run_slot(Descriptor(200, 100, 1, 2, (1, 2, 0, 0), 0, 0).encode(), [])
        chest.csr_write(model.ADDR_SLOT_ERROR, model.SLOT_ERROR_LAST)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)

    def test_estimates_follow_descriptor(self):
        reference = self.chest("1.0").run_slot(self.descriptor.encode(), self.elements)
        unmarked = [element & ~model.DMRS_LAST for element in self.elements]
        for elements in (self.moved(self.symbol_length - 1, self.symbol_length), unmarked):
            result = self.chest("1.1").run_slot(self.descriptor.encode(), elements)
            self.assertEqual(result.beats, reference.beats)

    def test_write_one_clears(self):
        chest = self.chest("1.1")
        chest.run_slot(self.descriptor.encode(), self.moved(len(self.elements) - 1, None))
        chest.csr_write(model.ADDR_SLOT_ERROR, 0)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_LAST)
        chest.csr_write(model.ADDR_SLOT_ERROR, model.SLOT_ERROR_DESC)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_LAST)
        chest.run_slot(self.descriptor.encode(), self.elements)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_LAST)
        chest.csr_write(model.ADDR_SLOT_ERROR, 0xFFFFFFFE)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 0)

    def test_beside_desc(self):
        chest = self.chest("1.1")
        illegal = Descriptor(200, 100, 1, 2, (1, 2, 0, 0), 0, 0)
        chest.run_slot(illegal.encode(), self.moved(0, 1))
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)
        chest.run_slot(self.descriptor.encode(), self.moved(None, 0))
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 3)
        chest.csr_write(model.ADDR_SLOT_ERROR, model.SLOT_ERROR_DESC)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_LAST)

    def test_resets(self):
        chest = self.chest("1.1")
        chest.run_slot(self.descriptor.encode(), self.moved(None, 0))
        chest.reset_register_domain()
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_LAST)
        chest.reset_clock_domain()
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 0)


class ScramblingIdentityTest(unittest.TestCase):
    def setUp(self):
        generator = random.Random(6)
        self.channel = [
            [complex(generator.uniform(-0.3, 0.3), generator.uniform(-0.3, 0.3)) for _ in range(4)]
            for _ in range(2)
        ]

    def chest(self, release):
        chest = model.Chest(release=release)
        for address, data in model.basis_load_writes(polynomial_basis()):
            chest.csr_write(address, data)
        chest.csr_write(model.ADDR_NOISE_SCALE, 0)
        chest.csr_write(model.ADDR_NOISE_FLOOR, 1)
        return chest

    def descriptor(self, n_scid, positions=(0, 4, 9, 13), port_mask=3, reserved=0):
        padded = tuple(positions) + (0,) * (4 - len(positions))
        return Descriptor(268, 2, port_mask, len(positions), padded, 19, 0xFFFF, n_scid, reserved)

    def worst_error(self, descriptor, result):
        worst = 0.0
        for index, (word, _) in enumerate(result.beats):
            port = descriptor.ports[index % len(descriptor.ports)]
            for antenna, value in enumerate(model.unpack_antennas(word)):
                expected = self.channel[port][antenna] * 32768
                worst = max(worst, abs(complex(*value) - expected) / gain_tolerance(expected))
        return worst

    def test_id_gives_release_22(self):
        self.assertEqual(model.Chest(lanes=6, release="2.1").csr_read(model.ADDR_ID), 0x43480106)
        self.assertEqual(model.Chest(lanes=6, release="2.2").csr_read(model.ADDR_ID), 0x43480206)

    def test_n_scid_one_is_reproduced(self):
        for positions in ((0, 4, 9, 13), (0,), (13,), (0, 13)):
            for port_mask in (1, 2, 3):
                with self.subTest(positions=positions, port_mask=port_mask):
                    descriptor = self.descriptor(1, positions, port_mask)
                    result = self.chest("2.2").run_slot(descriptor.encode(), transmit(descriptor, self.channel))
                    self.assertTrue(result.accepted)
                    self.assertEqual(len(result.beats), 14 * 2 * len(descriptor.ports))
                    self.assertLess(self.worst_error(descriptor, result), 1.0)

    def test_wrong_n_scid_is_not_reproduced(self):
        for n_scid in (0, 1):
            sent = self.descriptor(n_scid)
            taken = self.descriptor(1 - n_scid)
            result = self.chest("2.2").run_slot(taken.encode(), transmit(sent, self.channel))
            self.assertTrue(result.accepted)
            self.assertGreater(self.worst_error(taken, result), 4.0)

    def test_n_scid_zero_gives_release_21_estimates(self):
        for positions in ((0, 4, 9, 13), (13,)):
            descriptor = self.descriptor(0, positions)
            elements = model.mark_symbol_ends(descriptor, transmit(descriptor, self.channel))
            release_21 = self.chest("2.1").run_slot(descriptor.encode(), elements)
            release_22 = self.chest("2.2").run_slot(descriptor.encode(), elements)
            self.assertTrue(release_21.accepted)
            self.assertEqual(release_22.beats, release_21.beats)
            self.assertEqual(release_22.estimates, release_21.estimates)
            self.assertEqual(release_22.coefficients, release_21.coefficients)

    def test_bit_59_is_reserved_before_release_22(self):
        descriptor = self.descriptor(1)
        elements = model.mark_symbol_ends(descriptor, transmit(descriptor, self.channel))
        for release in ("1.0", "1.1", "2.1"):
            chest = self.chest(release)
            result = chest.run_slot(descriptor.encode(), elements)
            self.assertFalse(result.accepted)
            self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)
        chest = self.chest("2.2")
        self.assertTrue(chest.run_slot(descriptor.encode(), elements).accepted)
        self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), 0)

    def test_reserved_bits_drop_the_slot(self):
        for reserved in (1, 2, 4, 8):
            for n_scid in (0, 1):
                with self.subTest(reserved=reserved, n_scid=n_scid):
                    chest = self.chest("2.2")
                    result = chest.run_slot(self.descriptor(n_scid, reserved=reserved).encode(), [])
                    self.assertFalse(result.accepted)
                    self.assertEqual(result.beats, [])
                    self.assertEqual(chest.csr_read(model.ADDR_SLOT_ERROR), model.SLOT_ERROR_DESC)


if __name__ == "__main__":
    unittest.main()
