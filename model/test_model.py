# Reference model tests

from pathlib import Path

import numpy as np
import pytest

import gen_cases
import mctf_model as model
from mctf_model import Config, Picture

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "unrelated", "fracpos", "edges", "small", "reconfig", "reconfig_off", "reconfig_bypass",
              "bypass_toggle", "vec_lead")


# Direct luma evaluation, one sample at a time, vertical filter first for j

def sample(plane, x, y):
    height, width = plane.shape
    return int(plane[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])


def tap(values):
    return sum(t * v for t, v in zip((1, -5, 20, 20, -5, 1), values))


def clip1(value):
    return min(max(value, 0), 1023)


def b1(plane, x, y):
    return tap([sample(plane, x + k, y) for k in range(-2, 4)])


def h1(plane, x, y):
    return tap([sample(plane, x, y + k) for k in range(-2, 4)])


def j_vertical_first(plane, x, y):
    return clip1((tap([h1(plane, x + k, y) for k in range(-2, 4)]) + 512) >> 10)


def j_horizontal_first(plane, x, y):
    return clip1((tap([b1(plane, x, y + k) for k in range(-2, 4)]) + 512) >> 10)


def direct_luma(plane, qx, qy):
    x, fx = qx >> 2, qx & 3
    y, fy = qy >> 2, qy & 3
    G = sample(plane, x, y)
    H = sample(plane, x + 1, y)
    M = sample(plane, x, y + 1)
    b = clip1((b1(plane, x, y) + 16) >> 5)
    s = clip1((b1(plane, x, y + 1) + 16) >> 5)
    h = clip1((h1(plane, x, y) + 16) >> 5)
    m = clip1((h1(plane, x + 1, y) + 16) >> 5)
    j = j_vertical_first(plane, x, y)
    letters = {
        (0, 0): G, (1, 0): (G + b + 1) >> 1, (2, 0): b, (3, 0): (H + b + 1) >> 1,
        (0, 1): (G + h + 1) >> 1, (1, 1): (b + h + 1) >> 1, (2, 1): (b + j + 1) >> 1, (3, 1): (b + m + 1) >> 1,
        (0, 2): h, (1, 2): (h + j + 1) >> 1, (2, 2): j, (3, 2): (j + m + 1) >> 1,
        (0, 3): (M + h + 1) >> 1, (1, 3): (h + s + 1) >> 1, (2, 3): (j + s + 1) >> 1, (3, 3): (m + s + 1) >> 1,
    }
    return letters[(fx, fy)]


def direct_chroma(plane, cx, cy):
    x, fx = cx >> 3, cx & 7
    y, fy = cy >> 3, cy & 7
    A = sample(plane, x, y)
    B = sample(plane, x + 1, y)
    C = sample(plane, x, y + 1)
    D = sample(plane, x + 1, y + 1)
    return ((8 - fx) * (8 - fy) * A + fx * (8 - fy) * B + (8 - fx) * fy * C + fx * fy * D + 32) >> 6


def impulse_plane():
    plane = np.zeros((16, 16), dtype=np.int64)
    plane[8, 8] = 1000
    return plane


# Vectors

def test_clamp_vector():
    assert model.clamp_vector(40, -12) == (40, -12, False)
    assert model.clamp_vector(41, 0) == (40, 0, True)
    assert model.clamp_vector(-100, 30) == (-40, 12, True)
    assert model.clamp_vector(-32768, 32767) == (-40, 12, True)
    assert model.clamp_vector(0, -13) == (0, -12, True)


def test_vector_beat_fields():
    beat = model.encode_vector(-3, 7)
    assert beat == 0x0007FFFD
    assert model.decode_vector(beat) == (-3, 7)
    assert model.decode_vector(0x80007FFF) == (32767, -32768)


# Luma interpolation by hand

def test_half_sample_by_hand():
    plane = np.array([[10, 20, 30, 40, 50, 60]] * 6, dtype=np.int64)

    # Check 10 - 100 + 600 + 800 - 250 + 60 = 1120, so (1120 + 16) >> 5 = 35
    assert model.luma_prediction(plane, 2, 2, 2, 0, 1, 1)[0, 0] == 35
    assert model.luma_prediction(plane, 2, 2, 0, 2, 1, 1)[0, 0] == 30


def test_half_sample_clipping():
    high = np.array([[0, 0, 1023, 1023, 0, 0]] * 6, dtype=np.int64)
    low = np.array([[1023, 1023, 0, 0, 1023, 1023]] * 6, dtype=np.int64)
    assert model.luma_prediction(high, 2, 2, 2, 0, 1, 1)[0, 0] == 1023
    assert model.luma_prediction(low, 2, 2, 2, 0, 1, 1)[0, 0] == 0


def test_impulse_by_hand():
    # An impulse of 1000 gives b = h = (20000 + 16) >> 5 = 625, and j = (400000 + 512) >> 10 = 391
    expected = {
        (0, 0): 1000, (1, 0): 813, (2, 0): 625, (3, 0): 313,
        (0, 1): 813, (1, 1): 625, (2, 1): 508, (3, 1): 313,
        (0, 2): 625, (1, 2): 508, (2, 2): 391, (3, 2): 196,
        (0, 3): 313, (1, 3): 313, (2, 3): 196, (3, 3): 0,
    }
    plane = impulse_plane()
    for (fx, fy), value in expected.items():
        assert model.luma_prediction(plane, 8, 8, fx, fy, 1, 1)[0, 0] == value, (fx, fy)


def test_impulse_before_sample():
    plane = impulse_plane()

    # Check r from m and s, both 625, and the j above-left of the impulse
    assert model.luma_prediction(plane, 7, 7, 3, 3, 1, 1)[0, 0] == 625
    assert model.luma_prediction(plane, 7, 7, 2, 2, 1, 1)[0, 0] == 391

    # Check the side lobes, 1000 >> 5 = 31 and a negative sum clipped to 0
    assert model.luma_prediction(plane, 8, 5, 2, 0, 1, 1)[0, 0] == 31
    assert model.luma_prediction(plane, 8, 6, 2, 0, 1, 1)[0, 0] == 0


def test_ramp_positions():
    # A ramp of 4 per column and 40 per row reproduces exactly at every position
    plane = 4 * np.arange(16)[np.newaxis, :] + 40 * np.arange(16)[:, np.newaxis]
    for fx in range(4):
        for fy in range(4):
            prediction = model.luma_prediction(plane, 5, 5, fx, fy, 4, 4)
            assert np.array_equal(prediction, plane[5:9, 5:9] + fx + 10 * fy), (fx, fy)


def test_constant_plane():
    plane = np.full((24, 24), 777, dtype=np.int64)
    for fx in range(4):
        for fy in range(4):
            assert np.all(model.luma_prediction(plane, 8, 8, fx - 20, fy + 13) == 777)


# Luma interpolation against the direct evaluation

def test_j_both_orders():
    rng = np.random.default_rng(1)
    plane = rng.integers(0, 1024, size=(20, 20))
    for x in range(-3, 22):
        for y in range(-3, 22):
            assert j_vertical_first(plane, x, y) == j_horizontal_first(plane, x, y)


def test_luma_against_direct():
    rng = np.random.default_rng(2)
    plane = rng.integers(0, 1024, size=(24, 32))
    checked = 0
    for vx in range(-14, 15):
        for vy in (-9, -6, -1, 0, 3, 5, 10):
            for top, left in ((0, 0), (16, 24), (8, 8)):
                prediction = model.luma_prediction(plane, top, left, vx, vy)
                for i in range(8):
                    for k in range(8):
                        expected = direct_luma(plane, 4 * (left + k) + vx, 4 * (top + i) + vy)
                        assert prediction[i, k] == expected, (vx, vy, top, left, i, k)
                        checked += 1
    assert checked == 29 * 7 * 3 * 64


def test_edge_replication():
    rng = np.random.default_rng(3)
    plane = rng.integers(0, 1024, size=(16, 16))
    assert np.all(model.luma_prediction(plane, 0, 0, -160, -48) == plane[0, 0])
    assert np.all(model.luma_prediction(plane, 8, 8, 163, 51) == plane[15, 15])
    assert np.all(model.luma_prediction(plane, 8, 8, 161, 49) == plane[15, 15])


# Chroma interpolation

def test_chroma_by_hand():
    plane = np.array([[100, 200], [300, 400]], dtype=np.int64)

    # Check (5*5*100 + 3*5*200 + 5*3*300 + 3*3*400 + 32) >> 6 at fx = 3, fy = 3
    assert model.chroma_prediction(plane, 0, 0, 3, 3, 1)[0, 0] == (2500 + 3000 + 4500 + 3600 + 32) >> 6
    assert model.chroma_prediction(plane, 0, 0, 3, 5, 1)[0, 0] == 263
    assert model.chroma_prediction(plane, 0, 0, 0, 0, 1)[0, 0] == 100
    assert model.chroma_prediction(plane, 0, 0, 8, 8, 1)[0, 0] == 400


def test_chroma_vector_split():
    plane = 10 * np.arange(8)[np.newaxis, :] + 100 * np.arange(8)[:, np.newaxis]

    # Check vx = 13 as 1 + 5/8, vx = -1 as -1 + 7/8 and vy = -9 as -2 + 7/8 chroma samples
    assert model.chroma_prediction(plane, 2, 2, 13, 0, 1)[0, 0] == (24 * 230 + 40 * 240 + 32) >> 6 == 236
    assert model.chroma_prediction(plane, 2, 2, -1, 0, 1)[0, 0] == (8 * 210 + 56 * 220 + 32) >> 6 == 219
    assert model.chroma_prediction(plane, 2, 2, 0, -9, 1)[0, 0] == (8 * 20 + 56 * 120 + 32) >> 6 == 108


# Refinement

def test_refinement_finds_every_position():
    rng = np.random.default_rng(4)
    plane = gen_cases.smooth_texture(rng, 48, 48)
    for dx in range(-3, 4):
        for dy in range(-3, 4):
            source = model.luma_prediction(plane, 16, 16, 8 + dx, -4 + dy)
            assert model.refine_vector(plane, source, 16, 16, 2, -1) == (8 + dx, -4 + dy, 0), (dx, dy)


def test_refinement_keeps_seed_on_flat():
    plane = np.full((32, 32), 500, dtype=np.int64)
    source = np.full((8, 8), 510, dtype=np.int64)
    assert model.refine_vector(plane, source, 8, 8, 1, 2) == (4, 8, 640)


def test_refinement_tie_order():
    # Rows only: every candidate at dy = -2 matches, and (-2, -2) comes first
    rng = np.random.default_rng(5)
    plane = np.repeat(gen_cases.smooth_texture(rng, 32, 1), 32, axis=1)
    source = model.luma_prediction(plane, 8, 8, 0, -2)
    assert model.refine_vector(plane, source, 8, 8, 0, 0) == (-2, -2, 0)

    # Columns only: the three candidates at dx = 2 tie, and (2, -2) comes first
    plane = plane.T.copy()
    source = model.luma_prediction(plane, 8, 8, 2, 0)
    assert model.refine_vector(plane, source, 8, 8, 0, 0) == (2, -2, 0)


def test_sad_fits_sixteen_bits():
    plane = np.zeros((16, 16), dtype=np.int64)
    source = np.full((8, 8), 1023, dtype=np.int64)
    assert model.refine_vector(plane, source, 0, 0, 0, 0)[2] == 65472


# Overlapped prediction

def test_profiles():
    assert all(model.W16[i] + model.W16[i + 8] == 64 for i in range(8))
    assert all(model.W8[i] + model.W8[i + 4] == 64 for i in range(4))


def test_blend_by_hand():
    # (38*63*100 + 26*63*200 + 38*1*300 + 26*1*400 + 2048) >> 12 = 590848 >> 12
    assert model.blend(100, 200, 300, 400, 38, 63) == 144
    assert model.blend(1023, 1023, 1023, 1023, 1, 5) == 1023


def test_quadrant_neighbours():
    vectors = np.arange(18).reshape(3, 3, 2)
    quadrants = model.quadrant_vectors(vectors, 1, 1)
    assert quadrants[(0, 0)] == ((8, 9), (6, 7), (2, 3), (0, 1))
    assert quadrants[(0, 1)] == ((8, 9), (10, 11), (2, 3), (4, 5))
    assert quadrants[(1, 0)] == ((8, 9), (6, 7), (14, 15), (12, 13))
    assert quadrants[(1, 1)] == ((8, 9), (10, 11), (14, 15), (16, 17))

    # Replace neighbours outside the frame by the own vector
    corner = model.quadrant_vectors(vectors, 0, 2)
    assert corner[(0, 1)] == ((4, 5),) * 4
    assert corner[(1, 0)] == ((4, 5), (2, 3), (10, 11), (8, 9))
    assert corner[(0, 0)] == ((4, 5), (2, 3), (4, 5), (4, 5))


def test_equal_vectors_give_own_prediction():
    rng = np.random.default_rng(6)
    reference = gen_cases.textured_picture(rng, 24, 24)
    vectors = np.tile(np.array([5, -3]), (3, 3, 1))
    luma, cb, cr = model.overlapped_prediction(reference, vectors, 1, 1)
    assert np.array_equal(luma, model.luma_prediction(reference.luma, 8, 8, 5, -3))
    assert np.array_equal(cb, model.chroma_prediction(reference.cb, 4, 4, 5, -3))
    assert np.array_equal(cr, model.chroma_prediction(reference.cr, 4, 4, 5, -3))


def test_overlap_weights_per_sample():
    reference = Picture(np.zeros((16, 16), dtype=np.int64), np.zeros((8, 8), dtype=np.int64),
                        np.zeros((8, 8), dtype=np.int64))
    reference.luma[:, 8:] = 1000
    reference.cb[:, 4:] = 1000

    # Let only the right-hand vectors (8 columns to the right) see the bright half
    vectors = np.zeros((2, 2, 2), dtype=np.int64)
    vectors[0, 1] = (32, 0)
    vectors[1, 1] = (32, 0)
    luma, cb, _ = model.overlapped_prediction(reference, vectors, 0, 0)
    for x in range(8):
        share = 64 - model.W16[x + 4] if x >= 4 else 0
        assert luma[7, x] == (share * 64 * 1000 + 2048) >> 12, x
    for x in range(4):
        share = 64 - model.W8[x + 2] if x >= 2 else 0
        assert cb[3, x] == (share * 64 * 1000 + 2048) >> 12, x


# Temporal filter

def test_weight_thresholds():
    config = Config(2, 2)
    cases = {0: 0xC0, 256: 0xC0, 257: 0x80, 512: 0x80, 513: 0x40, 1024: 0x40, 1025: 0x20, 2048: 0x20, 2049: 0}
    for sad, weight in cases.items():
        assert model.filter_weight(sad, config) == weight, sad
    assert model.filter_weight(0, Config(2, 2, ctrl=0)) == 0


def test_weight_wide_thresholds():
    config = Config(2, 2, noise=0xFFFF, weights=0x11223344)
    assert model.filter_weight(65472, config) == 0x44
    config = Config(2, 2, noise=0x2000, weights=0x11223344)
    assert model.filter_weight(0xFFC0, config) == 0x11
    config = Config(2, 2, noise=0, weights=0x11223344)
    assert model.filter_weight(0, config) == 0x44
    assert model.filter_weight(1, config) == 0


def test_filter_rounding():
    # (200 * -50 + 128) >> 8 = floor(-38.56) = -39, and (200 * 50 + 128) >> 8 = 39
    assert model.temporal_filter(100, 50, 200) == 61
    assert model.temporal_filter(50, 100, 200) == 89
    assert model.temporal_filter(0, 1023, 255) == 1019
    assert model.temporal_filter(1023, 0, 255) == 4
    assert model.temporal_filter(300, 900, 0) == 300


def test_chroma_bypass_weight():
    for ctrl, luma, chroma in ((0, 0, 0), (1, 0xC0, 0xC0), (2, 0, 0), (3, 0xC0, 0)):
        config = Config(2, 2, ctrl=ctrl)
        weight = model.filter_weight(100, config)
        assert (weight, model.chroma_filter_weight(weight, config)) == (luma, chroma), ctrl
    assert Config(2, 2).chroma_bypass == 0


def test_chroma_bypass_frame():
    rng = np.random.default_rng(7)
    reference = gen_cases.textured_picture(rng, 16, 16)
    source = gen_cases.add_noise(rng, reference, 3.0)
    beats = [model.encode_vector(0, 0)] * 4
    results = {ctrl: model.run_frame(Config(2, 2, ctrl=ctrl), beats, source, reference) for ctrl in range(4)}

    # Filter luma as before and pass Cb and Cr with the bit set
    assert np.array_equal(results[3].picture.luma, results[1].picture.luma)
    assert np.array_equal(results[3].picture.cb, source.cb)
    assert np.array_equal(results[3].picture.cr, source.cr)
    assert not np.array_equal(results[1].picture.cb, source.cb)
    assert not np.array_equal(results[1].picture.luma, source.luma)
    assert results[3].svec == results[1].svec
    assert np.array_equal(results[3].weights, results[1].weights)

    # Pass every sample with FILTER_EN at 0, whatever the bit holds
    for ctrl in (0, 2):
        assert np.array_equal(results[ctrl].picture.samples(), source.samples()), ctrl
        assert results[ctrl].svec == results[1].svec


# Packing

def test_sample_packing():
    assert model.pack_samples([1, 2, 3, 4]) == 1 | 2 << 10 | 3 << 20 | 4 << 30
    assert model.unpack_samples(model.pack_samples([1023, 0, 512, 7])) == [1023, 0, 512, 7]


def test_svec_fields():
    assert model.svec_beat(-163, -51, 65472) == 0xFFC09B5D
    assert model.svec_beat(163, 51, 0) == 0x000066A3


def test_register_reset_values():
    registers = model.RegisterFile()
    expected = {0x00: 0x4D435446, 0x01: 0x00000001, 0x02: 0x00020002, 0x03: 0x00000100,
                0x04: 0x204080C0, 0x05: 0, 0x06: 0}
    for address, value in expected.items():
        assert registers.read(address) == value


def test_register_reserved_bits_read_zero():
    registers = model.RegisterFile()
    assert registers.write(0x01, 0xFFFFFFFC) == 0
    assert registers.write(0x01, 0xFFFFFFFE) == 2
    assert registers.write(0x01, 0xFFFFFFFF) == 3
    assert registers.write(0x02, 0xFFFFFFFF) == 0x03FF07FF
    assert registers.write(0x03, 0xFFFFFFFF) == 0x0000FFFF
    assert registers.write(0x04, 0xFFFFFFFF) == 0xFFFFFFFF


def test_register_read_only_and_unmapped():
    registers = model.RegisterFile()
    registers.report(0, 7)
    assert registers.write(0x00, 0x12345678) == 0x4D435446
    assert registers.write(0x06, 0xFFFFFFFF) == 7
    for address in (0x07, 0x40, 0xFF):
        assert registers.read(address) == 0
        assert registers.write(address, 0xDEADBEEF) == 0
        assert registers.read(address) == 0


def test_status_write_one_to_clear():
    registers = model.RegisterFile()
    registers.report(0x7, 3)
    assert registers.write(0x05, 0x0) == 0x7
    assert registers.write(0x05, 0x4) == 0x3
    assert registers.write(0x05, 0xFFFFFFFF) == 0
    registers.report(0x1, 4)
    assert registers.read(0x05) == 0x1
    assert registers.read(0x06) == 4


def test_frames_wraps_at_sixteen_bits():
    registers = model.RegisterFile()
    registers.report(0, 0x10003)
    assert registers.read(0x06) == 3


def test_frame_size_reads_back_as_written():
    registers = model.RegisterFile()
    assert registers.write(0x02, 0x00010001) == 0x00010001
    config = registers.config()
    assert (config.bw, config.bh) == (2, 2)
    registers.write(0x02, (1023 << 16) | 2047)
    config = registers.config()
    assert (config.bw, config.bh) == (1024, 540)


def test_legal_frame_size():
    assert model.legal_frame_size(2, 2) == (2, 2, False)
    assert model.legal_frame_size(1024, 540) == (1024, 540, False)
    assert model.legal_frame_size(0, 2) == (2, 2, True)
    assert model.legal_frame_size(1025, 541) == (1024, 540, True)


def test_ctrl_bits():
    registers = model.RegisterFile()
    assert registers.read(0x01) == 0x00000001
    config = registers.config()
    assert (config.filter_enable, config.chroma_bypass) == (1, 0)
    for value in (0, 1, 2, 3):
        assert registers.write(0x01, value) == value
        assert registers.read(0x01) == value
        config = registers.config()
        assert (config.filter_enable, config.chroma_bypass) == (value & 1, value >> 1)

    # Return both bits to their reset values with the ring reset
    registers.reset()
    assert registers.read(0x01) == 0x00000001
    assert registers.config().chroma_bypass == 0


def test_register_config_follows_writes():
    registers = model.RegisterFile()
    registers.write(0x01, 0)
    registers.write(0x02, (9 << 16) | 12)
    registers.write(0x03, 0x12345)
    registers.write(0x04, 0x01020304)
    config = registers.config()
    assert (config.bw, config.bh, config.noise, config.weights, config.ctrl) == (12, 9, 0x2345, 0x01020304, 0)
    assert model.filter_weight(0, config) == 0


def test_ring_node_forwards_in_order():
    registers = model.RegisterFile()
    header = model.ring_header
    beats = [
        header(1, 3, 0x01, 1), 0xA5A50001,
        header(2, 5, 0x00, 2), 0x0,
        header(0, 5, 0x01, 3), 0x0BADF00D,
        header(3, 5, 0x01, 4), 0x0BADF00E,
        header(1, 5, 0x03, 5), 0x55,
        header(2, 63, 0x05, 6), 0x0,
    ]
    out = model.ring_node(beats, registers)
    assert out == [
        header(1, 3, 0x01, 1), 0xA5A50001,
        header(3, 5, 0x00, 2), 0x4D435446,
        header(0, 5, 0x01, 3), 0x0BADF00D,
        header(3, 5, 0x01, 4), 0x0BADF00E,
        header(3, 5, 0x03, 5), 0x55,
        header(2, 63, 0x05, 6), 0x0,
    ]
    assert registers.read(0x03) == 0x55


def test_ring_node_other_node_id():
    registers = model.RegisterFile()
    header = model.ring_header
    out = model.ring_node([header(2, 5, 0x00, 7), 0, header(2, 9, 0x00, 8), 0], registers, node_id=9)
    assert out == [header(2, 5, 0x00, 7), 0, header(3, 9, 0x00, 8), 0x4D435446]


def test_ring_node_needs_whole_transactions():
    with pytest.raises(ValueError):
        model.ring_node([model.ring_header(2, 5, 0, 1)], model.RegisterFile())


def test_block_order():
    picture = Picture.blank(16, 16)
    picture.luma[:] = np.arange(256).reshape(16, 16) % 1000
    picture.cb[:] = 100 + np.arange(64).reshape(8, 8)
    picture.cr[:] = 300 + np.arange(64).reshape(8, 8)
    beats = model.picture_beats(picture, 2, 2)
    assert len(beats) == 96
    assert model.unpack_samples(beats[24 + 1]) == [12, 13, 14, 15]
    assert model.unpack_samples(beats[24 + 2]) == [24, 25, 26, 27]
    assert model.unpack_samples(beats[24 + 16]) == [104, 304, 105, 305]
    assert model.unpack_samples(beats[24 + 18]) == [112, 312, 113, 313]
    round_trip = model.picture_from_beats(beats, 2, 2)
    assert np.array_equal(round_trip.samples(), picture.samples())


# Whole frames, one sample at a time

PROFILE_16 = (1, 5, 14, 26, 38, 50, 59, 63, 63, 59, 50, 38, 26, 14, 5, 1)
PROFILE_8 = (3, 20, 44, 61, 61, 44, 20, 3)
RING = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def beat_samples(beats):
    return [(beat >> (10 * i)) & 1023 for beat in beats for i in range(4)]


def direct_frame(bw, bh, noise, weights, ctrl, vec, rsrc, bsrc, ref):
    width, height = 8 * bw, 8 * bh
    luma = np.array(ref[:width * height]).reshape(height, width)
    cb = np.array(ref[width * height:width * height * 5 // 4]).reshape(height // 2, width // 2)
    cr = np.array(ref[width * height * 5 // 4:width * height * 3 // 2]).reshape(height // 2, width // 2)

    # Refine every block
    refined = {}
    for n, beat in enumerate(vec):
        r, c = divmod(n, bw)
        x = min(max(signed(beat, 16), -40), 40)
        y = min(max(signed(beat >> 16, 16), -12), 12)
        source = beat_samples(rsrc[16 * n:16 * n + 16])

        def sad(dx, dy):
            return sum(abs(source[8 * i + k] - direct_luma(luma, 4 * (8 * c + k) + 4 * x + dx,
                                                           4 * (8 * r + i) + 4 * y + dy))
                       for i in range(8) for k in range(8))

        best, best_sad = (0, 0), sad(0, 0)
        for dx, dy in RING:
            if sad(2 * dx, 2 * dy) < best_sad:
                best, best_sad = (2 * dx, 2 * dy), sad(2 * dx, 2 * dy)
        centre = best
        for dx, dy in RING:
            candidate = (centre[0] + dx, centre[1] + dy)
            if sad(*candidate) < best_sad:
                best, best_sad = candidate, sad(*candidate)
        refined[(r, c)] = (4 * x + best[0], 4 * y + best[1], best_sad)

    # Blend and filter every sample
    svec, out = [], []
    for n in range(bw * bh):
        r, c = divmod(n, bw)
        vx, vy, block_sad = refined[(r, c)]
        svec.append((vx & 0x1FF) | ((vy & 0x7F) << 9) | (block_sad << 16))
        weight = 0
        if ctrl & 1:
            for level in range(4):
                if block_sad <= (noise & 0xFFFF) * 2 ** level:
                    weight = (weights >> (8 * level)) & 0xFF
                    break

        def vector(rr, cc):
            return refined[(rr, cc)][:2] if 0 <= rr < bh and 0 <= cc < bw else (vx, vy)

        def predicted(size, profile, i, k, evaluate):
            side_x = -1 if k < size // 2 else 1
            side_y = -1 if i < size // 2 else 1
            chosen = (vector(r, c), vector(r, c + side_x), vector(r + side_y, c), vector(r + side_y, c + side_x))
            own, horizontal, vertical, diagonal = (evaluate(v) for v in chosen)
            wx = profile[k + (len(profile) - size) // 2]
            wy = profile[i + (len(profile) - size) // 2]
            return (wx * wy * own + (64 - wx) * wy * horizontal + wx * (64 - wy) * vertical
                    + (64 - wx) * (64 - wy) * diagonal + 2048) >> 12

        source = beat_samples(bsrc[24 * n:24 * n + 24])
        samples = []
        for i in range(8):
            for k in range(8):
                p = predicted(8, PROFILE_16, i, k, lambda v: direct_luma(luma, 4 * (8 * c + k) + v[0],
                                                                        4 * (8 * r + i) + v[1]))
                samples.append(p)
        for index in range(16):
            i, k = divmod(index, 4)
            for plane in (cb, cr):
                samples.append(predicted(4, PROFILE_8, i, k, lambda v: direct_chroma(plane, 8 * (4 * c + k) + v[0],
                                                                                    8 * (4 * r + i) + v[1])))
        chroma_weight = 0 if ctrl & 2 else weight
        filtered = [s + (((weight if i < 64 else chroma_weight) * (p - s) + 128) >> 8)
                    for i, (s, p) in enumerate(zip(source, samples))]
        out.extend(sum(filtered[4 * b + i] << (10 * i) for i in range(4)) for b in range(24))
    return svec, out


@pytest.mark.parametrize("name", ("small", "edges", "reconfig", "reconfig_off", "reconfig_bypass", "bypass_toggle",
                                  "unrelated", "fracpos", "vec_lead"))
def test_case_direct(name):
    folder = CASES / name
    meta = model.read_hex(folder / "meta.hex")
    bw, bh, frames, noise, weights, ctrl = meta[:6]
    vec, rsrc, bsrc, ref, out, svec = (model.read_hex(folder / f"{file}.hex")
                                       for file in ("vec", "rsrc", "bsrc", "ref", "out", "svec"))
    frame_ctrl = model.read_hex(folder / "ctrl.hex") if (folder / "ctrl.hex").exists() else [ctrl] * frames
    blocks, samples = bw * bh, meta[10]
    for frame in range(frames):
        print(f"{name}: frame {frame}, CTRL {frame_ctrl[frame]}")
        expected_svec, expected_out = direct_frame(
            bw, bh, noise, weights, frame_ctrl[frame], vec[frame * blocks:(frame + 1) * blocks],
            rsrc[16 * frame * blocks:16 * (frame + 1) * blocks], bsrc[24 * frame * blocks:24 * (frame + 1) * blocks],
            ref[frame * samples:(frame + 1) * samples])
        assert svec[frame * blocks:(frame + 1) * blocks] == expected_svec
        assert out[24 * frame * blocks:24 * (frame + 1) * blocks] == expected_out


# Cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    case = model.read_case(CASES / name)
    meta = case["meta"]
    blocks = meta["BW"] * meta["BH"] * meta["FRAMES"]
    assert (meta["VEC_BEATS"], meta["RSRC_BEATS"], meta["BSRC_BEATS"], meta["OUT_BEATS"]) == (
        blocks, 16 * blocks, 24 * blocks, 24 * blocks)
    assert len(case["ref"]) == meta["FRAMES"] * meta["REF_SAMPLES"]
    assert model.check_case(CASES / name) == (0, 0)


def test_reference_follows_output():
    for name in ("workload", "small", "bypass_toggle"):
        case = model.read_case(CASES / name)
        config, meta = case["config"], case["meta"]
        beats, samples = 24 * config.bw * config.bh, meta["REF_SAMPLES"]
        for frame in range(1, meta["FRAMES"]):
            previous = model.picture_from_beats(case["out"][(frame - 1) * beats:frame * beats], config.bw, config.bh)
            assert list(previous.samples()) == case["ref"][frame * samples:(frame + 1) * samples], (name, frame)


def test_cases_up_to_date(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.main()
    for name in CASE_NAMES:
        names = sorted(path.name for path in (tmp_path / name).iterdir())
        assert names == sorted(path.name for path in (CASES / name).iterdir()), name
        for file in names:
            assert (tmp_path / name / file).read_bytes() == (CASES / name / file).read_bytes(), f"{name}/{file}"


def svec_fields(beats):
    return [(model.to_signed(beat, 9), model.to_signed(beat >> 9, 7), beat >> 16) for beat in beats]


def test_case_coverage():
    fracpos = model.read_case(CASES / "fracpos")
    assert len({(x & 3, y & 3) for x, y, _ in svec_fields(fracpos["svec"])}) == 16

    edges = model.read_case(CASES / "edges")
    clamped = [model.clamp_vector(*model.decode_vector(beat))[2] for beat in edges["vec"]]
    assert 0 < sum(clamped) < len(clamped)
    fields = svec_fields(edges["svec"])
    assert {-163, 163} <= {x for x, _, _ in fields} and {-51, 51} <= {y for _, y, _ in fields}

    reconfig = model.read_case(CASES / "reconfig")
    config = reconfig["config"]
    weights = {model.filter_weight(sad, config) for _, _, sad in svec_fields(reconfig["svec"])}
    assert weights == {(config.weights >> shift) & 0xFF for shift in (0, 8, 16, 24)} | {0}

    disabled = model.read_case(CASES / "reconfig_off")
    assert disabled["config"].ctrl == 0
    assert disabled["out"] == disabled["bsrc"]
    assert disabled["svec"] == reconfig["svec"]

    # Check the bypass case against reconfig beat by beat: luma as filtered, chroma as sent
    bypass = model.read_case(CASES / "reconfig_bypass")
    assert bypass["config"].ctrl == 3 and bypass["bsrc"] == reconfig["bsrc"]
    assert bypass["svec"] == reconfig["svec"]
    for beat, (out, filtered, source) in enumerate(zip(bypass["out"], reconfig["out"], bypass["bsrc"])):
        assert out == (filtered if beat % 24 < 16 else source), beat
    assert any(a != b for a, b in zip(bypass["out"], reconfig["out"]))


def test_bypass_toggle_frames():
    case = model.read_case(CASES / "bypass_toggle")
    frame_ctrl = [config.ctrl for config in case["configs"]]
    pairs = set(zip(frame_ctrl, frame_ctrl[1:]))
    assert {(3, 1), (1, 3), (3, 2)} <= pairs
    beats = 24 * case["config"].bw * case["config"].bh

    # Check the chroma of every bypass frame and the whole of a frame with FILTER_EN at 0
    for frame, ctrl in enumerate(frame_ctrl):
        out = case["out"][frame * beats:(frame + 1) * beats]
        bsrc = case["bsrc"][frame * beats:(frame + 1) * beats]
        chroma = [beat % 24 >= 16 for beat in range(beats)]
        if ctrl & 1 == 0:
            assert out == bsrc, frame
        elif ctrl & 2:
            assert all(o == b for o, b, c in zip(out, bsrc, chroma) if c), frame
            assert any(o != b for o, b, c in zip(out, bsrc, chroma) if not c), frame
        else:
            assert any(o != b for o, b, c in zip(out, bsrc, chroma) if c), frame

    # Check that the last block before each change and the first after it depend on the setting
    results = model.run_case(case)
    for frame in range(1, len(frame_ctrl)):
        for checked, other, block in ((frame - 1, frame, beats // 24 - 1), (frame, frame - 1, 0)):
            swapped = dict(case, configs=list(case["configs"]))
            swapped["configs"][checked] = case["configs"][other]
            changed = model.run_case(swapped)[checked].out
            assert changed[24 * block:24 * block + 24] != results[checked].out[24 * block:24 * block + 24], (frame, block)
