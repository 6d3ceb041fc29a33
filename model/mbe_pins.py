from dataclasses import dataclass

from mbe_model import FILL_TO_SAMPLE, INSTANCES, TILE, Engine

MINIMUM_BLANKING = 2048
MINIMUM_VS_TO_DE = 512


@dataclass
class Field:
    """One field of a raster and what the bench does around it."""
    width: int
    height: int
    hblank: int = 0
    hs_lead: int = 0                # rt_hs this many cycles ahead of a line's first rt_de
    vpre: int = 2048                # rt_vs to the first rt_de
    tail: int = 1                   # last rt_de to the next rt_vs
    set_id: int = None              # set committed for this field, None to keep the last one
    images: tuple = (0, 1, 2, 3)    # tile image of each instance during the field
    candidates: tuple = ()          # sets whose output the bench may see, the committed one first
    first_address: int = 0          # the reload before this field starts at this word


@dataclass
class Pixel:
    cycle: int
    x: int
    y: int


def strobes(fields):
    """{cycle: (vs, hs, de)} of a run, cycle 0 being the first field's rt_vs."""
    cycles, start = {}, 0
    for index, f in enumerate(fields):
        if f.vpre < MINIMUM_VS_TO_DE or f.tail < 1:
            raise ValueError(f"field {index}: rt_vs must follow the last rt_de and lead the first by {MINIMUM_VS_TO_DE}")
        if index and fields[index - 1].tail + f.vpre < MINIMUM_BLANKING:
            raise ValueError(f"field {index}: vertical blanking under {MINIMUM_BLANKING} cycles")
        if f.hs_lead > f.hblank and f.height > 1 or f.hs_lead >= f.vpre:
            raise ValueError(f"field {index}: rt_hs lead does not fit the blanking")
        cycles[start] = (1, 0, 0)
        first = start + f.vpre
        for y in range(f.height):
            line = first + y * (f.width + f.hblank)
            vs, hs, de = cycles.get(line - f.hs_lead, (0, 0, 0))
            cycles[line - f.hs_lead] = (vs, 1, de)
            for x in range(f.width):
                vs, hs, de = cycles.get(line + x, (0, 0, 0))
                cycles[line + x] = (vs, hs, 1)
        last = first + (f.height - 1) * (f.width + f.hblank) + f.width - 1
        start = last + f.tail
    return cycles


def count_raster(cycles):
    """Pixels of each field, counted from the strobes in the order vs, hs, de."""
    fields, x, y, holds = [], 0, 0, False
    for cycle in sorted(cycles):
        vs, hs, de = cycles[cycle]
        if vs:
            fields.append({"vs": cycle, "pixels": []})
            x, y, holds = 0, 0, False
        if hs:
            x = 0
            if holds:
                y, holds = y + 1, False
        if de:
            fields[-1]["pixels"].append(Pixel(cycle, x, y))
            x, holds = x + 1, True
    return fields


def reload_fills(fields, counted, special):
    """Fill beats (cycle, instance, address, image) of a run: the special beats plus, for every field, a reload of
    each tile whose image changes, from the first cycle of the fill window in the free cycles."""
    taken = {beat[0] for beat in special}
    beats = list(special)
    current = [None] * INSTANCES
    for index, f in enumerate(fields):
        cycle = counted[index - 1]["pixels"][-1].cycle + FILL_TO_SAMPLE + 1 if index else 1
        for k in range(INSTANCES):
            if f.images[k] == current[k]:
                continue
            for step in range(256):
                while cycle in taken:
                    cycle += 1
                beats.append((cycle, k, (f.first_address + step) % 256, f.images[k]))
                taken.add(cycle)
                cycle += 1
            current[k] = f.images[k]
        window_end = counted[index]["pixels"][0].cycle + FILL_TO_SAMPLE
        if cycle - 1 > window_end:
            raise ValueError(f"field {index}: the reload ends in cycle {cycle - 1}, after the fill window ({window_end})")
    return sorted(beats)


def simulate(fields, beats, images, sets, recip_bits):
    """Expected output of a run: for every field {set id: [(pixel, miss flags)]}, and the kinds of sample that the
    first candidate of each field gave."""
    cycles = strobes(fields)
    counted = count_raster(cycles)
    engines = {sid: Engine(sets[sid], recip_bits) for f in fields for sid in f.candidates}
    tiles = [[[None] * TILE for _ in range(TILE)] for _ in range(INSTANCES)]
    pending = sorted(beats)
    reasons = {}
    results = []
    for index, f in enumerate(fields):
        pixels = counted[index]["pixels"]
        if len(pixels) != f.width * f.height:
            raise ValueError(f"field {index}: {len(pixels)} pixels counted")
        by_set = {sid: [] for sid in f.candidates}
        for number, pixel in enumerate(pixels):
            if (pixel.x, pixel.y) != (number % f.width, number // f.width):
                raise ValueError(f"field {index}: pixel {number} counted at ({pixel.x}, {pixel.y})")
            while pending and pending[0][0] <= pixel.cycle + FILL_TO_SAMPLE:
                _, k, address, image = pending.pop(0)
                for part in range(4):
                    row, column = 2 * (address >> 4) + (part >> 1), 2 * (address & 15) + (part & 1)
                    tiles[k][row][column] = images[image][row][column]
            for sid in f.candidates:
                value, flags, details = engines[sid].pixel(tiles, pixel.x, pixel.y)
                by_set[sid].append((value, flags))
                if sid != f.candidates[0]:
                    continue
                for k, (_, reason, spots) in enumerate(details):
                    key = reason or "hit"
                    reasons[key] = reasons.get(key, 0) + 1
                    if reason is None and any(r in (0, TILE - 1) or c in (0, TILE - 1) for r, c in spots):
                        reasons["hit at a tile edge"] = reasons.get("hit at a tile edge", 0) + 1
        results.append(by_set)
    return counted, results, reasons


def beat_data(image, address):
    """The 120-bit fill word of an image's quad at a fill address."""
    word = 0
    for part in range(4):
        row, column = 2 * (address >> 4) + (part >> 1), 2 * (address & 15) + (part & 1)
        word |= image[row][column] << (30 * part)
    return word


def miss_counts(results, sid):
    """Misses of each instance over one field's pixels."""
    return [sum((flags >> k) & 1 for _, flags in results[sid]) for k in range(INSTANCES)]

