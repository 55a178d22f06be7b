def rne(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return min(value, (1 << 32) - 1)


def cmul(sample, factor):
    a, b = sample
    c, d = factor
    return (sat16(rne(a * c - b * d, 15)), sat16(rne(a * d + b * c, 15)))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(sample):
    return (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16


def unpack(entry):
    return (signed16(entry), signed16(entry >> 16))
