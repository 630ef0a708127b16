#!/usr/bin/env python3
# Test case generator

import dataclasses
import sys
import time
from pathlib import Path

import numpy as np

import mctf_model as model
from mctf_model import Config, Picture

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Content

def smooth_texture(rng, height, width, low=80, high=940, passes=2):
    """Random texture with a correlation length of a few samples."""
    kernel = np.array([1, 4, 6, 4, 1], dtype=float) / 16
    values = rng.normal(size=(height + 16, width + 16))
    for _ in range(passes):
        values = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 0, values)
        values = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 1, values)
    values = values[8:8 + height, 8:8 + width]
    values = (values - values.min()) / (values.max() - values.min())
    return np.rint(low + values * (high - low)).astype(np.int64)


def textured_picture(rng, width, height):
    return Picture(
        smooth_texture(rng, height, width),
        smooth_texture(rng, height // 2, width // 2, 200, 820),
        smooth_texture(rng, height // 2, width // 2, 200, 820),
    )


def displaced_picture(reference, vectors):
    """Every block of the result is the reference predicted along that block's quarter-pel vector."""
    bh, bw = vectors.shape[:2]
    result = Picture.blank(8 * bw, 8 * bh)
    for row in range(bh):
        for column in range(bw):
            vx, vy = (int(v) for v in vectors[row, column])
            result.luma[8 * row:8 * row + 8, 8 * column:8 * column + 8] = model.luma_prediction(
                reference.luma, 8 * row, 8 * column, vx, vy)
            for target, plane in ((result.cb, reference.cb), (result.cr, reference.cr)):
                target[4 * row:4 * row + 4, 4 * column:4 * column + 4] = model.chroma_prediction(
                    plane, 4 * row, 4 * column, vx, vy)
    return result


def add_noise(rng, picture, sigma):
    """Add Gaussian noise, with sigma given per block (bh x bw) or as one value."""
    sigma = np.asarray(sigma, dtype=float)
    noisy = []
    for plane, size in ((picture.luma, 8), (picture.cb, 4), (picture.cr, 4)):
        scale = sigma if sigma.ndim == 0 else np.kron(sigma, np.ones((size, size)))
        values = plane + rng.normal(size=plane.shape) * scale
        noisy.append(np.clip(np.rint(values), 0, model.SAMPLE_MAX).astype(np.int64))
    return Picture(*noisy)


def search_vectors(true_vectors):
    """Integer vectors as the search block would send them, rounded to the nearest pel."""
    return (true_vectors + 2) >> 2


def vector_beats(integer_vectors):
    return [model.encode_vector(int(x), int(y)) for x, y in integer_vectors.reshape(-1, 2)]


def all_candidate_sads(plane, source_block, top, left, x, y):
    return {
        (dx, dy): model.block_sad(source_block, model.luma_prediction(plane, top, left, 4 * x + dx, 4 * y + dy))
        for dx in range(-3, 4) for dy in range(-3, 4)
    }


# Case writing

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build_case(name, config, frames, first_reference, frame_ctrl=None):
    """Run the model over (vector beats, source) frames and write the case folder."""
    start = time.time()
    reference = first_reference
    results, references = [], []
    vec, rsrc, bsrc, out, svec = [], [], [], [], []
    if frame_ctrl is None:
        frame_ctrl = [config.ctrl] * len(frames)
    if len(frame_ctrl) != len(frames) or frame_ctrl[0] != config.ctrl:
        raise ValueError(f"{name}: the first frame's CTRL must be the case's")
    for (beats, source), ctrl in zip(frames, frame_ctrl):
        result = model.run_frame(dataclasses.replace(config, ctrl=ctrl), beats, source, reference)
        references.append(reference)
        results.append(result)
        vec.extend(beats)
        rsrc.extend(model.picture_beats(source, config.bw, config.bh, luma_only=True))
        bsrc.extend(model.picture_beats(source, config.bw, config.bh))
        out.extend(result.out)
        svec.extend(result.svec)

        # Serve the denoised frame as the next reference, as the frame store does
        reference = result.picture

    # Write the folder
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    ref_samples = config.width * config.height + 2 * (config.width // 2) * (config.height // 2)
    meta = (config.bw, config.bh, len(frames), config.noise, config.weights, config.ctrl,
            len(vec), len(rsrc), len(bsrc), len(out), ref_samples)
    write_hex(folder / "meta.hex", meta, 8)
    write_hex(folder / "vec.hex", vec, 8)
    write_hex(folder / "rsrc.hex", rsrc, 10)
    write_hex(folder / "bsrc.hex", bsrc, 10)
    write_hex(folder / "ref.hex", np.concatenate([r.samples() for r in references]), 3)
    write_hex(folder / "out.hex", out, 10)
    write_hex(folder / "svec.hex", svec, 8)

    # Write the CTRL of each frame only where it changes between frames
    if len(set(frame_ctrl)) > 1:
        write_hex(folder / "ctrl.hex", frame_ctrl, 8)

    # Report what the case covers
    fractions = {(int(x) & 3, int(y) & 3) for result in results for x, y in result.vectors.reshape(-1, 2)}
    thresholds = [(config.noise & 0xFFFF) << index for index in range(4)]
    classes = [0] * 5
    for result in results:
        for sad in result.sads.ravel():
            classes[next((i for i, limit in enumerate(thresholds) if sad <= limit), 4)] += 1
    clamped = sum(int(result.clamped.sum()) for result in results)
    print(f"{name}: {config.bw}x{config.bh} blocks, {len(frames)} frames, {len(out)} s_out beats, "
          f"{clamped} clamped, {len(fractions)} fractional positions, "
          f"SAD up to N, 2N, 4N, 8N and above: {'/'.join(str(count) for count in classes)}, "
          f"{time.time() - start:.1f} s")
    return results


# Cases

def case_workload():
    rng = np.random.default_rng(101)
    config = Config(256, 2)
    reference = add_noise(rng, textured_picture(rng, config.width, config.height), 1.5)
    clean = reference

    # Build a pan with a moving object and a few quarter-pel variations
    # One wide frame keeps the strip and frame start, which an 8K frame spreads
    # over 1,024 blocks and 540 rows, from dominating the measured rate.
    frames = []
    for frame, pan in enumerate(((-18, 3),)):
        true_vectors = np.zeros((config.bh, config.bw, 2), dtype=np.int64)
        true_vectors[:, :] = pan
        true_vectors[1:, 80 + 3 * frame:120 + 3 * frame] = (26, -5)
        for row, column in zip(*np.nonzero(rng.random((config.bh, config.bw)) < 0.05)):
            true_vectors[row, column, rng.integers(0, 2)] += rng.choice((-1, 1))
        integer_vectors = search_vectors(true_vectors)
        missed = rng.random((config.bh, config.bw)) < 0.03
        integer_vectors[missed, 0] += rng.choice((-1, 1), size=int(missed.sum()))

        # Move the scene and add noise that grows across the frame
        clean = displaced_picture(clean, true_vectors)
        sigma = np.tile(np.linspace(1.0, 16.0, config.bw), (config.bh, 1))
        source = add_noise(rng, clean, sigma)
        frames.append((vector_beats(integer_vectors), source))
    return build_case("workload", config, frames, reference)


def case_unrelated():
    rng = np.random.default_rng(202)
    config = Config(8, 3)
    reference = textured_picture(rng, config.width, config.height)

    # Draw a distinct vector for every block
    blocks = config.bw * config.bh
    chosen = set()
    while len(chosen) < blocks:
        chosen.add((int(rng.integers(-40, 41)), int(rng.integers(-12, 13))))
    integer_vectors = np.array(sorted(chosen), dtype=np.int64)[rng.permutation(blocks)]
    integer_vectors = integer_vectors.reshape(config.bh, config.bw, 2)
    true_vectors = 4 * integer_vectors + rng.integers(-2, 3, size=integer_vectors.shape)

    sigma = rng.uniform(2.0, 14.0, size=(config.bh, config.bw))
    source = add_noise(rng, displaced_picture(reference, true_vectors), sigma)
    return build_case("unrelated", config, [(vector_beats(integer_vectors), source)], reference)


def case_fracpos():
    rng = np.random.default_rng(303)
    config = Config(16, 2)
    width, height = config.width, config.height

    # Lay out textured, column-only, row-only and flat regions
    reference = textured_picture(rng, width, height)
    reference.luma[:, 80:96] = smooth_texture(rng, 1, 16)
    reference.luma[:, 96:112] = smooth_texture(rng, height, 1)
    reference.luma[:, 112:128] = 600
    source = Picture(reference.luma.copy(), reference.cb.copy(), reference.cr.copy())
    integer_vectors = np.zeros((config.bh, config.bw, 2), dtype=np.int64)
    targets = np.zeros((config.bh, config.bw, 2), dtype=np.int64)

    # Aim the textured blocks at every fractional position
    offsets = {0: (0,), 1: (1, -3), 2: (2, -2), 3: (-1, 3)}
    aims = []
    for index in range(16):
        fx, fy = index % 4, index // 4
        aims.append((offsets[fx][index % len(offsets[fx])], offsets[fy][(index // 2) % len(offsets[fy])]))
    aims += [(-3, -3), (3, 3), (-3, 3), (3, -3)]
    for index, (dx, dy) in enumerate(aims):
        row, column = index % 2, index // 2
        top, left = 8 * row, 8 * column
        for _ in range(200):
            x, y = int(rng.integers(-3, 4)), int(rng.integers(-1, 2))
            block = model.luma_prediction(reference.luma, top, left, 4 * x + dx, 4 * y + dy)
            landed = model.refine_vector(reference.luma, block, top, left, x, y)
            if landed[:2] == (4 * x + dx, 4 * y + dy) and landed[2] == 0:
                break
        else:
            raise RuntimeError(f"fracpos: no vector lands on {(dx, dy)}")
        integer_vectors[row, column] = (x, y)
        targets[row, column] = (4 * x + dx, 4 * y + dy)

    # Keep the other blocks inside their own region, with targets that tie
    inward = {10: 4, 11: -4, 12: 4, 13: -4, 14: 4, 15: -4}
    for column, x in inward.items():
        for row in range(2):
            integer_vectors[row, column] = (x, int(rng.integers(-1, 2)))
            targets[row, column] = 4 * integer_vectors[row, column] + (1 + row, 3 - 2 * row)

    displaced = displaced_picture(reference, targets)
    source.luma[:, :112] = displaced.luma[:, :112]
    source.cb[:] = displaced.cb
    source.cr[:] = displaced.cr

    # Flat blocks with equal and unequal source
    source.luma[0:8, 112:120] = 600
    source.luma[8:16, 112:120] = 620
    source.luma[0:8, 120:128] = smooth_texture(rng, 8, 8, 560, 640)
    source.luma[8:16, 120:128] = 600

    # Check the fractional positions and the ties
    ties = 0
    for row in range(config.bh):
        for column in range(config.bw):
            x, y = (int(v) for v in integer_vectors[row, column])
            block = source.luma[8 * row:8 * row + 8, 8 * column:8 * column + 8]
            sads = all_candidate_sads(reference.luma, block, 8 * row, 8 * column, x, y)
            ties += len(set(sads.values())) == 1
    print(f"fracpos: {ties} blocks where every candidate ties")
    return build_case("fracpos", config, [(vector_beats(integer_vectors), source)], reference)


def case_edges():
    rng = np.random.default_rng(404)
    config = Config(8, 3)
    reference = textured_picture(rng, config.width, config.height)

    # Point edge blocks outward and inward, at the limits and beyond them
    raw = {
        (0, 0): (-40, -12), (0, 1): (-100, -30), (0, 2): (40, 12), (0, 3): (30000, -30000),
        (0, 4): (-41, -13), (0, 5): (-40, 12), (0, 6): (100, 30), (0, 7): (40, -12),
        (1, 0): (40, 0), (1, 1): (-40, 12), (1, 2): (12, -12), (1, 3): (-12, 12),
        (1, 4): (40, -12), (1, 5): (-1, 30), (1, 6): (30000, 0), (1, 7): (-40, 0),
        (2, 0): (-40, 12), (2, 1): (-30000, 30000), (2, 2): (40, -12), (2, 3): (-32768, 32767),
        (2, 4): (41, 13), (2, 5): (-100, 100), (2, 6): (32767, -32768), (2, 7): (40, 12),
    }

    # Push the inward blocks to the extreme quarter-pel vectors
    extremes = {(1, 0): (3, 0), (1, 7): (-3, 0), (0, 5): (-3, 3), (2, 2): (3, -3)}

    integer_vectors = np.zeros((config.bh, config.bw, 2), dtype=np.int64)
    true_vectors = np.zeros_like(integer_vectors)
    for (row, column), (x, y) in raw.items():
        integer_vectors[row, column] = (x, y)
        clamped_x, clamped_y, _ = model.clamp_vector(x, y)
        dx, dy = int(rng.integers(-3, 4)), int(rng.integers(-3, 4))
        dx, dy = extremes.get((row, column), (dx, dy))
        true_vectors[row, column] = (4 * clamped_x + dx, 4 * clamped_y + dy)

    sigma = rng.uniform(1.0, 12.0, size=(config.bh, config.bw))
    source = add_noise(rng, displaced_picture(reference, true_vectors), sigma)
    return build_case("edges", config, [(vector_beats(integer_vectors), source)], reference)


def case_small():
    rng = np.random.default_rng(505)
    config = Config(2, 2)
    reference = add_noise(rng, textured_picture(rng, config.width, config.height), 2.0)
    clean = reference

    # Draw new vectors and noise for each frame
    frames = []
    for frame in range(3):
        true_vectors = np.stack([rng.integers(-24, 25, size=(2, 2)), rng.integers(-16, 17, size=(2, 2))], axis=2)
        clean = displaced_picture(clean, true_vectors)
        source = add_noise(rng, clean, rng.uniform(1.0, 12.0, size=(2, 2)))
        frames.append((vector_beats(search_vectors(true_vectors)), source))
    return build_case("small", config, frames, reference)


def reconfig_content():
    rng = np.random.default_rng(606)
    config = Config(4, 2)
    reference = textured_picture(rng, config.width, config.height)
    true_vectors = np.stack([rng.integers(-20, 21, size=(2, 4)), rng.integers(-8, 9, size=(2, 4))], axis=2)

    # Spread the block SADs over every weight class
    sigma = np.array([[0.5, 2.0, 4.0, 7.0], [12.0, 20.0, 32.0, 60.0]])
    source = add_noise(rng, displaced_picture(reference, true_vectors), sigma)
    return [(vector_beats(search_vectors(true_vectors)), source)], reference


def case_reconfig():
    frames, reference = reconfig_content()
    return build_case("reconfig", Config(4, 2, noise=0x00C8, weights=0x1F5CA5F3, ctrl=1), frames, reference)


def case_reconfig_off():
    frames, reference = reconfig_content()
    return build_case("reconfig_off", Config(4, 2, noise=0x00C8, weights=0x1F5CA5F3, ctrl=0), frames, reference)


def case_reconfig_bypass():
    frames, reference = reconfig_content()
    return build_case("reconfig_bypass", Config(4, 2, noise=0x00C8, weights=0x1F5CA5F3, ctrl=3), frames, reference)


BYPASS_TOGGLE_CTRL = (3, 1, 3, 2, 1)


def case_bypass_toggle():
    rng = np.random.default_rng(707)
    config = Config(4, 2, noise=0x00C8, weights=0x1F5CA5F3, ctrl=BYPASS_TOGGLE_CTRL[0])
    reference = add_noise(rng, textured_picture(rng, config.width, config.height), 1.0)
    clean = reference

    # Keep every block in a weight class above 0
    sigma = np.array([[1.5, 2.0, 3.0, 4.0], [3.5, 2.5, 2.0, 1.5]])

    # Pan the scene, with a quarter-pel step in some blocks, so that the
    # overlapped prediction stays close to the source in every frame
    frames = []
    for _ in BYPASS_TOGGLE_CTRL:
        pan = (int(rng.integers(-20, 21)), int(rng.integers(-8, 9)))
        true_vectors = np.tile(np.array(pan, dtype=np.int64), (config.bh, config.bw, 1))
        true_vectors += rng.integers(-1, 2, size=true_vectors.shape)
        clean = displaced_picture(clean, true_vectors)
        source = add_noise(rng, clean, sigma)
        frames.append((vector_beats(search_vectors(true_vectors)), source))
    results = build_case("bypass_toggle", config, frames, reference, BYPASS_TOGGLE_CTRL)
    references = [reference] + [result.picture for result in results[:-1]]

    # Check that a setting taken one block early or late would show
    for frame in range(1, len(frames)):
        for checked, ctrl, block in ((frame - 1, BYPASS_TOGGLE_CTRL[frame], config.bw * config.bh - 1),
                                     (frame, BYPASS_TOGGLE_CTRL[frame - 1], 0)):
            other = model.run_frame(dataclasses.replace(config, ctrl=ctrl), frames[checked][0], frames[checked][1],
                                    references[checked])
            if other.out[24 * block:24 * block + 24] == results[checked].out[24 * block:24 * block + 24]:
                raise RuntimeError(f"bypass_toggle: block {block} of frame {checked} is the same with CTRL {ctrl}")
    return results


def case_vec_lead():
    rng = np.random.default_rng(808)
    config = Config(9, 3, noise=int(rng.integers(0x40, 0x400)), weights=int(rng.integers(0, 1 << 32)), ctrl=1)
    reference = add_noise(rng, textured_picture(rng, config.width, config.height), 2.0)
    clean = reference

    # Draw new vectors and noise for each frame
    frames = []
    for _ in range(2):
        shape = (config.bh, config.bw)
        true_vectors = np.stack([rng.integers(-24, 25, size=shape), rng.integers(-16, 17, size=shape)], axis=2)
        clean = displaced_picture(clean, true_vectors)
        source = add_noise(rng, clean, rng.uniform(1.0, 12.0, size=shape))
        frames.append((vector_beats(search_vectors(true_vectors)), source))
    return build_case("vec_lead", config, frames, reference)


def main():
    start = time.time()
    cases = (case_workload, case_unrelated, case_fracpos, case_edges, case_small,
             case_reconfig, case_reconfig_off, case_reconfig_bypass, case_bypass_toggle, case_vec_lead)
    for case in cases:
        case()
    print(f"wrote {len(cases)} cases to {CASES} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
