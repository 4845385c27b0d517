#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reduction_vectors.py : result token streams and expected hit records
# -----------------------------------------------------------------------------
"""Writes rays of result tokens and the record that the model keeps for each.

Usage: reduction_vectors.py OUTPUT_DIR [RAYS] [SEED]

rays.hex    a ray line (tag, empty flag, token count, expected record of 128
            bits) followed by one line for each token (99 bits, slot zero)
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chu_model import better, empty_token, pack_record, pack_token  # noqa: E402


def random_token(rng, t_values, index_values):
    if rng.random() < 0.45:
        return empty_token(0)
    return {"slot": 0, "hit": 1, "t": rng.choice(t_values), "u": rng.randint(0, 65535),
            "index": rng.choice(index_values), "nx": rng.randint(-32768, 32767),
            "ny": rng.randint(-32768, 32767), "nz": rng.randint(-32768, 32767)}


def main():
    out_dir = sys.argv[1]
    rays = int(sys.argv[2]) if len(sys.argv) > 2 else 3000
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    os.makedirs(out_dir, exist_ok=True)
    lines = []
    tokens_total = 0
    for number in range(rays):
        tag = (number * 40503 + 7) & 0xFFFF
        empty = 1 if rng.random() < 0.08 else 0
        tokens = []
        if not empty:
            size = rng.choice([0, 1, 2, 4, 8, 12, 16, 24, 32, 40])
            # Few distinct t and index values, so that equal t and equal keys are common
            t_values = [rng.getrandbits(18) for _ in range(rng.choice([1, 2, 3, 8]))]
            if rng.random() < 0.1:
                t_values = [0, 262143]
            index_values = [rng.getrandbits(11) for _ in range(rng.choice([1, 2, 4, 16]))]
            for _ in range(size):
                token = random_token(rng, t_values, index_values)
                # A repeated key is the same pair, so it carries the same payload.
                for earlier in tokens:
                    if earlier["hit"] and token["hit"] and (earlier["t"], earlier["index"]) == (token["t"], token["index"]):
                        token = dict(earlier)
                        break
                tokens.append(token)
        best = None
        for token in tokens:
            if better(token, best):
                best = token
        lines.append(f"{tag:04x} {empty:x} {len(tokens):x} {pack_record(tag, best):032x}")
        for token in tokens:
            lines.append(f"{pack_token(token):025x}")
        tokens_total += len(tokens)
    with open(os.path.join(out_dir, "rays.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{rays} rays, {tokens_total} tokens")


if __name__ == "__main__":
    main()
