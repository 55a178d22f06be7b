import argparse
import sys

from srsce_model.plan import LENGTHS, radices
from srsce_model.schedule import group_interval, latency, load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--users", type=int, help="add the group interval at this number of users")
    arguments = parser.parse_args()
    constants = load()

    header = ["N", "P", "latency (cycles)"]
    if arguments.users:
        header.append(f"group interval at {arguments.users} users (cycles)")
    print(".. list-table:: Latency from the last input beat to the first output beat")
    print("   :header-rows: 1")
    print()
    rows = [header]
    for length in LENGTHS:
        row = [length, len(radices(length)), f"{latency(length, constants):,}"]
        if arguments.users:
            row.append(f"{group_interval(length, arguments.users, constants):,}")
        rows.append(row)
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
