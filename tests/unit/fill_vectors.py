#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fill_vectors.py : fill path unit test vectors from the model
# ---------------------------------------------------------------------------
"""Writes the fill stream of fill_tb.sv with the expected SRAM writes.

Lines of the output file:
  B first last start count base data   fill beat (data as 128 hex digits)
  W bank row word                      stored segment that the model wrote for the beat above
  C                                    configuration write becomes pending
  M map                                BANK_MAP write, applied when the core is idle
  R wait cycles                        core reset (wait = 1: after the fill drains)
  K                                    read back every known location
  S on                                 steady stream from here (1) or not (0)
  G cycles                             fill_valid low for some cycles
"""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import chu_model as model  # noqa: E402

COORD_MIN = model.COORD_MIN
COORD_MAX = model.COORD_MAX
TIES = (32768, 98304, 163840, 229376)


# ---------------------------------------------------------------------------
# Points
# ---------------------------------------------------------------------------
def clamp_coord(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def random_point(rng):
    return tuple(rng.randint(COORD_MIN, COORD_MAX) for _ in range(3)) + (rng.randint(0, 1023),)


def extreme_point(rng):
    coords = tuple(rng.choice((COORD_MIN, COORD_MAX, 0, rng.randint(COORD_MIN, COORD_MAX))) for _ in range(3))
    return coords + (rng.choice((0, 1023, rng.randint(0, 1023))),)


def walk_points(rng, count):
    point = random_point(rng)
    step = rng.choice((16, 512, 4096, 40000))
    points = []
    for _ in range(count):
        points.append(point)
        coords = tuple(clamp_coord(c + rng.randint(-step, step)) for c in point[:3])
        radius = max(0, min(1023, point[3] + rng.randint(-64, 64)))
        point = coords + (radius,)
    return points


def tie_points(rng, count):
    # chords of 32768 times an odd number land exactly on a rounding tie
    points = walk_points(rng, count)
    for index in range(2, count):
        coords = list(points[index])
        for axis in range(3):
            if rng.random() < 0.6:
                step = rng.choice(TIES) * rng.choice((-1, 1))
                value = points[index - 2][axis] + step
                if COORD_MIN <= value <= COORD_MAX:
                    coords[axis] = value
        points[index] = tuple(coords)
    return points


def overflow_points():
    # saturation of B1 and B2 in both directions, radius above 1023 and below 0
    low, high = COORD_MIN, COORD_MAX
    return [
        (low, high, 0, 0), (high, low, 5, 1023), (high, low, -5, 1023), (low, high, 7, 1023),
        (1023, 0, 0, 1023), (0, 0, 0, 0), (0, 0, 0, 0), (high, 0, 0, 1023),
        (low, 0, high, 0), (high, 0, low, 1023), (high, 0, low, 1023), (low, 0, high, 0),
        (high, high, high, 1023), (low, low, low, 0), (low, low, low, 0), (high, high, high, 1023),
    ]


def strand_points(rng, count, style=None):
    style = style or rng.choices(("walk", "random", "extreme", "tie"), (5, 2, 1, 2))[0]
    if style == "walk":
        return walk_points(rng, count)
    if style == "random":
        return [random_point(rng) for _ in range(count)]
    if style == "extreme":
        return [extreme_point(rng) for _ in range(count)]
    return tie_points(rng, count)


# ---------------------------------------------------------------------------
# Stored segments
# ---------------------------------------------------------------------------
# A bank word holds P1, the sixths of P2 - P0 and P3 - P1, and P2 at bits 0,
# 64, 124 and 184. Each sixth has x, y and z in 17 bits and the radius in 9.
SIXTH_FIELDS = ((0, 17), (17, 17), (34, 17), (51, 9))


def pack_sixths(values):
    word = 0
    for value, (low, width) in zip(values, SIXTH_FIELDS):
        assert -(1 << (width - 1)) <= value < 1 << (width - 1), "sixth %d outside %d bits" % (value, width)
        word |= model.bits(value, width) << low
    return word


def unpack_sixths(word):
    return tuple(model.signed(word >> low, width) for low, width in SIXTH_FIELDS)


def stored_segment(points):
    """Four Catmull-Rom points to the 248-bit bank word."""
    p0, p1, p2, p3 = points
    first = [model.times_sixth(p2[axis] - p0[axis]) for axis in range(4)]
    second = [model.times_sixth(p3[axis] - p1[axis]) for axis in range(4)]
    return (model.pack_point(p1) | pack_sixths(first) << 64 | pack_sixths(second) << 124
            | model.pack_point(p2) << 184)


def saturate(value, axis):
    if axis == 3:
        return model.clamp(value, 0, model.RADIUS_MAX)
    return model.clamp(value, COORD_MIN, COORD_MAX)


def inner_sums(word):
    """P1 plus the first sixth and P2 minus the second, before saturation."""
    outer1 = model.unpack_point(word)
    outer2 = model.unpack_point(word >> 184)
    sixth1 = unpack_sixths(word >> 64)
    sixth2 = unpack_sixths(word >> 124)
    return [outer1[axis] + sixth1[axis] for axis in range(4)], [outer2[axis] - sixth2[axis] for axis in range(4)]


def bezier_of_word(word):
    """Bezier points from a bank word, with B1 and B2 saturated as on a read."""
    sums1, sums2 = inner_sums(word)
    inner1 = tuple(saturate(value, axis) for axis, value in enumerate(sums1))
    inner2 = tuple(saturate(value, axis) for axis, value in enumerate(sums2))
    return [model.unpack_point(word), inner1, inner2, model.unpack_point(word >> 184)]


def pack_line(lanes):
    word = 0
    for lane, point in enumerate(lanes):
        word |= model.pack_point(point) << (64 * lane)
    return word


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------
def laid_out_beats(rng, strands, first_lane=0):
    """Strands stored back to back from first_lane; a shared line is sent once per strand."""
    flat = []
    spans = []
    position = first_lane
    for points, _ in strands:
        spans.append((position, position + len(points) - 1))
        flat.extend(points)
        position += len(points)
    lines = (position + 7) // 8
    memory = [random_point(rng) for _ in range(lines * 8)]
    for offset, point in enumerate(flat):
        memory[first_lane + offset] = point
    words = [pack_line(memory[8 * k:8 * k + 8]) for k in range(lines)]

    beats = []
    for (points, base), (low, high) in zip(strands, spans):
        first_line, last_line = low // 8, high // 8
        for line in range(first_line, last_line + 1):
            first = line == first_line
            last = line == last_line
            end = high % 8 if last else 7
            if first:
                start = low % 8
                count = end - start
                if end == 7:
                    count = rng.randint(count, 7)
                beat_base = base
            else:
                start = rng.randint(0, 7)
                count = end
                beat_base = rng.randint(0, 2047)
            beats.append(dict(data=words[line], first=int(first), last=int(last), start=start, count=count,
                              base=beat_base))
    return beats


def ragged_beats(rng, points, base):
    """One strand whose continuation beats carry any number of points from lane 0."""
    beats = []
    start = rng.randint(0, 7)
    taken = min(len(points), 8 - start, rng.randint(1, 8 - start))
    lanes = [random_point(rng) for _ in range(8)]
    lanes[start:start + taken] = points[:taken]
    count = taken - 1
    if start + count == 7:
        count = rng.randint(count, 7)
    beats.append(dict(data=pack_line(lanes), first=1, last=int(taken == len(points)), start=start,
                      count=count, base=base))
    while taken < len(points):
        size = min(len(points) - taken, rng.randint(1, 8))
        lanes = [random_point(rng) for _ in range(8)]
        lanes[:size] = points[taken:taken + size]
        taken += size
        beats.append(dict(data=pack_line(lanes), first=0, last=int(taken == len(points)),
                          start=rng.randint(0, 7), count=size - 1, base=rng.randint(0, 2047)))
    return beats


def stray_beat(rng):
    lanes = [random_point(rng) for _ in range(8)]
    return dict(data=pack_line(lanes), first=0, last=rng.randint(0, 1), start=rng.randint(0, 7),
                count=rng.randint(0, 7), base=rng.randint(0, 2047))


# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------
class Stream:
    def __init__(self, rng, gaps=True):
        self.rng = rng
        self.gaps = gaps
        self.model = model.ChuModel()
        self.lines = []
        self.beats = 0
        self.writes = 0
        self.saturated = 0

    def beat(self, beat):
        # The model converts inside fill_beat, so the point windows that it
        # converts are recorded on the way through for the stored words.
        windows = []
        convert = model.convert_segment

        def recording(points):
            windows.append(tuple(points))
            return convert(points)

        model.convert_segment = recording
        try:
            written = self.model.fill_beat(beat["data"], beat["first"], beat["last"], beat["start"], beat["count"],
                                           beat["base"])
        finally:
            model.convert_segment = convert
        if len(windows) != len(written):
            sys.exit("fill_vectors: %d point windows for %d segments" % (len(windows), len(written)))

        self.lines.append("B %d %d %d %d %d %0128x" % (beat["first"], beat["last"], beat["start"], beat["count"],
                                                       beat["base"], beat["data"]))
        mapping = self.model.bank_map if self.model.bank_map != 3 else 0
        for (index, bezier), points in zip(written, windows):
            word = stored_segment(points)
            formed = bezier_of_word(word)
            if formed != [tuple(point) for point in bezier]:
                sys.exit("fill_vectors: segment %d from the stored word %062x is %s, the model has %s"
                         % (index, word, formed, bezier))
            bank, row = model.bank_and_row(index, mapping)
            self.lines.append("W %d %d %064x" % (bank, row, word))
            sums1, sums2 = inner_sums(word)
            self.saturated += int([formed[1], formed[2]] != [tuple(sums1), tuple(sums2)])
        self.beats += 1
        self.writes += len(written)
        if self.gaps and self.rng.random() < 0.08:
            self.lines.append("G %d" % self.rng.randint(1, 20))

    def beats_of(self, beats):
        for beat in beats:
            self.beat(beat)

    def pending(self):
        self.lines.append("C")

    def bank_map(self, mapping):
        self.model.write_reg(1, mapping)
        self.lines.append("M %d" % mapping)

    def reset(self, wait, cycles):
        self.model.core_reset()
        self.lines.append("R %d %d" % (wait, cycles))

    def check(self):
        self.lines.append("K")

    def steady(self, on):
        self.gaps = not on
        self.lines.append("S %d" % on)


def random_strands(rng, count, low=4, high=40, base=None):
    strands = []
    for _ in range(count):
        size = rng.randint(low, high)
        if base is None:
            strand_base = rng.randint(0, 2047)
        else:
            strand_base = base
            base = (base + max(0, size - 3)) & 2047
        strands.append((strand_points(rng, size), strand_base))
    return strands


def mixed_traffic(stream, rng, strands):
    """Strands laid out in runs, ragged strands and stray beats."""
    while strands:
        kind = rng.random()
        if kind < 0.6:
            run = [strands.pop(0) for _ in range(min(len(strands), rng.randint(1, 5)))]
            stream.beats_of(laid_out_beats(rng, run, rng.randint(0, 7)))
        elif kind < 0.9:
            points, base = strands.pop(0)
            stream.beats_of(ragged_beats(rng, points, base))
        else:
            stream.beat(stray_beat(rng))


def rotations(stream, rng):
    """A one-segment first beat, then one to eight segments at every bank offset."""
    for count in range(1, 9):
        for offset in range(8):
            base = (offset - 1) % 8 + 8 * rng.randint(0, 255)
            points = strand_points(rng, 4 + count)
            lanes = [random_point(rng) for _ in range(8)]
            lanes[:4] = points[:4]
            stream.beat(dict(data=pack_line(lanes), first=1, last=0, start=0, count=3, base=base))
            lanes = [random_point(rng) for _ in range(8)]
            lanes[:count] = points[4:]
            stream.beat(dict(data=pack_line(lanes), first=0, last=1, start=rng.randint(0, 7), count=count - 1,
                             base=rng.randint(0, 2047)))


def interrupted_strand(stream, rng, wait):
    """A strand cut by a core reset; its remaining beats must be dropped."""
    points = strand_points(rng, rng.randint(24, 40))
    beats = laid_out_beats(rng, [(points, rng.randint(0, 2047))], rng.randint(0, 7))
    cut = rng.randint(1, len(beats) - 1)
    stream.beats_of(beats[:cut])
    stream.reset(wait, rng.randint(2, 6))
    stream.beats_of(beats[cut:])


def build(seed):
    rng = random.Random(seed)
    stream = Stream(rng)

    # Whole patch under the default mapping, strands back to back
    stream.beats_of(laid_out_beats(rng, random_strands(rng, 110, base=rng.randint(0, 2047)), rng.randint(0, 7)))
    stream.check()

    # Gapless stream, which must go at one beat a cycle
    stream.steady(1)
    stream.beats_of(laid_out_beats(rng, random_strands(rng, 20, 24, 64), rng.randint(0, 7)))
    stream.check()
    stream.steady(0)

    # Random bases, ragged beats, stray beats, short strands
    strands = random_strands(rng, 60) + random_strands(rng, 6, 1, 3)
    rng.shuffle(strands)
    mixed_traffic(stream, rng, strands)
    stream.check()

    # Saturation and rounding ties at every window position
    for offset in range(8):
        strands = [(overflow_points(), rng.randint(0, 2047)), (strand_points(rng, 20, "tie"), rng.randint(0, 2047))]
        stream.beats_of(laid_out_beats(rng, strands, offset))
    stream.check()

    # Every rotation amount with beats of one to eight segments
    rotations(stream, rng)
    stream.check()

    # Two strands sharing line 1: eleven points, then the next strand from lane 3
    strands = [(strand_points(rng, 11), 100), (strand_points(rng, 9), 108)]
    stream.beats_of(laid_out_beats(rng, strands, 0))
    stream.check()

    # Hashed and high-bit mappings, the write pending from the middle of a strand
    for mapping in (1, 2):
        points = strand_points(rng, 30)
        beats = laid_out_beats(rng, [(points, rng.randint(0, 2047))], rng.randint(0, 7))
        stream.beats_of(beats[:2])
        stream.pending()
        stream.beats_of(beats[2:])
        stream.bank_map(mapping)
        rotations(stream, rng)
        mixed_traffic(stream, rng, random_strands(rng, 30))
        stream.check()

    # Core reset after the fill drains, then in flight, under each mapping
    interrupted_strand(stream, rng, 1)
    mixed_traffic(stream, rng, random_strands(rng, 10))
    stream.check()
    interrupted_strand(stream, rng, 0)
    mixed_traffic(stream, rng, random_strands(rng, 10))
    stream.check()
    for mapping in (2, 1):
        stream.bank_map(mapping)
        mixed_traffic(stream, rng, random_strands(rng, 6))
        interrupted_strand(stream, rng, rng.randint(0, 1))
        mixed_traffic(stream, rng, random_strands(rng, 6))
        stream.check()

    # Reset with no strand open, then a first beat at once
    stream.reset(1, 3)
    stream.beats_of(laid_out_beats(rng, random_strands(rng, 8), rng.randint(0, 7)))
    stream.check()

    # Back to the default mapping and a last random stretch
    stream.bank_map(2)
    stream.bank_map(0)
    mixed_traffic(stream, rng, random_strands(rng, 40))
    stream.check()
    return stream


def build_steady(seed):
    """Long strands without gaps under each mapping, for fill_tb +steady."""
    rng = random.Random(seed)
    stream = Stream(rng, gaps=False)
    for mapping in (0, 1, 2):
        stream.bank_map(mapping)
        strands = random_strands(rng, 40, 24, 64, base=rng.randint(0, 2047))
        stream.beats_of(laid_out_beats(rng, strands, rng.randint(0, 7)))
        stream.check()
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steady", action="store_true", help="gapless stream for fill_tb +steady")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    stream = build_steady(args.seed) if args.steady else build(args.seed)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(stream.lines) + "\n")
    print("fill_vectors: seed %d, %d beats, %d segment writes, B1 and B2 of every stored word match the model "
          "(%d saturated)" % (args.seed, stream.beats, stream.writes, stream.saturated))


if __name__ == "__main__":
    main()
