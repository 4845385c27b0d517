#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tile_vectors.py : tile pair vectors from the reference model
# ---------------------------------------------------------------------------
"""Writes one line per pair for the tile testbench.

Each line is a hexadecimal word, from the most significant field down:
kind (4 bits, 0 culled, 1 refined), t (16), coefficients (108), token (100),
ray record (184), slot (8), index (12) and the Bezier points (256).
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import chu_model as model  # noqa: E402

COORD_MIN = model.COORD_MIN
COORD_MAX = model.COORD_MAX


def clamp_coord(value):
    return model.clamp(int(round(value)), COORD_MIN, COORD_MAX)


# ---------------------------------------------------------------------------
# Rays
# ---------------------------------------------------------------------------
def random_header(rng, kind):
    shear_choices = [-65536, -65535, 0, 1, -1, 65535, 65536, 70000, -70000]
    if kind == "axis":
        sx, sy = 0, 0
    elif kind == "corner":
        sx, sy = rng.choice(shear_choices), rng.choice(shear_choices)
    else:
        sx, sy = rng.randint(-80000, 80000), rng.randint(-80000, 80000)
    if kind == "axis":
        sz = 65536
    elif rng.random() < 0.1:
        sz = rng.choice([-131072, -1, 0, 1, 131071])
    else:
        sz = rng.randint(20000, 131071)
    if rng.random() < 0.15:
        origin = [rng.choice([COORD_MIN, COORD_MAX, 0]) for _ in range(3)]
    else:
        origin = [rng.randint(COORD_MIN, COORD_MAX) for _ in range(3)]
    if rng.random() < 0.1:
        tmax = rng.choice([0, 1, 262143])
    else:
        tmax = rng.randint(0, 262143)
    return {"tag": rng.randint(0, 65535), "ox": origin[0], "oy": origin[1], "oz": origin[2], "sx": sx,
            "sy": sy, "sz": sz, "perm": rng.randint(0, 3), "tmax": tmax}


def ray_direction(ray):
    """Direction (dx, dy, 1) in ray axes along which u and v stay zero."""
    l11, l12, l22 = ray["l11"], ray["l12"], ray["l22"]
    det = l11 * l22 - l12 * l12
    if det == 0:
        return 0.0, 0.0
    dx = (ray["kx"] * l22 - ray["ky"] * l12) / det
    dy = (ray["ky"] * l11 - ray["kx"] * l12) / det
    return dx, dy


def to_world(ray, point_ray_axes):
    """Ray-axis coordinates (x, y, z) back to the stored component order."""
    ax, ay, az = model.axes(ray["kz"])
    world = [0, 0, 0]
    world[ax] = point_ray_axes[0]
    world[ay] = point_ray_axes[1]
    world[az] = point_ray_axes[2]
    return world


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------
def radius(rng):
    if rng.random() < 0.1:
        return rng.choice([0, 1, 1023])
    return rng.randint(0, 1023)


def segment_random(rng, ray):
    return [(rng.randint(COORD_MIN, COORD_MAX), rng.randint(COORD_MIN, COORD_MAX),
             rng.randint(COORD_MIN, COORD_MAX), radius(rng)) for _ in range(4)]


def segment_near(rng, ray, shape):
    """Points close to the ray, so that most pairs survive the cull."""
    dx, dy = ray_direction(ray)
    origin = (ray["ox"], ray["oy"], ray["oz"])
    reach = rng.choice([50, 500, 5000, 40000])
    base = rng.uniform(0, 60000)
    side = rng.uniform(-1, 1) * reach
    spread = rng.uniform(0.2, 1.5) * reach
    offset_x = rng.uniform(-1, 1) * reach
    offset_y = rng.uniform(-1, 1) * reach
    points = []
    for k in range(4):
        if shape == "straight":
            s = base
            px, py = side + (k - 1.5) * spread, offset_y
        elif shape == "end_on":
            s = base + k * spread
            px, py = 0.0, 0.0
        elif shape == "beyond":
            s = base + k * spread * 0.3
            px, py = reach * (2 + k), offset_y
        elif shape == "point":
            s = base
            px, py = offset_x, offset_y
        else:
            s = base + rng.uniform(-1, 1) * spread
            px = rng.uniform(-1, 1) * reach
            py = rng.uniform(-1, 1) * reach
        ray_axes = (origin[0] + s * dx + px, origin[1] + s * dy + py, origin[2] + s)
        world = [clamp_coord(c) for c in to_world(ray, ray_axes)]
        points.append((world[0], world[1], world[2], radius(rng)))
    if shape == "point":
        points = [points[0]] * 4
    return points


def segment_bounds(rng, ray):
    """Axis rays with u = dx, v = dy and w = dz, placed on the cull limits."""
    scale = ray["scale"]
    radii = [rng.randint(0, 1023) for _ in range(4)]
    rmax = max(radii) << scale
    origin = (ray["ox"], ray["oy"], ray["oz"])
    choice = rng.randint(0, 5)
    limits = {0: rmax, 1: rmax + 1, 2: -rmax, 3: -rmax - 1, 4: 0, 5: -1}
    points = []
    for k in range(4):
        jitter = rng.randint(0, 3) if rng.random() < 0.5 else 0
        u = rng.randint(-rmax, rmax)
        v = rng.randint(-rmax, rmax)
        w = rng.randint(0, max(0, ray["tmax"]))
        if choice < 2:
            u = limits[choice] + jitter
        elif choice < 4:
            v = limits[choice] - jitter
        elif choice == 4:
            w = ray["tmax"] + rng.randint(0, 1) + jitter
        else:
            w = -1 - jitter
        ray_axes = (origin[0] + u, origin[1] + v, origin[2] + w)
        world = [clamp_coord(c) for c in to_world(ray, ray_axes)]
        points.append((world[0], world[1], world[2], radii[k]))
    return points


def segment_magnitude(rng, ray):
    """u and v at the edges of the normalization thresholds."""
    origin = (ray["ox"], ray["oy"], ray["oz"])
    level = rng.randint(12, 18)
    edges = [(1 << level) - 1, 1 << level, -(1 << level), -(1 << level) - 1]
    points = []
    for k in range(4):
        u = rng.choice(edges) if rng.random() < 0.5 else rng.randint(-(1 << level), 1 << level)
        v = rng.choice(edges) if rng.random() < 0.5 else rng.randint(-(1 << level), 1 << level)
        w = rng.randint(0, 100)
        ray_axes = (origin[0] + u, origin[1] + v, origin[2] + w)
        world = [clamp_coord(c) for c in to_world(ray, ray_axes)]
        points.append((world[0], world[1], world[2], 1023))
    return points


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
def make_pair(rng, mix, scale):
    style = rng.choices(list(mix), weights=list(mix.values()))[0]
    points, ray = make_style(rng, style, scale)
    return points, ray, style


def make_style(rng, style, scale):
    header_kind = "axis" if style in ("bounds", "magnitude") else rng.choice(["random", "random", "corner"])
    header = random_header(rng, header_kind)
    if style in ("bounds", "magnitude"):
        header["ox"] = rng.randint(-60000, 60000)
        header["oy"] = rng.randint(-60000, 60000)
        header["oz"] = rng.randint(-60000, 60000)
        header["tmax"] = rng.randint(0, 60000)
    ray = model.derive_ray(header)
    ray["scale"] = scale
    if style == "random":
        points = segment_random(rng, ray)
    elif style == "bounds":
        points = segment_bounds(rng, ray)
    elif style == "magnitude":
        points = segment_magnitude(rng, ray)
    else:
        points = segment_near(rng, ray, style)
    return points, ray


def secant_rules(c):
    """Passes of the secant that hold t on a zero difference, and clamps at 0 and at 1."""
    clamps = {"low": 0, "high": 0}
    plain_clamp = model.clamp

    def watched_clamp(value, low, high):
        if value < low:
            clamps["low"] += 1
        elif value > high:
            clamps["high"] += 1
        return plain_clamp(value, low, high)

    # Every clamp of the secant is one of t, so the model's own update is watched.
    model.clamp = watched_clamp
    try:
        _, passes = model.secant(c)
    finally:
        model.clamp = plain_clamp
    holds = 0
    f_prev = c[0]
    for _, f_cur, _ in passes:
        holds += f_cur == f_prev
        f_prev = f_cur
    return holds, clamps["low"], clamps["high"]


def pack_line(points, ray, slot, index, scale, coverage=None):
    trace = {}
    token, kind = model.tile_pair(points, index, slot, ray, scale, trace)
    if coverage is not None and kind == "refined":
        holds, low, high = secant_rules(trace["c"])
        coverage["hold"] += holds > 0
        coverage["clamp_low"] += low > 0
        coverage["clamp_high"] += high > 0
    coefs = 0
    t = 0
    if kind == "refined":
        for k, c in enumerate(trace["c"]):
            coefs |= model.bits(c, 18) << (18 * k)
        t = trace["t"]
    word = model.pack_segment(points)
    word |= index << 256
    word |= slot << 268
    word |= model.pack_ray(ray) << 276
    word |= model.pack_token(token) << 460
    word |= coefs << 560
    word |= t << 668
    word |= (1 if kind == "refined" else 0) << 684
    return word, kind, token


MIXES = {
    "mixed": {"random": 3, "near": 4, "straight": 1, "end_on": 1, "beyond": 1, "point": 1, "bounds": 2,
              "magnitude": 1},
    "survive": {"near": 4, "straight": 1, "end_on": 1, "beyond": 1, "point": 1},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--scale", type=int, default=0)
    parser.add_argument("--mix", choices=sorted(MIXES), default="mixed")
    parser.add_argument("--split", type=int, default=0,
                        help="pairs from this one on use slots 16 to 31, earlier ones 0 to 15")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    keys = {"low": list(range(16 * 2048)), "high": list(range(16 * 2048))}
    rng.shuffle(keys["low"])
    rng.shuffle(keys["high"])
    counts = {"culled": 0, "refined": 0, "hit": 0}
    coverage = {"hold": 0, "clamp_low": 0, "clamp_high": 0}
    styles = {style: [0, 0, 0] for style in MIXES[args.mix]}
    lines = []
    for number in range(args.count):
        if args.mix == "survive":
            # Keep drawing until the pair survives, for the rate runs.
            while True:
                points, ray, style = make_pair(rng, MIXES[args.mix], args.scale)
                if model.tile_pair(points, 0, 0, ray, args.scale)[1] == "refined":
                    break
        else:
            points, ray, style = make_pair(rng, MIXES[args.mix], args.scale)
        half = "high" if args.split and number >= args.split else "low"
        key = keys[half].pop()
        slot = (key & 15) | (16 if half == "high" else 0)
        index = key >> 4
        word, kind, token = pack_line(points, ray, slot, index, args.scale, coverage)
        counts[kind] += 1
        counts["hit"] += token["hit"]
        styles[style][0] += 1
        styles[style][1] += kind == "refined"
        styles[style][2] += token["hit"]
        lines.append("%0172x" % word)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pairs %d culled %d refined %d hits %d" % (args.count, counts["culled"], counts["refined"],
                                                   counts["hit"]))
    print("secant rules (refined pairs): hold %d, clamp at 0 %d, clamp at 1 %d"
          % (coverage["hold"], coverage["clamp_low"], coverage["clamp_high"]))
    print("shapes (pairs/refined/hits): " + ", ".join("%s %d/%d/%d" % ((style,) + tuple(styles[style]))
                                                      for style in styles))


if __name__ == "__main__":
    main()
