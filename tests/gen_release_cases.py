#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as g  # noqa: E402


# CASES OF THE PATCHED TESTBENCH
# The locked cases and their generator stay as they are. These cases are written with the same
# helpers and fixed seeds.
def case_dbk_off(rng):
    # Narrow pictures with deblocking off. The bench sends their samples at about one beat in ten
    # cycles.
    pictures = []
    for width, height in ((16, 72), (24, 144)):
        picture = g.natural_picture(rng, width, height)
        picture.dbk_enable = False
        ctus = g.raster(picture, lambda cx, cy: g.natural_ctu(rng, picture, cx, cy))
        pictures.append((picture, ctus, g.natural_planes(rng, picture), []))
    return pictures


def case_tag_start(rng):
    # The bench damages the first beat of the CTUs listed with each picture, and the expected output
    # takes every sample of those CTUs as 0. The last picture is left whole.
    pictures = []
    for width, height, lost in ((16, 16, [(0, 0)]), (16, 16, []), (64, 136, [(0, 2)]),
                                (64, 136, [(0, 1), (0, 2)]), (64, 136, [])):
        picture = g.natural_picture(rng, width, height)
        ctus = g.raster(picture, lambda cx, cy: g.natural_ctu(rng, picture, cx, cy))
        pictures.append((picture, ctus, g.natural_planes(rng, picture), lost))
    return pictures


CASES = {
    "dbk_off": (case_dbk_off, 20),
    "tag_start": (case_tag_start, 21),
}


def without_ctus(planes, lost):
    planes = [content.copy() for content in planes]
    for cx, cy in lost:
        for plane in range(3):
            size = 64 if plane == 0 else 32
            planes[plane][cy * size:(cy + 1) * size, cx * size:(cx + 1) * size] = 0
    return planes


# The sample and side files hold the whole input, and the expected files the model's output for
# the input with the lost CTUs at 0. lost.hex lists those CTUs for the model's own check.
def write_case(folder, pictures):
    whole = [(picture, ctus, planes) for picture, ctus, planes, lost in pictures]
    count = g.write_case(folder, whole)
    lost_ctus = [index << 12 | cy << 6 | cx for index, (_, _, _, lost) in enumerate(pictures) for cx, cy in lost]
    if not lost_ctus:
        return count
    zeroed = [(picture, ctus, without_ctus(planes, lost)) for picture, ctus, planes, lost in pictures]
    with tempfile.TemporaryDirectory() as scratch:
        g.write_case(Path(scratch), zeroed)
        for name in ("y", "cb", "cr"):
            (folder / f"expect_{name}.hex").write_bytes((Path(scratch) / f"expect_{name}.hex").read_bytes())
    g.write_hex(folder / "lost.hex", lost_ctus, 4)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=g.ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        make, seed = CASES[name]
        count = write_case(arguments.out / name, make(np.random.default_rng(seed)))
        print(f"{name}: {count} CTUs")


if __name__ == "__main__":
    main()
