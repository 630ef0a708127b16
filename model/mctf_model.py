# MCTF reference model

import argparse
import dataclasses
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SAMPLE_MAX = 1023
VEC_MAX_X = 40
VEC_MAX_Y = 12

RESET_CTRL = 0x00000001
RESET_NOISE = 0x00000100
RESET_WEIGHTS = 0x204080C0

TAPS = (1, -5, 20, 20, -5, 1)

W16 = (1, 5, 14, 26, 38, 50, 59, 63, 63, 59, 50, 38, 26, 14, 5, 1)
W8 = (3, 20, 44, 61, 61, 44, 20, 3)

HALF_PEL_ORDER = ((-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2))
QUARTER_PEL_ORDER = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

META_FIELDS = (
    "BW", "BH", "FRAMES", "NOISE", "WEIGHTS", "CTRL",
    "VEC_BEATS", "RSRC_BEATS", "BSRC_BEATS", "OUT_BEATS", "REF_SAMPLES",
)

BEATS_PER_BLOCK_RSRC = 16
BEATS_PER_BLOCK_BSRC = 24


@dataclass
class Config:
    bw: int
    bh: int
    noise: int = RESET_NOISE
    weights: int = RESET_WEIGHTS
    ctrl: int = RESET_CTRL

    @property
    def width(self):
        return 8 * self.bw

    @property
    def height(self):
        return 8 * self.bh

    @property
    def filter_enable(self):
        return self.ctrl & 1

    @property
    def chroma_bypass(self):
        return (self.ctrl >> 1) & 1


@dataclass
class Picture:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    @classmethod
    def blank(cls, width, height):
        return cls(
            np.zeros((height, width), dtype=np.int64),
            np.zeros((height // 2, width // 2), dtype=np.int64),
            np.zeros((height // 2, width // 2), dtype=np.int64),
        )

    def samples(self):
        return np.concatenate([self.luma.ravel(), self.cb.ravel(), self.cr.ravel()])

    @classmethod
    def from_samples(cls, samples, width, height):
        samples = np.asarray(samples, dtype=np.int64)
        luma_count = width * height
        chroma_count = luma_count // 4
        luma = samples[:luma_count].reshape(height, width)
        cb = samples[luma_count:luma_count + chroma_count].reshape(height // 2, width // 2)
        cr = samples[luma_count + chroma_count:luma_count + 2 * chroma_count].reshape(height // 2, width // 2)
        return cls(luma, cb, cr)


@dataclass
class FrameResult:
    svec: list
    out: list
    picture: Picture
    vectors: np.ndarray
    sads: np.ndarray
    weights: np.ndarray
    clamped: np.ndarray
    integer_vectors: np.ndarray


# Vectors

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_vector(beat):
    return to_signed(beat, 16), to_signed(beat >> 16, 16)


def encode_vector(x, y):
    return (x & 0xFFFF) | ((y & 0xFFFF) << 16)


def clamp_vector(x, y):
    clamped_x = min(max(x, -VEC_MAX_X), VEC_MAX_X)
    clamped_y = min(max(y, -VEC_MAX_Y), VEC_MAX_Y)
    return clamped_x, clamped_y, (clamped_x, clamped_y) != (x, y)


# Luma interpolation

def clip_sample(values):
    return np.clip(values, 0, SAMPLE_MAX)


def gather(plane, rows, columns):
    rows = np.clip(rows, 0, plane.shape[0] - 1)
    columns = np.clip(columns, 0, plane.shape[1] - 1)
    return plane[np.ix_(rows, columns)].astype(np.int64)


def six_tap_horizontal(patch):
    width = patch.shape[1] - 5
    return sum(tap * patch[:, k:k + width] for k, tap in enumerate(TAPS))


def six_tap_vertical(patch):
    height = patch.shape[0] - 5
    return sum(tap * patch[k:k + height, :] for k, tap in enumerate(TAPS))


def average(p, q):
    return (p + q + 1) >> 1


def luma_prediction(plane, top, left, vx, vy, height=8, width=8):
    """Luma area at quarter-pel vector (vx, vy), ITU-T H.264, clause 8.4.2.2.1."""
    x0 = left + (vx >> 2)
    y0 = top + (vy >> 2)
    fx = vx & 3
    fy = vy & 3

    # Fetch the integer area with its 6-tap margins
    patch = gather(plane, np.arange(y0 - 2, y0 + height + 4), np.arange(x0 - 2, x0 + width + 4))
    full = patch[2:height + 3, 2:width + 3]
    if fx == 0 and fy == 0:
        return full[:height, :width]

    # Form the half samples
    horizontal = six_tap_horizontal(patch)
    b_all = clip_sample((horizontal[2:height + 3, :] + 16) >> 5)
    h_all = clip_sample((six_tap_vertical(patch)[:, 2:width + 3] + 16) >> 5)

    # Take j from the unrounded horizontal sums, not from the clipped b
    j_all = clip_sample((six_tap_vertical(horizontal) + 512) >> 10)

    # Name the samples as in the standard
    G = full[:height, :width]
    H = full[:height, 1:]
    M = full[1:, :width]
    b = b_all[:height, :width]
    s = b_all[1:, :width]
    h = h_all[:height, :width]
    m = h_all[:height, 1:]
    j = j_all[:height, :width]

    # Pick the sample or the averaged pair of each position
    table = {
        (1, 0): lambda: average(G, b),
        (2, 0): lambda: b,
        (3, 0): lambda: average(H, b),
        (0, 1): lambda: average(G, h),
        (0, 2): lambda: h,
        (0, 3): lambda: average(M, h),
        (1, 1): lambda: average(b, h),
        (3, 1): lambda: average(b, m),
        (1, 3): lambda: average(h, s),
        (3, 3): lambda: average(m, s),
        (2, 1): lambda: average(b, j),
        (2, 3): lambda: average(j, s),
        (1, 2): lambda: average(h, j),
        (3, 2): lambda: average(j, m),
        (2, 2): lambda: j,
    }
    return table[(fx, fy)]()


# Chroma interpolation

def chroma_prediction(plane, top, left, vx, vy, size=4):
    """Chroma area along a quarter-pel luma vector, ITU-T H.264, clause 8.4.2.2.2."""
    x0 = left + (vx >> 3)
    y0 = top + (vy >> 3)
    fx = vx & 7
    fy = vy & 7
    patch = gather(plane, np.arange(y0, y0 + size + 1), np.arange(x0, x0 + size + 1))
    A = patch[:size, :size]
    B = patch[:size, 1:]
    C = patch[1:, :size]
    D = patch[1:, 1:]
    return ((8 - fx) * (8 - fy) * A + fx * (8 - fy) * B + (8 - fx) * fy * C + fx * fy * D + 32) >> 6


# Refinement

def block_sad(source_block, prediction):
    return int(np.abs(source_block - prediction).sum())


def refine_vector(plane, source_block, top, left, x, y):
    """Best of 16 candidates around (x, y), returned as (vx, vy, sad) in quarter-pel."""
    def candidate_sad(dx, dy):
        return block_sad(source_block, luma_prediction(plane, top, left, 4 * x + dx, 4 * y + dy))

    best = (0, 0)
    best_sad = candidate_sad(0, 0)

    # Try the half-pel ring
    for dx, dy in HALF_PEL_ORDER:
        sad = candidate_sad(dx, dy)
        if sad < best_sad:
            best, best_sad = (dx, dy), sad

    # Try the quarter-pel ring around the best half-pel position
    centre = best
    for dx, dy in QUARTER_PEL_ORDER:
        candidate = (centre[0] + dx, centre[1] + dy)
        sad = candidate_sad(*candidate)
        if sad < best_sad:
            best, best_sad = candidate, sad

    return 4 * x + best[0], 4 * y + best[1], best_sad


# Overlapped prediction

def neighbour_vector(vectors, row, column, own):
    rows, columns = vectors.shape[:2]
    if 0 <= row < rows and 0 <= column < columns:
        return tuple(int(v) for v in vectors[row, column])
    return own


def quadrant_vectors(vectors, row, column):
    """Own, horizontal, vertical and diagonal vector of each quadrant, keyed by (lower, right)."""
    own = tuple(int(v) for v in vectors[row, column])
    result = {}
    for lower in (0, 1):
        for right in (0, 1):
            row_step = 1 if lower else -1
            column_step = 1 if right else -1
            result[(lower, right)] = (
                own,
                neighbour_vector(vectors, row, column + column_step, own),
                neighbour_vector(vectors, row + row_step, column, own),
                neighbour_vector(vectors, row + row_step, column + column_step, own),
            )
    return result


def blend(p_own, p_horizontal, p_vertical, p_diagonal, wx, wy):
    total = (wx * wy * p_own
             + (64 - wx) * wy * p_horizontal
             + wx * (64 - wy) * p_vertical
             + (64 - wx) * (64 - wy) * p_diagonal)
    return (total + 2048) >> 12


def overlapped_area(predict, quadrants, size, profile):
    """Blend one block plane of the given size from per-vector predictions."""
    half = size // 2
    offset = (len(profile) - size) // 2
    weights = np.array(profile[offset:offset + size], dtype=np.int64)
    cache = {}
    layers = [np.zeros((size, size), dtype=np.int64) for _ in range(4)]
    for (lower, right), vectors in quadrants.items():
        rows = slice(half * lower, half * (lower + 1))
        columns = slice(half * right, half * (right + 1))
        for layer, vector in zip(layers, vectors):
            if vector not in cache:
                cache[vector] = predict(vector)
            layer[rows, columns] = cache[vector][rows, columns]
    wx = weights[np.newaxis, :]
    wy = weights[:, np.newaxis]
    return blend(*layers, wx, wy)


def overlapped_prediction(reference, vectors, row, column):
    quadrants = quadrant_vectors(vectors, row, column)
    luma = overlapped_area(
        lambda v: luma_prediction(reference.luma, 8 * row, 8 * column, v[0], v[1]),
        quadrants, 8, W16)
    cb = overlapped_area(
        lambda v: chroma_prediction(reference.cb, 4 * row, 4 * column, v[0], v[1]),
        quadrants, 4, W8)
    cr = overlapped_area(
        lambda v: chroma_prediction(reference.cr, 4 * row, 4 * column, v[0], v[1]),
        quadrants, 4, W8)
    return luma, cb, cr


# Temporal filter

def filter_weight(sad, config):
    if not config.filter_enable:
        return 0
    noise = config.noise & 0xFFFF

    # Compare at full width, because 8N needs up to 19 bits
    for index in range(4):
        if sad <= noise << index:
            return (config.weights >> (8 * index)) & 0xFF
    return 0


def chroma_filter_weight(weight, config):
    # FILTER_EN at 0 has already made the block weight 0
    return 0 if config.chroma_bypass else weight


def temporal_filter(source, prediction, weight):
    return source + ((weight * (prediction - source) + 128) >> 8)


# Stream packing

def pack_samples(samples):
    beat = 0
    for index, sample in enumerate(samples):
        beat |= (int(sample) & 0x3FF) << (10 * index)
    return beat


def unpack_samples(beat, count=4):
    return [(beat >> (10 * index)) & 0x3FF for index in range(count)]


def block_stream_samples(picture, row, column):
    """The 96 samples of a block in n_bsrc order."""
    luma = picture.luma[8 * row:8 * row + 8, 8 * column:8 * column + 8].ravel()
    cb = picture.cb[4 * row:4 * row + 4, 4 * column:4 * column + 4].ravel()
    cr = picture.cr[4 * row:4 * row + 4, 4 * column:4 * column + 4].ravel()
    chroma = np.stack([cb, cr], axis=1).ravel()
    return np.concatenate([luma, chroma])


def picture_beats(picture, bw, bh, luma_only=False):
    beats = []
    for row in range(bh):
        for column in range(bw):
            samples = block_stream_samples(picture, row, column)
            if luma_only:
                samples = samples[:64]
            beats.extend(pack_samples(samples[i:i + 4]) for i in range(0, len(samples), 4))
    return beats


def picture_from_beats(beats, bw, bh, luma_only=False):
    per_block = BEATS_PER_BLOCK_RSRC if luma_only else BEATS_PER_BLOCK_BSRC
    picture = Picture.blank(8 * bw, 8 * bh)
    for block in range(bw * bh):
        row, column = divmod(block, bw)
        samples = []
        for beat in beats[block * per_block:(block + 1) * per_block]:
            samples.extend(unpack_samples(beat))
        samples = np.array(samples, dtype=np.int64)
        picture.luma[8 * row:8 * row + 8, 8 * column:8 * column + 8] = samples[:64].reshape(8, 8)
        if not luma_only:
            picture.cb[4 * row:4 * row + 4, 4 * column:4 * column + 4] = samples[64::2].reshape(4, 4)
            picture.cr[4 * row:4 * row + 4, 4 * column:4 * column + 4] = samples[65::2].reshape(4, 4)
    return picture


def svec_beat(vx, vy, sad):
    return (vx & 0x1FF) | ((vy & 0x7F) << 9) | ((sad & 0xFFFF) << 16)


# Frame

def run_frame(config, vector_beats, source, reference, refine_luma=None):
    """One frame: n_vec beats, the blending source and the reference in, s_vec and s_out out."""
    bw, bh = config.bw, config.bh
    if refine_luma is None:
        refine_luma = source.luma

    # Refine every block
    integer_vectors = np.zeros((bh, bw, 2), dtype=np.int64)
    vectors = np.zeros((bh, bw, 2), dtype=np.int64)
    sads = np.zeros((bh, bw), dtype=np.int64)
    clamped = np.zeros((bh, bw), dtype=bool)
    for block, beat in enumerate(vector_beats):
        row, column = divmod(block, bw)
        x, y, clamped[row, column] = clamp_vector(*decode_vector(beat))
        integer_vectors[row, column] = (x, y)
        source_block = refine_luma[8 * row:8 * row + 8, 8 * column:8 * column + 8].astype(np.int64)
        vx, vy, sad = refine_vector(reference.luma, source_block, 8 * row, 8 * column, x, y)
        vectors[row, column] = (vx, vy)
        sads[row, column] = sad

    # Blend and filter every block
    output = Picture.blank(config.width, config.height)
    weights = np.zeros((bh, bw), dtype=np.int64)
    svec = []
    for row in range(bh):
        for column in range(bw):
            weight = filter_weight(int(sads[row, column]), config)
            weights[row, column] = weight
            svec.append(svec_beat(int(vectors[row, column, 0]), int(vectors[row, column, 1]),
                                  int(sads[row, column])))
            predictions = overlapped_prediction(reference, vectors, row, column)
            chroma_weight = chroma_filter_weight(weight, config)
            planes = (
                (output.luma, source.luma, 8, weight),
                (output.cb, source.cb, 4, chroma_weight),
                (output.cr, source.cr, 4, chroma_weight),
            )
            for (target, plane, size, plane_weight), prediction in zip(planes, predictions):
                area = (slice(size * row, size * row + size), slice(size * column, size * column + size))
                target[area] = temporal_filter(plane[area].astype(np.int64), prediction, plane_weight)

    out = picture_beats(output, bw, bh)
    return FrameResult(svec, out, output, vectors, sads, weights, clamped, integer_vectors)


# Registers and ring node

NODE_ID = 5
BW_RANGE = (2, 1024)
BH_RANGE = (2, 540)

ADDRESS_ID = 0x00
ADDRESS_CTRL = 0x01
ADDRESS_FRAME_SIZE = 0x02
ADDRESS_NOISE = 0x03
ADDRESS_WEIGHTS = 0x04
ADDRESS_STATUS = 0x05
ADDRESS_FRAMES = 0x06

BLOCK_ID = 0x4D435446
RESET_FRAME_SIZE = 0x00020002

STATUS_VEC_CLAMPED = 0x1
STATUS_SIZE_ERR = 0x2
STATUS_CORE_RESET = 0x4

KIND_WRITE = 1
KIND_READ = 2
KIND_RESPONSE = 3

# Writable bits of the read-write registers
WRITE_MASKS = {
    ADDRESS_CTRL: 0x00000003,
    ADDRESS_FRAME_SIZE: 0x03FF07FF,
    ADDRESS_NOISE: 0x0000FFFF,
    ADDRESS_WEIGHTS: 0xFFFFFFFF,
}


def legal_frame_size(bw, bh):
    """The size the core applies, and whether it differs from the one written."""
    legal_bw = min(max(bw, BW_RANGE[0]), BW_RANGE[1])
    legal_bh = min(max(bh, BH_RANGE[0]), BH_RANGE[1])
    return legal_bw, legal_bh, (legal_bw, legal_bh) != (bw, bh)


class RegisterFile:
    """The ring-side registers, as seen by ring reads and writes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {
            ADDRESS_CTRL: RESET_CTRL,
            ADDRESS_FRAME_SIZE: RESET_FRAME_SIZE,
            ADDRESS_NOISE: RESET_NOISE,
            ADDRESS_WEIGHTS: RESET_WEIGHTS,
            ADDRESS_STATUS: 0,
            ADDRESS_FRAMES: 0,
        }

    def read(self, address):
        if address == ADDRESS_ID:
            return BLOCK_ID
        return self.values.get(address, 0)

    def write(self, address, data):
        """Write one register and return the value that the response carries."""
        if address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]
        elif address == ADDRESS_STATUS:
            self.values[ADDRESS_STATUS] &= ~data
        return self.read(address)

    def report(self, status_bits, frames):
        """A status transfer from the core. It wins over a clear in the same cycle."""
        self.values[ADDRESS_STATUS] |= status_bits & 0x7
        self.values[ADDRESS_FRAMES] = frames & 0xFFFF

    def config(self):
        """The set that crosses to the core, with the size the core applies."""
        size = self.values[ADDRESS_FRAME_SIZE]
        bw, bh, _ = legal_frame_size(size & 0x7FF, (size >> 16) & 0x3FF)
        return Config(bw, bh, self.values[ADDRESS_NOISE], self.values[ADDRESS_WEIGHTS],
                      self.values[ADDRESS_CTRL])


def ring_header(kind, node, address, tag):
    return ((kind & 0x3) << 30) | ((node & 0x3F) << 24) | ((address & 0xFF) << 16) | (tag & 0xFFFF)


def ring_node(beats, registers, node_id=NODE_ID):
    """The beats that leave e_ring_out for the beats taken at e_ring_in, in order."""
    if len(beats) % 2:
        raise ValueError("a ring transaction has two beats")
    out = []
    for header, data in zip(beats[0::2], beats[1::2]):
        kind = header >> 30
        address = (header >> 16) & 0xFF
        owned = kind in (KIND_WRITE, KIND_READ) and (header >> 24) & 0x3F == node_id
        if not owned:
            out.extend((header, data))
            continue
        value = registers.write(address, data) if kind == KIND_WRITE else registers.read(address)
        out.extend(((KIND_RESPONSE << 30) | (header & 0x3FFFFFFF), value))
    return out


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    folder = Path(folder)
    meta = dict(zip(META_FIELDS, read_hex(folder / "meta.hex")))
    config = Config(meta["BW"], meta["BH"], meta["NOISE"], meta["WEIGHTS"], meta["CTRL"])
    case = {"meta": meta, "config": config}
    for name in ("vec", "rsrc", "bsrc", "ref", "out", "svec"):
        case[name] = read_hex(folder / f"{name}.hex")

    # Take the CTRL of each frame from ctrl.hex where the case changes it
    frame_ctrl = [meta["CTRL"]] * meta["FRAMES"]
    if (folder / "ctrl.hex").exists():
        frame_ctrl = read_hex(folder / "ctrl.hex")
        if len(frame_ctrl) != meta["FRAMES"] or frame_ctrl[0] != meta["CTRL"]:
            raise ValueError(f"{folder.name}: ctrl.hex does not match meta.hex")
    case["configs"] = [dataclasses.replace(config, ctrl=ctrl) for ctrl in frame_ctrl]
    return case


def run_case(case):
    """Recompute every frame of a case from its input files."""
    config = case["config"]
    blocks = config.bw * config.bh
    ref_samples = case["meta"]["REF_SAMPLES"]
    results = []
    for frame in range(case["meta"]["FRAMES"]):
        config = case["configs"][frame]
        vector_beats = case["vec"][frame * blocks:(frame + 1) * blocks]
        rsrc = case["rsrc"][frame * blocks * 16:(frame + 1) * blocks * 16]
        bsrc = case["bsrc"][frame * blocks * 24:(frame + 1) * blocks * 24]
        reference = Picture.from_samples(case["ref"][frame * ref_samples:(frame + 1) * ref_samples],
                                         config.width, config.height)
        refine_luma = picture_from_beats(rsrc, config.bw, config.bh, luma_only=True).luma
        source = picture_from_beats(bsrc, config.bw, config.bh)
        results.append(run_frame(config, vector_beats, source, reference, refine_luma))
    return results


def check_case(folder):
    """Number of s_out and s_vec beats that differ from the case's expected files."""
    case = read_case(folder)
    results = run_case(case)
    out = [beat for result in results for beat in result.out]
    svec = [beat for result in results for beat in result.svec]
    out_errors = sum(a != b for a, b in zip(out, case["out"])) + abs(len(out) - len(case["out"]))
    svec_errors = sum(a != b for a, b in zip(svec, case["svec"])) + abs(len(svec) - len(case["svec"]))
    return out_errors, svec_errors


def print_blocks(folder):
    case = read_case(folder)
    print("frame ctrl block row column   x   y clamped   vx   vy   sad weight")
    for frame, result in enumerate(run_case(case)):
        ctrl = case["configs"][frame].ctrl
        for row in range(case["config"].bh):
            for column in range(case["config"].bw):
                x, y = result.integer_vectors[row, column]
                vx, vy = result.vectors[row, column]
                print(f"{frame:5} {ctrl:4} {row * case['config'].bw + column:5} {row:3} {column:6} {x:3} {y:3} "
                      f"{int(result.clamped[row, column]):7} {vx:4} {vy:4} {result.sads[row, column]:5} "
                      f"{result.weights[row, column]:6}")


def main(arguments):
    parser = argparse.ArgumentParser(description="Check test case folders against the reference model.")
    parser.add_argument("folders", nargs="*", type=Path, help="case folders, all of tests/cases by default")
    parser.add_argument("--blocks", action="store_true", help="print the refined vector, SAD and weight of every block")
    options = parser.parse_args(arguments)
    folders = options.folders
    if not folders:
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        folders = sorted(path for path in cases.iterdir() if (path / "meta.hex").exists())

    # Print the block table instead of checking
    if options.blocks:
        for folder in folders:
            print(f"{folder.name}:")
            print_blocks(folder)
        return 0

    failures = 0
    for folder in folders:
        out_errors, svec_errors = check_case(folder)
        status = "pass" if out_errors == 0 and svec_errors == 0 else "FAIL"
        print(f"{folder.name}: {status} ({out_errors} s_out and {svec_errors} s_vec beats differ)")
        failures += status != "pass"
    print(f"{len(folders) - failures} passed, {failures} failed")
    return 1 if failures or not folders else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
