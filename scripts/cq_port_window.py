#!/usr/bin/env python3
import argparse
import sys

DERATE_EARLY = 0.95
DERATE_LATE = 1.05


def read(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["register", "early_ps", "late_ps", "hold_ps", "setup_ps"]:
            sys.exit(f"FAIL {path} does not start with the expected columns")
        for line in table:
            name, *values = line.rstrip("\n").split("\t")
            if len(values) != 4:
                sys.exit(f"FAIL {path}: cannot read '{line.strip()}'")
            early, late, hold, setup = (float(v) for v in values)
            rows[name] = {"nominal": 0.5 * (early / DERATE_EARLY + late / DERATE_LATE), "hold": hold, "setup": setup}
    if len(rows) != 256:
        sys.exit(f"FAIL {path} holds {len(rows)} registers, not 256")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()
    slow = read(args.slow)
    fast = read(args.fast)
    if set(slow) != set(fast):
        sys.exit("FAIL the two corners name different registers")

    ratios = [slow[n]["nominal"] / fast[n]["nominal"] for n in slow]
    worst_fast = min(slow, key=lambda n: fast[n]["hold"])
    print(f"nominal arrival at SS {min(r['nominal'] for r in slow.values()):.1f} to "
          f"{max(r['nominal'] for r in slow.values()):.1f} ps")
    print(f"SS to FF arrival ratio {min(ratios):.2f} to {max(ratios):.2f}")
    print(f"worst hold into the CQ pins: FF {fast[worst_fast]['hold']:.1f} ps at {worst_fast} "
          f"({slow[worst_fast]['nominal']:.1f} ps nominal), SS {min(r['hold'] for r in slow.values()):.1f} ps")
    print(f"worst setup into the CQ pins: SS {min(r['setup'] for r in slow.values()):.1f} ps, "
          f"FF {min(r['setup'] for r in fast.values()):.1f} ps")

    # A register that comes earlier by d nominal at SS comes earlier by d / ratio at FF, early-derated.
    lower = max(slow[n]["nominal"] - fast[n]["hold"] * slow[n]["nominal"] / fast[n]["nominal"] / DERATE_EARLY
                for n in slow)
    print(f"earliest nominal arrival that keeps hold at FF without buffers: {lower:.1f} ps")


if __name__ == "__main__":
    main()
