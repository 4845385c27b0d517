#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ray_input_vectors.py : ray port stimulus and expected records
# -----------------------------------------------------------------------------
"""Writes the beat stream and the expected outputs of the ray input bench.

Usage: ray_input_vectors.py OUTPUT_DIR [RAYS] [SEED]

beats.hex   one port beat a line: head, last, data (144 bits)
rays.hex    one line for each ray with a list: slotless derived record (182 bits)
queue.hex   one line for each queued beat: last, count, indices (137 bits)
allocs.hex  one line for each header: empty flag, tag
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chu_model import derive_ray, pack_candidates, pack_header, pack_ray, unpack_header  # noqa: E402

SHEAR_CORNERS = [-131072, -65537, -65536, -65535, -46341, -1, 0, 1, 46341, 65535, 65536, 65537, 131071]


def random_header(rng, tag):
    def shear():
        if rng.random() < 0.25:
            return rng.choice(SHEAR_CORNERS)
        if rng.random() < 0.5:
            return rng.randint(-65536, 65536)
        return rng.randint(-131072, 131071)

    return pack_header(tag=tag, ox=rng.randint(-131072, 131071), oy=rng.randint(-131072, 131071),
                       oz=rng.randint(-131072, 131071), sx=shear(), sy=shear(),
                       sz=rng.randint(-131072, 131071), perm=rng.randint(0, 3), tmax=rng.randint(0, 262143))


def main():
    out_dir = sys.argv[1]
    rays = int(sys.argv[2]) if len(sys.argv) > 2 else 4000
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    os.makedirs(out_dir, exist_ok=True)
    beats, records, queued, allocs = [], [], [], []

    # Every corner pair of shear values once, then random rays
    headers = []
    tag = 0
    for sx in SHEAR_CORNERS:
        for sy in SHEAR_CORNERS:
            headers.append(pack_header(tag=tag, ox=1, oy=-2, oz=3, sx=sx, sy=sy, sz=65536, perm=tag & 3, tmax=1000))
            tag = (tag + 1) & 0xFFFF
    while len(headers) < rays:
        headers.append(random_header(rng, tag))
        tag = (tag + 1) & 0xFFFF

    ray_open = False
    for header in headers:
        kind = rng.random()
        fields = unpack_header(header)
        if kind < 0.1:
            # empty list
            beats.append((1, 1, header))
            if ray_open:
                queued.append((1, 0, 0))
            allocs.append((1, fields["tag"]))
            ray_open = False
            continue
        if ray_open:
            queued.append((1, 0, 0))
        beats.append((1, 0, header))
        allocs.append((0, fields["tag"]))
        records.append(pack_ray(derive_ray(fields)))
        ray_open = True
        for _ in range(rng.choice([0, 1, 1, 2, 3])):
            indices = [rng.randint(0, 2047) for _ in range(rng.randint(0, 12))]
            raw = pack_candidates(indices)
            if rng.random() < 0.05:
                raw |= rng.randint(13, 15) << 132
                indices = [(raw >> (11 * k)) & 0x7FF for k in range(12)]
            last = 1 if rng.random() < 0.5 else 0
            beats.append((0, last, raw | rng.getrandbits(8) << 136))
            if indices or last:
                word = raw & ((1 << 132) - 1)
                count = min(12, (raw >> 132) & 15)
                queued.append((last, count, word))
            if last:
                ray_open = False
                break
        if ray_open and rng.random() < 0.5:
            beats.append((0, 1, 0))
            queued.append((1, 0, 0))
            ray_open = False
        # A stray candidate beat with no open ray is discarded.
        if not ray_open and rng.random() < 0.05:
            beats.append((0, rng.randint(0, 1), pack_candidates([5, 6])))

    with open(os.path.join(out_dir, "beats.hex"), "w") as out:
        for head, last, data in beats:
            out.write(f"{head:x} {last:x} {data:036x}\n")
    with open(os.path.join(out_dir, "rays.hex"), "w") as out:
        for record in records:
            out.write(f"{record:046x}\n")
    with open(os.path.join(out_dir, "queue.hex"), "w") as out:
        for last, count, word in queued:
            out.write(f"{(last << 136) | (count << 132) | word:035x}\n")
    with open(os.path.join(out_dir, "allocs.hex"), "w") as out:
        for empty, tag in allocs:
            out.write(f"{empty:x} {tag:04x}\n")
    print(f"{len(beats)} beats, {len(records)} rays, {len(queued)} queued beats, {len(allocs)} headers")


if __name__ == "__main__":
    main()
