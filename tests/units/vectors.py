import argparse
import os
import random

import reference

EDGES16 = [-32768, -32767, -16384, -1, 0, 1, 16384, 32766, 32767]
EDGES17 = [-65536, -65535, -32768, -1, 0, 1, 32767, 32768, 65535]


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def value16(rng):
    return rng.choice(EDGES16) if rng.random() < 0.3 else rng.randint(-32768, 32767)


def cmul_vectors(rng, count):
    lines = []
    for a in EDGES16:
        for c in EDGES17:
            lines.append((a, -a if a > -32768 else 32767, c, rng.choice(EDGES17)))
    for _ in range(count):
        a = value16(rng)
        b = value16(rng)
        if rng.random() < 0.2:
            c, d = a, -b
        elif rng.random() < 0.3:
            c, d = rng.choice(EDGES17), rng.choice(EDGES17)
        else:
            c, d = rng.randint(-32768, 32768), rng.randint(-32768, 32768)
        lines.append((a, b, c, d))
    out = []
    for a, b, c, d in lines:
        real, imag, exact = reference.complex_multiply(a, b, c, d)
        out.append("%08x %05x %05x %08x %09x" % (pack(a, b), c & 0x1FFFF, d & 0x1FFFF,
                                                 pack(real, imag), exact & 0x3FFFFFFFF))
    return out


def butterfly_vectors(rng, count):
    out = []
    for number in range(count):
        radix = [2, 3, 4, 5][number % 4]
        if number < 64:
            inputs = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(5)]
        else:
            inputs = [(value16(rng), value16(rng)) for _ in range(5)]
        for k in range(radix, 5):
            inputs[k] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        inverse = rng.randint(0, 1)
        m = rng.randrange(radix)
        real, imag = reference.butterfly(inputs, radix, m, inverse)
        words = " ".join("%08x" % pack(x, y) for x, y in inputs)
        out.append("%s %x %x %x %08x" % (words, radix, m, inverse, pack(real, imag)))
    return out


def digit_reverse_vectors():
    out = []
    for length, plan in sorted(reference.PLANS.items()):
        field = 0
        for index, radix in enumerate(plan):
            field |= radix << (3 * index)
        out.append("%05x %x %x" % (field, len(plan), length))
        for i in range(length):
            out.append("%03x %03x %x" % (i, reference.digit_reverse(plan, i), int(i == length - 1)))
    return out


# an expected value with its lowest bit inverted, for showing that a bench fails
def flip_last_digit(line):
    fields = line.split()
    fields[-1] = fields[-1][:-1] + "%x" % (int(fields[-1][-1], 16) ^ 1)
    return " ".join(fields)


def lane_power(rng, large):
    if large:
        return rng.choice([(1 << 31), (1 << 31) - 1, (1 << 32) - 1, rng.randint(1 << 30, (1 << 32) - 1)])
    return rng.choice([0, rng.randint(0, 1 << 16), rng.randint(0, 1 << 31)])


def power_vectors(rng):
    cases = [
        (12, 1, 0x10, "random", False),
        (60, 3, 0x10, "random", False),
        (240, 12, 0xff, "random", False),
        (768, 4, 0x18, "random", False),
        (768, 12, 0xff, "large", True),
        (48, 2, 0x10, "cover", False),
        (36, 2, 0x00, "random", False),
        (24, 3, 0x31, "outside", False),
    ]
    out = []
    for length, users, factor, kind, large in cases:
        plan = reference.PLANS[length]
        field = 0
        for index, radix in enumerate(plan):
            field |= radix << (3 * index)
        windows = []
        for u in range(12):
            if kind == "cover":
                windows.append((u * length // users, length // users + 1))
            elif kind == "outside":
                windows.append((rng.randint(length, 1023), rng.randint(0, 1023)))
            elif kind == "large":
                windows.append((rng.randrange(length), 1))
            else:
                windows.append((rng.randrange(length) if rng.random() < 0.9 else rng.randint(length, 1023),
                                rng.randint(0, length // 8)))
        groups = [[[lane_power(rng, large) for _ in range(4)] for _ in range(length)] for _ in range(4)]
        memory = [0] * length
        for group in range(4):
            for i in range(length):
                total = reference.sat32(sum(groups[group][i]))
                memory[i] = total if group == 0 else reference.sat32(memory[i] + total)
        expected = reference.threshold(memory, length, plan, users, factor, windows)
        out.append("%03x %x %05x %x %02x" % (length, len(plan), field, users, factor))
        out.append(" ".join("%03x %03x" % window for window in windows))
        for group in range(4):
            for i in range(length):
                out.append(" ".join("%08x" % value for value in groups[group][i]))
        for i in range(length):
            out.append("%08x" % memory[i])
        out.append("%08x" % expected)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--broken", action="store_true")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)
    tables = {
        "cmul.txt": cmul_vectors(rng, arguments.count),
        "butterfly.txt": butterfly_vectors(rng, arguments.count),
        "digit_reverse.txt": digit_reverse_vectors(),
        "power.txt": power_vectors(rng),
    }
    for name, lines in tables.items():
        if arguments.broken:
            lines[-2] = flip_last_digit(lines[-2])
        with open(os.path.join(arguments.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
