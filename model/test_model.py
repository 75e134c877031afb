import os
import sys
import unittest
from pathlib import Path

import numpy as np

# ILF_MODEL_DIR points the tests at another copy of the model, to see them fail on a broken one.
sys.path.insert(0, os.environ.get("ILF_MODEL_DIR", str(Path(__file__).resolve().parent)))
import ilf_model as m


def blank_ctus(picture, **changes):
    ctus = []
    for cy in range(picture.ctu_rows):
        for cx in range(picture.ctu_columns):
            ctu = m.CtuParams(cx=cx, cy=cy)
            for name, value in changes.items():
                setattr(ctu, name, value)
            ctus.append(ctu)
    return ctus


def planes_of(picture, value):
    return [np.full((h, w), value, dtype=np.int64)
            for w, h in (m.plane_size(picture, p) for p in range(3))]


class Deblocking(unittest.TestCase):
    def test_thresholds_at_ten_bits(self):
        picture = m.PictureParams(width=64, height=64, bit_depth=10)
        self.assertEqual(m.edge_thresholds(60, 60, picture), (156, 44))
        self.assertEqual(m.edge_thresholds(0, 1, picture), (0, 0))

    def test_index_clip_and_offsets(self):
        picture = m.PictureParams(width=64, height=64, bit_depth=8, alpha_offset=15, beta_offset=-16)
        self.assertEqual(m.edge_thresholds(127, 127, picture), (64, 27))
        self.assertEqual(m.edge_thresholds(20, 21, picture), (m.ALPHA[36], m.BETA[5]))

    def test_strong_luma_line(self):
        line = [500, 500, 500, 540, 540, 540]
        self.assertEqual(m.filter_line(line, 156, 44, False), [505, 508, 518, 523, 533, 535])

    def test_chroma_is_one_weaker(self):
        line = [500, 500, 500, 540, 540, 540]
        self.assertEqual(m.filter_line(line, 156, 44, True), [500, 503, 513, 528, 538, 540])

    def test_small_step_untouched(self):
        self.assertEqual(m.filter_line([0, 10, 10, 11, 11, 30], 100, 40, False), [0, 10, 10, 11, 11, 30])
        self.assertEqual(m.filter_line([7, 7, 7, 9, 9, 9], 100, 40, False)[2:4], [8, 8])

    def test_flag_one_skips_chroma(self):
        picture = m.PictureParams(width=64, height=64, bit_depth=10)
        planes = planes_of(picture, 500)
        for plane in planes:
            plane[:, plane.shape[1] // 2:] = 540
        ctus = blank_ctus(picture, qp=(60, 60, 60), edge_v=(1,) * 64)
        result = m.deblock(planes, picture, ctus)
        self.assertEqual(list(result[0][5, 29:35]), [505, 508, 518, 523, 533, 535])
        self.assertTrue(np.array_equal(result[1], planes[1]))


class Sao(unittest.TestCase):
    def test_edge_offset_categories_and_border(self):
        picture = m.PictureParams(width=16, height=16, bit_depth=10)
        planes = planes_of(picture, 100)
        planes[0][4, 4] = 90
        planes[0][4, 8] = 110
        planes[0][4, 0] = 50
        sao = (m.SaoParams(kind=m.SAO_EDGE, eo_class=0, offsets=(6, 1, -1, -6)),) + (m.SaoParams(),) * 2
        result = m.sao(planes, picture, blank_ctus(picture, sao=sao))
        self.assertEqual(result[0][4, 4], 96)
        self.assertEqual(result[0][4, 8], 104)
        self.assertEqual(result[0][4, 0], 50)
        self.assertEqual(result[0][4, 3], 99)
        self.assertEqual(result[0][4, 1], 99)

    def test_band_offset_and_clip(self):
        picture = m.PictureParams(width=16, height=16, bit_depth=8)
        planes = planes_of(picture, 0)
        planes[0][0, :4] = [250, 8, 16, 100]
        sao = (m.SaoParams(kind=m.SAO_BAND, band_pos=31, band_pos2=2, offsets=(7, -7, 3, -128)),) \
            + (m.SaoParams(),) * 2
        result = m.sao(planes, picture, blank_ctus(picture, sao=sao))
        self.assertEqual(list(result[0][0, :4]), [255, 8, 19, 100])
        self.assertEqual(result[0][1, 0], 0)

    def test_shifted_unit(self):
        picture = m.PictureParams(width=128, height=128)
        self.assertEqual(m.sao_unit(picture, 0, 59, 59), (0, 0))
        self.assertEqual(m.sao_unit(picture, 0, 60, 60), (1, 1))
        self.assertEqual(m.sao_unit(picture, 1, 27, 28), (0, 1))
        self.assertEqual(m.sao_unit(picture, 0, 127, 127), (1, 1))

    def test_units_cover_the_plane(self):
        picture = m.PictureParams(width=200, height=136)
        for plane in range(3):
            width, height = m.plane_size(picture, plane)
            size = 64 if plane == 0 else 32
            sao_owner = np.full((height, width), -1)
            alf_owner = np.full((height, width), -1)
            for cy in range(picture.ctu_rows):
                for cx in range(picture.ctu_columns):
                    x0, x1, y0, y1 = m.unit_bounds(picture, plane, cx, cy, 4)
                    sao_owner[y0:y1, x0:x1] = cy * 8 + cx
                    x0, x1, y0, y1 = m.unit_bounds(picture, plane, cx, cy, 0)
                    alf_owner[y0:y1, x0:x1] = cy * 8 + cx
            for y in range(height):
                for x in range(width):
                    ux, uy = m.sao_unit(picture, plane, x, y)
                    self.assertEqual(sao_owner[y, x], uy * 8 + ux)
                    uy = min((y + 4) // size, picture.ctu_rows - 1)
                    self.assertEqual(alf_owner[y, x], uy * 8 + x // size)


class Alf(unittest.TestCase):
    def test_regions(self):
        self.assertEqual(m.alf_region(0, 0, 3840, 2160), 0)
        self.assertEqual(m.alf_region(59, 33, 3840, 2160), 8)
        self.assertEqual(m.alf_region(15, 0, 3840, 2160), 1)
        self.assertEqual(m.alf_region(14, 0, 3840, 2160), 0)
        self.assertEqual(m.alf_region(2, 1, 192, 72), 9)
        seen = {m.alf_region(cx, cy, 256, 256) for cx in range(4) for cy in range(4)}
        self.assertEqual(seen, set(range(16)))

    def test_identity_and_flat(self):
        picture = m.PictureParams(width=128, height=128, alf_enable=(True, True, True))
        smooth = [[3, -2, 1, 4, 1, -1, 2, 5]]
        smooth[0].append(64 - 2 * sum(smooth[0]))
        picture.coefficients = smooth * 18
        ctus = blank_ctus(picture, alf_enable=(True, True, True))
        flat = planes_of(picture, 613)
        for plane in m.alf(flat, picture, ctus):
            self.assertTrue(np.all(plane == 613))
        picture.coefficients = [[0] * 8 + [64]] * 18
        rng = np.random.default_rng(1)
        noisy = [rng.integers(0, 1024, plane.shape) for plane in flat]
        for before, after in zip(noisy, m.alf(noisy, picture, ctus)):
            self.assertTrue(np.array_equal(before, after))

    def test_rounding(self):
        picture = m.PictureParams(width=64, height=64, alf_enable=(True, False, False))
        picture.coefficients = [[0] * 8 + [1]] * 18
        ctus = blank_ctus(picture, alf_enable=(True, False, False))
        planes = planes_of(picture, 32)
        planes[0][0, 0] = 31
        result = m.alf(planes, picture, ctus)[0]
        self.assertEqual(result[0, 1], 1)
        self.assertEqual(result[0, 0], 0)

    def test_virtual_boundary(self):
        picture = m.PictureParams(width=64, height=128, alf_enable=(True, False, False))
        picture.coefficients = [[1, 2, 3, 4, 5, 6, 7, 8, 64 - 72]] * 18
        ctus = blank_ctus(picture, alf_enable=(True, False, False))
        planes = planes_of(picture, 0)
        planes[0][60:, :] = 500
        result = m.alf(planes, picture, ctus)[0]
        self.assertTrue(np.all(result[:60] == 0))
        self.assertTrue(np.all(result[60:] == 500))

    def test_bottom_row_has_no_boundary(self):
        picture = m.PictureParams(width=64, height=64, alf_enable=(True, False, False))
        picture.coefficients = [[8, 0, 0, 0, 0, 0, 0, 0, 48]] * 18
        ctus = blank_ctus(picture, alf_enable=(True, False, False))
        planes = planes_of(picture, 0)
        planes[0][62, :] = 640
        result = m.alf(planes, picture, ctus)[0]
        self.assertEqual(result[59, 10], 80)
        self.assertEqual(result[62, 10], 480)

    def test_corner_rule(self):
        picture = m.PictureParams(width=128, height=128, alf_enable=(True, False, False))
        ctus = blank_ctus(picture, alf_enable=(True, False, False))
        planes = planes_of(picture, 0)
        planes[0][:, 63] = 256
        planes[0][61, 65] = 128

        # (60, 64) opens unit (1, 1): its upper-left c2 tap reads column 64, not 63.
        picture.coefficients = [[0, 0, 64, 0, 0, 0, 0, 0, -64]] * 18
        result = m.alf(planes, picture, ctus)[0]
        self.assertEqual(result[60, 64], 128)
        self.assertEqual(result[30, 64], 256)

        # (59, 64) closes unit (1, 0): its lower-left c4 tap reads column 64, not 63.
        picture.coefficients = [[0, 0, 0, 0, 64, 0, 0, 0, -64]] * 18
        result = m.alf(planes, picture, ctus)[0]
        self.assertEqual(result[59, 64], 0)
        self.assertEqual(result[30, 64], 256)


class Picture(unittest.TestCase):
    def test_flat_picture_stays_flat(self):
        picture = m.PictureParams(width=192, height=136, bit_depth=10, alf_enable=(True, True, True),
                                  alpha_offset=8, beta_offset=8)
        taps = [2, -3, 1, 5, 0, -1, 4, 6]
        picture.coefficients = [taps + [64 - 2 * sum(taps)]] * 18
        sao = tuple(m.SaoParams(kind=m.SAO_EDGE, eo_class=c, offsets=(6, 1, -1, -6)) for c in (0, 2, 3))
        ctus = blank_ctus(picture, qp=(79, 70, 65), alf_enable=(True, True, True), sao=sao,
                          edge_v=(2,) * 64, edge_h=(2,) * 64)
        planes = planes_of(picture, 321)
        for plane in m.filter_picture(planes, picture, ctus):
            self.assertTrue(np.all(plane == 321))


if __name__ == "__main__":
    unittest.main()
