import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

from srsce_model import (CONSTANTS, DFT, INVERSE, LENGTHS, SHIFT, Config, coef_image, cmul, digit_reverse,
                         radices, rne, run_occasions, strides, transform)
from srsce_model.fixed import unpack
from srsce_model.stimulus import input_beats, received, windows
from srsce_model.tile import base_sequence, inside, quarter_table

SPECIFICATION = Path(__file__).resolve().parents[1] / "doc" / "specification.rst"
HALF_LSB = math.sqrt(2) / 2
RELATIVE = math.sqrt(2) / 2 / 32768
TRIALS = 2

results = []


def report(name, ok, detail=""):
    results.append(ok)
    print(f"{'pass' if ok else 'FAIL'} {name} {detail}")


def spec_plans():
    text = SPECIFICATION.read_text()
    table = text.split(".. list-table:: Pass plans")[1].split(".. list-table::")[0]
    rows = re.findall(r"\* - (\d+)\s+- (\d+)\s+- ([\d ]+)\n", table)
    return {int(n): [int(r) for r in plan.split()] for n, count, plan in rows if len(plan.split()) == int(count)}


def error_bound(length, amplitude):
    """Worst-case error magnitude in LSB against the exact scaled transform.

    Each product rounds once and uses a twiddle within RELATIVE of its exact
    value, and each butterfly rounds once and uses constants within RELATIVE
    (exact for radix 2 and 4). A pass of radix r has gain r / 2^h <= 1, so
    the amplitude bound shrinks or stays and earlier errors are not amplified.
    """
    error = 0.0
    for stage, (radix, below, above) in enumerate(strides(length)):
        if stage == 0:
            product = error + HALF_LSB
        else:
            product = error * (1 + RELATIVE) + amplitude * RELATIVE + HALF_LSB
        constant = 0.0 if radix in (2, 4) else RELATIVE
        gain = radix / 2 ** SHIFT[radix]
        error = gain * (product * (1 + constant) + amplitude * constant) + HALF_LSB
        amplitude *= gain
    return error


def total_shift(length):
    return sum(SHIFT[r] for r in radices(length))


def as_complex(values):
    return np.array([complex(a, b) for a, b in values])


def check_plans():
    plans = spec_plans()
    for length in LENGTHS:
        ok = plans.get(length) == radices(length) and sorted(digit_reverse(length)) == list(range(length))
        report(f"plan {length}", ok, f"{radices(length)} against {plans.get(length)}")
    report("plan table size", len(plans) == 27 == len(LENGTHS), f"{len(plans)} rows")


def check_arithmetic():
    cases = [((3, 1), 2), ((1, 1), 0), ((-1, 1), 0), ((-3, 1), -2), ((5, 1), 2), ((7, 2), 2), ((-6, 2), -2)]
    report("rne ties to even", all(rne(*args) == value for args, value in cases))
    report("product saturates", cmul((-32768, 0), (-32768, 0)) == (32767, 0) and cmul((32767, 32767), (32768, 32768)) == (0, 32767))
    for radix, values in CONSTANTS.items():
        exact = [(round(32768 * math.cos(2 * math.pi * t / radix)), round(32768 * math.sin(2 * math.pi * t / radix)))
                 for t in range(radix)]
        report(f"constants radix {radix}", values == exact)


def check_transforms(rng, constants):
    worst = 0.0
    for length in LENGTHS:
        image = coef_image(length)
        base = base_sequence(image, length)
        table = quarter_table(image, length)
        for sigma in (INVERSE, DFT):
            misses = 0
            ratio = 0.0
            for trial in range(TRIALS):
                radius = 0.7 * 32767 * np.sqrt(rng.uniform(size=length))
                angle = rng.uniform(0, 2 * np.pi, size=length)
                samples = [(int(x.real), int(x.imag)) for x in radius * np.exp(1j * angle)]
                x = as_complex(samples)
                if sigma == INVERSE:
                    first = lambda n, sample: cmul(sample, base[n])
                    x = x * as_complex(base) / 32768
                    reference = np.fft.ifft(x) * length
                else:
                    first = None
                    reference = np.fft.fft(x)
                reference /= 2 ** total_shift(length)
                model = as_complex(transform(samples, table, sigma, first, constants))
                error = np.abs(model - reference).max()
                bound = error_bound(length, np.abs(x).max())
                ratio = max(ratio, error / bound)
                misses += error > bound
            worst = max(worst, ratio)
            name = "inverse DFT" if sigma == INVERSE else "DFT"
            report(f"float {name} {length}", misses == 0, f"error/bound {ratio:.2f}")
    print(f"largest error/bound {worst:.2f}")


def check_occasion(rng, length, users, factor):
    """Power, threshold, mask and beat order against numpy, from the model's own taps."""
    samples = received(length, users, rng)
    config = Config(length, users, factor, windows(length, users) + [(0, 0)] * (12 - users))
    occasion = (config, coef_image(length), input_beats(samples))
    first, second = run_occasions([occasion, occasion], trace=True)
    order = np.array(digit_reverse(length))
    thr = first.threshold
    scale = 2.0 ** total_shift(length)

    power = np.zeros(length, dtype=np.int64)
    coefficients = {}
    for (group, lane, kind), passes in second.trace:
        if kind != "inverse":
            continue
        taps = np.array(passes[-1], dtype=np.int64)
        tap_power = taps[:, 0] ** 2 + taps[:, 1] ** 2
        power += tap_power[order]
        for user in range(users):
            keep = np.array([inside(n, config.windows[user], length) for n in range(length)]) & (tap_power >= thr)
            masked = as_complex(passes[-1]) * keep
            coefficients[group, lane, user] = np.fft.fft(masked) / scale
    report(f"occasion {length} power", list(power) == second.power)

    outside = np.array([not any(inside(n, config.windows[u], length) for u in range(users)) for n in order])
    expected = int(power[outside].sum()) // int(outside.sum()) * factor // 256
    report(f"occasion {length} threshold", thr == second.threshold == expected and thr > 0, f"{thr}")

    bound = error_bound(length, 32768 * math.sqrt(2))
    worst = 0.0
    order_ok = len(second.beats) == 2 * users * length
    for index, (data, user_field, last) in enumerate(second.beats):
        group = index // (users * length // 2)
        user = index // (length // 2) % users
        k = user_field & 0x3FF
        order_ok &= user_field >> 10 == user | group << 6 and last == (index % (length // 2) == length // 2 - 1)
        for lane in range(4):
            for h in range(2):
                word = data >> (64 * lane + 32 * h)
                value = complex(*unpack(word))
                worst = max(worst, abs(value - coefficients[group, lane, user][k + h]))
    order_ok &= sorted(beat[1] & 0x3FF for beat in second.beats[:length // 2]) == list(range(0, length, 2))
    report(f"occasion {length} beat tags", order_ok)
    report(f"occasion {length} coefficients", worst <= bound, f"error {worst:.2f} bound {bound:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constant", metavar="R:T:C:S", help="replace butterfly constant K_R[T] to see the check fail")
    arguments = parser.parse_args()
    constants = {radix: list(values) for radix, values in CONSTANTS.items()}
    if arguments.constant:
        radix, t, c, s = (int(v) for v in arguments.constant.split(":"))
        constants[radix][t] = (c, s)

    rng = np.random.default_rng(20)
    try:
        check_plans()
        check_arithmetic()
        check_transforms(rng, constants)
        check_occasion(rng, 48, 2, 0x30)
        check_occasion(rng, 60, 3, 0x20)
    except Exception as error:
        report("check ran to the end", False, repr(error))
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
