#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chu_smoke_vectors.py : one strand and one ray for the top smoke test
# -----------------------------------------------------------------------------
"""Writes a strand of twelve points, a ray across it and the model's record.

Usage: chu_smoke_vectors.py OUTPUT_DIR [RAYS SEED]

With RAYS, four strands are filled and RAYS random rays cross them, with lists
of 0 to 40 candidates and some empty lists.

fill.hex    one fill beat a line: first, last, start, count, base, data
ray.hex     one ray beat a line: head, last, data
record.hex  the expected hit records, in the order of the rays
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chu_model import ChuModel, pack_candidates, pack_header, pack_point  # noqa: E402

BASE = 100


def fill_strand(model, out, points, base):
    indices = []
    for start in range(0, len(points), 8):
        lanes = points[start:start + 8]
        first = 1 if start == 0 else 0
        last = 1 if start + 8 >= len(points) else 0
        data = 0
        for lane, point in enumerate(lanes):
            data |= pack_point(point) << (64 * lane)
        written = model.fill_beat(data, first, last, 0, len(lanes) - 1, base)
        indices += [index for index, _ in written]
        out.write(f"{first:x} {last:x} 0 {len(lanes) - 1:x} {base:03x} {data:0128x}\n")
    return indices


def many(out_dir, rays, seed):
    rng = random.Random(seed)
    model = ChuModel()
    indices = []
    anchors = {}
    with open(os.path.join(out_dir, "fill.hex"), "w") as out:
        for strand in range(4):
            y = -3000 + 2000 * strand
            points = [(-20000 + 1500 * i + rng.randint(-300, 300), y + rng.randint(-400, 400),
                       2000 + 300 * strand + rng.randint(-200, 200), rng.randint(200, 900)) for i in range(27)]
            written = fill_strand(model, out, points, 64 * strand + 3)
            for k, index in enumerate(written):
                anchors[index] = points[k + 1]
            indices += written
    records = []
    with open(os.path.join(out_dir, "ray.hex"), "w") as out:
        for number in range(rays):
            # A ray starts below a segment, and its list holds that segment's
            # neighbours, so that many pairs pass the cull.
            center = rng.randrange(len(indices))
            anchor = anchors[indices[center]]
            header = {"tag": number, "ox": anchor[0] + rng.randint(-600, 600), "oy": anchor[1] + rng.randint(-600, 600),
                      "oz": rng.randint(-500, 500), "sx": rng.randint(-3000, 3000), "sy": rng.randint(-3000, 3000),
                      "sz": rng.randint(50000, 70000), "perm": 2, "tmax": rng.randint(1000, 8000)}
            size = 0 if rng.random() < 0.1 else rng.randint(1, 40)
            window = indices[max(0, center - 3):center + 4]
            chosen = [rng.choice(window) if rng.random() < 0.7 else rng.choice(indices) for _ in range(size)]
            records.append(model.ray(header, chosen))
            out.write(f"1 {1 if size == 0 else 0:x} {pack_header(**header):036x}\n")
            for start in range(0, size, 12):
                part = chosen[start:start + 12]
                last = 1 if start + 12 >= size else 0
                out.write(f"0 {last:x} {pack_candidates(part):036x}\n")
    with open(os.path.join(out_dir, "record.hex"), "w") as out:
        for record in records:
            out.write(f"{record:032x}\n")
    hits = sum(1 for record in records if record >> 16 & 1)
    print(f"{rays} rays, {hits} hits, counters {model.counters}")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    if len(sys.argv) > 2:
        many(out_dir, int(sys.argv[2]), int(sys.argv[3]) if len(sys.argv) > 3 else 1)
        return
    model = ChuModel()

    # A strand along x that crosses the ray near z = 1000
    points = [(-5500 + 1000 * i, 37 * i - 200, 1000 + 13 * i, 300) for i in range(12)]
    beats = [(1, 0, 0, 7, BASE, points[:8]), (0, 1, 0, 3, 0, points[8:])]
    indices = []
    with open(os.path.join(out_dir, "fill.hex"), "w") as out:
        for first, last, start, count, base, lanes in beats:
            data = 0
            for lane, point in enumerate(lanes):
                data |= pack_point(point) << (64 * lane)
            written = model.fill_beat(data, first, last, start, count, base)
            indices += [index for index, _ in written]
            out.write(f"{first:x} {last:x} {start:x} {count:x} {base:03x} {data:0128x}\n")

    header = {"tag": 0, "ox": 100, "oy": -50, "oz": -20, "sx": 3000, "sy": -2000, "sz": 60000,
              "perm": 2, "tmax": 5000}
    record = model.ray(header, indices)
    with open(os.path.join(out_dir, "ray.hex"), "w") as out:
        out.write(f"1 0 {pack_header(**header):036x}\n")
        out.write(f"0 1 {pack_candidates(indices):036x}\n")
    with open(os.path.join(out_dir, "record.hex"), "w") as out:
        out.write(f"{record:032x}\n")
    print(f"segments {indices}, record {record:032x}, counters {model.counters}")


if __name__ == "__main__":
    main()
