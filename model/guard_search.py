"""Guard search reference model"""

import numpy as np

FFT_SIZES = (2048, 4096, 8192)
GUARD_DIVISORS = (32, 16, 8, 4)

# tracker index is mode * 4 + guard
TRACKERS = [(mode, guard) for mode in range(3) for guard in range(4)]

# metric weight, about 8 * sqrt(2048 / G)
METRIC_WEIGHTS = {2048: 8, 1024: 11, 512: 16, 256: 22, 128: 32, 64: 44}

THRESHOLD = 2048
CONFIRMATIONS = 3

CORDIC_ITERATIONS = 14
CORDIC_INPUT_SHIFT = 3
CORDIC_WIDTH = 17
ANGLE_WIDTH = 16


def guard_length(mode, guard):
    return FFT_SIZES[mode] // GUARD_DIVISORS[guard]


def cordic_angles():
    """Rotation angles in units of 2 pi / 65536."""
    scale = (1 << ANGLE_WIDTH) / (2.0 * np.pi)
    return [int(np.floor(np.arctan(2.0 ** -i) * scale + 0.5)) for i in range(CORDIC_ITERATIONS)]


def cordic_vector(x, y):
    """Angle of (x, y) as a 12-bit binary angle, 4096 per turn."""
    limit = 1 << (CORDIC_WIDTH - 1)
    x = x << CORDIC_INPUT_SHIFT
    y = y << CORDIC_INPUT_SHIFT
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_WIDTH - 1)
    for i, angle in enumerate(cordic_angles()):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -limit <= x < limit and -limit <= y < limit
    z &= (1 << ANGLE_WIDTH) - 1
    shift = ANGLE_WIDTH - 12
    angle = ((z + (1 << (shift - 1))) >> shift) & 0xFFF
    return angle - 4096 if angle >= 2048 else angle


def guard_quadrants(samples_i, samples_q):
    """Quadrant code of each sample from its sign bits."""
    sign_i = (np.asarray(samples_i) < 0).astype(np.int64)
    sign_q = (np.asarray(samples_q) < 0).astype(np.int64)
    return sign_q * 2 + (sign_i ^ sign_q)


def ones_magnitude(value):
    return np.where(value < 0, -value - 1, value)


def moving_sums(quadrants, size, guard):
    """Moving sum of r(k) conj(r(k - N)) / 2 over G samples, per sample."""
    count = len(quadrants)
    product = np.zeros(count, dtype=np.int64)
    if count > size:
        product[size:] = (quadrants[size:] - quadrants[:-size]) & 3
    real_step = np.where(product == 0, 1, np.where(product == 2, -1, 0))
    imag_step = np.where(product == 1, 1, np.where(product == 3, -1, 0))
    real_step[:size] = 0
    imag_step[:size] = 0
    real_total = np.cumsum(real_step)
    imag_total = np.cumsum(imag_step)
    real = real_total.copy()
    imag = imag_total.copy()
    real[guard:] -= real_total[:-guard]
    imag[guard:] -= imag_total[:-guard]
    return real, imag


def track_peaks(real, imag, period, weight):
    """Peak of every complete period: (end sample, metric, position, re, im)."""
    magnitude = ones_magnitude(real) + ones_magnitude(imag)
    published = []
    for start in range(0, len(magnitude) - period + 1, period):
        block = magnitude[start:start + period]
        position = int(np.argmax(block))
        peak = int(block[position])
        published.append((start + period - 1, peak * weight, position,
                          int(real[start + position]), int(imag[start + position])))
    return published


class GuardDecision:
    """Leader, confirmation count and winner across publications."""

    def __init__(self):
        self.leader = None
        self.count = 0
        self.winner = None
        self.metrics = [0] * len(TRACKERS)

    def publish(self, records):
        """records: {tracker: (metric, position, re, im)} ending at sample."""
        for index, record in records.items():
            self.metrics[index] = record[0]
        best = int(np.argmax(self.metrics))
        confirm = best in records and self.metrics[best] >= THRESHOLD
        if self.leader is not None and self.leader in records and not (confirm and best == self.leader):
            self.leader = None
            self.count = 0
        decided = False
        if confirm:
            if self.leader == best:
                self.count = min(self.count + 1, CONFIRMATIONS)
            else:
                self.leader = best
                self.count = 1
            if self.count == CONFIRMATIONS and self.winner != best:
                self.winner = best
                decided = True
        if self.winner is not None and (decided or self.winner in records):
            return self.winner, records[self.winner]
        return None


def estimate(index, record):
    mode, guard = TRACKERS[index]
    size = FFT_SIZES[mode]
    length = guard_length(mode, guard)
    period = size + length
    _, position, real, imag = record
    timing = (position + 1 + length) % period
    return {"mode": mode, "guard": guard, "timing": timing, "ffo": cordic_vector(real, imag)}


def guard_search(samples_i, samples_q):
    """Estimate updates of one enabled stretch.

    Returns a list of dicts with the sample count (samples taken since
    enable, the publishing sample included) and mode, guard, timing, ffo.
    """
    quadrants = guard_quadrants(samples_i, samples_q)
    events = {}
    for index, (mode, guard) in enumerate(TRACKERS):
        size = FFT_SIZES[mode]
        length = guard_length(mode, guard)
        real, imag = moving_sums(quadrants, size, length)
        for end, metric, position, re, im in track_peaks(real, imag, size + length, METRIC_WEIGHTS[length]):
            events.setdefault(end, {})[index] = (metric, position, re, im)
    decision = GuardDecision()
    updates = []
    for end in sorted(events):
        result = decision.publish(events[end])
        if result is not None:
            update = estimate(*result)
            update["count"] = end + 1
            updates.append(update)
    return updates


def guard_search_stretches(stretches):
    """Run several enabled stretches, each a pair of sample arrays."""
    updates = []
    for number, (samples_i, samples_q) in enumerate(stretches):
        for update in guard_search(samples_i, samples_q):
            update["stretch"] = number
            updates.append(update)
    return updates
