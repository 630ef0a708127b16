#!/usr/bin/env python3
"""Interpolator test cases"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from mctf_model import chroma_prediction, luma_prediction  # noqa: E402

MASK = 0xFFFFFFFF
MARGIN = 64
STRIP = 1
ROWS = 3


# The reference picture is a hash of the sample position, which the testbench
# computes the same way, so no picture is stored. The predictions come from the
# reference model's luma and chroma interpolation.
def sample(plane, x, y):
    """Sample of a reference plane (0 luma, 1 Cb, 2 Cr), as the testbench computes it."""
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + plane * 0xC2B2AE3D) & MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK
    h ^= h >> 12
    select = (h >> 10) & 15
    if select == 0:
        return 0
    if select == 1:
        return 1023
    return h & 1023


def picture(plane, width, height):
    """Plane with MARGIN samples on every side, indexed by position + MARGIN."""
    values = np.zeros((height + 2 * MARGIN, width + 2 * MARGIN), dtype=np.int64)
    for row in range(values.shape[0]):
        for column in range(values.shape[1]):
            values[row, column] = sample(plane, column - MARGIN, row - MARGIN)
    return values


def random_vector(rng):
    return rng.randint(-163, 163), rng.randint(-51, 51)


def workload_field(bw):
    """Rows 0 and 1 of the workload case's refined vectors, row 1 at the bottom."""
    folder = Path(__file__).resolve().parents[1] / "cases" / "workload"
    width = int(open(folder / "meta.hex").readline(), 16)
    beats = [int(line, 16) for line in open(folder / "svec.hex")]
    field = []
    for row in range(2):
        vectors = []
        for column in range(bw):
            beat = beats[row * width + column]
            vectors.append((((beat & 0x1FF) ^ 0x100) - 0x100, (((beat >> 9) & 0x7F) ^ 0x40) - 0x40))
        field.append(vectors)
    field.append(None)
    return field


def vector_field(kind, bw, rng):
    """Refined quarter-pel vectors of block rows 0 to 2; a row of None lies outside the picture."""
    if kind == "workload":
        return workload_field(bw)
    if kind == "smooth":
        vector = random_vector(rng)
        return [[vector] * bw for _ in range(ROWS)]
    if kind == "unrelated":
        return [[random_vector(rng) for _ in range(bw)] for _ in range(ROWS)]
    if kind in ("object", "above"):
        # A moving object over a run of blocks, as in the workload: in the
        # strip's own row, whose lower neighbours lie outside the picture, or
        # in the row below it. A few single blocks away from it move their own
        # way.
        base = random_vector(rng)
        thing = random_vector(rng)
        field = [[base] * bw for _ in range(ROWS)]
        first = bw // 4
        last = 3 * bw // 4
        for column in range(first, last):
            if kind == "object":
                field[1][column] = thing
                field[2][column] = thing
            else:
                field[2][column] = thing
        for row in range(ROWS):
            column = rng.choice([c for c in range(bw) if c < first - 1 or c > last])
            field[row][column] = (base[0] + rng.choice((-9, 7)), base[1] + rng.choice((-4, 5)))
        if kind == "object":
            field[2] = list(field[1])
        return field
    raise ValueError(kind)


def neighbour_set(field, row, column):
    own = field[row][column]
    result = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            r, c = row + dy, column + dx
            inside = 0 <= r < ROWS and field[r] is not None and 0 <= c < len(field[0])
            result.append(field[r][c] if inside else own)
    return result


def pack_vector(vector):
    x, y = vector
    return (x & 0x1FF) | ((y & 0x7F) << 9)


def block_predictions(planes, vectors, column):
    """Expected prediction of each row, sample and buffer of one block."""
    luma, cb, cr = planes
    cache = {}

    def predict(vector):
        if vector not in cache:
            vx, vy = vector
            cache[vector] = (
                luma_prediction(luma, 8 * STRIP + MARGIN, 8 * column + MARGIN, vx, vy),
                chroma_prediction(cb, 4 * STRIP + MARGIN, 4 * column + MARGIN, vx, vy),
                chroma_prediction(cr, 4 * STRIP + MARGIN, 4 * column + MARGIN, vx, vy),
            )
        return cache[vector]

    rows = []
    for index in range(12):
        chroma = index >= 8
        y = index - 8 if chroma else index
        split = 2 if chroma else 4
        lower = y >= split
        samples = []
        for x in range(8):
            right = (x // 2 if chroma else x) >= split
            choice = (
                4,
                5 if right else 3,
                7 if lower else 1,
                (8 if right else 6) if lower else (2 if right else 0),
            )
            values = []
            for neighbour in choice:
                luma_area, cb_area, cr_area = predict(vectors[neighbour])
                if chroma:
                    area = cr_area if x % 2 else cb_area
                    values.append(int(area[y, x // 2]))
                else:
                    values.append(int(luma_area[y, x]))
            samples.append(values)
        rows.append(samples)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the vector sets and expected predictions of an interpolator test case.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--kind", choices=("smooth", "object", "above", "unrelated", "workload"), required=True)
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    bw = arguments.blocks
    field = vector_field(arguments.kind, bw, rng)
    planes = [picture(plane, 8 * bw, 8 * ROWS) for plane in range(3)]
    arguments.folder.mkdir(parents=True, exist_ok=True)

    with open(arguments.folder / "vec.hex", "w") as vec_file, open(arguments.folder / "pred.hex", "w") as pred_file:
        for column in range(bw):
            vectors = neighbour_set(field, STRIP, column)
            for vector in vectors:
                vec_file.write(f"{pack_vector(vector):04x}\n")
            for row in block_predictions(planes, vectors, column):
                for values in row:
                    for value in values:
                        pred_file.write(f"{value:03x}\n")
    print(f"interp_case: {arguments.kind} case of {bw} blocks, seed {arguments.seed}, in {arguments.folder}")


if __name__ == "__main__":
    main()
