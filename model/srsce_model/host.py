import math

from .fixed import pack, sat16
from .tile import TABLE_BASE

SEQUENCE_GROUP = 5


def largest_prime_below(number):
    for candidate in range(number - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError(number)


def base_phases(length):
    """Phases of a Zadoff-Chu sequence of the largest prime length below N, extended cyclically."""
    prime = largest_prime_below(length)
    root = max(1, math.floor(prime * (SEQUENCE_GROUP + 1) / 31 + 0.5))
    return [-math.pi * root * (n % prime) * (n % prime + 1) / prime for n in range(length)]


def quantise(value):
    return sat16(round(32768 * value))


def coef_image(length):
    """The 256 words of 128 bits that the host writes for length N."""
    entries = [0] * 1024
    for n, phase in enumerate(base_phases(length)):
        entries[n] = pack((quantise(math.cos(phase)), quantise(-math.sin(phase))))
    for t in range(length // 4):
        angle = 2 * math.pi * t / length
        entries[TABLE_BASE + t] = pack((min(32767, round(32768 * math.cos(angle))), round(32768 * math.sin(angle))))
    return [sum(entries[4 * w + p] << (32 * p) for p in range(4)) for w in range(256)]
