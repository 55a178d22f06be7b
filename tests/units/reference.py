import math

PLANS = {
    12: [4, 3], 24: [4, 2, 3], 36: [4, 3, 3], 48: [4, 4, 3], 60: [4, 3, 5],
    72: [4, 2, 3, 3], 96: [4, 4, 2, 3], 108: [4, 3, 3, 3], 120: [4, 2, 3, 5],
    144: [4, 4, 3, 3], 180: [4, 3, 3, 5], 192: [4, 4, 4, 3], 216: [4, 2, 3, 3, 3],
    240: [4, 4, 3, 5], 288: [4, 4, 2, 3, 3], 300: [4, 3, 5, 5], 324: [4, 3, 3, 3, 3],
    360: [4, 2, 3, 3, 5], 384: [4, 4, 4, 2, 3], 432: [4, 4, 3, 3, 3],
    480: [4, 4, 2, 3, 5], 540: [4, 3, 3, 3, 5], 576: [4, 4, 4, 3, 3],
    600: [4, 2, 3, 5, 5], 648: [4, 2, 3, 3, 3, 3], 720: [4, 4, 3, 3, 5],
    768: [4, 4, 4, 4, 3],
}

SHIFT = {2: 1, 3: 2, 4: 2, 5: 3}


def rne(value, bits):
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return min(value, (1 << 32) - 1)


def constant(radix, t):
    cos_value = round(32768 * math.cos(2 * math.pi * t / radix))
    sin_value = round(32768 * math.sin(2 * math.pi * t / radix))
    return cos_value, sin_value


def complex_multiply(a, b, c, d):
    real = a * c - b * d
    imag = a * d + b * c
    return sat16(rne(real, 15)), sat16(rne(imag, 15)), real


def butterfly(inputs, radix, m, inverse):
    sigma = 1 if inverse else -1
    real = 0
    imag = 0
    for k in range(radix):
        cos_value, sin_value = constant(radix, (m * k) % radix)
        x_real, x_imag = inputs[k]
        real += x_real * cos_value - x_imag * sigma * sin_value
        imag += x_real * sigma * sin_value + x_imag * cos_value
    bits = 15 + SHIFT[radix]
    return sat16(rne(real, bits)), sat16(rne(imag, bits))


def digit_reverse(plan, i):
    length = math.prod(plan)
    reversed_index = 0
    span = 1
    for radix_index, radix in enumerate(plan):
        digit = (i // span) % radix
        weight = length // (span * radix)
        reversed_index += digit * weight
        span *= radix
    return reversed_index


def inside(n, start, width, length):
    d = n - start
    if d < 0:
        d += length
    return 0 <= d < width


def threshold(power, length, plan, users, factor, windows):
    total = 0
    count = 0
    for i in range(length):
        n = digit_reverse(plan, i)
        if not any(inside(n, windows[u][0], windows[u][1], length) for u in range(users)):
            total += power[i]
            count += 1
    if count == 0:
        return 0
    return min((1 << 32) - 1, (total // count) * factor // 256)
