import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mbe_model import (IDENTITY, ONE, TILE, Engine, Reciprocal, Settings, accumulate, bank_words, bilinear, coefficients,
                       fold, homogeneous, interpolate, pack, quad_of, recip_bits_of, test_mode_read, tile_miss, unpack)
from mbe_pins import Field, count_raster, strobes


def marker_tile():
    return [[pack(row * 32 + column, 1023 - row * 32 - column, (row * 7 + column * 13) & 1023) for column in range(TILE)]
            for row in range(TILE)]


def scaled(matrix, factor):
    return [round(h * factor) for h in matrix]


class Reciprocal_(unittest.TestCase):

    def test_seed_table_lies_in_range(self):
        for bits in (14, 16, 18, 20):
            reciprocal = Reciprocal(bits)
            self.assertEqual(len(reciprocal.table), 1 << (bits // 2))
            for r0, square in reciprocal.table:
                self.assertTrue(1 << (bits - 1) < r0 < 1 << bits)
                self.assertEqual(square, (r0 * r0 + (1 << (bits - 1))) >> bits)

    def test_integer_positions_round_to_themselves(self):
        # The precision bound of the specification: at RECIP_BITS 16 to 20 an integer position below 32 is exact.
        chooser = random.Random(7)
        weights = [chooser.randrange(1, 1 << 39) for _ in range(300)] + [1 << e for e in range(39)] + [(1 << 39) - 1]
        for bits in (16, 18, 20):
            reciprocal = Reciprocal(bits)
            for wi in weights:
                for u in (0, 1, 17, 30, 31):
                    xi = u * wi
                    if xi >= 1 << 39:
                        continue
                    self.assertEqual(reciprocal.position(xi, 0, wi), (u << 8, 0), f"RECIP_BITS {bits}, W {wi}, u {u}")

    def test_misses_before_the_tile(self):
        reciprocal = Reciprocal(16)
        self.assertEqual(reciprocal.position(0, 0, 0), "w")
        self.assertEqual(reciprocal.position(0, 0, -ONE), "w")
        self.assertEqual(reciprocal.position(256 * ONE, 0, ONE), "far")
        self.assertEqual(reciprocal.position(-256 * ONE, 0, ONE), (-256 << 8, 0))
        self.assertEqual(reciprocal.position(0, -256 * ONE - 1, ONE), "far")


class Tile(unittest.TestCase):

    def test_neighbour_enters_only_with_a_fraction(self):
        self.assertIsNone(tile_miss(31 << 8, 31 << 8))
        self.assertIsNone(tile_miss(0, 0))
        self.assertEqual(tile_miss((31 << 8) + 1, 0), "u=31+")
        self.assertEqual(tile_miss(0, (31 << 8) + 1), "v=31+")
        self.assertEqual(tile_miss(-1, 0), "u<0")
        self.assertEqual(tile_miss(0, 32 << 8), "v>31")

    def test_identity_returns_every_tile_pixel(self):
        tile = marker_tile()
        engine = Engine(Settings(weight=[1024, 0, 0, 0], clip_lo=0, clip_hi=1023), 16)
        for y in range(TILE):
            for x in range(TILE):
                value, flags, _ = engine.pixel([tile] * 4, x, y)
                self.assertEqual(flags, 0)
                self.assertEqual(value, tile[y][x])

    def test_large_origin_at_one_and_a_half_identity(self):
        # H = 1.5 [1 0 1600; 0 1 900; 0 0 1] with the tile at (1600, 900): every tile pixel is hit at its own position.
        matrix = scaled([ONE, 0, 1600 * ONE, 0, ONE, 900 * ONE, 0, 0, ONE], 1.5)
        settings = Settings(clip_lo=0, clip_hi=1023, origin=[(1600, 900)] * 4, hprev=matrix, hcur=matrix)
        tile = marker_tile()
        engine = Engine(settings, 16)
        for y in range(TILE):
            for x in range(TILE):
                value, flags, _ = engine.pixel([tile] * 4, x, y)
                self.assertEqual((value, flags), (tile[y][x], 0), f"({x}, {y})")


    def test_each_footprint_pixel_comes_from_its_own_bank(self):
        for vi in range(TILE):
            for ui in range(TILE):
                words = bank_words(ui << 8, vi << 8)
                for row in (vi, (vi + 1) % TILE):
                    for column in (ui, (ui + 1) % TILE):
                        address, bank = quad_of(row, column)
                        self.assertEqual(words[bank], address, f"({ui}, {vi}) bank {bank}")

    def test_test_mode_read_of_the_capture_flops(self):
        # capture_pix = write_pix ^ {read_address[5:0], {3{read_address}}}, written out bit by bit
        chooser = random.Random(11)
        for _ in range(500):
            pixel, address = chooser.getrandbits(30), chooser.randrange(256)
            pattern = sum(((address >> (bit % 8)) & 1) << bit for bit in range(30))
            self.assertEqual(test_mode_read(pixel, address) & 0x3FFF_FFFF, pixel ^ pattern)
            self.assertEqual(test_mode_read(pixel, address) >> 30, address >> 6)


class Coefficients(unittest.TestCase):

    def test_interpolation_stays_between_the_ends(self):
        chooser = random.Random(3)
        for _ in range(2000):
            prev, cur = chooser.randrange(-1 << 31, 1 << 31), chooser.randrange(-1 << 31, 1 << 31)
            value = interpolate(prev, cur, chooser.randrange(1 << 16))
            self.assertTrue(min(prev, cur) <= value <= max(prev, cur))

    def test_origin_is_folded(self):
        settings = Settings(origin=[(5, -3), (0, 0), (0, 0), (0, 0)])
        loaded = coefficients(settings)[0]
        self.assertEqual(homogeneous(loaded, 5, 0), (0, 3 * ONE, ONE))

    def test_each_instant_has_its_own_matrix(self):
        cur = list(IDENTITY)
        cur[2] = 400 * ONE
        loaded = coefficients(Settings(hcur=cur))
        self.assertEqual([h[2] for h in loaded], [0, 100 * ONE, 200 * ONE, 300 * ONE])


class Accumulator(unittest.TestCase):

    def test_grey_stays_grey(self):
        grey = pack(512, 512, 512)
        for weights, luma in (([205, 205, 205, 205], 410), ([307, 307, 307, 307], 614)):
            value = accumulate([grey] * 4, [False] * 4, Settings(weight=weights))
            self.assertEqual(unpack(value), (luma, 512, 512))

    def test_white_is_clipped(self):
        white = pack(1023, 1023, 1023)
        value = accumulate([white] * 4, [False] * 4, Settings(weight=[307] * 4))
        self.assertEqual(unpack(value), (1019, 1019, 1019))
        value = accumulate([0] * 4, [False] * 4, Settings(weight=[307] * 4))
        self.assertEqual(unpack(value), (4, 4, 4))

    def test_misses_take_the_background(self):
        settings = Settings(background=pack(100, 200, 300), weight=[256] * 4)
        self.assertEqual(unpack(Engine(settings, 16).all_missed()), (100, 200, 300))
        self.assertEqual(unpack(Engine(Settings(), 16).all_missed()), (64, 512, 512))


class Raster(unittest.TestCase):

    def test_counting_with_and_without_line_lead(self):
        fields = [Field(5, 3, tail=1448), Field(4, 2, hblank=6, hs_lead=3, vpre=600)]
        counted = count_raster(strobes(fields))
        for f, found in zip(fields, counted):
            self.assertEqual([(p.x, p.y) for p in found["pixels"]], [(n % f.width, n // f.width) for n in range(f.width * f.height)])


class HandWorked(unittest.TestCase):
    """Values worked by hand from the formulas of the specification."""

    def test_seed_entries_and_newton_step(self):
        reciprocal = Reciprocal(16)
        self.assertEqual(reciprocal.table[0], (65408, 65280))
        self.assertEqual(reciprocal.table[128], (43634, 29052))
        self.assertEqual(reciprocal.newton(65536), 65536)
        self.assertEqual(reciprocal.newton(65537), 65535)

    def test_position_rounds_halves_up(self):
        self.assertEqual(Reciprocal(16).position(5 * ONE + 128, 0, ONE), (1281, 0))
        self.assertEqual(Reciprocal(16).position((1 << 24) - 1, 0, ONE), (65536, 0))

    def test_wrapping_and_flooring(self):
        self.assertEqual(interpolate(0, -3, 0x8000), -2)
        big = (1 << 31) - 1
        self.assertEqual(fold([big, 0, 0, 0, 0, 0, 1, 0, 0], -1, 0)[0], -(1 << 31))
        self.assertEqual(homogeneous([big] * 9, 300, 300)[0], ((big * 601 + (1 << 39)) % (1 << 40)) - (1 << 39))

    def test_filter_and_accumulator_rounding(self):
        tile = [[0] * TILE for _ in range(TILE)]
        tile[0][0], tile[0][1], tile[1][0], tile[1][1] = pack(100, 0, 0), pack(200, 0, 0), pack(300, 0, 0), pack(400, 0, 0)
        self.assertEqual(unpack(bilinear(tile, 64, 128))[0], 225)
        settings = Settings(weight=[512, 0, 0, 0], clip_lo=0, clip_hi=1023)
        self.assertEqual(unpack(accumulate([pack(1, 513, 511)] * 4, [False] * 4, settings)), (1, 513, 512))

    def test_clip_order(self):
        settings = Settings(weight=[1024, 0, 0, 0], clip_lo=600, clip_hi=500)
        self.assertEqual(unpack(accumulate([pack(550, 700, 300)] * 4, [False] * 4, settings)), (600, 500, 600))


class Package(unittest.TestCase):

    def test_package_is_read(self):
        self.assertIn(recip_bits_of(), range(14, 21))


if __name__ == "__main__":
    unittest.main()
