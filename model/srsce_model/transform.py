from .fixed import cmul, rne, sat16
from .plan import CONSTANTS, SHIFT, digit_reverse, strides

DFT = -1
INVERSE = 1


def twiddle(exponent, length, table, sigma):
    quarter = length // 4
    quadrant, t = divmod(exponent, quarter)
    c, s = (32768, 0) if t == 0 else table[t]
    if sigma == DFT:
        return [(c, -s), (-s, -c), (-c, s), (s, c)][quadrant]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def butterfly(inputs, sigma, constants):
    radix = len(inputs)
    shift = 15 + SHIFT[radix]
    outputs = []
    for m in range(radix):
        real = 0
        imag = 0
        for k, (a, b) in enumerate(inputs):
            c, s = constants[radix][m * k % radix]
            s *= sigma
            real += a * c - b * s
            imag += a * s + b * c
        outputs.append((sat16(rne(real, shift)), sat16(rne(imag, shift))))
    return outputs


def run_pass(data, length, stage, table, sigma, constants):
    radix, below, above = strides(length)[stage]
    span = below * radix
    result = list(data)
    for block in range(0, length, span):
        for j in range(below):
            positions = [block + j + k * below for k in range(radix)]
            inputs = []
            for k, position in enumerate(positions):
                exponent = j * k * above
                sample = data[position]
                inputs.append(sample if exponent == 0 else cmul(sample, twiddle(exponent, length, table, sigma)))
            for position, value in zip(positions, butterfly(inputs, sigma, constants)):
                result[position] = value
    return result


def transform(samples, table, sigma, first=None, constants=CONSTANTS, trace=None):
    """Run every pass on one lane.

    first(n, sample) gives the value that pass 1 takes for input n: the
    base-sequence product in the inverse DFT, the masked tap in the DFT.
    trace, a list, receives the array after every pass.
    """
    length = len(samples)
    data = []
    for n in digit_reverse(length):
        data.append(samples[n] if first is None else first(n, samples[n]))
    for stage in range(len(strides(length))):
        data = run_pass(data, length, stage, table, sigma, constants)
        if trace is not None:
            trace.append(list(data))
    return data
