def _five_smooth(number):
    for prime in (2, 3, 5):
        while number % prime == 0:
            number //= prime
    return number == 1


LENGTHS = [n for n in range(12, 769, 12) if _five_smooth(n)]

SHIFT = {2: 1, 3: 2, 4: 2, 5: 3}

# C_r[t] and S_r[t] as round(32768 cos) and round(32768 sin) of 2 pi t / r
CONSTANTS = {
    2: [(32768, 0), (-32768, 0)],
    3: [(32768, 0), (-16384, 28378), (-16384, -28378)],
    4: [(32768, 0), (0, 32768), (-32768, 0), (0, -32768)],
    5: [(32768, 0), (10126, 31164), (-26510, 19261), (-26510, -19261), (10126, -31164)],
}


def radices(length):
    if length not in LENGTHS:
        raise ValueError(f"illegal length {length}")
    rest = length // 4
    counts = {}
    for prime in (2, 3, 5):
        counts[prime] = 0
        while rest % prime == 0:
            rest //= prime
            counts[prime] += 1
    plan = [4] * (1 + counts[2] // 2) + [2] * (counts[2] % 2)
    return plan + [3] * counts[3] + [5] * counts[5]


def strides(length):
    plan = radices(length)
    result = []
    below = 1
    for radix in plan:
        result.append((radix, below, length // (below * radix)))
        below *= radix
    return result


def digit_reverse(length):
    table = []
    for position in range(length):
        index = 0
        for radix, below, above in strides(length):
            index += (position // below) % radix * above
        table.append(index)
    return table
