"""Gap between the ECO round's timing and sign-off's on one routed database (make eco-gap).

Reads the endpoint files that flow/eco_gap.tcl wrote for the round's view and for sign-off's two modes at
the slow and the fast corner, takes sign-off's worst endpoints (hold at the fast corner, setup at the slow
one, each the worse of the two modes), and gives the distribution of the round's slack minus sign-off's on
them: a positive gap is slack that the round reads and sign-off does not. The sign-off view's worst figures
must equal those of sign-off's own slack check (its report.json), or the comparison is not of sign-off.
Fails on a missing file, a line it cannot read, or an endpoint that a view lacks.
"""
import argparse
import json
import math
import pathlib
import statistics
import sys

INF = float("inf")
# sign-off's items whose least value is an endpoint's least slack of each side
KINDS = {"hold": ("hold", "output_hold", "removal"), "setup": ("setup", "output_setup", "recovery")}


def slack(word):
    value = float(word)
    # the timer gives an unconstrained endpoint a slack of about 1e30
    return INF if abs(value) > 1e20 else value


def read(path):
    if not path.exists():
        sys.exit(f"eco_gap: no endpoint file {path}")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"eco_gap: {path}:{number}: cannot read '{line}'")
        try:
            ends[words[0]] = (slack(words[1]), slack(words[2]))
        except ValueError:
            sys.exit(f"eco_gap: {path}:{number}: cannot read '{line}'")
    if not ends:
        sys.exit(f"eco_gap: {path} is empty")
    return ends


def signoff_worst(report, side, mode, corner):
    """Sign-off's own worst slack (ps) of one side, mode and corner: each item's text begins with it in ns."""
    data = json.loads(report.read_text())
    found = []

    def walk(node):
        if isinstance(node, dict):
            name = str(node.get("name", ""))
            kind, _, rest = name.partition("/")
            if rest == f"{mode}/{corner}" and kind in KINDS[side] and "text" in node:
                found.append((name, node["text"]))
            for value in node.values():
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(data)
    if not any(name.startswith(f"{side}/") for name, _ in found):
        sys.exit(f"eco_gap: no item {side}/{mode}/{corner} in {report}")
    values = []
    for name, text in found:
        words = text.split()
        if len(words) < 2 or words[1] != "ns":
            sys.exit(f"eco_gap: cannot read the item {name}: '{text}'")
        values.append(float(words[0]) * 1000.0)
    return min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True, help="report.json of sign-off's slack check")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    args = parser.parse_args()

    views = {(view, corner): read(args.work / f"{view}_{corner}.txt")
             for view in ("round", "func", "shift") for corner in ("slow", "fast")}
    corner_name = {"slow": args.slow, "fast": args.fast}
    side_index = {"hold": 0, "setup": 1}
    failed = False
    lines = []
    for side, corner in (("hold", "fast"), ("setup", "slow")):
        index = side_index[side]
        signoff = {}
        for mode in ("func", "shift"):
            for name, slacks in views[(mode, corner)].items():
                signoff[name] = min(signoff.get(name, INF), slacks[index])
        # sign-off's view must read what sign-off read
        for mode in ("func", "shift"):
            own = min(slacks[index] for slacks in views[(mode, corner)].values())
            theirs_ps = signoff_worst(args.report, side, mode, corner_name[corner])
            agree = abs(own - theirs_ps) <= 0.05
            failed |= not agree
            lines.append(f"{side} {mode} {corner_name[corner]}: this view {own:.2f} ps, sign-off {theirs_ps:.2f} ps"
                         f" {'agree' if agree else 'DIFFER'}")
        worst = sorted((value, name) for name, value in signoff.items() if value < INF)[:args.count]
        round_view = views[("round", corner)]
        gaps = []
        for value, name in worst:
            if name not in round_view:
                sys.exit(f"eco_gap: endpoint {name} is not in the round's view at {corner}")
            mine = round_view[name][index]
            gaps.append((mine - value, name, value, mine))
        values = [gap for gap, *_ in gaps if math.isfinite(gap)]
        unseen = [name for gap, name, *_ in gaps if not math.isfinite(gap)]
        largest = max(gaps, key=lambda item: item[0] if math.isfinite(item[0]) else -INF)
        lines.append(f"{side} at {corner_name[corner]}, sign-off's worst {len(gaps)} endpoints "
                     f"({worst[0][0]:.2f} to {worst[-1][0]:.2f} ps): gap worst {max(values):+.2f} ps "
                     f"({largest[1]}: sign-off {largest[2]:.2f}, round {largest[3]:.2f}), least {min(values):+.2f}, "
                     f"mean {statistics.mean(values):+.2f}, standard deviation {statistics.pstdev(values):.2f}, "
                     f"{sum(1 for v in values if v > 0.5)} over +0.5 ps, unconstrained in the round {len(unseen)}")
        for name in unseen[:10]:
            lines.append(f"  unconstrained in the round: {name}")
        ranked = sorted(gaps, key=lambda item: -item[0] if math.isfinite(item[0]) else -INF)
        for gap, name, value, mine in ranked[:5]:
            lines.append(f"  {gap:+.2f} ps  {name}  sign-off {value:.2f}  round {mine:.2f}")
    print("\n".join(lines))
    (args.work / "gap.txt").write_text("\n".join(lines) + "\n")
    if failed:
        sys.exit("eco_gap: the sign-off view does not read what sign-off read")


if __name__ == "__main__":
    main()
