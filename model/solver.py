# ----------------------------------------------------------------------------
# solver.py
# Bit-exact covariance, LDL^H and weight solver
# ----------------------------------------------------------------------------

FINGERS      = 28
OFFSETS      = 17
ENTRIES      = FINGERS * (FINGERS + 1) // 2

EXPONENT_MIN = -32
EXPONENT_MAX = 31
PIVOT_MAX    = 32767
SEED_SIZE    = 128

# Weight value = data / 2**15 * 2**exponent * WEIGHT_SCALE solves the
# covariance of the unscaled gains against the integer net response.
WEIGHT_SCALE = 2.0 ** 15


def solve(vectors, noise, present, response, block_exponent, clamp_floor):
    entries = accumulate(vectors, noise)
    shift = normalise(entries, present)
    pivots, clamps = factor(entries, present, clamp_floor)
    forward = substitute_forward(entries, pivots, present, response)
    solution = substitute_back(entries, pivots, forward)
    weights, exponent = weight_words(solution, 2 * block_exponent + shift)
    return weights, exponent, clamps

# ============================================================================
# Integer helpers
# ============================================================================


def rnd(x, n):
    if n <= 0:
        return x << -n
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, x))


def sat16(x):
    return sat(x, 16)


def width(x):
    return (x if x >= 0 else ~x).bit_length() + 1


def index(row, column):
    return row * (row + 1) // 2 + column


def times_conj(a, b):
    real = a[0] * b[0] + a[1] * b[1]
    imag = a[1] * b[0] - a[0] * b[1]
    return real, imag


def conj(a):
    return a[0], -a[1]

# ============================================================================
# Floating values
# ============================================================================

ZERO = (0, 0, EXPONENT_MIN)


def normalize(real, imag, scale, exponent_max=EXPONENT_MAX):
    # Returns (mr, mi, e) with value m * 2**(e - 15) for x * 2**scale.
    if real == 0 and imag == 0:
        return ZERO
    shift = max(width(real), width(imag)) - 16
    mr = sat16(rnd(real, shift))
    mi = sat16(rnd(imag, shift))
    exponent = scale + 15 + shift
    if exponent > exponent_max:
        mr = sat16(mr << (exponent - exponent_max))
        mi = sat16(mi << (exponent - exponent_max))
        exponent = exponent_max
    if exponent < EXPONENT_MIN:
        return ZERO
    return mr, mi, exponent


def add_floats(a, b):
    top = max(a[2], b[2])
    real = rnd(a[0] << 16, top - a[2]) + rnd(b[0] << 16, top - b[2])
    imag = rnd(a[1] << 16, top - a[2]) + rnd(b[1] << 16, top - b[2])
    return normalize(real, imag, top - 31)

# ============================================================================
# Covariance accumulation
# ============================================================================


def accumulate(vectors, noise):
    entries = [(0, 0)] * ENTRIES
    for vector in vectors:
        for row in range(FINGERS):
            for column in range(row + 1):
                product = times_conj(vector[row], vector[column])
                old = entries[index(row, column)]
                entries[index(row, column)] = (sat16(old[0] + rnd(product[0], 15)),
                                               sat16(old[1] + rnd(product[1], 15)))
    for position, value in enumerate(noise):
        old = entries[position]
        entries[position] = (sat16(old[0] + value), old[1])
    return entries


def normalise(entries, present):
    largest = 0
    for row in range(FINGERS):
        if present[row]:
            largest = max(largest, entries[index(row, row)][0])
    shift = 0
    if largest > 0:
        shift = 15 - largest.bit_length()
    for position, value in enumerate(entries):
        entries[position] = (sat16(value[0] << shift), sat16(value[1] << shift))
    return shift

# ============================================================================
# Pivot reciprocal
# ============================================================================


def seed_entry(position):
    divisor = 2 * position + 257
    return (2 * (1 << 18) + divisor) // (2 * divisor) - 512


SEED = [seed_entry(position) for position in range(SEED_SIZE)]


def clamp_limit(clamp_floor):
    return max(1, min(PIVOT_MAX, clamp_floor))


def reciprocal(pivot):
    # Returns (m, n) with 1 / (pivot * 2**-15) = m * 2**(n - 14).
    leading = 15 - pivot.bit_length()
    normal = pivot << leading
    seed = (512 + SEED[(normal >> 7) & 127]) << 5
    error = rnd(normal * seed - (1 << 29), 11)
    mantissa = seed - rnd(seed * error, 18)
    return max(16384, min(32767, mantissa)), leading

# ============================================================================
# LDL^H factorization
# ============================================================================


def pivot_column(entries, present, column, floor):
    pivot = entries[index(column, column)][0]
    clamped = present[column] and pivot < floor
    if clamped:
        pivot = floor
    if not present[column]:
        pivot = PIVOT_MAX
    return reciprocal(pivot), clamped


def scale_row(entry, inverse):
    mantissa, leading = inverse
    return normalize(entry[0] * mantissa, entry[1] * mantissa, leading - 29, 15)


def update(entry, scaled, other):
    product = times_conj(scaled, other)
    shift = 15 - scaled[2]
    return (sat16(entry[0] - rnd(product[0], shift)),
            sat16(entry[1] - rnd(product[1], shift)))


def factor(entries, present, clamp_floor):
    floor = clamp_limit(clamp_floor)
    pivots = []
    clamps = 0
    for column in range(FINGERS):
        inverse, clamped = pivot_column(entries, present, column, floor)
        pivots.append(inverse)
        clamps += clamped
        for row in range(column + 1, FINGERS):
            scaled = scale_row(entries[index(row, column)], inverse)
            for inner in range(column + 1, row + 1):
                position = index(row, inner)
                entries[position] = update(entries[position], scaled,
                                           entries[index(inner, column)])
    return pivots, clamps

# ============================================================================
# Substitutions
# ============================================================================


class Accumulator:

    def __init__(self, exponent):
        self.real = 0
        self.imag = 0
        self.exponent = exponent

    def add(self, product, exponent):
        top = max(self.exponent, exponent)
        self.real = (self.real >> (top - self.exponent)) + rnd(product[0], top - exponent)
        self.imag = (self.imag >> (top - self.exponent)) + rnd(product[1], top - exponent)
        self.exponent = top


def scale_by(value, inverse):
    mantissa, leading = inverse
    return normalize(value[0] * mantissa, value[1] * mantissa, value[2] + leading - 29)


def substitute_forward(entries, pivots, present, response):
    solution = []
    for row in range(FINGERS):
        total = Accumulator(0)
        for column in range(row):
            value = solution[column]
            total.add(times_conj(entries[index(row, column)], conj(value)), value[2])
        base = response[row] if present[row] else (0, 0)
        real = rnd(base[0] << 15, total.exponent) - total.real
        imag = rnd(base[1] << 15, total.exponent) - total.imag
        difference = normalize(real, imag, total.exponent - 30)
        solution.append(scale_by(difference, pivots[row]))
    return solution


def substitute_back(entries, pivots, forward):
    solution = [ZERO] * FINGERS
    for row in reversed(range(FINGERS)):
        total = Accumulator(EXPONENT_MIN)
        for column in reversed(range(row + 1, FINGERS)):
            value = solution[column]
            product = times_conj(entries[index(column, row)], value)
            total.add(conj(product), value[2])
        correction = normalize(-total.real, -total.imag, total.exponent - 30)
        solution[row] = add_floats(forward[row], scale_by(correction, pivots[row]))
    return solution

# ============================================================================
# Weight words
# ============================================================================


def weight_words(solution, offset):
    nonzero = [value[2] for value in solution if value[0] or value[1]]
    if not nonzero:
        return [(0, 0)] * FINGERS, 0
    top = max(nonzero)
    exponent = top + offset
    extra = 0
    if exponent > EXPONENT_MAX:
        extra = exponent - EXPONENT_MAX
    if exponent < EXPONENT_MIN:
        extra = exponent - EXPONENT_MIN
    weights = []
    for value in solution:
        shift = top - value[2] - extra
        weights.append((sat16(rnd(value[0], shift)), sat16(rnd(value[1], shift))))
    return weights, exponent - extra
