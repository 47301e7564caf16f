# PRS engine reference model

import math
from collections import Counter

POINTS = 2048
WORDS = 1024
TURN = 1 << 24
MAX_HOPS = 4
MAX_TONES = 512
REPORT_WORDS = 8

STATUS_FOUND = 0
STATUS_NO_PATH = 1
STATUS_BAD_HOP = 2
STATUS_BAD_LENGTH = 3

# Saturation events by step, read by the case generator for its notes
saturation = Counter()


# integer helpers

def sat16(value, step=None):
    if value > 32767:
        if step:
            saturation[step] += 1
        return 32767
    if value < -32768:
        if step:
            saturation[step] += 1
        return -32768
    return value


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap(angle):
    return angle % TURN


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev11(index):
    return bitrev(index, 11)


def pack_sample(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word32):
    return signed(word32, 16), signed(word32 >> 16, 16)


# bank map

def bank_of(word):
    parity = bin((word >> 2) & 0xFF).count("1") & 1
    fold = (parity << 1) | ((word >> 9) & 1)
    return (word & 3) ^ fold


def row_of(word):
    return (word >> 2) & 0xFF


def bank_location(set_index, word):
    return set_index * 4 + bank_of(word), row_of(word)


def bank_image(sets):
    """Contents of the eight banks as 256 rows of 64-bit words each."""
    banks = [[0] * 256 for _ in range(8)]
    for set_index in range(2):
        samples = sets[set_index]
        for word in range(WORDS):
            bank, row = bank_location(set_index, word)
            banks[bank][row] = (pack_sample(samples[2 * word + 1]) << 32) | pack_sample(samples[2 * word])
    return banks


# hop plan

def hop_end(config, hop):
    return config["hop_start"][hop] + config["hop_length"][hop] - 1


def hop_covers(config, hop, index):
    return config["hop_start"][hop] <= index <= hop_end(config, hop)


def plan_valid(config):
    hop_count = config["hop_count"]
    if not 1 <= hop_count <= MAX_HOPS:
        return False
    for hop in range(hop_count):
        if not 1 <= config["hop_length"][hop] <= MAX_TONES:
            return False
        if hop_end(config, hop) > POINTS - 1:
            return False
    for first in range(hop_count):
        for second in range(first + 2, hop_count):
            low = max(config["hop_start"][first], config["hop_start"][second])
            high = min(hop_end(config, first), hop_end(config, second))
            if low <= high:
                return False
    return True


def owner(config, index):
    for hop in range(config["hop_count"]):
        if hop_covers(config, hop, index):
            return hop
    return None


def shared_range(config, pair):
    low = max(config["hop_start"][pair], config["hop_start"][pair + 1])
    high = min(hop_end(config, pair), hop_end(config, pair + 1))
    if high - low + 1 < 2:
        return None
    return low, high


# ingest

def tone_destination(config, hop, index):
    if hop >= 1 and hop_covers(config, hop - 1, index):
        return 1
    return 0


def ingest(sets, config, beats):
    """Write the occasion's tones into the sets and check the stream.

    Returns (beats consumed, failed, status). Beats are (tdata, tid, tlast).
    """
    hop_count = config["hop_count"]
    hop = 0
    tone = 0
    status = None
    consumed = 0
    for tdata, tid, tlast in beats:
        consumed += 1

        # discard after a failure up to the last hop's tlast
        if status is not None:
            if tlast and tid == hop_count - 1:
                return consumed, True, status
            continue

        length = config["hop_length"][hop]
        if tid != hop:
            status = STATUS_BAD_HOP
        elif bool(tlast) != (tone == length - 1):
            status = STATUS_BAD_LENGTH
        if status is not None:
            if tlast and tid == hop_count - 1:
                return consumed, True, status
            continue

        index = config["hop_start"][hop] + tone
        sets[tone_destination(config, hop, index)][index] = unpack_sample(tdata)
        tone += 1
        if tone == length:
            hop += 1
            tone = 0
            if hop == hop_count:
                return consumed, False, None
    raise ValueError("stream ended inside an occasion")


# cordic vectoring

CORDIC_ITERATIONS = 22
CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5) for i in range(CORDIC_ITERATIONS)]


def cordic(x, y):
    if x == 0 and y == 0:
        return 0

    # normalize into 23 bits
    shift = 0
    while not (-(1 << 22) <= (x >> shift) <= (1 << 22) - 1 and -(1 << 22) <= (y >> shift) <= (1 << 22) - 1):
        shift += 1
    x >>= shift
    y >>= shift

    # rotate the left half plane by a half turn
    if x < 0:
        x, y, z = -x, -y, TURN >> 1
    else:
        z = 0

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z % TURN


# sine table

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * m / 4096) + 0.5) for m in range(1025)]


def sincos(theta):
    """Return (sine, cosine) of a 24-bit angle from the quarter-wave table."""
    index = (theta % TURN) >> 12
    quadrant = index >> 10
    k = index & 0x3FF
    if quadrant == 0:
        return SINE_TABLE[k], SINE_TABLE[1024 - k]
    if quadrant == 1:
        return SINE_TABLE[1024 - k], -SINE_TABLE[k]
    if quadrant == 2:
        return -SINE_TABLE[k], -SINE_TABLE[1024 - k]
    return -SINE_TABLE[1024 - k], SINE_TABLE[k]


# offset estimator

ACCUMULATOR_BITS = 42


def check_accumulator(value):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    assert -limit <= value < limit, "accumulator overflow"
    return value


def tone_product(a, b):
    """p = b * conj(a), exact."""
    ar, ai = a
    br, bi = b
    return br * ar + bi * ai, bi * ar - br * ai


def tone_products(sets, low, high, turn=0):
    """Products of the shared tones shifted down to 17 bits.

    The 16 bits that a shift drops are turned by turn quarter turns and added to
    the next tone's product. The imaginary part is limited to 16 bits.
    """
    products = []
    rest_real = 0
    rest_imag = 0
    for index in range(low, high + 1):
        product_real, product_imag = tone_product(sets[0][index], sets[1][index])
        carried_real, carried_imag = turn_rest(rest_real, rest_imag, turn)
        product_real += carried_real
        product_imag += carried_imag
        rest_real = product_real & 0xFFFF
        rest_imag = product_imag & 0xFFFF
        products.append((product_real >> 16, sat16(product_imag >> 16, "estimate")))
    return products


def turn_rest(rest_real, rest_imag, turn):
    """The rest times j^turn."""
    if turn == 0:
        return rest_real, rest_imag
    if turn == 1:
        return -rest_imag, rest_real
    if turn == 2:
        return -rest_real, -rest_imag
    return rest_imag, -rest_real


def rest_turn(slope):
    """Quarter turns nearest to the slope, which the phase pass turns the rest by."""
    return ((slope + (1 << 21)) % TURN) >> 22


def measure_pair(sets, low, high):
    """Return (phase at the centre, slope) of one pair's shared tones."""
    center = (low + high) >> 1
    products = tone_products(sets, low, high)

    # pass 1, slope
    c1_real = 0
    c1_imag = 0
    for offset in range(1, len(products)):
        qr, qi = products[offset]
        pr, pi = products[offset - 1]
        c1_real = check_accumulator(c1_real + qr * pr + qi * pi)
        c1_imag = check_accumulator(c1_imag + qi * pr - qr * pi)
    slope = cordic(c1_real, c1_imag)

    # pass 2, phase at the centre, with the rest turned by the slope
    products = tone_products(sets, low, high, rest_turn(slope))
    c0_real = 0
    c0_imag = 0
    for offset, (qr, qi) in enumerate(products):
        theta = -(slope * (low + offset - center)) % TURN
        sine, cosine = sincos(theta)
        c0_real = check_accumulator(c0_real + qr * cosine - qi * sine)
        c0_imag = check_accumulator(c0_imag + qr * sine + qi * cosine)
    phase = cordic(c0_real, c0_imag)
    return phase, slope, center


# calibration loop

class CalibrationState:
    def __init__(self):
        self.phase = [0, 0, 0]
        self.slope = [0, 0, 0]
        self.center = [0, 0, 0]

    def copy(self):
        other = CalibrationState()
        other.phase = list(self.phase)
        other.slope = list(self.slope)
        other.center = list(self.center)
        return other


def calibrate(state, pair, phase, slope, center, gain):
    # move the phase state to the new centre
    if center != state.center[pair]:
        step = signed(state.slope[pair], 24) * (center - state.center[pair])
        state.phase[pair] = wrap(state.phase[pair] + step)
        state.center[pair] = center

    error = signed(phase - state.phase[pair], 24)
    state.phase[pair] = wrap(state.phase[pair] + (error >> gain))
    error = signed(slope - state.slope[pair], 24)
    state.slope[pair] = wrap(state.slope[pair] + (error >> gain))


def derive(state):
    """Return the per-hop phase at grid index 0 and slope, hop 0 first."""
    hop_phase = [0] * MAX_HOPS
    hop_slope = [0] * MAX_HOPS
    for hop in range(1, MAX_HOPS):
        pair = hop - 1
        phase_at_zero = wrap(state.phase[pair] - signed(state.slope[pair], 24) * state.center[pair])
        hop_phase[hop] = wrap(hop_phase[hop - 1] + phase_at_zero)
        hop_slope[hop] = wrap(hop_slope[hop - 1] + state.slope[pair])
    return hop_phase, hop_slope


def estimate(sets, config, state, gain):
    for pair in range(config["hop_count"] - 1):
        shared = shared_range(config, pair)
        if shared is None:
            continue
        phase, slope, center = measure_pair(sets, *shared)
        calibrate(state, pair, phase, slope, center, gain)


# derotator

def derotation_angle(hop_phase, hop_slope, hop, index):
    return -(hop_phase[hop] + hop_slope[hop] * index) % TURN


def derotate_sample(sample, theta):
    i, q = sample
    sine, cosine = sincos(theta)
    rotated_i = sat16(rhe(i * cosine - q * sine, 15), "derotate")
    rotated_q = sat16(rhe(i * sine + q * cosine, 15), "derotate")
    return rotated_i, rotated_q


def derotate(sets, config, hop_phase, hop_slope):
    for index in range(POINTS):
        hop = owner(config, index)
        if hop is None:
            sets[1][index] = (0, 0)
        elif hop == 0:
            sets[1][index] = sets[0][index]
        else:
            theta = derotation_angle(hop_phase, hop_slope, hop, index)
            sets[1][index] = derotate_sample(sets[0][index], theta)


# transform

def twiddle(k):
    """16-bit twiddle W(k) = exp(+j 2 pi k / 2048); k = 0 and 512 bypass the multiplier."""
    angle = 2 * math.pi * k / POINTS
    real = math.floor(32768 * math.cos(angle) + 0.5)
    imag = math.floor(32768 * math.sin(angle) + 0.5)
    return max(-32768, min(32767, real)), max(-32768, min(32767, imag))


TWIDDLES = [twiddle(k) for k in range(POINTS // 2)]


def butterfly(a, b, k):
    ar, ai = a
    br, bi = b
    upper = (sat16(rhe(ar + br, 1), "transform"), sat16(rhe(ai + bi, 1), "transform"))
    dr = ar - br
    di = ai - bi
    if k == 0:
        lower = (sat16(rhe(dr, 1), "transform"), sat16(rhe(di, 1), "transform"))
    elif k == 512:
        lower = (sat16(rhe(-di, 1), "transform"), sat16(rhe(dr, 1), "transform"))
    else:
        wr, wi = TWIDDLES[k]
        lower = (sat16(rhe(dr * wr - di * wi, 16), "transform"), sat16(rhe(dr * wi + di * wr, 16), "transform"))
    return upper, lower


def dif_stage(samples, stage):
    span = (POINTS // 2) >> stage
    result = list(samples)
    for base in range(0, POINTS, 2 * span):
        for j in range(span):
            upper, lower = butterfly(samples[base + j], samples[base + j + span], j << stage)
            result[base + j] = upper
            result[base + j + span] = lower
    return result


def fused_pass(samples):
    """Stages 9 and 10 on groups of four consecutive samples, rounded after each."""
    result = list(samples)
    for base in range(0, POINTS, 4):
        group = samples[base:base + 4]
        first_upper, first_lower = butterfly(group[0], group[2], 0)
        second_upper, second_lower = butterfly(group[1], group[3], 512)
        result[base], result[base + 1] = butterfly(first_upper, second_upper, 0)
        result[base + 2], result[base + 3] = butterfly(first_lower, second_lower, 0)
    return result


def transform(samples):
    """Ten passes on a natural-order spectrum; the result is in bit-reversed order."""
    for stage in range(9):
        samples = dif_stage(samples, stage)
    return fused_pass(samples)


def transform_sets(sets):
    """Run the passes between the sets as the hardware does: B to A, A to B, and so on."""
    for stage in range(9):
        source = 1 if stage % 2 == 0 else 0
        sets[1 - source] = dif_stage(sets[source], stage)
    sets[1] = fused_pass(sets[0])


def transform_cycles(lanes):
    return 10 * (-(-WORDS // lanes) + 9)


def tap(result, n):
    return result[bitrev11(n % POINTS)]


# path search

def power(sample):
    i, q = sample
    return i * i + q * q


def search(result, config):
    powers = [power(tap(result, n)) for n in range(POINTS)]
    peak_power = max(powers)
    peak_index = powers.index(peak_power)

    # noise floor over the window
    log2 = min(config["noise_log2"], 11)
    total = sum(powers[(config["noise_start"] + i) % POINTS] for i in range(1 << log2))
    noise = total >> log2

    noise_threshold = (noise * config["k_noise"]) >> 8
    peak_threshold = (peak_power * config["k_peak"]) >> 16
    first_index = None
    for n in range(POINTS):
        if powers[n] > noise_threshold and powers[n] > peak_threshold:
            first_index = n
            break

    found = first_index is not None
    return {
        "status": STATUS_FOUND if found else STATUS_NO_PATH,
        "first_index": first_index if found else 0,
        "first_power": powers[first_index] if found else 0,
        "first_neighbours": (tap(result, first_index - 1), tap(result, first_index + 1)) if found else ((0, 0), (0, 0)),
        "peak_index": peak_index,
        "peak_power": peak_power,
        "peak_neighbours": (tap(result, peak_index - 1), tap(result, peak_index + 1)),
        "noise": noise,
    }


def failed_search(status):
    return {
        "status": status,
        "first_index": 0,
        "first_power": 0,
        "first_neighbours": ((0, 0), (0, 0)),
        "peak_index": 0,
        "peak_power": 0,
        "peak_neighbours": ((0, 0), (0, 0)),
        "noise": 0,
    }


# report and output

def report_words(found, occasion_number, cycles, state):
    words = [0] * REPORT_WORDS
    words[0] = (
        found["first_index"]
        | found["peak_index"] << 16
        | found["status"] << 32
        | (occasion_number & 0xFF) << 40
        | (cycles & 0xFFFF) << 48
    )
    words[1] = found["first_power"] | found["peak_power"] << 32
    words[2] = pack_sample(found["first_neighbours"][0]) | pack_sample(found["first_neighbours"][1]) << 32
    words[3] = pack_sample(found["peak_neighbours"][0]) | pack_sample(found["peak_neighbours"][1]) << 32
    words[4] = found["noise"]
    for pair in range(3):
        words[5 + pair] = state.phase[pair] | state.slope[pair] << 24 | state.center[pair] << 48
    return words


def output_words(report, result, ir_enable):
    words = list(report)
    if ir_enable:
        for j in range(WORDS):
            words.append(pack_sample(tap(result, 2 * j)) | pack_sample(tap(result, 2 * j + 1)) << 32)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


# engine

class Engine:
    """The core domain across occasions: banks, calibration state and occasion count."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.sets = [[(0, 0)] * POINTS, [(0, 0)] * POINTS]
        self.state = CalibrationState()
        self.occasion_number = 0
        self.consumed = 0
        self.last_report = None

    def run_occasion(self, config, beats):
        sets = self.sets
        consumed, failed, status = ingest(sets, config, beats)
        self.consumed = consumed

        if failed:
            found = failed_search(status)
            cycles = 0
            result = None
        else:
            estimate(sets, config, self.state, config["gain"])
            hop_phase, hop_slope = derive(self.state)
            derotate(sets, config, hop_phase, hop_slope)
            transform_sets(sets)
            result = sets[1]
            found = search(result, config)
            cycles = transform_cycles(self.lanes)

        report = report_words(found, self.occasion_number, cycles, self.state)
        self.last_report = report
        self.occasion_number = (self.occasion_number + 1) % 256
        return output_words(report, result, config["ir_enable"] and not failed)
