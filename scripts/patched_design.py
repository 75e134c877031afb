#!/usr/bin/env python3
"""Design description of the patched copy: the RTL, bench and model files that the copy holds
are named inside it, and everything else stays where the project keeps it."""
import argparse
import json
import os


def relocate(path, copy):
    moved = os.path.join(copy, path)
    return moved if os.path.exists(moved) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, args.copy) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = relocate(design["model"], args.copy)
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
