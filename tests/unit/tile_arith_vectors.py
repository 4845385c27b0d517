#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tile_arith_vectors.py : model vectors for the secant and hit benches
# ---------------------------------------------------------------------------
"""Writes secant.hex and hit.hex for tests/unit/secant_tb.sv and hit_tb.sv.

Every expected value comes from model/chu_model.py: c from f_coefficients on
the normalized points, t from secant, and the token from hit_token. Word 0 of
each file is the vector count. A run ends with a count of the corner cases
reached and fails when one of them is missing.

    python3 tests/unit/tile_arith_vectors.py --out build/tile_arith
"""
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import chu_model as m  # noqa: E402

POINT_W = 14
SHIFT_W = 4
COORD_W = 21
RAW_RADIUS_W = 10
TMAX_W = 18
SLOT_W = 5
INDEX_W = 11
COEF_W = 18
PARAM_W = 15
SCALE_W = 3
SIDE_W = 8 * POINT_W + SHIFT_W + 4 * COORD_W + 4 * RAW_RADIUS_W + TMAX_W + SLOT_W + INDEX_W
COEFS_W = 6 * COEF_W
TOKEN_W = 99
POINT_MIN = -(1 << (POINT_W - 1))
POINT_MAX = (1 << (POINT_W - 1)) - 1
COORD_MIN = -(1 << (COORD_W - 1))
COORD_MAX = (1 << (COORD_W - 1)) - 1
RAW_RADIUS_MAX = (1 << RAW_RADIUS_W) - 1
TMAX_MAX = (1 << TMAX_W) - 1
SATURATED = (1 << 17) - 1

# Side fields from bit 0 up, as chu_tile_pkg lays them out
SIDE_FIELDS = (("nus", POINT_W, 4), ("nvs", POINT_W, 4), ("shift", SHIFT_W, 1), ("ws", COORD_W, 4),
               ("radii", RAW_RADIUS_W, 4), ("tmax", TMAX_W, 1), ("slot", SLOT_W, 1), ("index", INDEX_W, 1))


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------
def pack_side(side):
    word = 0
    position = 0
    for name, width, count in SIDE_FIELDS:
        values = side[name] if count > 1 else [side[name]]
        for value in values:
            word |= m.bits(value, width) << position
            position += width
    assert position == SIDE_W
    return word


def pack_coefs(c):
    word = 0
    for k, value in enumerate(c):
        assert -(1 << 17) <= value < (1 << 17), c
        word |= m.bits(value, COEF_W) << (COEF_W * k)
    return word


def check_side(side):
    for name in ("nus", "nvs"):
        for value in side[name]:
            assert POINT_MIN <= value <= POINT_MAX, (name, value)
    for value in side["ws"]:
        assert COORD_MIN <= value <= COORD_MAX, value
    for value in side["radii"]:
        assert 0 <= value <= RAW_RADIUS_MAX, value
    assert 0 <= side["shift"] < (1 << SHIFT_W)
    assert 0 <= side["tmax"] <= TMAX_MAX


def side_from_ray_space(us, vs, ws, radii, tmax, slot, index):
    nus, nvs, shift = m.normalized_points(list(us), list(vs))
    return {"nus": nus, "nvs": nvs, "shift": shift, "ws": list(ws), "radii": list(radii), "tmax": tmax,
            "slot": slot, "index": index}


# ---------------------------------------------------------------------------
# Model steps and the corner cases they reach
# ---------------------------------------------------------------------------
SEED_INDICES = set()


def secant_events(c):
    """Runs model.secant and classifies its passes."""
    t, trace = m.secant(c)
    events = set()
    t_prev, f_prev = 0, c[0]
    for t_cur, f_cur, t_next in trace:
        df = f_cur - f_prev
        if f_cur == 0:
            events.add("f zero")
        if df == 0:
            events.add("df zero hold")
        else:
            lead = abs(df).bit_length() - 1
            mantissa = abs(df) << (15 - lead) if lead <= 15 else abs(df) >> (lead - 15)
            SEED_INDICES.add((mantissa >> 8) - 128)
            recip = m.RECIP_TABLE[(mantissa >> 8) - 128]
            if (abs(f_cur) * recip) >> (2 + lead) > SATURATED:
                events.add("ratio saturated")
            if t_next in (0, m.ONE) and t_next != t_cur:
                events.add("clamped to %d" % t_next)
            if t_cur == t_prev:
                events.add("dt zero")
        t_prev, f_prev = t_cur, f_cur
    return t, events


def hit_events(t, side, scale):
    """The token of model.hit_token and the cases of its tests."""
    token = m.hit_token(t, side["nus"], side["nvs"], side["shift"], side["ws"], side["radii"], scale,
                        side["tmax"], side["index"], side["slot"])
    u = m.cubic(side["nus"], t)
    v = m.cubic(side["nvs"], t)
    w = m.cubic(side["ws"], t)
    r = m.cubic(side["radii"], t) << scale
    distance = (u * u + v * v) << (2 * side["shift"])
    events = {"hit" if token["hit"] else "miss"}
    if distance == r * r:
        events.add("distance equals radius")
    if distance > r * r and (u * u + v * v - 1) << (2 * side["shift"]) <= r * r:
        events.add("distance just outside")
    if w == 0:
        events.add("w = 0")
    if w == side["tmax"]:
        events.add("w = tmax")
    if w == -1:
        events.add("w = -1")
    if w == side["tmax"] + 1:
        events.add("w = tmax + 1")
    if side["shift"] < scale:
        events.add("shift below scale")
    if side["shift"] - scale >= 11:
        events.add("shift far above scale")
    if r < 0:
        events.add("negative radius")
    if t == m.ONE:
        events.add("t = 1")
    if token["hit"] and max(abs(u), abs(v)) >= POINT_MAX:
        events.add("normal at full size")
    return token, events


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------
def random_value(rng, low, high):
    bits = rng.randint(0, (high - low).bit_length())
    if rng.random() < 0.5:
        value = rng.randint(-(1 << bits), 1 << bits)
    else:
        value = rng.randint(low, high)
    return m.clamp(value, low, high)


def random_side(rng, spread=None):
    """Any field values, with clustered points half of the time."""
    if spread is None:
        spread = rng.randint(0, COORD_W - 1)
    centre = [random_value(rng, COORD_MIN, COORD_MAX) for _ in range(3)]
    if rng.random() < 0.5:
        centre[0] = rng.randint(-(1 << spread), 1 << spread)
        centre[1] = rng.randint(-(1 << spread), 1 << spread)
    us, vs, ws = ([m.clamp(centre[axis] + rng.randint(-(1 << spread), 1 << spread), COORD_MIN, COORD_MAX)
                   for _ in range(4)] for axis in range(3))
    radius = rng.choice([rng.randint(0, RAW_RADIUS_MAX), rng.randint(0, 1 << min(spread, 9)), RAW_RADIUS_MAX])
    reach = 1 << max(0, min(spread, 9) - 2)
    radii = [m.clamp(radius + rng.randint(-reach, reach), 0, RAW_RADIUS_MAX) for _ in range(4)]
    tmax = rng.choice([rng.getrandbits(TMAX_W), TMAX_MAX, m.clamp(max(ws), 0, TMAX_MAX)])
    side = side_from_ray_space(us, vs, ws, radii, tmax, rng.getrandbits(SLOT_W), rng.getrandbits(INDEX_W))
    if rng.random() < 0.1:
        side["shift"] = rng.randint(0, (1 << SHIFT_W) - 1)
    return side


def close_side(rng, scale):
    """Points within the scaled radius of the ray, so that most pairs hit."""
    radius = rng.randint(1, RAW_RADIUS_MAX)
    reach = max(1, (radius << scale) // rng.choice((1, 2, 4, 16)))
    us, vs = ([m.clamp(centre + rng.randint(-reach, reach), COORD_MIN, COORD_MAX) for _ in range(4)]
              for centre in (rng.randint(-reach, reach), rng.randint(-reach, reach)))
    start = rng.randint(-(1 << 12), 1 << 19)
    ws = [m.clamp(start + rng.randint(-(1 << 14), 1 << 14), COORD_MIN, COORD_MAX) for _ in range(4)]
    radii = [m.clamp(radius + rng.randint(-radius // 4, radius // 4), 0, RAW_RADIUS_MAX) for _ in range(4)]
    tmax = rng.choice((TMAX_MAX, m.clamp(max(ws), 0, TMAX_MAX), rng.getrandbits(TMAX_W)))
    return side_from_ray_space(us, vs, ws, radii, tmax, rng.getrandbits(SLOT_W), rng.getrandbits(INDEX_W))


def extreme_side(rng):
    picks = (COORD_MIN, COORD_MAX, COORD_MIN + 1, COORD_MAX - 1, 0, -1)
    us, vs, ws = ([rng.choice(picks) for _ in range(4)] for _ in range(3))
    radii = [rng.choice((0, RAW_RADIUS_MAX, 1)) for _ in range(4)]
    side = side_from_ray_space(us, vs, ws, radii, rng.choice((0, TMAX_MAX)), rng.getrandbits(SLOT_W),
                               rng.getrandbits(INDEX_W))
    if rng.random() < 0.5:
        side["nus"] = [rng.choice((POINT_MIN, POINT_MAX, 0)) for _ in range(4)]
        side["nvs"] = [rng.choice((POINT_MIN, POINT_MAX, 0)) for _ in range(4)]
    return side


def random_header(rng):
    shear_range = rng.choice((0, 1 << 10, 1 << 16, 1 << 17))
    return {
        "tag": rng.getrandbits(16),
        "ox": rng.randint(m.COORD_MIN, m.COORD_MAX),
        "oy": rng.randint(m.COORD_MIN, m.COORD_MAX),
        "oz": rng.randint(m.COORD_MIN, m.COORD_MAX),
        "sx": m.clamp(rng.randint(-shear_range, shear_range), m.COORD_MIN, m.COORD_MAX),
        "sy": m.clamp(rng.randint(-shear_range, shear_range), m.COORD_MIN, m.COORD_MAX),
        "sz": rng.choice((65536, rng.randint(m.COORD_MIN, m.COORD_MAX), rng.randint(1, 1 << 17))),
        "perm": rng.randint(0, 3),
        "tmax": rng.getrandbits(18),
    }


def random_bezier(rng, header):
    if rng.random() < 0.5:
        origin = (header["ox"], header["oy"], header["oz"])
        spread = 1 << rng.randint(2, 15)
        points = []
        for _ in range(4):
            point = [m.clamp(origin[axis] + rng.randint(-spread, spread), m.COORD_MIN, m.COORD_MAX)
                     for axis in range(3)]
            points.append(tuple(point) + (rng.randint(0, m.RADIUS_MAX),))
    else:
        points = [tuple(rng.randint(m.COORD_MIN, m.COORD_MAX) for _ in range(3)) + (rng.randint(0, m.RADIUS_MAX),)
                  for _ in range(4)]
    if rng.random() < 0.5:
        return m.convert_segment(points)
    return points


def ray_pair(rng, stats):
    """A pair through the model's tile path, checked against tile_pair."""
    header = random_header(rng)
    ray = m.derive_ray(header)
    bezier = random_bezier(rng, header)
    scale = rng.randint(0, 7)
    index = rng.getrandbits(INDEX_W)
    slot = rng.getrandbits(SLOT_W)
    us, vs, ws, _ = m.transform_pair(bezier, ray, scale)
    expected, kind = m.tile_pair(bezier, index, slot, ray, scale)
    if kind == "culled":
        stats["ray pairs culled"] += 1
        return None
    side = side_from_ray_space(us, vs, ws, [p[3] for p in bezier], ray["tmax"], slot, index)
    check_side(side)
    c = m.f_coefficients(side["nus"], side["nvs"])
    t, _ = m.secant(c)
    token, _ = hit_events(t, side, scale)
    assert token == expected, (token, expected)
    stats["ray pairs refined"] += 1
    return c, side, scale


# ---------------------------------------------------------------------------
# Corner cases in ray space
# ---------------------------------------------------------------------------
def corner_sides(rng):
    """Sides with a patch scale each."""
    cases = []

    def add(us, vs, ws=None, radii=None, tmax=TMAX_MAX, scale=0, shift=None):
        def fit(values):
            return [m.clamp(x, COORD_MIN, COORD_MAX) for x in values]
        side = side_from_ray_space(fit(us), fit(vs), fit(ws or [100, 200, 300, 400]), list(radii or [50] * 4),
                                   tmax, rng.getrandbits(SLOT_W), rng.getrandbits(INDEX_W))
        if shift is not None:
            side["shift"] = shift
        cases.append((side, scale))

    # Straight segments across the ray: f is linear and reaches zero exactly
    for a in (1, 3, 100, 4096, 87381, 262143):
        for b in (0, 1, a, 5000):
            add([-3 * a, -a, a, 3 * a], [b, b, b, b])
            add([b, b, b, b], [3 * a, a, -a, -3 * a])
    # End-on segments: the same ray-space point four times, f is zero
    for p in ((0, 0), (7, -9), (COORD_MAX, COORD_MIN), (-1000, 1000)):
        add([p[0]] * 4, [p[1]] * 4, ws=[0, 1000, 2000, 3000])
    # Closest approach beyond either end, so t clamps
    for size in (1, 37, 1000, 26000):
        add([10 * size, 20 * size, 30 * size, 40 * size], [size] * 4)
        add([-40 * size, -30 * size, -20 * size, -10 * size], [size] * 4)
        add([size, 2 * size, 3 * size, 4 * size], [0] * 4)
    # Far from the ray with little change along the segment: large |f| over a
    # small difference, so the ratio saturates
    for far in (1 << 12, 1 << 16, COORD_MAX):
        for d in (1, 2, 5, 60):
            add([far, far + d, far + 2 * d + 1, far + 3 * d], [far - 7, far, far + d, far + 2])
            add([far - 3 * d, far - d, far + d, far + 3 * d], [-far] * 4)
    # Hits at both ends and at the middle
    for t_point in (0, 1):
        add([0, 10, 20, 30] if t_point == 0 else [-30, -20, -10, 0], [0] * 4, radii=[40] * 4)
    add([-30, -10, 10, 30], [5] * 4, radii=[100] * 4, ws=[0] * 4, tmax=0)
    # Constant points give u, v, w and r exactly: the distance bound, with the
    # normalizing shift on either side of the patch scale
    for u, v, r, scale in ((3, 4, 5, 0), (-3, 4, 5, 0), (3, -4, 4, 0), (300, 400, 500, 0), (300, 401, 500, 0),
                           (0, 0, 0, 0), (1, 0, 0, 0), (1023, 0, 1023, 0), (1024, 0, 1023, 0),
                           (-1024, 0, 1023, 0), (0, -1024, 1023, 0), (6, 8, 5, 1), (6, 9, 5, 1),
                           (24, 32, 5, 3), (24, 33, 5, 3), (96, 128, 5, 5), (97, 128, 5, 5),
                           (640, 480, 25, 5), (640, 481, 25, 5), (2047, 0, 1023, 1), (2048, 0, 1023, 1),
                           (130944, 0, 1023, 7), (130945, 0, 1023, 7), (92681, 92681, 1023, 7),
                           (-92682, 92681, 1023, 7), (COORD_MIN, COORD_MIN, RAW_RADIUS_MAX, 7),
                           (COORD_MAX, 0, RAW_RADIUS_MAX, 0), (65535, 65535, 1, 0), (8191, 8191, 1023, 7)):
        add([u] * 4, [v] * 4, radii=[r] * 4, scale=scale)
    # Shifts that leave the scaled radius far below one unit of the points
    for shift in (11, 12, 15):
        add([1] * 4, [0] * 4, radii=[RAW_RADIUS_MAX] * 4, shift=shift)
        add([0] * 4, [0] * 4, radii=[RAW_RADIUS_MAX] * 4, shift=shift)
    # The range bounds on w
    for w, tmax in ((0, 0), (-1, 5), (5, 5), (6, 5), (TMAX_MAX, TMAX_MAX), (TMAX_MAX + 1, TMAX_MAX),
                    (COORD_MAX, TMAX_MAX), (COORD_MIN, 0)):
        add([1] * 4, [1] * 4, ws=[w] * 4, radii=[2] * 4, tmax=tmax)
    # Radii whose cubic dips below zero between zero end points
    for peak in (1, 3, 1023):
        add([0] * 4, [0] * 4, radii=[0, peak, 0, 0])
        add([0] * 4, [0] * 4, radii=[0, 0, peak, 0], scale=7)
    # Extreme coordinates
    for _ in range(64):
        cases.append((extreme_side(rng), rng.randint(0, 7)))
    for side, _ in cases:
        check_side(side)
    return cases


def corner_coefs():
    top = (1 << 17) - 1
    low = -(1 << 17)
    sets = [[0] * 6, [top] * 6, [low] * 6, [low, top, low, top, low, top], [top, low, top, low, top, low],
            [low, 0, 0, 0, 0, 0], [top, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, low], [1, 0, 0, 0, 0, 0],
            [-1, 0, 0, 0, 0, 0], [-1, 2, 0, 0, 0, 0], [top, top, top, top, top, low], [low, 1, 0, 0, 0, 0]]
    for k in range(6):
        sets.append([top if j == k else 0 for j in range(6)])
        sets.append([low if j == k else 0 for j in range(6)])
    return sets


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def write_hex(path, width, words, source):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("// generated by %s from model/chu_model.py\n" % source)
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            assert 0 <= word < (1 << width)
            handle.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "tile_arith"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000, help="vectors of each random kind")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    stats = Counter()
    secant_vectors = []
    hit_vectors = []

    def add_secant(c, side):
        check_side(side)
        t, events = secant_events(c)
        for event in events:
            stats["secant: " + event] += 1
        secant_vectors.append(pack_coefs(c) | pack_side(side) << COEFS_W | t << (COEFS_W + SIDE_W))
        return t

    # The patch scale changes only between blocks of hit vectors, as it may
    # change only while the tile is idle.
    hit_blocks = {}

    def add_hit(t, side, scale):
        check_side(side)
        token, events = hit_events(t, side, scale)
        for event in events:
            stats["hit unit: " + event] += 1
        word = t | pack_side(side) << PARAM_W | scale << (PARAM_W + SIDE_W)
        hit_blocks.setdefault(scale, []).append(word | m.pack_token(token) << (PARAM_W + SIDE_W + SCALE_W))

    # Corners first, then random pairs
    for side, scale in corner_sides(rng):
        t = add_secant(m.f_coefficients(side["nus"], side["nvs"]), side)
        add_hit(t, side, scale)
        add_hit(m.ONE, side, scale)
        add_hit(0, side, scale)
    for c in corner_coefs():
        add_secant(c, random_side(rng))
    for _ in range(args.count):
        pair = ray_pair(rng, stats)
        if pair is not None:
            c, side, scale = pair
            add_hit(add_secant(c, side), side, scale)
    for _ in range(args.count):
        side = random_side(rng)
        add_hit(add_secant(m.f_coefficients(side["nus"], side["nvs"]), side), side, rng.randint(0, 7))
    for _ in range(args.count):
        c = [random_value(rng, -(1 << 17), (1 << 17) - 1) for _ in range(6)]
        add_secant(c, random_side(rng))
    for _ in range(args.count):
        add_hit(rng.choice((0, m.ONE, rng.randint(0, m.ONE))), random_side(rng), rng.randint(0, 7))
    for _ in range(args.count):
        scale = rng.randint(0, 7)
        side = close_side(rng, scale)
        add_hit(add_secant(m.f_coefficients(side["nus"], side["nvs"]), side), side, scale)
    for _ in range(args.count):
        scale = rng.randint(0, 7)
        add_hit(rng.choice((0, m.ONE, rng.randint(0, m.ONE))), close_side(rng, scale), scale)

    # Blocks of one scale, in an order that changes the scale every time
    for scale in hit_blocks:
        rng.shuffle(hit_blocks[scale])
    order = sorted(hit_blocks)
    while any(hit_blocks[scale] for scale in order):
        for scale in order:
            block = hit_blocks[scale][:rng.randint(1, 400)]
            del hit_blocks[scale][:len(block)]
            hit_vectors.extend(block)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = "tests/unit/tile_arith_vectors.py"
    write_hex(out / "secant.hex", COEFS_W + SIDE_W + PARAM_W, secant_vectors, source)
    write_hex(out / "hit.hex", PARAM_W + SIDE_W + SCALE_W + TOKEN_W, hit_vectors, source)
    print("%d secant vectors, %d hit vectors in %s" % (len(secant_vectors), len(hit_vectors), out))
    stats["secant: reciprocal entries used"] = len(SEED_INDICES)
    for name in sorted(stats):
        print("  %-36s %6d" % (name, stats[name]))
    if len(SEED_INDICES) != len(m.RECIP_TABLE):
        sys.exit("only %d of %d reciprocal entries reached" % (len(SEED_INDICES), len(m.RECIP_TABLE)))
    needed = ["secant: f zero", "secant: df zero hold", "secant: ratio saturated", "secant: clamped to 0",
              "secant: clamped to 16384"]
    needed += ["hit unit: " + name for name in (
        "hit", "miss", "t = 1", "distance equals radius", "distance just outside", "w = 0", "w = tmax", "w = -1",
        "w = tmax + 1", "shift below scale", "shift far above scale", "negative radius", "normal at full size")]
    missing = [name for name in needed if stats[name] == 0]
    if missing:
        sys.exit("no vector reaches: " + ", ".join(missing))


if __name__ == "__main__":
    main()
