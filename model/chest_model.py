import dataclasses

SYMBOLS = 14
ANTENNAS = 4
PORTS = 2
CARRIER_RBS = 273
ELEMENTS_PER_RB = 6
TERMS = 4
CLASSES = 8
BASIS_ENTRIES = 128


# rounding and saturation

def rnd(value, shift):
    if shift < 1:
        raise ValueError("rounding shift must be at least 1")
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sat16(value):
    return sat(value, 16)


def sat8(value):
    return sat(value, 8)


def usat16(value):
    return usat(value, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# word packing

def pack_complex(value):
    real, imag = value
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_complex(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_antennas(values):
    word = 0
    for antenna, value in enumerate(values):
        word |= pack_complex(value) << (32 * antenna)
    return word


def unpack_antennas(word):
    return [unpack_complex(word >> (32 * antenna)) for antenna in range(ANTENNAS)]


# pilot sequence

GOLD_OFFSET = 1600
GOLD_MASK = (1 << 31) - 1


def x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def apply_columns(columns, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= columns[bit]
        state >>= 1
        bit += 1
    return result


def jump_powers(step, levels=20):
    columns = [step(1 << bit) for bit in range(31)]
    powers = [columns]
    for _ in range(levels - 1):
        columns = [apply_columns(columns, column) for column in columns]
        powers.append(columns)
    return powers


X1_POWERS = jump_powers(x1_step)
X2_POWERS = jump_powers(x2_step)


def jump_state(state, count, powers):
    level = 0
    while count:
        if count & 1:
            state = apply_columns(powers[level], state)
        count >>= 1
        level += 1
    return state


def pilot_c_init(n_slot, symbol, n_id, n_scid):
    return ((1 << 17) * (SYMBOLS * n_slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


class GoldSequence:
    def __init__(self, c_init):
        self.x1 = 1
        self.x2 = c_init & GOLD_MASK

    def jump(self, count):
        self.x1 = jump_state(self.x1, count, X1_POWERS)
        self.x2 = jump_state(self.x2, count, X2_POWERS)

    def next_bit(self):
        bit = (self.x1 ^ self.x2) & 1
        self.x1 = x1_step(self.x1)
        self.x2 = x2_step(self.x2)
        return bit


def pilot_signs(n_slot, symbol, n_id, n_scid, rb_start, rb_count):
    sequence = GoldSequence(pilot_c_init(n_slot, symbol, n_id, n_scid))
    sequence.jump(GOLD_OFFSET + 2 * ELEMENTS_PER_RB * rb_start)
    signs = []
    for _ in range(ELEMENTS_PER_RB * rb_count):
        bit_re = sequence.next_bit()
        bit_im = sequence.next_bit()
        signs.append((1 - 2 * bit_re, 1 - 2 * bit_im))
    return signs


# slot descriptor

@dataclasses.dataclass
class Descriptor:
    rb_start: int
    rb_count: int
    port_mask: int
    dmrs_count: int
    dmrs_pos: tuple
    n_slot: int
    n_id: int
    n_scid: int = 0
    reserved: int = 0

    FIELDS = (
        ("rb_start", 0, 9),
        ("rb_count", 9, 9),
        ("port_mask", 18, 2),
        ("dmrs_code", 20, 2),
        ("l0", 22, 4),
        ("l1", 26, 4),
        ("l2", 30, 4),
        ("l3", 34, 4),
        ("n_slot", 38, 5),
        ("n_id", 43, 16),
        ("n_scid", 59, 1),
        ("reserved", 60, 4),
    )

    def field_values(self):
        positions = tuple(self.dmrs_pos) + (0,) * (4 - len(self.dmrs_pos))
        return {
            "rb_start": self.rb_start,
            "rb_count": self.rb_count,
            "port_mask": self.port_mask,
            "dmrs_code": self.dmrs_count - 1,
            "l0": positions[0],
            "l1": positions[1],
            "l2": positions[2],
            "l3": positions[3],
            "n_slot": self.n_slot,
            "n_id": self.n_id,
            "n_scid": self.n_scid,
            "reserved": self.reserved,
        }

    def encode(self):
        values = self.field_values()
        word = 0
        for name, low, width in self.FIELDS:
            value = values[name]
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        return cls(
            rb_start=values["rb_start"],
            rb_count=values["rb_count"],
            port_mask=values["port_mask"],
            dmrs_count=values["dmrs_code"] + 1,
            dmrs_pos=(values["l0"], values["l1"], values["l2"], values["l3"]),
            n_slot=values["n_slot"],
            n_id=values["n_id"],
            n_scid=values["n_scid"],
            reserved=values["reserved"],
        )

    @property
    def positions(self):
        return tuple(self.dmrs_pos[: self.dmrs_count])

    @property
    def ports(self):
        return [port for port in range(PORTS) if self.port_mask >> port & 1]

    def legal(self):
        positions = self.positions
        return (
            0 <= self.rb_start <= CARRIER_RBS - 1
            and 1 <= self.rb_count <= CARRIER_RBS - self.rb_start
            and 1 <= self.port_mask <= 3
            and 1 <= self.dmrs_count <= 4
            and all(position <= SYMBOLS - 1 for position in positions)
            and all(positions[j - 1] < positions[j] for j in range(1, len(positions)))
            and self.n_slot <= 19
            and self.reserved == 0
        )

    def dmrs_elements(self):
        return ELEMENTS_PER_RB * self.rb_count * self.dmrs_count

    def estimate_beats(self):
        return SYMBOLS * len(self.ports) * self.rb_count


# ingest

H_SCALE = 3862

# an element is a DMRS line, dmrs_data with dmrs_last in bit 128
DMRS_LAST = 1 << 128


def derotate(sample, sign):
    y_re, y_im = sample
    s_re, s_im = sign
    return s_re * y_re + s_im * y_im, s_re * y_im - s_im * y_re


def despread(derotated):
    port0 = []
    port1 = []
    for pair in range(3):
        first = derotated[2 * pair]
        second = derotated[2 * pair + 1]
        port0.append((first[0] + second[0], first[1] + second[1]))
        port1.append((first[0] - second[0], first[1] - second[1]))
    return port0, port1


def rb_estimate(pairs):
    total_re = sum(pair[0] for pair in pairs)
    total_im = sum(pair[1] for pair in pairs)
    return sat16(rnd(total_re * H_SCALE, 15)), sat16(rnd(total_im * H_SCALE, 15))


def noise_contribution(pairs_per_antenna):
    total = 0
    for pairs in pairs_per_antenna:
        for pair in range(2):
            total += abs(pairs[pair + 1][0] - pairs[pair][0])
            total += abs(pairs[pair + 1][1] - pairs[pair][1])
    return usat16(rnd(total, 4))


def symbol_end(descriptor, index):
    return (index + 1) % (ELEMENTS_PER_RB * descriptor.rb_count) == 0


def framing_errors(descriptor, elements):
    """Indices of the elements whose dmrs_last (bit 128) differs from their symbol end."""
    return [
        index for index, element in enumerate(elements)
        if bool(element & DMRS_LAST) != symbol_end(descriptor, index)
    ]


def mark_symbol_ends(descriptor, elements):
    return [
        element | DMRS_LAST if symbol_end(descriptor, index) else element & ~DMRS_LAST
        for index, element in enumerate(elements)
    ]


def ingest(descriptor, elements):
    """Returns estimates[j][rb][port][antenna] and noise[rb][port], rb counted from rb_start."""
    if len(elements) != descriptor.dmrs_elements():
        raise ValueError(f"slot needs {descriptor.dmrs_elements()} DMRS elements, got {len(elements)}")
    rb_count = descriptor.rb_count
    estimates = []
    noise = [[0] * PORTS for _ in range(rb_count)]
    for j, symbol in enumerate(descriptor.positions):
        signs = pilot_signs(
            descriptor.n_slot, symbol, descriptor.n_id, descriptor.n_scid, descriptor.rb_start, rb_count
        )
        symbol_estimates = []
        for rb in range(rb_count):
            base = (j * rb_count + rb) * ELEMENTS_PER_RB
            samples = [unpack_antennas(elements[base + e]) for e in range(ELEMENTS_PER_RB)]
            despread_by_antenna = []
            for antenna in range(ANTENNAS):
                derotated = [
                    derotate(samples[e][antenna], signs[rb * ELEMENTS_PER_RB + e])
                    for e in range(ELEMENTS_PER_RB)
                ]
                despread_by_antenna.append(despread(derotated))
            rb_estimates = []
            for port in range(PORTS):
                pairs = [despread_by_antenna[antenna][port] for antenna in range(ANTENNAS)]
                rb_estimates.append([rb_estimate(pairs[antenna]) for antenna in range(ANTENNAS)])
                noise[rb][port] = usat16(noise[rb][port] + noise_contribution(pairs))
            symbol_estimates.append(rb_estimates)
        estimates.append(symbol_estimates)
    return estimates, noise


# doppler classifier

def classifier_value(estimate):
    return sat8(rnd(estimate[0], 8)), sat8(rnd(estimate[1], 8))


def lag_correlation(estimates, port):
    correlation = 0
    energy = 0
    for j in range(1, len(estimates)):
        for rb in range(len(estimates[j])):
            for antenna in range(ANTENNAS):
                previous = classifier_value(estimates[j - 1][rb][port][antenna])
                current = classifier_value(estimates[j][rb][port][antenna])
                correlation += previous[0] * current[0] + previous[1] * current[1]
                energy += previous[0] ** 2 + previous[1] ** 2 + current[0] ** 2 + current[1] ** 2
    assert -(1 << 31) <= correlation < (1 << 31) and energy < (1 << 32)
    return correlation, energy


def doppler_class(correlation, energy, thresholds):
    return sum(1 for threshold in thresholds if correlation * (1 << 16) < threshold * energy)


def measure_classes(descriptor, estimates, thresholds):
    """Returns {port: (class, C, E)} for every port with a measurement."""
    measured = {}
    if descriptor.dmrs_count < 2:
        return measured
    for port in descriptor.ports:
        correlation, energy = lag_correlation(estimates, port)
        measured[port] = (doppler_class(correlation, energy, thresholds), correlation, energy)
    return measured


# class registers

class ClassRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.holding = [0] * PORTS
        self.next = [0] * PORTS
        self.bound = [0] * PORTS

    def end_ingest(self, measured):
        for port, (value, _, _) in measured.items():
            self.holding[port] = value

    def start_fit(self, class_ctrl):
        for port in range(PORTS):
            field = class_ctrl >> (4 * port)
            self.bound[port] = field & 7 if field & 8 else self.next[port]
            self.next[port] = self.holding[port]
        return list(self.bound)


# solve

ONE_Q12 = 4096


def reciprocal_entry(index):
    # floor(2^29 / divisor + 1/2) in integers
    divisor = (1 << 14) + 128 * index + 64
    return ((1 << 30) + divisor) // (2 * divisor)


RECIP = [reciprocal_entry(index) for index in range(128)]


def gram_matrix(rows, terms):
    gram = [[0] * TERMS for _ in range(TERMS)]
    for k in range(terms):
        for m in range(terms):
            gram[k][m] = sat16(rnd(sum(row[k] * row[m] for row in rows), 18))
    return gram


def reference_matrix(rows, terms):
    reference = [[0] * TERMS for _ in range(TERMS)]
    for k in range(terms):
        for j, row in enumerate(rows):
            reference[k][j] = rnd(row[k], 3)
    return reference


def noise_loading(noise, scale, floor):
    floor = floor if floor else 1
    return min(32767, max(floor, rnd(noise * scale, 16)))


def system_matrix(gram, reference, loading, terms):
    matrix = []
    for k in range(TERMS):
        row = []
        for m in range(TERMS):
            if k < terms and m < terms:
                row.append(sat16(gram[k][k] + loading) if k == m else gram[k][m])
            else:
                row.append(ONE_Q12 if k == m else 0)
        row.extend(reference[k] if k < terms else [0] * TERMS)
        matrix.append(row)
    return matrix


def pivot_reciprocal(pivot):
    value = max(pivot, 1)
    exponent = value.bit_length() - 1
    normalised = value << (14 - exponent)
    index = (normalised >> 7) & 127
    return RECIP[index], exponent


def pivot_stage(matrix, k):
    reciprocal, exponent = pivot_reciprocal(matrix[k][k])
    pivot_row = [
        ONE_Q12 if j == k else sat16(rnd(matrix[k][j] * reciprocal, 3 + exponent))
        for j in range(2 * TERMS)
    ]
    for i in range(TERMS):
        if i == k:
            continue
        factor = matrix[i][k]
        matrix[i] = [
            0 if j == k else sat16(matrix[i][j] - rnd(factor * pivot_row[j], 12))
            for j in range(2 * TERMS)
        ]
    matrix[k] = pivot_row


def solve_projection(gram, reference, loading, terms):
    matrix = system_matrix(gram, reference, loading, terms)
    for k in range(TERMS):
        pivot_stage(matrix, k)
    return [row[TERMS:] for row in matrix]


# fit lanes

FIT_SHIFT = 15
EVALUATION_SHIFT = 12


def lane_operation(row, vector, shift):
    total_re = sum(row[m] * vector[m][0] for m in range(TERMS))
    total_im = sum(row[m] * vector[m][1] for m in range(TERMS))
    return sat16(rnd(total_re, shift)), sat16(rnd(total_im, shift))


def fit_coefficients(projection, dmrs_vector):
    return [lane_operation(projection[k], dmrs_vector, FIT_SHIFT) for k in range(TERMS)]


def evaluate(basis_row, coefficients):
    return lane_operation(basis_row, coefficients, EVALUATION_SHIFT)


# register map

ADDR_ID = 0x0000
ADDR_ERROR = 0x0001
ADDR_SLOT_STATUS = 0x0010
ADDR_SLOT_ERROR = 0x0011
ADDR_NOISE_SCALE = 0x0020
ADDR_NOISE_FLOOR = 0x0021
ADDR_CLASS_CTRL = 0x0022
ADDR_THRESH = 0x0030
ADDR_CLASS = 0x0040
ADDR_BASIS = 0x1000

ERROR_BASIS_BUSY = 1
ERROR_CLK_RESET = 2
SLOT_ERROR_DESC = 1
SLOT_ERROR_LAST = 2

# release: ID[15:8], the SLOT_ERROR bits it implements, and whether descriptor bit 59 is n_scid
RELEASES = {
    "1.0": (0x00, SLOT_ERROR_DESC, False),
    "1.1": (0x01, SLOT_ERROR_DESC | SLOT_ERROR_LAST, False),
    "2.1": (0x01, SLOT_ERROR_DESC | SLOT_ERROR_LAST, False),
    "2.2": (0x02, SLOT_ERROR_DESC | SLOT_ERROR_LAST, True),
}

# address: (mask, reset value)
SETTINGS = {
    ADDR_NOISE_SCALE: (0xFFFF, 0x0100),
    ADDR_NOISE_FLOOR: (0x7FFF, 0x0010),
    ADDR_CLASS_CTRL: (0x00FF, 0x0000),
}
THRESH_RESET = (32440, 31785, 30802, 29491, 26214, 21299, 13107)
SETTINGS.update({ADDR_THRESH + index: (0xFFFF, value) for index, value in enumerate(THRESH_RESET)})


def basis_entry_words(row):
    low = (row[0] & 0xFFFF) | (row[1] & 0xFFFF) << 16
    high = (row[2] & 0xFFFF) | (row[3] & 0xFFFF) << 16
    return low, high


def basis_load_writes(table):
    """Register writes that load table[c][l][k], even address first."""
    writes = []
    for cls in range(CLASSES):
        for symbol in range(SYMBOLS):
            entry = SYMBOLS * cls + symbol
            low, high = basis_entry_words(table[cls][symbol])
            writes.append((ADDR_BASIS + 2 * entry, low))
            writes.append((ADDR_BASIS + 2 * entry + 1, high))
    return writes


# slot results

@dataclasses.dataclass
class SlotResult:
    descriptor: Descriptor
    accepted: bool
    beats: list = dataclasses.field(default_factory=list)
    estimates: list = None
    noise: list = None
    measured: dict = None
    bound: list = None
    loading: dict = None
    projections: dict = None
    coefficients: dict = None


# block

class Chest:
    def __init__(self, lanes=6, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.lanes = lanes
        self.release = release
        self.release_code, self.slot_error_mask, self.takes_scid = RELEASES[release]
        self.basis = [[0] * TERMS for _ in range(BASIS_ENTRIES)]
        self.classes = ClassRegisters()
        self.reset_register_domain()
        self.reset_clock_domain()

    def reset_register_domain(self):
        self.settings = {address: reset for address, (_, reset) in SETTINGS.items()}
        self.error = 0
        self.staging = 0

    def reset_clock_domain(self):
        self.classes.reset()
        self.slot_error = 0

    def csr_write(self, address, data, slot_in_progress=False):
        data &= 0xFFFFFFFF
        if address in SETTINGS:
            self.settings[address] = data & SETTINGS[address][0]
        elif address == ADDR_ERROR:
            self.error &= ~data & 3
        elif address == ADDR_SLOT_ERROR:
            self.slot_error &= ~data & self.slot_error_mask
        elif ADDR_BASIS <= address < ADDR_BASIS + 2 * BASIS_ENTRIES:
            if slot_in_progress:
                self.error |= ERROR_BASIS_BUSY
                return
            entry = (address - ADDR_BASIS) >> 1
            if address & 1:
                word = self.staging | data << 32
                self.basis[entry] = [signed(word >> (16 * k), 16) for k in range(TERMS)]
            else:
                self.staging = data

    def csr_read(self, address, slot_in_progress=False):
        if address == ADDR_ID:
            return 0x43480000 | self.release_code << 8 | (self.lanes & 0xFF)
        if address == ADDR_ERROR:
            return self.error
        if address == ADDR_SLOT_STATUS:
            return 4
        if address == ADDR_SLOT_ERROR:
            return self.slot_error
        if address in SETTINGS:
            return self.settings[address]
        if address == ADDR_CLASS:
            classes = self.classes
            return (classes.next[0] | classes.next[1] << 4
                    | classes.holding[0] << 8 | classes.holding[1] << 12)
        if ADDR_BASIS <= address < ADDR_BASIS + 2 * BASIS_ENTRIES:
            if slot_in_progress:
                self.error |= ERROR_BASIS_BUSY
                return 0
            low, high = basis_entry_words(self.basis[(address - ADDR_BASIS) >> 1])
            return high if address & 1 else low
        return 0

    def thresholds(self):
        return [self.settings[ADDR_THRESH + index] for index in range(7)]

    def basis_row(self, cls, symbol):
        return self.basis[SYMBOLS * cls + symbol]

    def run_slot(self, word, elements):
        descriptor = Descriptor.decode(word)
        if not descriptor.legal() or (descriptor.n_scid and not self.takes_scid):
            self.slot_error |= SLOT_ERROR_DESC
            return SlotResult(descriptor, accepted=False)

        # ingest and classifier
        thresholds = self.thresholds()
        estimates, noise = ingest(descriptor, elements)
        if self.slot_error_mask & SLOT_ERROR_LAST and framing_errors(descriptor, elements):
            self.slot_error |= SLOT_ERROR_LAST
        measured = measure_classes(descriptor, estimates, thresholds)
        self.classes.end_ingest(measured)

        # fit start binding
        bound = self.classes.start_fit(self.settings[ADDR_CLASS_CTRL])
        scale = self.settings[ADDR_NOISE_SCALE]
        floor = self.settings[ADDR_NOISE_FLOOR]

        # solve and fit
        terms = descriptor.dmrs_count
        loading = {}
        projections = {}
        coefficients = {}
        for port in descriptor.ports:
            rows = [self.basis_row(bound[port], symbol) for symbol in descriptor.positions]
            gram = gram_matrix(rows, terms)
            reference = reference_matrix(rows, terms)
            for rb in range(descriptor.rb_count):
                loading[rb, port] = noise_loading(noise[rb][port], scale, floor)
                projection = solve_projection(gram, reference, loading[rb, port], terms)
                projections[rb, port] = projection
                for antenna in range(ANTENNAS):
                    vector = [
                        estimates[j][rb][port][antenna] if j < terms else (0, 0)
                        for j in range(TERMS)
                    ]
                    coefficients[rb, port, antenna] = fit_coefficients(projection, vector)

        # evaluation in output order
        beats = []
        for symbol in range(SYMBOLS):
            for rb in range(descriptor.rb_count):
                for port in descriptor.ports:
                    row = self.basis_row(bound[port], symbol)
                    values = [evaluate(row, coefficients[rb, port, antenna]) for antenna in range(ANTENNAS)]
                    beats.append([pack_antennas(values), False])
        beats[-1][1] = True

        return SlotResult(
            descriptor,
            accepted=True,
            beats=[tuple(beat) for beat in beats],
            estimates=estimates,
            noise=noise,
            measured=measured,
            bound=bound,
            loading=loading,
            projections=projections,
            coefficients=coefficients,
        )
