import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

CTU = 64

# DEBLOCKING TABLES
ALPHA = (
    0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 3, 3,
    4, 4, 5, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 16, 18, 20,
    22, 24, 26, 28, 30, 33, 33, 35, 35, 36, 37, 37, 39, 39, 42, 44,
    46, 48, 50, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64,
)
BETA = (
    0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2,
    2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 6, 6,
    6, 7, 7, 7, 8, 8, 8, 9, 9, 10, 10, 11, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27,
)

# ALF REGION ORDER
REGION_ORDER = (0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8)

# SAO KINDS AND CLASSES
SAO_OFF, SAO_BAND, SAO_EDGE = 0, 1, 2
EO_NEIGHBOURS = (
    ((0, -1), (0, 1)),
    ((-1, 0), (1, 0)),
    ((-1, -1), (1, 1)),
    ((-1, 1), (1, -1)),
)

# ALF TAPS (row, column, coefficient index)
ALF_TAPS = (
    (-3, 0, 0), (3, 0, 0),
    (-2, 0, 1), (2, 0, 1),
    (-1, -1, 2), (1, 1, 2),
    (-1, 0, 3), (1, 0, 3),
    (-1, 1, 4), (1, -1, 4),
    (0, -3, 5), (0, 3, 5),
    (0, -2, 6), (0, 2, 6),
    (0, -1, 7), (0, 1, 7),
    (0, 0, 8),
)


@dataclass
class SaoParams:
    kind: int = SAO_OFF
    eo_class: int = 0
    band_pos: int = 0
    band_pos2: int = 0
    offsets: tuple = (0, 0, 0, 0)


@dataclass
class CtuParams:
    cx: int
    cy: int
    qp: tuple = (32, 32, 32)                 # Y, Cb, Cr
    alf_enable: tuple = (False, False, False)
    sao: tuple = (SaoParams(), SaoParams(), SaoParams())
    edge_v: tuple = (0,) * 64                # block by*8+bx, its left edge
    edge_h: tuple = (0,) * 64                # block by*8+bx, its top edge


@dataclass
class PictureParams:
    width: int
    height: int
    bit_depth: int = 10
    dbk_enable: bool = True
    alpha_offset: int = 0
    beta_offset: int = 0
    alf_enable: tuple = (False, False, False)
    region_map: tuple = tuple(range(16))
    coefficients: list = field(default_factory=lambda: [[0] * 8 + [64] for _ in range(18)])

    @property
    def ctu_columns(self):
        return -(-self.width // CTU)

    @property
    def ctu_rows(self):
        return -(-self.height // CTU)


# GEOMETRY
def plane_size(picture, plane):
    if plane == 0:
        return picture.width, picture.height
    return picture.width // 2, picture.height // 2


def ctu_grid(picture, ctus):
    grid = {}
    for ctu in ctus:
        grid[(ctu.cx, ctu.cy)] = ctu
    for cy in range(picture.ctu_rows):
        for cx in range(picture.ctu_columns):
            if (cx, cy) not in grid:
                raise ValueError(f"CTU ({cx}, {cy}) has no record")
    return grid


def alf_region(cx, cy, width, height):
    columns = -(-width // CTU)
    rows = -(-height // CTU)
    x_interval = ((columns + 1) >> 2) * CTU
    y_interval = ((rows + 1) >> 2) * CTU
    x_index = 3 if x_interval == 0 else min(3, CTU * cx // x_interval)
    y_index = 3 if y_interval == 0 else min(3, CTU * cy // y_interval)
    return REGION_ORDER[4 * y_index + x_index]


def sao_unit(picture, plane, x, y):
    size = CTU if plane == 0 else CTU // 2
    return (min((x + 4) // size, picture.ctu_columns - 1),
            min((y + 4) // size, picture.ctu_rows - 1))


def unit_bounds(picture, plane, cx, cy, shift_columns):
    size = CTU if plane == 0 else CTU // 2
    width, height = plane_size(picture, plane)
    x0 = cx * size - (shift_columns if cx > 0 else 0)
    x1 = width if cx == picture.ctu_columns - 1 else (cx + 1) * size - shift_columns
    y0 = cy * size - (4 if cy > 0 else 0)
    y1 = height if cy == picture.ctu_rows - 1 else (cy + 1) * size - 4
    return x0, x1, y0, y1


# DEBLOCKING
def edge_thresholds(qp_p, qp_q, picture):
    qp = ((qp_p + qp_q + 1) >> 1) - 8 * (picture.bit_depth - 8)
    index_a = min(63, max(0, qp + picture.alpha_offset))
    index_b = min(63, max(0, qp + picture.beta_offset))
    shift = picture.bit_depth - 8
    return ALPHA[index_a] << shift, BETA[index_b] << shift


def filter_strength(p2, p1, p0, q0, q1, q2, alpha, beta, chroma):
    delta = abs(p0 - q0)
    if not (1 < delta < alpha):
        return 0
    flat_left = (2 if abs(p0 - p1) < beta else 0) + (1 if abs(p0 - p2) < beta else 0)
    flat_right = (2 if abs(q0 - q1) < beta else 0) + (1 if abs(q0 - q2) < beta else 0)
    flat = flat_left + flat_right
    same = p0 == p1 and q0 == q1
    if flat == 6:
        strength = 4 if same else 3
    elif flat == 5:
        strength = 3 if same else 2
    elif flat == 4:
        strength = 2 if flat_left == 2 else 1
    elif flat == 3:
        strength = 1 if abs(p1 - q1) < beta else 0
    else:
        strength = 0
    if chroma:
        strength = max(0, strength - 1)
    return strength


def filter_line(line, alpha, beta, chroma):
    p2, p1, p0, q0, q1, q2 = line
    strength = filter_strength(p2, p1, p0, q0, q1, q2, alpha, beta, chroma)
    if strength == 4:
        return [
            (4 * p0 + 3 * p2 + q0 + 4) >> 3,
            (7 * p0 + 6 * p2 + 3 * q0 + 8) >> 4,
            (9 * p0 + 9 * p2 + 8 * q0 + 6 * q2 + 16) >> 5,
            (9 * q0 + 9 * q2 + 8 * p0 + 6 * p2 + 16) >> 5,
            (7 * q0 + 6 * q2 + 3 * p0 + 8) >> 4,
            (4 * q0 + 3 * q2 + p0 + 4) >> 3,
        ]
    if strength == 3:
        return [
            p2,
            (3 * p2 + 8 * p1 + 4 * p0 + q0 + 8) >> 4,
            (p2 + 4 * p1 + 6 * p0 + 4 * q0 + q1 + 8) >> 4,
            (q2 + 4 * q1 + 6 * q0 + 4 * p0 + p1 + 8) >> 4,
            (3 * q2 + 8 * q1 + 4 * q0 + p0 + 8) >> 4,
            q2,
        ]
    if strength == 2:
        return [p2, p1,
                (3 * p1 + 10 * p0 + 3 * q0 + 8) >> 4,
                (3 * q1 + 10 * q0 + 3 * p0 + 8) >> 4,
                q1, q2]
    if strength == 1:
        return [p2, p1, (3 * p0 + q0 + 2) >> 2, (3 * q0 + p0 + 2) >> 2, q1, q2]
    return list(line)


def luma_flag(grid, luma_x, luma_y, vertical):
    ctu = grid[(luma_x // CTU, luma_y // CTU)]
    block = ((luma_y % CTU) // 8) * 8 + (luma_x % CTU) // 8
    return ctu.edge_v[block] if vertical else ctu.edge_h[block]


def deblock_plane(samples, picture, grid, plane, vertical):
    height, width = samples.shape
    scale = 1 if plane == 0 else 2
    out = samples.copy()
    edges = range(8, width if vertical else height, 8)
    lines = range(height if vertical else width)
    for edge in edges:
        for position in lines:
            x, y = (edge, position) if vertical else (position, edge)
            flag = luma_flag(grid, scale * x, scale * y, vertical)
            if flag == 0 or (plane > 0 and flag != 2):
                continue
            px, py = (x - 1, y) if vertical else (x, y - 1)
            qp_p = grid[(scale * px // CTU, scale * py // CTU)].qp[plane]
            qp_q = grid[(scale * x // CTU, scale * y // CTU)].qp[plane]
            alpha, beta = edge_thresholds(qp_p, qp_q, picture)
            if vertical:
                line = [int(v) for v in out[y, x - 3:x + 3]]
                out[y, x - 3:x + 3] = filter_line(line, alpha, beta, plane > 0)
            else:
                line = [int(v) for v in out[y - 3:y + 3, x]]
                out[y - 3:y + 3, x] = filter_line(line, alpha, beta, plane > 0)
    return out


def deblock(planes, picture, ctus):
    if not picture.dbk_enable:
        return [plane.copy() for plane in planes]
    grid = ctu_grid(picture, ctus)
    vertical = [deblock_plane(planes[p], picture, grid, p, True) for p in range(3)]
    return [deblock_plane(vertical[p], picture, grid, p, False) for p in range(3)]


# SAO
def edge_category(samples, eo_class):
    height, width = samples.shape
    padded = np.pad(samples.astype(np.int64), 1, mode="edge")
    (ay, ax), (by, bx) = EO_NEIGHBOURS[eo_class]
    centre = samples.astype(np.int64)
    first = padded[1 + ay:1 + ay + height, 1 + ax:1 + ax + width]
    second = padded[1 + by:1 + by + height, 1 + bx:1 + bx + width]
    category = np.sign(centre - first) + np.sign(centre - second)
    valid = np.ones((height, width), dtype=bool)
    for dy, dx in ((ay, ax), (by, bx)):
        if dy < 0:
            valid[0, :] = False
        if dy > 0:
            valid[-1, :] = False
        if dx < 0:
            valid[:, 0] = False
        if dx > 0:
            valid[:, -1] = False
    return category, valid


def sao_plane(samples, picture, grid, plane):
    maximum = (1 << picture.bit_depth) - 1
    out = samples.copy()
    categories = [edge_category(samples, eo_class) for eo_class in range(4)]
    for cy in range(picture.ctu_rows):
        for cx in range(picture.ctu_columns):
            params = grid[(cx, cy)].sao[plane]
            if params.kind == SAO_OFF:
                continue
            x0, x1, y0, y1 = unit_bounds(picture, plane, cx, cy, 4)
            block = samples[y0:y1, x0:x1].astype(np.int64)
            if params.kind == SAO_EDGE:
                category, valid = categories[params.eo_class]
                table = np.array([params.offsets[0], params.offsets[1], 0,
                                  params.offsets[2], params.offsets[3]], dtype=np.int64)
                offset = table[category[y0:y1, x0:x1] + 2]
                offset[~valid[y0:y1, x0:x1]] = 0
            elif params.kind == SAO_BAND:
                table = np.zeros(32, dtype=np.int64)
                bands = (params.band_pos, params.band_pos + 1,
                         params.band_pos2, params.band_pos2 + 1)
                for band, value in reversed(list(zip(bands, params.offsets))):
                    table[band % 32] = value
                offset = table[block >> (picture.bit_depth - 5)]
            else:
                raise ValueError(f"SAO kind {params.kind} is reserved")
            out[y0:y1, x0:x1] = np.clip(block + offset, 0, maximum)
    return out


def sao(planes, picture, ctus):
    grid = ctu_grid(picture, ctus)
    return [sao_plane(planes[p], picture, grid, p) for p in range(3)]


# ALF
def alf_plane(samples, picture, grid, plane):
    maximum = (1 << picture.bit_depth) - 1
    height, width = samples.shape
    source = samples.astype(np.int64)
    out = samples.copy()
    if not picture.alf_enable[plane]:
        return out
    for cy in range(picture.ctu_rows):
        for cx in range(picture.ctu_columns):
            ctu = grid[(cx, cy)]
            if not ctu.alf_enable[plane]:
                continue
            if plane == 0:
                region = alf_region(cx, cy, picture.width, picture.height)
                coefficients = picture.coefficients[picture.region_map[region]]
            else:
                coefficients = picture.coefficients[15 + plane]
            x0, x1, y0, y1 = unit_bounds(picture, plane, cx, cy, 0)
            rows = np.arange(y0, y1)
            columns = np.arange(x0, x1)
            total = np.zeros((y1 - y0, x1 - x0), dtype=np.int64)
            for dy, dx, index in ALF_TAPS:
                tap_rows = np.clip(rows + dy, y0, y1 - 1)
                tap_columns = np.clip(columns + dx, 0, width - 1)
                taps = source[np.ix_(tap_rows, tap_columns)]

                # Diagonal taps that the row clamp pulls onto the unit's first or last row
                # stay inside the unit's own columns, as the standard's corner rule says.
                if dx != 0 and dy != 0:
                    inside = np.clip(columns + dx, x0, x1 - 1)
                    if dy < 0:
                        taps[0, :] = source[y0, inside]
                    else:
                        taps[-1, :] = source[y1 - 1, inside]
                total += coefficients[index] * taps
            out[y0:y1, x0:x1] = np.clip((total + 32) >> 6, 0, maximum)
    return out


def alf(planes, picture, ctus):
    grid = ctu_grid(picture, ctus)
    return [alf_plane(planes[p], picture, grid, p) for p in range(3)]


def filter_picture(planes, picture, ctus):
    return alf(sao(deblock(planes, picture, ctus), picture, ctus), picture, ctus)


# SIDE INFORMATION
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_of(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def parse_picture_header(words):
    head = words[0]
    if field_of(head, 60, 4) != 1:
        raise ValueError("picture header expected")
    picture = PictureParams(
        width=field_of(head, 0, 12),
        height=field_of(head, 12, 12),
        bit_depth=10 if field_of(head, 24, 1) else 8,
        dbk_enable=bool(field_of(head, 25, 1)),
        alpha_offset=signed(field_of(head, 26, 5), 5),
        beta_offset=signed(field_of(head, 31, 5), 5),
        alf_enable=tuple(bool(field_of(head, 36 + p, 1)) for p in range(3)),
        region_map=tuple(field_of(words[1], 4 * r, 4) for r in range(16)),
    )
    picture.coefficients = []
    for k in range(18):
        taps = [signed(field_of(words[2 + 2 * k], 8 * i, 8), 8) for i in range(8)]
        taps.append(signed(field_of(words[3 + 2 * k], 0, 16), 16))
        picture.coefficients.append(taps)
    return picture


def parse_sao(word):
    return SaoParams(
        kind=field_of(word, 0, 2),
        eo_class=field_of(word, 2, 2),
        band_pos=field_of(word, 4, 5),
        band_pos2=field_of(word, 9, 5),
        offsets=tuple(signed(field_of(word, 14 + 8 * i, 8), 8) for i in range(4)),
    )


def parse_ctu_record(words):
    head = words[0]
    if field_of(head, 60, 4) != 2:
        raise ValueError("CTU record expected")
    flags_v = [field_of(words[4 + b // 32], 2 * (b % 32), 2) for b in range(64)]
    flags_h = [field_of(words[6 + b // 32], 2 * (b % 32), 2) for b in range(64)]
    return CtuParams(
        cx=field_of(head, 0, 6),
        cy=field_of(head, 6, 6),
        qp=(field_of(head, 12, 7), field_of(head, 19, 7), field_of(head, 26, 7)),
        alf_enable=tuple(bool(field_of(head, 33 + p, 1)) for p in range(3)),
        sao=tuple(parse_sao(words[1 + p]) for p in range(3)),
        edge_v=tuple(flags_v),
        edge_h=tuple(flags_h),
    )


def parse_side_stream(words):
    pictures = []
    position = 0
    while position < len(words):
        kind = field_of(words[position], 60, 4)
        if kind == 1:
            pictures.append((parse_picture_header(words[position:position + 38]), []))
            position += 38
        elif kind == 2:
            pictures[-1][1].append(parse_ctu_record(words[position:position + 8]))
            position += 8
        else:
            raise ValueError(f"side word {position} has type {kind}")
    return pictures


# VECTOR FOLDERS
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def check_case(folder):
    folder = Path(folder)
    picture_list = parse_side_stream(read_hex(folder / "side.hex"))
    beats = []
    for word in read_hex(folder / "rec.hex"):
        beats.append((word >> 64, (word >> 52) & 0xFFF, (word >> 40) & 0xFFF,
                      word & ((1 << 40) - 1)))
    inputs = split_pictures(beats, picture_list)
    # A case whose bench damages CTUs lists them in lost.hex, and their samples count as 0.
    if (folder / "lost.hex").exists():
        for word in read_hex(folder / "lost.hex"):
            planes = inputs[word >> 12]
            cx, cy = word & 0x3F, (word >> 6) & 0x3F
            for p in range(3):
                size = 64 if p == 0 else 32
                planes[p][cy * size:(cy + 1) * size, cx * size:(cx + 1) * size] = 0
    expected = [read_hex(folder / f"expect_{name}.hex") for name in ("y", "cb", "cr")]
    offsets = [0, 0, 0]
    mismatches = 0
    for (picture, ctus), planes in zip(picture_list, inputs):
        result = filter_picture(planes, picture, ctus)
        for p in range(3):
            flat = [int(v) for v in result[p].ravel()]
            reference = expected[p][offsets[p]:offsets[p] + len(flat)]
            mismatches += sum(1 for a, b in zip(flat, reference) if a != b)
            mismatches += abs(len(reference) - len(flat))
            offsets[p] += len(flat)
    for p in range(3):
        mismatches += len(expected[p]) - offsets[p]
    return mismatches


def split_pictures(beats, picture_list):
    planes_of = []
    position = 0
    for picture, ctus in picture_list:
        planes = [np.zeros((h, w), dtype=np.int64) for w, h in
                  (plane_size(picture, p) for p in range(3))]
        count = sum(plane.size for plane in planes) // 4
        for plane, x, y, data in beats[position:position + count]:
            for lane in range(4):
                planes[plane][y, x + lane] = (data >> (10 * lane)) & 0x3FF
        position += count
        planes_of.append(planes)
    if position != len(beats):
        raise ValueError(f"{len(beats) - position} sample beats left over")
    return planes_of


if __name__ == "__main__":
    failures = 0
    for argument in sys.argv[1:]:
        count = check_case(argument)
        print(f"{argument}: {'PASS' if count == 0 else f'FAIL {count} samples differ'}")
        failures += count != 0
    sys.exit(1 if failures or len(sys.argv) < 2 else 0)
