#!/usr/bin/env python3
# Refinement test cases
#
# Writes the traffic of the refinement test and the results that the reference
# model expects into a build folder: python3 tests/unit/gen_refine.py OUT_DIR

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))
import mctf_model as model  # noqa: E402

BW = 12
BH = 4
FRAMES = 2
SEED = 2024

# Picture zones by luma column: flat, low amplitude, texture
FLAT_END = 24
LOW_END = 48
FLAT_VALUE = 517


def smooth_texture(rng, height, width):
    kernel = np.array([1, 4, 6, 4, 1], dtype=float) / 16
    values = rng.normal(size=(height + 16, width + 16))
    for axis in (0, 1):
        values = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, values)
    values = values[8:8 + height, 8:8 + width]
    values = (values - values.min()) / (values.max() - values.min())
    return np.rint(60 + values * 900).astype(np.int64)


def make_picture(rng):
    height, width = 8 * BH, 8 * BW
    plane = smooth_texture(rng, height, width)
    plane[:, :FLAT_END] = FLAT_VALUE
    plane[:, FLAT_END:LOW_END] = rng.integers(0, 4, size=(height, LOW_END - FLAT_END))
    return plane


def candidate_sads(plane, source, top, left, x, y):
    """SAD of the seed, the half-pel ring and the quarter-pel ring of the model's search."""
    def sad(dx, dy):
        return model.block_sad(source, model.luma_prediction(plane, top, left, 4 * x + dx, 4 * y + dy))

    half = [((0, 0), sad(0, 0))] + [((dx, dy), sad(dx, dy)) for dx, dy in model.HALF_PEL_ORDER]
    best_vector, best_sad = half[0]
    for vector, value in half[1:]:
        if value < best_sad:
            best_vector, best_sad = vector, value
    quarter = [((best_vector[0] + dx, best_vector[1] + dy), None) for dx, dy in model.QUARTER_PEL_ORDER]
    quarter = [(vector, sad(*vector)) for vector, _ in quarter]
    return half, (best_vector, best_sad), quarter


def block_traffic(rng, plane, frame, row, column):
    """Vector and source of one block, by kind, with the kind's name."""
    top, left = 8 * row, 8 * column
    kind = ("flat", "low", "texture", "texture")[(3 * frame + 5 * row + column) % 4]

    # Point flat and low blocks into their zone where the reach allows it
    if kind == "flat" and left - 40 <= FLAT_END - 14:
        x = max(-40, min(40, rng.integers(0, FLAT_END - 13) + 3 - left))
        source = np.full((8, 8), FLAT_VALUE + rng.integers(-3, 4), dtype=np.int64)
    elif kind in ("flat", "low") and left - 40 <= LOW_END - 14:
        x = max(-40, min(40, rng.integers(FLAT_END, LOW_END - 13) + 3 - left))
        source = rng.integers(0, 4, size=(8, 8)).astype(np.int64)
        kind = "low"
    else:
        x = int(rng.integers(-12, 13))
        kind = "texture"
        source = None
    y = int(rng.integers(-12, 13))

    # Send some vectors beyond the reach, which refinement clamps
    sent_x, sent_y = int(x), y
    if kind == "texture" and rng.random() < 0.15:
        sent_y = int(rng.choice([-30, 30]))
    x, y, _ = model.clamp_vector(sent_x, sent_y)

    # Let a texture block follow the reference at a random fractional offset, with a little noise
    if source is None:
        dx, dy = int(rng.integers(-3, 4)), int(rng.integers(-3, 4))
        prediction = model.luma_prediction(plane, top, left, 4 * x + dx, 4 * y + dy)
        source = np.clip(prediction + rng.integers(-2, 3, size=(8, 8)), 0, model.SAMPLE_MAX)
    return kind, sent_x, sent_y, x, y, source


def main(arguments):
    out = Path(arguments[0])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    vec_lines, rsrc_lines, ref_lines, expect_lines = [], [], [], []
    counts = {"flat": 0, "low": 0, "texture": 0, "half_ties": 0, "quarter_ties": 0, "asymmetric": 0}
    positions = set()
    for frame in range(FRAMES):
        plane = make_picture(rng)
        ref_lines += [f"{value:03x}" for value in plane.flatten()]
        for row in range(BH):
            for column in range(BW):
                kind, sent_x, sent_y, x, y, source = block_traffic(rng, plane, frame, row, column)
                counts[kind] += 1
                vec_lines.append(f"{model.encode_vector(sent_x, sent_y):08x}")
                for beat in range(16):
                    samples = source[beat // 2, 4 * (beat % 2):4 * (beat % 2) + 4]
                    rsrc_lines.append(f"{model.pack_samples(samples):010x}")
                vx, vy, sad = model.refine_vector(plane, source, 8 * row, 8 * column, x, y)
                expect_lines.append(f"{model.svec_beat(vx, vy, sad):08x}")
                positions.add((vx & 3, vy & 3))

                # Count blocks whose best is tied with a later candidate in either engine
                half, (half_vector, half_sad), quarter = candidate_sads(plane, source, 8 * row, 8 * column, x, y)
                if sum(value == half_sad for _, value in half) > 1:
                    counts["half_ties"] += 1
                best_sad = min([half_sad] + [value for _, value in quarter])
                if sum(value == best_sad for _, value in [(half_vector, half_sad)] + quarter) > 1:
                    counts["quarter_ties"] += 1
                if half_vector[0] != half_vector[1]:
                    counts["asymmetric"] += 1

    (out / "meta.hex").write_text(f"{BW:08x}\n{BH:08x}\n{FRAMES:08x}\n")
    (out / "vec.hex").write_text("\n".join(vec_lines) + "\n")
    (out / "rsrc.hex").write_text("\n".join(rsrc_lines) + "\n")
    (out / "ref.hex").write_text("\n".join(ref_lines) + "\n")
    (out / "expect.hex").write_text("\n".join(expect_lines) + "\n")

    print(f"gen_refine: {FRAMES} frames of {BW} x {BH} blocks: {counts['flat']} flat, {counts['low']} low, "
          f"{counts['texture']} textured")
    print(f"gen_refine: {counts['half_ties']} blocks tie at the half-pel best, {counts['quarter_ties']} at the final "
          f"best, {counts['asymmetric']} hand over a half-pel best with dx != dy, {len(positions)} of 16 "
          f"fractional positions")

    # The test relies on ties in both engines and on asymmetric half-pel bests
    if min(counts["half_ties"], counts["quarter_ties"], counts["asymmetric"]) < 4 or len(positions) < 12:
        print("gen_refine: FAIL, the cases miss ties, asymmetric bests or fractional positions")
        return 1
    print(f"gen_refine: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
