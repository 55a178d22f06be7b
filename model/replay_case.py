import argparse
import sys
from pathlib import Path

from srsce_model import Config, run_occasions
from srsce_model.fixed import pack


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def load_case(folder):
    occasions = []
    expected = []
    for index in range(read_hex(folder / "case.hex")[0]):
        config_lines = read_hex(folder / f"occ{index}_config.hex")
        windows = [(value & 0x3FF, value >> 16 & 0x3FF) for value in config_lines[3:15]]
        config = Config(config_lines[0], config_lines[1], config_lines[2], windows)
        image = read_hex(folder / f"occ{index}_coef.hex")
        beats = [(value & (1 << 128) - 1, value >> 128 & 0x1F, value >> 136 & 1)
                 for value in read_hex(folder / f"occ{index}_input.hex")]
        occasions.append((config, image, beats))
        expected.append((config_lines, read_hex(folder / f"occ{index}_expect.hex")))
    return occasions, expected


def main():
    parser = argparse.ArgumentParser(description="run a case folder through the model and compare it with its files")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--trace", nargs=4, metavar=("OCCASION", "GROUP", "LANE", "TRANSFORM"),
                        help="print the words after every pass, TRANSFORM being inverse or a user number")
    arguments = parser.parse_args()

    occasions, expected = load_case(arguments.folder)
    results = run_occasions(occasions, thr=0, trace=bool(arguments.trace))
    misses = 0
    thr = 0
    for index, (result, (config_lines, beats)) in enumerate(zip(results, expected)):
        model_beats = [data | user << 256 | last << 280 for data, user, last in result.beats]
        ok = config_lines[15] == thr and config_lines[16] == result.threshold and model_beats == beats
        ok &= config_lines[17] == len(occasions[index][2]) and config_lines[18] == len(beats)
        print(f"{'pass' if ok else 'FAIL'} {arguments.folder.name} occasion {index}")
        misses += not ok
        thr = result.threshold

    if arguments.trace:
        occasion, group, lane, kind = arguments.trace
        key = (int(group), int(lane), kind if kind == "inverse" else int(kind))
        passes = dict(results[int(occasion)].trace)[key]
        for stage, data in enumerate(passes, 1):
            print(f"pass {stage}")
            for w in range(len(data) // 4):
                print(f"  {w:3d} " + "".join(f"{pack(data[4 * w + p]):08x}" for p in reversed(range(4))))

    print(f"{len(results) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
