# ==============================================================================
# test_model.py
# Self-check of the YUV sampler reference model
# ==============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from yuv_sampler_model import (CHROMA, CHROMA_LAYOUT, CONTROL, LUMA, LUMA_LAYOUT, OKAY,
                               SLVERR, Layout, PortDisabled, Probe, UndefinedRead,
                               YuvSampler, direct_result)


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def frac(left=0, right=0, top=0, bottom=0):
    return left | right << 8 | top << 16 | bottom << 24


def pack(containers):
    return sum(value << 16 * k for k, value in enumerate(containers))


def load_row(model, plane, row, containers):
    """Write 40 containers to one tile row with three fills, the last wrapping."""
    words = [pack(containers[4 * w:4 * w + 4]) for w in range(10)]
    for first in (0, 4, 8):
        model.fill(plane, row, first, [words[(first + k) % 10] for k in range(4)])


def luma_containers(texels, low_bits=0x2A):
    return [t << 6 | low_bits for t in texels]


def chroma_containers(cb, cr, low_bits=0x15):
    containers = []
    for blue, red in zip(cb, cr):
        containers += [blue << 6 | low_bits, red << 6 | low_bits]
    return containers


def sampler(control=0x7, luma=0x700, chroma=0x700):
    model = YuvSampler()
    assert model.write(CONTROL, control) == OKAY
    assert model.write(LUMA_LAYOUT, luma) == OKAY
    assert model.write(CHROMA_LAYOUT, chroma) == OKAY
    return model


def constant_luma(texel, rows=range(128)):
    model = sampler()
    for row in rows:
        load_row(model, LUMA, row, luma_containers([texel] * 40))
    return model


def ramp_luma(model, rows):
    """Texel x of every row holds 8 (x + 1)."""
    for row in rows:
        load_row(model, LUMA, row, luma_containers([8 * (x + 1) for x in range(40)]))


# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

class RegisterTests(unittest.TestCase):
    def test_reset_values(self):
        model = YuvSampler()
        self.assertEqual(model.read(CONTROL), (0x0, OKAY))
        self.assertEqual(model.read(LUMA_LAYOUT), (0x600, OKAY))
        self.assertEqual(model.read(CHROMA_LAYOUT), (0x640, OKAY))

    def test_reserved_bits(self):
        model = YuvSampler()
        self.assertEqual(model.write(CONTROL, 0xFFFF_FFFF), OKAY)
        self.assertEqual(model.read(CONTROL)[0], 0xF)
        self.assertEqual(model.write(LUMA_LAYOUT, 0xFFF1_FB00), OKAY)
        self.assertEqual(model.read(LUMA_LAYOUT)[0], 0x0001_0300)

    def test_layout_limits(self):
        cases = [
            (0x0000_0000, SLVERR),
            (0x0000_0100, OKAY),
            (0x0000_0700, OKAY),
            (0x0000_0701, SLVERR),
            (0x0000_0378, OKAY),
            (0x0000_0379, SLVERR),
            (0x0000_017E, OKAY),
            (0x0000_017F, SLVERR),
            (0x0009_0640, OKAY),
            (0x000A_0640, SLVERR),
            (0x000F_0640, SLVERR),
        ]
        for value, response in cases:
            with self.subTest(value=hex(value)):
                model = YuvSampler()
                self.assertEqual(model.write(CHROMA_LAYOUT, value), response)
                expected = value if response == OKAY else 0x640
                self.assertEqual(model.read(CHROMA_LAYOUT)[0], expected)

    def test_strobes(self):
        model = YuvSampler()
        self.assertEqual(model.write(LUMA_LAYOUT, 0x0000_0000, 0b0010), SLVERR)
        self.assertEqual(model.write(LUMA_LAYOUT, 0x0000_007F, 0b0001), SLVERR)
        self.assertEqual(model.write(LUMA_LAYOUT, 0x000A_0000, 0b0100), SLVERR)
        self.assertEqual(model.read(LUMA_LAYOUT)[0], 0x600)
        self.assertEqual(model.write(LUMA_LAYOUT, 0xFFFF_FFFF, 0b0000), OKAY)
        self.assertEqual(model.read(LUMA_LAYOUT)[0], 0x600)
        self.assertEqual(model.write(LUMA_LAYOUT, 0x1209_0340, 0b0100), OKAY)
        self.assertEqual(model.read(LUMA_LAYOUT)[0], 0x0009_0600)
        self.assertEqual(model.write(LUMA_LAYOUT, 0x0000_0340, 0b0011), OKAY)
        self.assertEqual(model.read(LUMA_LAYOUT)[0], 0x0009_0340)

    def test_bad_offsets(self):
        model = YuvSampler()
        for offset in (0x01, 0x02, 0x03, 0x05, 0x0C, 0x10, 0xFC, 0xFF):
            with self.subTest(offset=hex(offset)):
                self.assertEqual(model.write(offset, 0xF), SLVERR)
                self.assertEqual(model.read(offset), (0, SLVERR))
        self.assertEqual(model.registers, YuvSampler().registers)

    def test_disabled_ports(self):
        model = YuvSampler()
        with self.assertRaises(PortDisabled):
            model.fill(LUMA, 0, 0, [0] * 4)
        with self.assertRaises(PortDisabled):
            model.probe(Probe())
        model.write(CONTROL, 0x2)
        model.fill(LUMA, 0, 0, [0] * 4)
        with self.assertRaises(PortDisabled):
            model.probe(Probe())


# ------------------------------------------------------------------------------
# Filter arithmetic
# ------------------------------------------------------------------------------

class FilterTests(unittest.TestCase):
    def check(self, texels, fraction, recip, expected):
        """Check one luma footprint at the origin on both paths."""
        height = len(texels)
        width = len(texels[0])
        self.assertEqual(direct_result(texels, fraction, recip), expected)
        model = sampler()
        for row in range(128):
            values = texels[row] if row < height else [0] * width
            load_row(model, LUMA, row, luma_containers(values + [0] * (40 - width)))
        probe = Probe(luma_width=width - 1, luma_height=height - 1,
                      luma_frac=fraction, luma_recip=recip)
        self.assertEqual(model.probe(probe)[0], expected)

    def test_exact_and_clamp(self):
        # 3x2 at 1/2 edges weighs 2^17, so the result is t recip / 2^15
        half = frac(128, 128, 128, 128)
        full = [[1023] * 3] * 2
        self.check(full, half, 0x8000, 1023)
        self.check(full, half, 0x8001, 1023)
        self.check(full, half, 0x8021, 1023)
        self.check(full, half, 0xFFFF, 1023)
        self.check([[512] * 3] * 2, half, 0xFFFF, 1023)
        self.check([[511] * 3] * 2, half, 0xFFFF, 1022)
        self.check([[100] * 3] * 2, half, 0xFFFF, 200)

    def test_ties(self):
        half = frac(128, 128, 128, 128)
        for texel, expected in ((1, 0), (3, 2), (5, 2), (7, 4), (6, 3), (1023, 512)):
            with self.subTest(texel=texel):
                self.check([[texel] * 3] * 2, half, 0x4000, expected)
        # 1x1 at 1/2 and recip 1/2 gives t / 8
        single = frac(128, 0, 128, 0)
        for texel, expected in ((4, 0), (12, 2), (20, 2), (28, 4), (11, 1), (13, 2)):
            with self.subTest(texel=texel):
                self.check([[texel]], single, 0x8000, expected)

    def test_recip_zero(self):
        self.check([[1023] * 16] * 8, frac(255, 255, 255, 255), 0x0000, 0)

    def test_full_fractions(self):
        # weights 1022 x 510, constant 1023 gives S = 533208060
        texels = [[1023] * 4] * 2
        self.check(texels, frac(255, 255, 255, 255), 8, 1)
        self.check(texels, frac(255, 255, 255, 255), 0xFFFF, 1023)

    def test_zero_fraction(self):
        # column 0 is weighed out, S = 128 (256 x 4 + 128 x 4)
        self.check([[1023, 4, 4]], frac(0, 128, 128, 99), 0xAAAB, 2)
        self.check([[1023, 4, 4]], frac(0, 128, 0, 99), 0xFFFF, 0)

    def test_single_column(self):
        self.check([[512]], frac(128, 200, 128, 50), 0x8000, 64)
        self.check([[512], [512]], frac(128, 200, 128, 0), 0x8000, 64)

    def test_single_row(self):
        self.check([[512, 512]], frac(64, 64, 128, 7), 0x8000, 64)
        self.check([[512, 512, 512]], frac(0, 0, 128, 255), 0x8000, 128)


# ------------------------------------------------------------------------------
# Bank layout and footprints
# ------------------------------------------------------------------------------

class LayoutTests(unittest.TestCase):
    def test_fill_location(self):
        # base 10, 8 rows, skew 3: row 13 folds to 5, word 12 to 2
        model = sampler(luma=0x0003_030A)
        model.fill(LUMA, 13, 12, [0x11, 0x22, 0x33, 0x44])
        self.assertEqual([model.banks[bank][15] for bank in (0, 1, 2, 3)], [0x11, 0x22, 0x33, 0x44])
        self.assertEqual(Layout(10, 3, 3).locate(13, 12), (0, 15))
        self.assertEqual(sum(word is not None for bank in model.banks for word in bank), 4)

    def test_fill_word_wrap(self):
        model = sampler(luma=0x0009_0100)
        model.fill(LUMA, 1, 8, [1, 2, 3, 4])
        # row 1, skew 9: words 8, 9, 0, 1 land in banks 2, 3, 4, 5
        self.assertEqual([model.banks[bank][1] for bank in (2, 3, 4, 5)], [1, 2, 3, 4])

    def test_origin_beyond_window(self):
        model = sampler()
        ramp_luma(model, [5])
        single = frac(128, 0, 128, 0)
        at = lambda x: model.probe(Probe(luma_x=x, luma_y=5, luma_frac=single, luma_recip=0x8000))[0]
        self.assertEqual(at(23), 24)
        self.assertEqual(at(63), 24)
        self.assertEqual(at(40), 1)

    def test_row_end_wrap(self):
        model = sampler()
        ramp_luma(model, [0])
        probe = Probe(luma_x=38, luma_width=3, luma_frac=frac(128, 128, 128, 0), luma_recip=0x8000)
        self.assertEqual(model.probe(probe)[0], 123)

    def test_two_rows(self):
        model = sampler(luma=0x0000_0100)
        load_row(model, LUMA, 0, luma_containers([8] * 40))
        load_row(model, LUMA, 1, luma_containers([16] * 40))
        fraction = frac(128, 0, 255, 0)
        probe = Probe(luma_y=1, luma_height=7, luma_frac=fraction, luma_recip=0x8000)
        self.assertEqual(model.probe(probe)[0], 22)
        probe = Probe(luma_y=126, luma_height=7, luma_frac=fraction, luma_recip=0x8000)
        self.assertEqual(model.probe(probe)[0], 20)

    def test_last_row_wrap(self):
        for layout, last in ((0x0000_0700, 127), (0x0004_0640, 63)):
            with self.subTest(layout=hex(layout)):
                model = sampler(luma=layout)
                for row in range(7):
                    load_row(model, LUMA, row, luma_containers([8] * 40))
                load_row(model, LUMA, last, luma_containers([1000] * 40))
                probe = Probe(luma_y=127, luma_height=7, luma_frac=frac(128, 0, 128, 128),
                              luma_recip=0x8000)
                self.assertEqual(model.probe(probe)[0], 138)

    def test_chroma_alias_and_skew(self):
        model = sampler(control=0xF)
        ramp_luma(model, [0])
        probe = Probe(chroma_x=3, chroma_frac=frac(128, 0, 128, 0), chroma_recip=0x8000)
        self.assertEqual(model.probe(probe)[1:], (7, 8))
        # chroma skew 7 moves its word w onto luma word w + 7
        model.write(CHROMA_LAYOUT, 0x0007_0700)
        probe = Probe(chroma_x=0, chroma_frac=frac(128, 0, 128, 0), chroma_recip=0x8000)
        self.assertEqual(model.probe(probe)[1:], (29, 30))
        probe = Probe(chroma_x=26, chroma_frac=frac(128, 0, 128, 0), chroma_recip=0x8000)
        self.assertEqual(model.probe(probe)[1:], (1, 2))

    def test_plane_enables(self):
        model = sampler(control=0xF)
        ramp_luma(model, [0])
        probe = Probe(luma_x=1, luma_frac=frac(128, 0, 128, 0), luma_recip=0x8000,
                      chroma_x=1, chroma_frac=frac(128, 0, 128, 0), chroma_recip=0x8000)
        self.assertEqual(model.probe(probe), (2, 3, 4))
        model.write(CONTROL, 0xB)
        self.assertEqual(model.probe(probe), (0, 3, 4))
        model.write(CONTROL, 0x7)
        self.assertEqual(model.probe(probe), (2, 0, 0))
        model.write(CONTROL, 0x3)
        self.assertEqual(model.probe(probe), (0, 0, 0))

    def test_undefined_read(self):
        model = sampler()
        with self.assertRaises(UndefinedRead):
            model.probe(Probe(luma_recip=1))
        model.write(CONTROL, 0x3)
        self.assertEqual(model.probe(Probe(luma_recip=1)), (0, 0, 0))


# ------------------------------------------------------------------------------
# Banked path against direct path
# ------------------------------------------------------------------------------

class CrossCheckTests(unittest.TestCase):
    def test_random_footprints(self):
        generator = random.Random(20240611)
        for _ in range(40):
            luma_rows = 1 << generator.randint(1, 6)
            chroma_rows = 1 << generator.randint(1, 6)
            luma = Layout(generator.randint(0, 64 - luma_rows), luma_rows.bit_length() - 1,
                          generator.randint(0, 9))
            chroma = Layout(64 + generator.randint(0, 64 - chroma_rows),
                            chroma_rows.bit_length() - 1, generator.randint(0, 9))
            model = sampler(control=0xF, luma=luma.encode(), chroma=chroma.encode())

            images = {}
            for plane, rows in ((LUMA, luma_rows), (CHROMA, chroma_rows)):
                images[plane] = [[generator.getrandbits(16) for _ in range(40)] for _ in range(rows)]
                for row, containers in enumerate(images[plane]):
                    load_row(model, plane, row + rows * generator.randint(0, 127 // rows), containers)

            for _ in range(50):
                probe = Probe(**{name: generator.getrandbits(bits)
                                 for name, bits in (("luma_x", 6), ("luma_y", 7), ("luma_width", 4),
                                                    ("luma_height", 3), ("luma_frac", 32),
                                                    ("luma_recip", 16), ("chroma_x", 5),
                                                    ("chroma_y", 7), ("chroma_width", 3),
                                                    ("chroma_height", 2), ("chroma_frac", 32),
                                                    ("chroma_recip", 16))})
                expected = []
                for plane, container in ((LUMA, 0), (CHROMA, 0), (CHROMA, 1)):
                    x, y, width, height, fraction, recip = probe.plane(plane)
                    columns = 40 if plane == LUMA else 20
                    image = images[plane]
                    grid = []
                    for j in range(height):
                        line = image[(y + j) % len(image)]
                        if plane == LUMA:
                            picks = [line[(x % 40 + i) % 40] for i in range(width)]
                        else:
                            picks = [line[2 * ((x % columns + i) % columns) + container]
                                     for i in range(width)]
                        grid.append([value >> 6 for value in picks])
                    expected.append(direct_result(grid, fraction, recip))
                self.assertEqual(model.probe(probe), tuple(expected), msg=repr(probe))


if __name__ == "__main__":
    unittest.main()
