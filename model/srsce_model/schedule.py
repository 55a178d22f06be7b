import tomllib
from pathlib import Path

from .plan import radices

SCHEDULE = Path(__file__).resolve().parents[1] / "schedule.toml"
KEYS = ["K_in", "D_1", "D_2", "D_3", "D_4", "D_5", "E_2", "E_3", "E_4", "E_5", "G_tail"]


def load(path=SCHEDULE):
    with open(path, "rb") as file:
        constants = tomllib.load(file)
    missing = [key for key in KEYS if not isinstance(constants.get(key), int)]
    if missing:
        raise KeyError(f"{path} lacks integer values for {', '.join(missing)}")
    return constants


def pass_cycles(length, constants):
    """First read of each pass to the first read of the next pass."""
    plan = radices(length)
    overheads = [constants["D_1"]] + [constants[f"D_{r}"] for r in plan[1:]]
    return [length + overhead for overhead in overheads]


def latency(length, constants=None):
    """Last input beat of a group to its first output beat, output ready held high."""
    constants = constants or load()
    cycles = pass_cycles(length, constants)
    return constants["K_in"] + sum(cycles) + sum(cycles[:-1]) + constants[f"E_{radices(length)[-1]}"]


def group_interval(length, users, constants=None):
    """First input beat of a group to the first input beat of the next, input valid and output ready held high.

    The first beat is taken in cycle 0 and the last in cycle N - 1. The first
    read of inverse DFT pass 1 follows K_in cycles later, and the (1 + U) P
    passes of the group are issued back to back. G_tail counts from the last
    read of the last DFT pass to the next group's first beat, so
    G = (N - 1) + K_in + (1 + U) * sum(N + D_s) - (N + D_last) + (N - 1) + G_tail.
    """
    constants = constants or load()
    cycles = pass_cycles(length, constants)
    last_pass_read = length - 1 + constants["K_in"] + (1 + users) * sum(cycles) - cycles[-1]
    return last_pass_read + length - 1 + constants["G_tail"]
