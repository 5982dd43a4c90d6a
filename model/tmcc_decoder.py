"""TMCC decoder reference model."""

# The facts below are typed in from ARIB STD-B31, "Transmission System for
# Digital Terrestrial Television Broadcasting", section 3.15 (TMCC signal):
# the synchronizing signal of section 3.15.4 and the generator polynomial of
# the difference-set cyclic code in section 3.15.6.9.

import random

FRAME_SYMBOLS = 204
SYNC_FIRST = 1
SYNC_LAST = 16
CODE_FIRST = 20
INFO_BITS = 102
PARITY_BITS = 82
CODE_BITS = INFO_BITS + PARITY_BITS
FULL_LENGTH = 273
SHORTENED = FULL_LENGTH - CODE_BITS
CHECKS = 17
THRESHOLD = 9
ALARM_BIT = 26

# B1 is the most significant bit of each word
SYNC_W0 = 0b0011010111101110
SYNC_W1 = 0b1100101000010001

GENERATOR_EXPONENTS = (82, 77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0)
GENERATOR = sum(1 << e for e in GENERATOR_EXPONENTS)

LOCK_WORDS = 2
LOSS_MISSES = 3
RING_STAGES = FULL_LENGTH - 1

SEARCH = 0
VERIFY = 1
LOCK = 2


# Polynomials over GF(2) as Python integers, bit i is the coefficient of x^i

def poly_degree(value):
    return value.bit_length() - 1


def poly_mod(dividend, divisor):
    divisor_degree = poly_degree(divisor)
    while dividend and poly_degree(dividend) >= divisor_degree:
        dividend ^= divisor << (poly_degree(dividend) - divisor_degree)
    return dividend


def poly_divide(dividend, divisor):
    quotient = 0
    divisor_degree = poly_degree(divisor)
    while dividend and poly_degree(dividend) >= divisor_degree:
        shift = poly_degree(dividend) - divisor_degree
        quotient |= 1 << shift
        dividend ^= divisor << shift
    return quotient, dividend


def poly_gcd(first, second):
    while second:
        first, second = second, poly_mod(first, second)
    return first


def parity_check_polynomial():
    quotient, remainder = poly_divide((1 << FULL_LENGTH) | 1, GENERATOR)
    assert remainder == 0, "g(x) does not divide x^273 + 1"
    return quotient


def dual_generator():
    parity_check = parity_check_polynomial()
    degree = poly_degree(parity_check)
    return sum(1 << (degree - i) for i in range(degree + 1) if parity_check >> i & 1)


# Orthogonal check sets

def _field_multiply(first, second, modulus, degree):
    product = 0
    while second:
        if second & 1:
            product ^= first
        second >>= 1
        first <<= 1
        if first >> degree & 1:
            first ^= modulus
    return product


def _singer_set():
    # Points of the projective plane over GF(16) are the powers of a primitive
    # element of GF(4096) modulo GF(16)*. A line is the kernel of the trace to GF(16).
    modulus = (1 << 12) | (1 << 6) | (1 << 4) | (1 << 1) | 1
    order = (1 << 12) - 1
    powers = [1]
    for _ in range(order - 1):
        powers.append(_field_multiply(powers[-1], 2, modulus, 12))
    assert len(set(powers)) == order, "the field polynomial is not primitive"

    def trace(value):
        total = value
        power = value
        for _ in range(2):
            for _ in range(4):
                power = _field_multiply(power, power, modulus, 12)
            total ^= power
        return total

    return sorted({exponent % FULL_LENGTH for exponent in range(order) if trace(powers[exponent]) == 0})


def is_perfect_difference_set(elements):
    differences = {(a - b) % FULL_LENGTH for a in elements for b in elements if a != b}
    return len(elements) == CHECKS and len(differences) == CHECKS * (CHECKS - 1)


def is_dual_word(elements):
    cyclic_generator = [GENERATOR >> i & 1 for i in range(FULL_LENGTH)]
    for shift in range(FULL_LENGTH):
        ones = sum(cyclic_generator[(element - shift) % FULL_LENGTH] for element in elements)
        if ones & 1:
            return False
    return True


def derive_difference_set():
    """The perfect difference set whose word lies in the dual of the code of g(x)."""
    singer = _singer_set()
    assert is_perfect_difference_set(singer)
    for multiplier in range(1, FULL_LENGTH):
        if poly_gcd_int(multiplier, FULL_LENGTH) != 1:
            continue
        candidate = sorted({multiplier * element % FULL_LENGTH for element in singer})
        if is_dual_word(candidate):
            first = candidate[0]
            normalized = sorted((element - first) % FULL_LENGTH for element in candidate)
            assert is_perfect_difference_set(normalized)
            assert is_dual_word(normalized)
            incidence = sum(1 << element for element in normalized)
            assert poly_gcd(incidence, (1 << FULL_LENGTH) | 1) == dual_generator()
            return normalized
    raise AssertionError("no multiple of the Singer set is orthogonal to the code")


def poly_gcd_int(first, second):
    while second:
        first, second = second, first % second
    return first


DIFFERENCE_SET = derive_difference_set()


def check_stages(difference_set=DIFFERENCE_SET):
    """Ring stages of the 16 other bits of each check orthogonal on the top bit."""
    checks = []
    for anchor in difference_set:
        stages = sorted((other - anchor - 1) % FULL_LENGTH for other in difference_set if other != anchor)
        checks.append(stages)
    return checks


CHECK_STAGES = check_stages()


# Encoder

def remainder_register(bits):
    """Division register of x^82 c(x) mod g(x), fed with the highest degree first."""
    register = 0
    low_generator = GENERATOR ^ (1 << PARITY_BITS)
    for bit in bits:
        feedback = (register >> (PARITY_BITS - 1) & 1) ^ bit
        register = (register << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            register ^= low_generator
    return register


def encode(info):
    """B20..B203 of a frame from B20..B121."""
    assert len(info) == INFO_BITS
    parity = remainder_register(info)
    return list(info) + [parity >> (PARITY_BITS - 1 - i) & 1 for i in range(PARITY_BITS)]


def sync_bits(odd):
    word = SYNC_W1 if odd else SYNC_W0
    return [word >> (15 - i) & 1 for i in range(16)]


def make_frame(info, odd, segment_type=(0, 0, 0), reference=0):
    """B0..B203 of one frame."""
    return [reference] + sync_bits(odd) + list(segment_type) + encode(info)


def random_info(generator, alarm=0):
    info = [generator.randrange(2) for _ in range(INFO_BITS)]
    info[ALARM_BIT - CODE_FIRST] = alarm
    return info


# Decoder

def vote(carrier_bits):
    balance = sum(1 if bit else -1 for bit in carrier_bits)
    return 1 if balance > 0 else 0


def decode_ring(code_bits):
    """Majority-logic decoding as the hardware does it, B20..B203 in, decided bits and error out."""
    positions = code_bits[::-1]
    ring = [0] * SHORTENED + positions[:CODE_BITS - 1]
    assert len(ring) == RING_STAGES
    decided = []
    for _ in range(CODE_BITS):
        estimates = [0] * CHECKS
        for check, stages in enumerate(CHECK_STAGES):
            for stage in stages:
                estimates[check] ^= ring[stage]
        decision = 1 if sum(estimates) >= THRESHOLD else 0
        decided.append(decision)
        ring = [decision] + ring[:-1]
    error = 1 if remainder_register(decided) else 0
    return decided, error


def decode_positions(code_bits):
    """The same decoding written on code positions, to cross-check the ring."""
    word = code_bits[::-1] + [0] * SHORTENED
    for position in range(CODE_BITS - 1, -1, -1):
        votes = 0
        for anchor in DIFFERENCE_SET:
            estimate = 0
            for other in DIFFERENCE_SET:
                if other != anchor:
                    estimate ^= word[(position + other - anchor) % FULL_LENGTH]
            votes += estimate
        word[position] = 1 if votes >= THRESHOLD else 0
    return word[CODE_BITS - 1::-1]


class Decoder:
    """Symbol-level model of the unit, from votes to frame and sync events."""

    def __init__(self):
        self.frames = 0
        self.info = [0] * INFO_BITS
        self.error = 0
        self.alarm = 0
        self.reset()
        self.events = []
        self.symbols = 0
        self.decoded_at = -1
        self.before_decode = None

    def reset(self):
        self.frames = 0
        self.info = [0] * INFO_BITS
        self.error = 0
        self.alarm = 0
        self.disable()

    def disable(self):
        self.state = SEARCH
        self.index = 0
        self.fill = 0
        self.expect_odd = 0
        self.misses = 0
        self.history = []

    @property
    def sync(self):
        return 1 if self.state == LOCK else 0

    def symbol(self, carrier_bits):
        self.symbols += 1
        bit = vote(carrier_bits)
        self.history = (self.history + [bit])[-FRAME_SYMBOLS:]
        self.fill = min(self.fill + 1, 16)
        window = 0
        for value in self.history[-16:]:
            window = window << 1 | value
        is_w0 = self.fill == 16 and window == SYNC_W0
        is_w1 = self.fill == 16 and window == SYNC_W1
        next_index = 0 if self.index == FRAME_SYMBOLS - 1 else self.index + 1
        was_locked = self.sync
        start = False

        if self.state == SEARCH:
            if is_w0 or is_w1:
                self.state = VERIFY
                self.index = SYNC_LAST
                self.expect_odd = 1 if is_w0 else 0
        elif self.state == VERIFY:
            self.index = next_index
            if next_index == SYNC_LAST:
                expected = is_w1 if self.expect_odd else is_w0
                if expected:
                    self.state = LOCK
                    self.misses = 0
                    self.expect_odd ^= 1
                elif is_w0 or is_w1:
                    self.index = SYNC_LAST
                    self.expect_odd = 1 if is_w0 else 0
                else:
                    self.state = SEARCH
        else:
            self.index = next_index
            if next_index == SYNC_LAST:
                expected = is_w1 if self.expect_odd else is_w0
                self.expect_odd ^= 1
                if expected:
                    self.misses = 0
                elif self.misses + 1 == LOSS_MISSES:
                    self.state = SEARCH
                    self.misses = 0
                else:
                    self.misses += 1
            if next_index == FRAME_SYMBOLS - 1:
                start = True

        if self.sync != was_locked:
            self.events.append(("sync", self.symbols, self.sync))
        if start:
            self._decode(self.history[CODE_FIRST:])
        return bit

    def abort(self):
        """Disable while the frame that the last symbol completed is still being decoded."""
        lost = self.decoded_at == self.symbols
        if lost:
            self.info, self.error, self.alarm, self.frames = self.before_decode
        self.disable()
        return lost

    def _decode(self, code_bits):
        assert len(code_bits) == CODE_BITS
        self.before_decode = (self.info, self.error, self.alarm, self.frames)
        self.decoded_at = self.symbols
        decided, error = decode_ring(code_bits)
        self.info = decided[:INFO_BITS]
        self.error = error
        self.frames = (self.frames + 1) % 256
        if not error:
            self.alarm = self.info[ALARM_BIT - CODE_FIRST]
        self.events.append(("frame", self.symbols, list(self.info), self.error, self.alarm, self.frames))


def info_hex(info):
    value = 0
    for position, bit in enumerate(info):
        value |= bit << position
    return f"{value:026x}"


def self_test(rounds=200, seed=1):
    generator = random.Random(seed)
    print(f"difference set {DIFFERENCE_SET}")
    for _ in range(rounds):
        info = random_info(generator, alarm=generator.randrange(2))
        word = encode(info)
        assert remainder_register(word) == 0
        errors = generator.randrange(9)
        received = list(word)
        for position in generator.sample(range(CODE_BITS), errors):
            received[position] ^= 1
        decided, error = decode_ring(received)
        assert decided == decode_positions(received)
        assert decided == word and error == 0, f"{errors} errors not corrected"
    print(f"{rounds} words with up to 8 errors corrected")


if __name__ == "__main__":
    self_test()
