from dataclasses import dataclass, field

from .fixed import cmul, pack, sat32, unpack
from .plan import LENGTHS, digit_reverse, radices
from .transform import DFT, INVERSE, transform

LANES = 4
GROUPS = 4
TABLE_BASE = 768
MASK32 = (1 << 32) - 1


@dataclass
class Config:
    length: int
    users: int
    factor: int
    windows: list = field(default_factory=lambda: [(0, 0)] * 12)

    def window_register(self, user):
        start, size = self.windows[user]
        return start | size << 16


@dataclass
class Result:
    beats: list
    power: list
    threshold: int
    trace: list = None


def coef_entries(image):
    return [word >> (32 * p) & MASK32 for word in image for p in range(4)]


def base_sequence(image, length):
    return [unpack(entry) for entry in coef_entries(image)[:length]]


def quarter_table(image, length):
    entries = coef_entries(image)[TABLE_BASE:TABLE_BASE + length // 4]
    return [unpack(entry) for entry in entries]


def inside(tap, window, length):
    start, size = window
    distance = tap - start
    if distance < 0:
        distance += length
    return 0 <= distance < size


def outside_every_window(tap, config):
    return not any(inside(tap, config.windows[u], config.length) for u in range(config.users))


def power(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def threshold(power_memory, config):
    order = digit_reverse(config.length)
    total = 0
    count = 0
    for position, tap in enumerate(order):
        if outside_every_window(tap, config):
            total += power_memory[position]
            count += 1
    if count == 0:
        return 0
    return min(MASK32, total // count * config.factor // 256)


def output_beats(coefficients, config, group, user):
    length = config.length
    span = length // radices(length)[-1]
    beats = []
    for j0 in range(0, span, 4):
        for m in range(radices(length)[-1]):
            for pair in (0, 2):
                k = j0 + m * span + pair
                data = 0
                for lane in range(LANES):
                    for h in range(2):
                        data |= pack(coefficients[lane][k + h]) << (64 * lane + 32 * h)
                beats.append([data, k | user << 10 | 4 * group << 14, 0])
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def lane_samples(beats, length, lane):
    words = beats[lane * length // 4:(lane + 1) * length // 4]
    return [unpack(word >> (32 * p)) for word in words for p in range(4)]


def run_occasion(config, image, beats, thr, trace=False):
    """Process one occasion of four groups.

    beats are (tdata, tuser, tlast) tuples. Beats before the first one with
    the occasion-start flag are discarded, and the next 4 N beats are placed
    by their count. trace gives, per group, lane and transform (inverse DFT,
    then users), the array after every pass.
    """
    length = config.length
    if length not in LENGTHS or not 1 <= config.users <= 12:
        raise ValueError("illegal configuration")
    start = next(index for index, beat in enumerate(beats) if beat[1] >> 4 & 1)
    beats = beats[start:start + GROUPS * length]
    if len(beats) != GROUPS * length:
        raise ValueError("occasion is short of input beats")

    base = base_sequence(image, length)
    table = quarter_table(image, length)
    order = digit_reverse(length)
    power_memory = [0] * length
    output = []
    passes = [] if trace else None

    for group in range(GROUPS):
        group_beats = [beat[0] for beat in beats[group * length:(group + 1) * length]]
        taps = []
        for lane in range(LANES):
            lane_trace = [] if trace else None
            samples = lane_samples(group_beats, length, lane)
            taps.append(transform(samples, table, INVERSE, lambda n, x: cmul(x, base[n]), trace=lane_trace))
            if trace:
                passes.append(((group, lane, "inverse"), lane_trace))

        sums = [sat32(sum(power(taps[lane][tap]) for lane in range(LANES))) for tap in order]
        for position in range(length):
            if group == 0:
                power_memory[position] = sums[position]
            else:
                power_memory[position] = sat32(power_memory[position] + sums[position])

        for user in range(config.users):
            window = config.windows[user]

            def masked(n, x):
                keep = inside(n, window, length) and power(x) >= thr
                return x if keep else (0, 0)

            coefficients = []
            for lane in range(LANES):
                lane_trace = [] if trace else None
                coefficients.append(transform(taps[lane], table, DFT, masked, trace=lane_trace))
                if trace:
                    passes.append(((group, lane, user), lane_trace))
            output += output_beats(coefficients, config, group, user)

    return Result(output, power_memory, threshold(power_memory, config), passes)


def run_occasions(occasions, thr=0, trace=False):
    """Run (config, image, beats) occasions in order from threshold thr.

    thr is 0 after a clk domain reset. Each result holds the output beats,
    the power memory (entries 0 to N-1) and the threshold after the
    occasion, which the next occasion uses.
    """
    results = []
    for config, image, beats in occasions:
        result = run_occasion(config, image, beats, thr, trace)
        results.append(result)
        thr = result.threshold
    return results
