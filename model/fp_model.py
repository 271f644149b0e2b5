#!/usr/bin/env python3
"""Bit-exact reference model of the Fujieda-FP projection arithmetic and stream format."""

import argparse
import math
import random
import sys

WINDOW_COLUMNS = 6
WINDOW_ROWS = 4
TILES = 8
PITCH = 4096
SUM_MAX = (1 << 28) - 1
SLAB_WORDS = 1024
COUNT_MAX = 2047

# sizes that follow from the window
PASS_WORDS = 2 * WINDOW_COLUMNS * TILES
DRAIN_CYCLES = 2 * WINDOW_COLUMNS


# fixed-width helpers

def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


# seed table

def seed_formula(i):
    return ((1 << 25) + 513 + 2 * i) // (2 * (513 + 2 * i))


SEEDS = [seed_formula(i) for i in range(256)]


def seed(i):
    return SEEDS[i]


# reciprocal and boundaries

def normalise(d):
    """Return (dn, p) for a positive d, with 2^15 <= dn < 2^16."""
    if d <= 0:
        raise ValueError("normalise needs d > 0, got %d" % d)
    p = d.bit_length() - 1
    if p < 15:
        dn = d << (15 - p)
    else:
        dn = d >> (p - 15)
    return dn, p


def newton(dn):
    """Reciprocal mantissa r of dn, with the intermediate t and e."""
    s = SEEDS[(dn >> 7) & 255]
    t = dn * s
    e = ((1 << 31) - t) >> 14
    r = (s * e + (1 << 15)) >> 16
    return r, t, e


def reciprocal(d):
    dn, p = normalise(d)
    r, _, _ = newton(dn)
    return r, p


def boundary(q, r, p):
    return sat24((q * r) >> (p + 3))


def map_row(view, x, y, z):
    """Boundaries of one row. For a miss (d <= 0) ulo, uhi and v are 0 and carry no meaning."""
    d0, dx, dy, n0, nx, ny, wn, m0, mz = view
    n = wrap(n0 + nx * x + ny * y, 37)
    d = wrap(d0 + dx * x + dy * y, 37)
    m = wrap(m0 + mz * z, 37)
    result = dict(miss=d <= 0, n=n, d=d, m=m, r=0, p=0, ua=0, ub=0,
                  ulo=0, uhi=0, v=[0] * 5)
    if d <= 0:
        return result

    r, p = reciprocal(d)
    ua = boundary(n, r, p)
    ub = boundary(n + wn, r, p)
    v0 = boundary(m, r, p)
    s = boundary(mz, r, p)
    result.update(r=r, p=p, ua=ua, ub=ub, ulo=min(ua, ub), uhi=max(ua, ub),
                  v=[v0] + [sat24(v0 + k * s) for k in range(1, 5)])
    return result


# segments

def overlap(lo, hi, cell):
    length = min(hi, PITCH * (cell + 1)) - max(lo, PITCH * cell)
    return length


def transaxial_segments(ulo, uhi, columns=WINDOW_COLUMNS):
    segments = []
    for c in range(columns):
        length = overlap(ulo, uhi, c)
        if length > 0:
            segments.append((c, min(1023, length >> 2)))
    return segments


def axial_segments(v):
    segments = []
    for k in range(4):
        vlo, vhi = min(v[k], v[k + 1]), max(v[k], v[k + 1])
        for j in range(WINDOW_ROWS):
            length = overlap(vlo, vhi, j)
            if length > 0:
                segments.append((k, j, min(1023, length >> 2)))
    return segments


def weight(ovl_u, ovl_v):
    return (ovl_u * ovl_v + 512) >> 10


def contribution(voxel, ovl_u, ovl_v):
    return (voxel * weight(ovl_u, ovl_v) + 32) >> 6


def row_segments(view, x, y, z, columns=WINDOW_COLUMNS):
    """Transaxial and axial segment lists of one row; both empty for a miss."""
    mapped = map_row(view, x, y, z)
    if mapped["miss"]:
        return [], []
    return (transaxial_segments(mapped["ulo"], mapped["uhi"], columns),
            axial_segments(mapped["v"]))


def row_updates(view, x, y, z, voxels, columns=WINDOW_COLUMNS):
    transaxial, axial = row_segments(view, x, y, z, columns)
    updates = []
    for c, ovl_u in transaxial:
        for k, j, ovl_v in axial:
            updates.append((j, c, contribution(voxels[k], ovl_u, ovl_v)))
    return updates


# accumulator

class PassAccumulator:
    """One tile's 4 x W window of saturating sums."""

    def __init__(self, columns=WINDOW_COLUMNS):
        self.columns = columns
        self.sums = [[0] * columns for _ in range(WINDOW_ROWS)]
        self.saturated = False
        self.updates = 0

    def add(self, j, c, value):
        total = self.sums[j][c] + value
        if total >= SUM_MAX:
            if total > SUM_MAX:
                self.saturated = True
            total = SUM_MAX
        self.sums[j][c] = total
        self.updates += 1

    def add_same_cycle(self, updates):
        """Updates of one cycle: equal entries are summed first and saturate once."""
        merged = {}
        for j, c, value in updates:
            merged[(j, c)] = merged.get((j, c), 0) + value
        for (j, c), value in merged.items():
            self.add(j, c, value)
        self.updates += len(updates) - len(merged)

    def drain_column(self, c):
        column = [self.sums[j][c] for j in range(WINDOW_ROWS)]
        for j in range(WINDOW_ROWS):
            self.sums[j][c] = 0
        return column

    def drain(self):
        return [self.drain_column(c) for c in range(self.columns)]


def drain_data(column):
    """The 112-bit drain_data of one column."""
    value = 0
    for j, total in enumerate(column):
        value |= total << (28 * j)
    return value


def result_words(tile_columns):
    """Result buffer words of one pass from each tile's drained columns."""
    words = []
    for columns in tile_columns:
        for column in columns:
            for h in range(2):
                words.append(column[2 * h] | (column[2 * h + 1] << 32))
    return words


# stream format

def encode_descriptor(x, y, z, count, slab_end=False, pass_end=False):
    if pass_end and not slab_end:
        raise ValueError("pass end needs slab end")
    if not (0 <= count <= COUNT_MAX):
        raise ValueError("row count %d out of range" % count)
    return ((x & 1023) | (y & 1023) << 10 | (z & 1023) << 20 | count << 30
            | int(slab_end) << 62 | int(pass_end) << 63)


def decode_descriptor(word):
    return dict(x=word & 1023, y=(word >> 10) & 1023, z=(word >> 20) & 1023,
                count=(word >> 30) & 2047, reserved=(word >> 41) & ((1 << 21) - 1),
                slab_end=bool(word >> 62 & 1), pass_end=bool(word >> 63 & 1))


def pack_voxels(voxels):
    return sum((v & 0xFFFF) << (16 * k) for k, v in enumerate(voxels))


def unpack_voxels(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(4)]


def encode_slab(spans, pass_end):
    """Words of one slab. Each span is (x, y, z, rows), rows a list of four-voxel lists."""
    words = []
    for index, (x, y, z, rows) in enumerate(spans):
        last = index == len(spans) - 1
        words.append(encode_descriptor(x, y, z, len(rows), last, last and pass_end))
        words.extend(pack_voxels(row) for row in rows)
    return words


def encode_stream(slabs, filler=0):
    """Beats of a stream from a list of (spans, pass_end) slabs; each slab starts a beat.

    filler goes into the ignored word 1 after a slab of odd length.
    """
    beats = []
    for spans, pass_end in slabs:
        words = encode_slab(spans, pass_end)
        if len(words) % 2:
            words.append(filler)
        for i in range(0, len(words), 2):
            beats.append(words[i] | words[i + 1] << 64)
    return beats


def decode_stream(beats):
    """Rows and pass-end tokens in broadcast order, as the slab writer and broadcast see them.

    Returns (items, overrun) where an item is ("row", x, y, z, voxels) or ("end",).
    """
    words = []
    for beat in beats:
        words.extend((beat & ((1 << 64) - 1), beat >> 64))

    items = []
    overrun = False
    index = 0
    while index < len(words):
        stored = []
        while True:
            if index >= len(words):
                raise ValueError("stream ends inside a slab")
            span = decode_descriptor(words[index])
            stored.append(None)
            index += 1
            for i in range(span["count"]):
                if index >= len(words):
                    raise ValueError("stream ends inside a span")
                stored.append(("row", (span["x"] + i) & 1023, span["y"], span["z"],
                               unpack_voxels(words[index])))
                index += 1
            if span["slab_end"]:
                break

        # words past the slab size are dropped
        if len(stored) > SLAB_WORDS:
            overrun = True
        items.extend(entry for entry in stored[:SLAB_WORDS] if entry)
        if span["pass_end"]:
            items.append(("end",))
        index += index % 2
    return items, overrun


# host program entries

HOST_END = 0x00
HOST_WRITE = 0x01
HOST_READ = 0x02
HOST_WAIT_BEATS = 0x03
HOST_WAIT_APPLY = 0x04
HOST_WAIT_CYCLES = 0x05

CTRL_ADDRESS = 0x000
STATUS_ADDRESS = 0x004


def view_address(tile, parameter):
    return 0x100 + 0x40 * tile + 4 * parameter


def encode_host(op, argument=0, data=0):
    return (op & 0xFF) << 56 | (argument & 0xFFFFFF) << 32 | (data & 0xFFFFFFFF)


def decode_host(entry):
    return (entry >> 56) & 0xFF, (entry >> 32) & 0xFFFFFF, entry & 0xFFFFFFFF


def applied_views(host, tiles=8):
    """View tables in the order the host program applies them, one per pass."""
    table = [[0] * 9 for _ in range(tiles)]
    tables = []
    for entry in host:
        op, argument, data = decode_host(entry)
        if op != HOST_WRITE:
            continue
        if argument == CTRL_ADDRESS and data & 1:
            tables.append([list(view) for view in table])
        elif 0x100 <= argument < 0x100 + 0x40 * tiles:
            tile, parameter = divmod(argument - 0x100, 0x40)
            if parameter % 4 == 0 and parameter // 4 < 9:
                table[tile][parameter // 4] = wrap(data & 0xFFFFFF, 24)
    return tables


# projection of a whole stream

def project(items, views, columns=WINDOW_COLUMNS):
    """Sums of every pass.

    views[pass][tile] is the nine-parameter view. Returns a list of passes, each
    a dict with the result words, per-tile update counts, row hits and the
    saturation flags.
    """
    tiles = len(views[0]) if views else 0
    passes = []
    number = 0
    accumulators = [PassAccumulator(columns) for _ in range(tiles)]
    hits = [0] * tiles
    rows = 0
    for item in items:
        if item[0] == "end":
            columns_out = [a.drain() for a in accumulators]
            passes.append(dict(words=result_words(columns_out),
                               updates=[a.updates for a in accumulators],
                               hits=hits, rows=rows,
                               saturated=[a.saturated for a in accumulators]))
            number += 1
            accumulators = [PassAccumulator(columns) for _ in range(tiles)]
            hits = [0] * tiles
            rows = 0
            continue
        _, x, y, z, voxels = item
        rows += 1
        for t in range(tiles):
            updates = row_updates(views[number][t], x, y, z, voxels, columns)
            if updates:
                hits[t] += 1
            for j, c, value in updates:
                accumulators[t].add(j, c, value)
    return passes


# self-check

class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_seed_table():
    require(len(SEEDS) == 256, "seed table has %d entries" % len(SEEDS))
    require(SEEDS[0] == 32704, "seed[0] is %d, not 32704" % SEEDS[0])
    require(SEEDS[255] == 16400, "seed[255] is %d, not 16400" % SEEDS[255])
    for i, value in enumerate(SEEDS):
        require(value == seed_formula(i), "seed[%d] is %d, formula gives %d"
                % (i, value, seed_formula(i)))
        require(0 <= value < (1 << 16), "seed[%d] = %d exceeds 16 bits" % (i, value))
        require(16400 <= value <= 32704, "seed[%d] = %d outside 16400..32704" % (i, value))
        if i:
            require(value <= SEEDS[i - 1], "seed table rises at %d" % i)


def check_reciprocal():
    worst = 0.0
    for dn in range(1 << 15, 1 << 16):
        r, t, e = newton(dn)
        require(0 <= t < (1 << 32), "t = %d exceeds 32 bits at dn %d" % (t, dn))
        require(0 <= e < (1 << 18), "e = %d exceeds 18 bits at dn %d" % (e, dn))
        require(0 <= r <= 0x8000, "r = %#x above 0x8000 at dn %d" % (r, dn))
        error = abs(r * dn - (1 << 30)) / float(1 << 30)
        worst = max(worst, error)
        require(error < 2.0 ** -14, "relative error %.3g at dn %d" % (error, dn))
    return "worst relative error %.3g (2^%.2f)" % (worst, math.log2(worst))


def check_normalise():
    for p in range(36):
        for d in ((1 << p), (1 << (p + 1)) - 1, (1 << p) + (1 << p) // 3):
            dn, q = normalise(d)
            require(q == p and (1 << 15) <= dn < (1 << 16),
                    "normalise(%d) gives dn %d, p %d" % (d, dn, q))


def check_boundary_example():
    segments = transaxial_segments(2048, 7168)
    require(segments == [(0, 512), (1, 768)],
            "example footprint gives %r" % (segments,))
    require(transaxial_segments(0, 4096) == [(0, 1023)], "full pitch does not clamp")
    require(boundary(-1, 1, 0) == -1, "boundary does not floor toward minus infinity")
    require(boundary(1 << 40, 0x8000, 0) == (1 << 23) - 1, "boundary does not saturate high")
    require(boundary(-(1 << 40), 0x8000, 0) == -(1 << 23), "boundary does not saturate low")


def check_axial_count(samples=200000, seed_value=1):
    generator = random.Random(seed_value)
    worst = 0
    for index in range(samples):
        if index % 4 == 0:
            v0 = generator.randrange(-(1 << 23), 1 << 23)
            s = generator.randrange(-(1 << 23), 1 << 23)
        else:
            v0 = generator.randrange(-3 * PITCH, 6 * PITCH)
            s = generator.randrange(-2 * PITCH, 2 * PITCH)
        v = [v0] + [sat24(v0 + k * s) for k in range(1, 5)]
        count = len(axial_segments(v))
        worst = max(worst, count)
        require(count <= 7, "%d axial segments for v0 %d, s %d" % (count, v0, s))
    return "at most %d axial segments in %d samples" % (worst, samples)


def check_contribution():
    worst_weight = 0
    for ovl_u in range(1024):
        for ovl_v in range(ovl_u, 1024):
            w = weight(ovl_u, ovl_v)
            if w > worst_weight:
                worst_weight = w
    worst = contribution(0xFFFF, 1023, 1023)
    require(worst_weight < 1024, "weight %d exceeds 10 bits" % worst_weight)
    require((0xFFFF * worst_weight + 32) >> 6 < (1 << 20),
            "contribution reaches 2^20")
    require(worst < (1 << 20), "contribution %d reaches 2^20" % worst)
    return "largest weight %d, largest contribution %d" % (worst_weight, worst)


def check_stream_round_trip():
    generator = random.Random(7)
    slabs = []
    expected = []
    for number in range(3):
        spans = []
        for _ in range(generator.randrange(1, 5)):
            rows = [[generator.randrange(1 << 16) for _ in range(4)]
                    for _ in range(generator.randrange(1, 9))]
            x, y, z = (generator.randrange(1024) for _ in range(3))
            spans.append((x, y, z, rows))
            expected.extend(("row", (x + i) & 1023, y, z, row) for i, row in enumerate(rows))
        slabs.append((spans, number != 1))
        if number != 1:
            expected.append(("end",))
    items, overrun = decode_stream(encode_stream(slabs))
    require(not overrun, "round trip reports an overrun")
    require(items == expected, "stream round trip differs")


def check_result_layout():
    tile_columns = [[[(t << 12) | (c << 4) | j for j in range(WINDOW_ROWS)]
                     for c in range(WINDOW_COLUMNS)] for t in range(TILES)]
    words = result_words(tile_columns)
    require(len(words) == PASS_WORDS, "%d result words, not %d" % (len(words), PASS_WORDS))
    for t in range(TILES):
        for c in range(WINDOW_COLUMNS):
            for h in range(2):
                word = words[2 * WINDOW_COLUMNS * t + 2 * c + h]
                require(word == tile_columns[t][c][2 * h] | tile_columns[t][c][2 * h + 1] << 32,
                        "tile %d column %d rows %d and %d are not at word %d"
                        % (t, c, 2 * h, 2 * h + 1, 2 * WINDOW_COLUMNS * t + 2 * c + h))
    return "%d words a pass, last word %d" % (PASS_WORDS, PASS_WORDS - 1)


def check_stream_edges():
    rows = [[i, i + 1, i + 2, i + 3] for i in range(1200)]

    # overrun: the long span is cut at word 1024 and the span after it is dropped whole
    slabs = [([(0, 1, 2, rows[:500]), (7, 1, 2, rows[500:1100]), (9, 9, 9, rows[1100:1105])],
              True)]
    items, overrun = decode_stream(encode_stream(slabs))
    kept = [item for item in items if item[0] == "row"]
    require(overrun, "a slab of %d words does not overrun" % (500 + 600 + 5 + 3))
    require(len(kept) == SLAB_WORDS - 2, "%d rows kept of an overrun slab, not %d"
            % (len(kept), SLAB_WORDS - 2))
    require(kept[-1] == ("row", 7 + 521, 1, 2, rows[1021]), "overrun cut at the wrong row")
    require(items[-1] == ("end",), "overrun slab loses its pass end")

    # empty pass, empty spans, x wrap and an ignored word 1
    filler = encode_descriptor(5, 5, 5, 0, True, True)
    slabs = [([(3, 4, 5, [])], True),
              ([(1, 0, 0, rows[:2]), (2, 0, 0, []), (3, 0, 0, []), (1020, 3, 0, rows[:6])],
               True)]
    items, overrun = decode_stream(encode_stream(slabs, filler))
    expected = [("end",), ("row", 1, 0, 0, rows[0]), ("row", 2, 0, 0, rows[1])]
    expected += [("row", (1020 + i) & 1023, 3, 0, rows[i]) for i in range(6)]
    expected += [("end",)]
    require(not overrun, "short slabs report an overrun")
    require(items == expected, "empty pass, empty spans or x wrap decode wrongly")
    return "overrun keeps %d rows and the pass end" % len(kept)


CHECKS = [
    ("seed table", check_seed_table),
    ("normalisation", check_normalise),
    ("reciprocal over every dn", check_reciprocal),
    ("boundaries and overlaps", check_boundary_example),
    ("axial segment count", check_axial_count),
    ("contribution width", check_contribution),
    ("stream round trip", check_stream_round_trip),
    ("stream edges", check_stream_edges),
    ("result layout", check_result_layout),
]


def run_checks():
    failures = 0
    for name, function in CHECKS:
        try:
            note = function()
        except CheckFailure as failure:
            print("FAIL  %s: %s" % (name, failure))
            failures += 1
        except Exception as error:
            print("FAIL  %s: could not be computed (%s: %s)"
                  % (name, type(error).__name__, error))
            failures += 1
        else:
            print("pass  %s%s" % (name, ": " + note if note else ""))
    if failures or not CHECKS:
        print("%d of %d checks failed" % (failures, len(CHECKS)))
        return 1
    print("all %d checks passed" % len(CHECKS))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="assert the arithmetic's properties")
    parser.add_argument("--seed-entry", action="append", default=[], metavar="I=VALUE",
                        help="replace a seed table entry before checking")
    parser.add_argument("--row", nargs=12, type=lambda text: int(text, 0), metavar="N",
                        help="print the mapping of one row: nine parameters, then x y z")
    arguments = parser.parse_args(argv)

    for entry in arguments.seed_entry:
        index, value = (int(part, 0) for part in entry.split("="))
        SEEDS[index] = value

    if arguments.row:
        view, (x, y, z) = arguments.row[:9], arguments.row[9:]
        mapped = map_row(view, x, y, z)
        print(mapped)
        if not mapped["miss"]:
            print("transaxial", transaxial_segments(mapped["ulo"], mapped["uhi"]))
            print("axial", axial_segments(mapped["v"]))
    if arguments.check:
        return run_checks()
    if not arguments.row:
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
