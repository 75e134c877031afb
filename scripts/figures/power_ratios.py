#!/usr/bin/env python3
import argparse
import json
import sys

IDLE_LIMIT = 0.15
STREAM_LIMIT = 0.45
CORNER = "TT"


def load(path, name):
    try:
        with open(path) as handle:
            figures = json.load(handle)
        total = float(figures["total_mw"])
        macro = float(figures["macro_mw"])
        corner = figures["corner"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL power of the {name} run: cannot read {path} ({error})")
    if corner != CORNER:
        sys.exit(f"FAIL power of the {name} run is at corner {corner}, not {CORNER}")
    if total <= 0 or macro < 0 or macro > total:
        sys.exit(f"FAIL power of the {name} run: total {total} mW and macros {macro} mW do not fit")
    return total, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="power of the full-load run")
    parser.add_argument("--idle", required=True, help="power of the idle run")
    parser.add_argument("--stream", required=True, help="power of the paced 4K60 run")
    args = parser.parse_args()

    runs = {"full": load(args.full, "full"), "idle": load(args.idle, "idle"), "stream": load(args.stream, "stream")}

    print(f"Power at the typical corner ({CORNER}), from the activity of each run")
    print(f"{'run':8} {'total mW':>10} {'macros mW':>10} {'cells mW':>10}")
    for name, (total, macro) in runs.items():
        print(f"{name:8} {total:10.3f} {macro:10.3f} {total - macro:10.3f}")

    full = runs["full"][0] - runs["full"][1]
    if full <= 0:
        sys.exit("FAIL standard-cell power of the full-load run is not positive")
    failures = 0
    for name, limit in (("idle", IDLE_LIMIT), ("stream", STREAM_LIMIT)):
        ratio = (runs[name][0] - runs[name][1]) / full
        good = ratio <= limit
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} standard-cell power {name} over full load: "
              f"{100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
