# Zojila-CAL reference model

SUBDACS = 8
KINDS = 3
TRIMS = KINDS * SUBDACS
DACS = 4
TONES = 8
RECORD = 512
RECORD_CYCLES = RECORD // 4
TWIDDLE_WORDS = RECORD // 2
STORES = 4

PASS_NAMES = ("nominal", "offset +", "offset -", "gain +", "gain -",
              "skew +", "skew -")


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def field(value, bits):
    return value & ((1 << bits) - 1)


# Twiddles

def _fixed_pi(bits):
    # Compute pi as an integer scaled by 2^bits with Machin's formula
    def arctan_inverse(x):
        one = 1 << (bits + 16)
        power = one // x
        total = 0
        k = 1
        while power:
            total += power // k if k % 4 == 1 else -(power // k)
            power //= x * x
            k += 2
        return total
    return (16 * arctan_inverse(5) - 4 * arctan_inverse(239)) >> 16


def _fixed_cos(angle, bits):
    term = 1 << bits
    total = term
    k = 0
    while term:
        k += 2
        term = (term * angle * angle >> 2 * bits) // (k * (k - 1))
        total += -term if k % 4 == 2 else term
    return total


def cosine_table():
    # Evaluate in fixed point with 96 fraction bits, so that no entry can be
    # rounded the wrong way by binary floating point.
    bits = 96
    pi = _fixed_pi(bits)
    table = []
    for index in range(129):
        angle = 2 * pi * index // RECORD
        scaled = 32767 * _fixed_cos(angle, bits)
        table.append((scaled + (1 << (bits - 1))) >> bits)
    return table


COSINE = cosine_table()


def cosine(phase):
    quadrant, index = divmod(phase % RECORD, 128)
    if quadrant == 0:
        return COSINE[index]
    if quadrant == 1:
        return -COSINE[128 - index]
    if quadrant == 2:
        return -COSINE[index]
    return COSINE[128 - index]


def twiddle(tone_bin, n):
    phase = tone_bin * n % RECORD
    return cosine(phase), -cosine((phase - 128) % RECORD)


def twiddle_words(tone_bin):
    words = []
    for address in range(TWIDDLE_WORDS):
        word = 0
        for half in range(2):
            real, imag = twiddle(tone_bin, 2 * address + half)
            word |= (field(real, 16) | field(imag, 16) << 16) << (32 * half)
        words.append(word)
    return words


def word_twiddle(word, half):
    part = word >> (32 * half)
    return wrap(part, 16), wrap(part >> 16, 16)


def rotate(twiddle_value, rotation):
    real_a, imag_a = twiddle_value
    real_b, imag_b = rotation
    real = real_a * real_b - imag_a * imag_b
    imag = real_a * imag_b + imag_a * real_b
    return sat(round_shift(real, 15), 16), sat(round_shift(imag, 15), 16)


# Observation records

def cycle_word(record, cycle):
    word = 0
    for lane in range(4):
        word |= field(record[4 * cycle + lane], 16) << (16 * lane)
    return word


def record_words(record):
    return [cycle_word(record, cycle) for cycle in range(RECORD_CYCLES)]


# Folding

def fold(records):
    sums = None
    for record in records:
        if sums is None:
            sums = [wrap(sample, 32) for sample in record]
        else:
            sums = [wrap(total + sample, 32)
                    for total, sample in zip(sums, record)]
    return sums


def fold_periodic(record, shift):
    return fold([record] * (1 << shift))


# Correlator

def operand(total, shift):
    if shift <= 2:
        value = total << (2 - shift)
    else:
        value = round_shift(total, shift - 2)
    return sat(value, 18)


def correlate(sums, shift, words, lanes):
    if lanes not in (1, 2, 4):
        raise ValueError(f"LANES must be 1, 2 or 4, not {lanes}")
    accumulators = [[0, 0, 0] for _ in range(SUBDACS)]
    rotation = word_twiddle(words[1], 0)

    # Walk the sweeps in read order
    for sweep in range(4 // lanes):
        for cycle in range(RECORD_CYCLES):
            for lane in range(lanes):
                n = 4 * cycle + lanes * sweep + lane
                if lanes == 4 and lane >= 2:
                    base = word_twiddle(words[2 * cycle], lane - 2)
                    real, imag = rotate(base, rotation)
                else:
                    real, imag = word_twiddle(words[n >> 1], n & 1)
                x = operand(sums[n], shift)
                accumulator = accumulators[n % SUBDACS]
                accumulator[0] = wrap(accumulator[0] + x * real, 40)
                accumulator[1] = wrap(accumulator[1] + x * imag, 40)
                accumulator[2] = wrap(accumulator[2] + x, 40)
    return accumulators


def run_pass(record, shift, words, lanes=2):
    return correlate(fold_periodic(record, shift), shift, words, lanes)


# Gather and measurement store

FIELD_BITS = (24, 24, 16)
FIELD_SHIFT = (0, 24, 48)


def gather(result):
    return (sat(round_shift(result[0], 15), 24),
            sat(round_shift(result[1], 15), 24),
            sat(round_shift(result[2], 2), 16))


def pack_word(components):
    word = 0
    for value, bits, shift in zip(components, FIELD_BITS, FIELD_SHIFT):
        word |= field(value, bits) << shift
    return word


def unpack_word(word):
    return tuple(wrap(word >> shift, bits)
                 for bits, shift in zip(FIELD_BITS, FIELD_SHIFT))


def store_address(dac, tone, subdac):
    return dac << 6 | tone << 3 | subdac


def subdac_sign(subdac):
    return -1 if subdac & 1 else 1


def sensitivity(plus, minus, subdac):
    sign = subdac_sign(subdac)
    return tuple(sat(sign * ((p - m) >> 1), bits)
                 for p, m, bits in zip(plus, minus, FIELD_BITS))


# Trims

def trim_index(kind, subdac):
    return SUBDACS * kind + subdac


def pass_trims(trims, pass_index, perturb):
    if pass_index == 0:
        return list(trims)
    kind, minus = divmod(pass_index - 1, 2)
    step = 1 << perturb
    result = list(trims)
    for subdac in range(SUBDACS):
        move = subdac_sign(subdac) * step * (-1 if minus else 1)
        index = trim_index(kind, subdac)
        result[index] = sat(trims[index] + move, 10)
    return result


def clamp_start(trims, perturb):
    """Return the trims of one DAC after the run-start clamp, and its bits."""
    limit = 511 - (1 << perturb)
    clamped = [max(-limit, min(limit, value)) for value in trims]
    bits = sum(1 << index for index, (old, new) in enumerate(zip(trims, clamped))
               if old != new)
    return clamped, bits


# Solver

def normal_equations(nominal, sens, subdac, tones):
    """Return A (six terms), b and E of one sub-DAC.

    nominal[t][p] is a store 0 entry and sens[k][t][p] a store 1 + k entry,
    each an (I, Q, DC) tuple.
    """
    a = [[0] * KINDS for _ in range(KINDS)]
    b = [0] * KINDS
    energy = 0
    for tone in range(tones):
        means = [(sum(nominal[tone][p][c] for p in range(SUBDACS)) + 4) >> 3
                 for c in range(3)]
        residual = [sat(nominal[tone][subdac][c] - means[c], 18)
                    for c in range(3)]
        columns = [[sat(sens[k][tone][subdac][c], 18) for c in range(3)]
                   for k in range(KINDS)]
        for k in range(KINDS):
            for l in range(k, KINDS):
                a[k][l] += sum(columns[k][c] * columns[l][c] for c in range(3))
            b[k] += sum(columns[k][c] * residual[c] for c in range(3))
        energy += sum(r * r for r in residual)
    terms = {(k, l): wrap(a[k][l], 40)
             for k in range(KINDS) for l in range(k, KINDS)}
    return terms, [wrap(v, 40) for v in b], energy


def scale_shift(terms, b):
    largest = max(abs(terms[0, 0]), abs(terms[1, 1]), abs(terms[2, 2]),
                  *(abs(v) for v in b))
    for shift in range(24):
        if largest >> shift < 1 << 17:
            return shift
    return 23


def solve_update(terms, b, perturb, loop_gain):
    """Return the update of each kind in trim steps with 8 fraction bits,
    or None for a singular system."""
    shift = scale_shift(terms, b)
    a = {key: value >> shift for key, value in terms.items()}
    b = [value >> shift for value in b]

    # Form cofactors and determinant
    c00 = a[1, 1] * a[2, 2] - a[1, 2] ** 2
    c01 = a[0, 2] * a[1, 2] - a[0, 1] * a[2, 2]
    c02 = a[0, 1] * a[1, 2] - a[0, 2] * a[1, 1]
    c11 = a[0, 0] * a[2, 2] - a[0, 2] ** 2
    c12 = a[0, 1] * a[0, 2] - a[0, 0] * a[1, 2]
    c22 = a[0, 0] * a[1, 1] - a[0, 1] ** 2
    det = a[0, 0] * c00 + a[0, 1] * c01 + a[0, 2] * c02
    if det <= 0:
        return None

    # Apply the inverse with gain and step
    cofactors = ((c00, c01, c02), (c01, c11, c12), (c02, c12, c22))
    update = []
    for k in range(KINDS):
        n = sum(cofactors[k][l] * b[l] for l in range(KINDS))
        magnitude = min((abs(n) << (8 + perturb)) // (det << loop_gain),
                        (1 << 20) - 1)
        update.append(magnitude if n < 0 else -magnitude)
    return update


def solve_dac(nominal, sens, trims, perturb, loop_gain, tones):
    """Return the new trims, clamp bits, singular bits and RESIDUAL of one DAC."""
    updates = []
    energy = 0
    for subdac in range(SUBDACS):
        terms, b, subdac_energy = normal_equations(nominal, sens, subdac,
                                                   tones)
        energy += subdac_energy
        updates.append(solve_update(terms, b, perturb, loop_gain))

    # Remove the mean update of each kind
    limit = 511 - (1 << perturb)
    new_trims = list(trims)
    clamp = 0
    singular = sum(1 << p for p in range(SUBDACS) if updates[p] is None)
    for kind in range(KINDS):
        mean = sum(u[kind] for u in updates if u is not None) >> 3
        for subdac, update in enumerate(updates):
            if update is None:
                continue
            index = trim_index(kind, subdac)
            value = trims[index] + ((update[kind] - mean + 128) >> 8)
            clamped = max(-limit, min(limit, value))
            if clamped != value:
                clamp |= 1 << index
            new_trims[index] = clamped

    residual = min((1 << 32) - 1, energy >> 10)
    return new_trims, clamp, singular, residual


# Calibration run

class Config:
    def __init__(self, bins, avg_shift=2, settle=1, perturb=3, loop_gain=0,
                 num_tones=8, iter_limit=16, threshold=0x1000):
        for tone_bin in bins:
            if not 0 < tone_bin < 256 or tone_bin % 32 == 0:
                raise ValueError(f"bin {tone_bin} is refused")
        self.bins = list(bins)
        self.avg_shift = avg_shift
        self.settle = settle
        self.perturb = perturb
        self.loop_gain = loop_gain
        self.num_tones = num_tones
        self.iter_limit = iter_limit
        self.threshold = threshold

    def params(self):
        return self.bins + [self.avg_shift, self.settle, self.perturb,
                            self.loop_gain, self.num_tones, self.iter_limit,
                            self.threshold, 0]


def empty_stores():
    return [[0] * 256 for _ in range(STORES)]


def measure(config, trims, play, lanes=2, stores=None):
    """Run the nominal pass of every tone and fill store 0.

    play(dac, tone, trims) returns the 512 samples of one record.
    """
    stores = stores if stores is not None else empty_stores()
    for tone in range(config.num_tones):
        words = twiddle_words(config.bins[tone])
        for dac in range(DACS):
            record = play(dac, tone, trims[dac])
            result = run_pass(record, config.avg_shift, words, lanes)
            for subdac in range(SUBDACS):
                address = store_address(dac, tone, subdac)
                stores[0][address] = pack_word(gather(result[subdac]))
    return stores


def iteration(config, trims, play, lanes=2, stores=None):
    """Run one iteration of a calibration run.

    Returns the new trims of every DAC, the four stores and the status
    registers (RESIDUAL_N, CLAMP_N and SINGULAR).
    """
    stores = stores if stores is not None else empty_stores()

    # Measure every tone in one session
    for tone in range(config.num_tones):
        words = twiddle_words(config.bins[tone])
        for dac in range(DACS):
            for pass_index in range(len(PASS_NAMES)):
                played = pass_trims(trims[dac], pass_index, config.perturb)
                record = play(dac, tone, played)
                result = run_pass(record, config.avg_shift, words, lanes)
                for subdac in range(SUBDACS):
                    address = store_address(dac, tone, subdac)
                    rounded = gather(result[subdac])
                    if pass_index == 0 or pass_index % 2 == 1:
                        store = (pass_index + 1) // 2
                        stores[store][address] = pack_word(rounded)
                    else:
                        store = pass_index // 2
                        plus = unpack_word(stores[store][address])
                        stores[store][address] = pack_word(
                            sensitivity(plus, rounded, subdac))

    # Solve every DAC
    new_trims = []
    residuals = []
    clamps = []
    singular = 0
    for dac in range(DACS):
        nominal = [[unpack_word(stores[0][store_address(dac, t, p)])
                    for p in range(SUBDACS)] for t in range(TONES)]
        sens = [[[unpack_word(stores[1 + k][store_address(dac, t, p)])
                  for p in range(SUBDACS)] for t in range(TONES)]
                for k in range(KINDS)]
        dac_trims, clamp, dac_singular, residual = solve_dac(
            nominal, sens, trims[dac], config.perturb, config.loop_gain,
            config.num_tones)
        new_trims.append(dac_trims)
        clamps.append(clamp)
        residuals.append(residual)
        singular |= dac_singular << (SUBDACS * dac)

    status = {"residual": residuals, "clamp": clamps, "singular": singular}
    return new_trims, stores, status
