import re
from dataclasses import dataclass, field
from pathlib import Path

COMPONENT_MASK = 1023
TILE = 32
INSTANCES = 4
LATENCY = 26
FILL_TO_SAMPLE = 10

# Register map, in the order that a settings set is written
REGISTERS = (
    [("BACKGROUND", 0x020), ("CLIP", 0x024)]
    + [(f"INSTANT{k}", 0x030 + 4 * k) for k in range(4)]
    + [(f"WEIGHT{k}", 0x040 + 4 * k) for k in range(4)]
    + [(f"ORIGIN{k}", 0x050 + 4 * k) for k in range(4)]
    + [(f"HPREV{e}", 0x080 + 4 * e) for e in range(9)]
    + [(f"HCUR{e}", 0x0C0 + 4 * e) for e in range(9)]
)
REGISTER_MASKS = {"BACKGROUND": 0x3FFF_FFFF, "CLIP": 0x03FF_03FF, "INSTANT": 0xFFFF, "WEIGHT": 0xFFF,
                  "ORIGIN": 0xFFFF_FFFF, "HPREV": 0xFFFF_FFFF, "HCUR": 0xFFFF_FFFF}
ONE = 1 << 16
IDENTITY = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]


def recip_bits_of(package=Path(__file__).resolve().parents[1] / "rtl" / "mbe_pkg.sv"):
    """RECIP_BITS as the shared package sets it."""
    found = re.search(r"parameter\s+int\s+RECIP_BITS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise ValueError(f"no RECIP_BITS in {package}")
    return int(found[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(y, cb, cr):
    return (y << 20) | (cb << 10) | cr


def unpack(pixel):
    return (pixel >> 20) & COMPONENT_MASK, (pixel >> 10) & COMPONENT_MASK, pixel & COMPONENT_MASK


# SETTINGS

@dataclass
class Settings:
    """One set of shadow registers, as software commits it."""
    background: int = pack(64, 512, 512)
    clip_lo: int = 4
    clip_hi: int = 1019
    instant: list = field(default_factory=lambda: [0x0000, 0x4000, 0x8000, 0xC000])
    weight: list = field(default_factory=lambda: [256] * 4)
    origin: list = field(default_factory=lambda: [(0, 0)] * 4)
    hprev: list = field(default_factory=lambda: list(IDENTITY))
    hcur: list = field(default_factory=lambda: list(IDENTITY))

    def registers(self):
        """Register values in the order of REGISTERS."""
        words = [self.background, self.clip_lo | (self.clip_hi << 16)]
        words += self.instant + self.weight
        words += [(ox & 0xFFFF) | ((oy & 0xFFFF) << 16) for ox, oy in self.origin]
        words += [h & 0xFFFF_FFFF for h in self.hprev + self.hcur]
        for (name, _), word in zip(REGISTERS, words):
            if word & ~REGISTER_MASKS[name.rstrip("0123456789")]:
                raise ValueError(f"{name} = {word:#x} sets bits that the register does not hold")
        return words

    @classmethod
    def from_registers(cls, words):
        origin = [(signed(word, 16), signed(word >> 16, 16)) for word in words[10:14]]
        return cls(words[0] & 0x3FFF_FFFF, words[1] & 1023, (words[1] >> 16) & 1023, [w & 0xFFFF for w in words[2:6]],
                   [w & 0xFFF for w in words[6:10]], origin, [signed(w, 32) for w in words[14:23]],
                   [signed(w, 32) for w in words[23:32]])


# COEFFICIENT UNIT

def interpolate(prev, cur, instant):
    return prev + ((instant * (cur - prev)) >> 16)


def fold(h, ox, oy):
    """Origin folded into the first two rows, so that the instance works tile-relative."""
    return ([signed(h[j] - ox * h[6 + j], 32) for j in range(3)]
            + [signed(h[3 + j] - oy * h[6 + j], 32) for j in range(3)]
            + h[6:9])


def coefficients(settings):
    """The nine loaded coefficients h' of each instance."""
    loaded = []
    for k in range(INSTANCES):
        h = [interpolate(p, c, settings.instant[k]) for p, c in zip(settings.hprev, settings.hcur)]
        loaded.append(fold(h, *settings.origin[k]))
    return loaded


# MAPPING UNIT

def homogeneous(h, x, y):
    return tuple(signed(h[3 * row] * x + h[3 * row + 1] * y + h[3 * row + 2], 40) for row in range(3))


class Reciprocal:
    def __init__(self, recip_bits):
        self.bits = recip_bits
        self.seed_bits = recip_bits // 2
        self.table = []
        for i in range(1 << self.seed_bits):
            numerator = 1 << (recip_bits + self.seed_bits + 1)
            denominator = (1 << (self.seed_bits + 1)) + 2 * i + 1
            r0 = (2 * numerator + denominator) // (2 * denominator)
            self.table.append((r0, (r0 * r0 + (1 << (recip_bits - 1))) >> recip_bits))

    def newton(self, m):
        """r for a normalized m in [2^RB, 2^(RB+1))."""
        rb = self.bits
        r0, square = self.table[(m >> (rb - self.seed_bits)) & ((1 << self.seed_bits) - 1)]
        r = 2 * r0 - ((m * square + (1 << (rb - 1))) >> rb)
        return min(max(r, 0), 1 << rb)

    def position(self, xi, yi, wi):
        """(u, v) in Q.8, or the reason for a miss before the tile test."""
        rb = self.bits
        if wi <= 0:
            return "w"
        e = wi.bit_length() - 1
        limit = 1 << (e + 8)
        if not (-limit <= xi < limit and -limit <= yi < limit):
            return "far"
        m = (wi << rb) >> e
        xn = (xi << rb) >> e
        yn = (yi << rb) >> e
        r = self.newton(m)
        half, shift = 1 << (2 * rb - 9), 2 * rb - 8
        return (xn * r + half) >> shift, (yn * r + half) >> shift


def tile_miss(u, v):
    """The reason that a position misses the tile, or None for a hit."""
    for name, value in (("u", u), ("v", v)):
        whole, fraction = value >> 8, value & 255
        if whole < 0:
            return f"{name}<0"
        if whole > TILE - 1:
            return f"{name}>31"
        if whole == TILE - 1 and fraction:
            return f"{name}=31+"
    return None


# CACHE AND FILTER

def bilinear(tile, u, v):
    """Filtered pixel. A tile pixel that is not known (None) may only appear with zero weight."""
    ui, fu, vi, fv = u >> 8, u & 255, v >> 8, v & 255
    corners = [(vi, ui, (256 - fu) * (256 - fv)), (vi, ui + 1, fu * (256 - fv)),
               (vi + 1, ui, (256 - fu) * fv), (vi + 1, ui + 1, fu * fv)]
    pixels = []
    for row, column, weight in corners:
        pixel = tile[row % TILE][column % TILE]
        if pixel is None:
            if weight:
                raise ValueError(f"tile pixel ({row}, {column}) is read before it is filled")
            pixel = 0
        pixels.append(pixel)
    result = 0
    for shift in (20, 10, 0):
        tl, tr, bl, br = ((p >> shift) & COMPONENT_MASK for p in pixels)
        top = tl * (256 - fu) + tr * fu
        bottom = bl * (256 - fu) + br * fu
        result |= ((top * (256 - fv) + bottom * fv + (1 << 15)) >> 16) << shift
    return result


def footprint(u, v):
    """Tile pixels (row, column) that carry weight."""
    ui, fu, vi, fv = u >> 8, u & 255, v >> 8, v & 255
    rows = [vi] + ([vi + 1] if fv else [])
    columns = [ui] + ([ui + 1] if fu else [])
    return [(row, column) for row in rows for column in columns]


def quad_of(row, column):
    """Fill address and slice of a tile pixel."""
    return ((row >> 1) << 4) | (column >> 1), 2 * (row & 1) + (column & 1)


def bank_words(u, v):
    """Word address that each bank reads for the footprint at (u, v)."""
    ui, vi = u >> 8, v >> 8
    words = []
    for bank in range(4):
        row = vi if (vi & 1) == bank >> 1 else (vi + 1) % TILE
        column = ui if (ui & 1) == bank & 1 else (ui + 1) % TILE
        words.append(quad_of(row, column)[0])
    return words


def test_mode_read(write_word, read_address):
    """Read data of a bank in test mode: the 32-bit write word XORed with the read address in every byte."""
    return write_word ^ (read_address * 0x0101_0101)


# ACCUMULATOR

def accumulate(samples, misses, settings):
    result = 0
    for shift, chroma in ((20, False), (10, True), (0, True)):
        total = 0
        for k in range(INSTANCES):
            value = ((settings.background if misses[k] else samples[k]) >> shift) & COMPONENT_MASK
            total += settings.weight[k] * (value - 512 if chroma else value)
        value = ((total + 512) >> 10) + (512 if chroma else 0)
        if value < settings.clip_lo:
            value = settings.clip_lo
        elif value > settings.clip_hi:
            value = settings.clip_hi
        result |= value << shift
    return result


# WHOLE ENGINE

class Engine:
    """The engine's function for one committed set: output pixel and miss flags at raster position (x, y)."""

    def __init__(self, settings, recip_bits):
        self.settings = settings
        self.reciprocal = Reciprocal(recip_bits)
        self.loaded = coefficients(settings)

    def sample(self, k, tile, x, y):
        """(pixel, miss reason or None, footprint) of instance k."""
        xi, yi, wi = homogeneous(self.loaded[k], x, y)
        position = self.reciprocal.position(xi, yi, wi)
        if isinstance(position, str):
            return 0, position, []
        reason = tile_miss(*position)
        if reason:
            return 0, reason, []
        return bilinear(tile, *position), None, footprint(*position)

    def pixel(self, tiles, x, y):
        """(output pixel, miss flags as bits 3:0, per-instance details)."""
        details = [self.sample(k, tiles[k], x, y) for k in range(INSTANCES)]
        misses = [reason is not None for _, reason, _ in details]
        flags = sum(1 << k for k in range(INSTANCES) if misses[k])
        return accumulate([pixel for pixel, _, _ in details], misses, self.settings), flags, details

    def all_missed(self):
        """Output while every instance misses, as after a core reset until the next field boundary."""
        return accumulate([0] * INSTANCES, [True] * INSTANCES, self.settings)
