# ============================================================================
# test_model.py -- hand-worked checks of the Cortona-HDRC model
# ============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cortona_model import (  # noqa: E402
    PIECES, OKAY, SLVERR, ID_VALUE, TUSER, TLAST, Aligner, Config, RegisterFile, align, chroma_reshape,
    chroma_terms, compose, dequantize, luma_reshape, luma_terms, out12, piece, pixel, rnd, sat,
    satu16, tone_chroma, tone_luma)


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, result", [
    (5, 1, 3), (4, 1, 2), (-5, 1, -2), (-6, 1, -3), (-1, 1, 0), (-3, 1, -1),
    (7, 0, 7), (-7, 0, -7), (1023 * 1023, 10, 1022), (10 ** 8, 10, 97656),
    (127, 8, 0), (128, 8, 1), (-128, 8, 0), (-129, 8, -1),
])
def test_rnd_half_up(value, shift, result):
    assert rnd(value, shift) == result


def test_saturation_limits():
    assert sat(2 ** 24, 25) == 16777215
    assert sat(-2 ** 24, 25) == -16777216
    assert sat(-2 ** 24 - 1, 25) == -16777216
    assert sat(70000, 17) == 65535
    assert sat(-70000, 17) == -65536
    assert satu16(-1) == 0
    assert satu16(65536) == 65535
    assert satu16(1234) == 1234


# ----------------------------------------------------------------------------
# Piece select
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("sample, result", [(0, 0), (99, 0), (100, 1), (199, 1), (200, 2),
                                            (299, 2), (300, 3), (1023, 3)])
def test_piece_ascending(sample, result):
    assert piece(sample, [100, 200, 300]) == result


def test_piece_counts_pivots_at_most_sample():
    assert piece(150, [300, 100, 200]) == 1
    assert piece(0, [0, 0, 0]) == 3
    assert piece(1022, [1023, 1023, 1023]) == 0
    assert piece(1023, [1023, 1023, 1023]) == 3


# ----------------------------------------------------------------------------
# Reshapers
# ----------------------------------------------------------------------------

def test_luma_terms_saturate():
    assert luma_terms(1023, [16384, 32767, -32768]) == [16777215, 16777215, -16777216]
    assert luma_terms(1000, [-16385, 16384, 100]) == [-16777216, 16384000, 97656]
    assert luma_terms(0, [-16384, 0, 0]) == [-16777216, 0, 0]
    assert luma_terms(0, [16383, 0, 0]) == [16776192, 0, 0]


def test_luma_output_rounding_and_clamp():
    top = [1023] * (PIECES - 1)
    low = [0] * (PIECES - 1)
    assert luma_reshape(1023, [[0, 16384, 0]] * PIECES, top, 8) == 65472
    assert luma_reshape(1, [[0, 2, 0]] * PIECES, low, 2) == 1
    assert luma_reshape(1, [[0, 1, 0]] * PIECES, low, 2) == 0
    assert luma_reshape(1023, [[16383, 16384, 0]] * PIECES, low, 8) == 65535
    assert luma_reshape(1023, [[-16384, 0, 0]] * PIECES, low, 0) == 0


def test_luma_uses_piece_of_y():
    pieces = [[0, 0, 0], [1, 0, 0], [2, 0, 0], [3, 0, 0]]
    assert luma_reshape(500, pieces, [100, 400, 600], 0) == 2 * 1024
    assert luma_reshape(600, pieces, [100, 400, 600], 0) == 3 * 1024


def test_chroma_cross_terms():
    assert chroma_terms(1023, 1023, 1023, [0] * 7 + [1000])[7] == 1021003
    assert chroma_terms(1023, 1023, 1023, [0] * 7 + [16500])[7] == 16777215
    assert chroma_terms(600, 700, 800, [0, 0, 0, 0, 300, -300, 50, 0])[4:7] == [123047, -140625, 27344]
    assert chroma_terms(1, 2, 3, [5, 7, 11, 13, 0, 0, 0, 0])[:4] == [5120, 7, 22, 39]


def test_chroma_piece_from_own_sample():
    coef = [[k * 16, 0, 0, 0, 0, 0, 0, 0] for k in range(4)]
    assert chroma_reshape(0, 50, 900, 50, coef, [40, 60, 80], 0) == 16 * 1024
    assert chroma_reshape(0, 50, 900, 900, coef, [40, 60, 80], 0) == 48 * 1024


# ----------------------------------------------------------------------------
# Dequantizer and composer
# ----------------------------------------------------------------------------

def test_dequantizer_deadzone():
    assert dequantize(600, 512, 10, 100, 2, 65535) == 1950
    assert dequantize(522, 512, 10, 100, 0, 65535) == 0
    assert dequantize(502, 512, 10, 100, 0, 65535) == 0
    assert dequantize(523, 512, 10, 100, 0, 65535) == 100
    assert dequantize(500, 512, 10, -3, 1, 65535) == 3


def test_dequantizer_rounding_saturation_and_clip():
    assert dequantize(509, 512, 0, 1, 1, 65535) == -1
    assert dequantize(1023, 0, 0, 32767, 0, 65535) == 65535
    assert dequantize(0, 1023, 0, 32767, 0, 65535) == -65535
    assert dequantize(0, 1023, 0, 32767, 0, 65535 - 1) == -65534
    assert dequantize(600, 512, 10, 100, 2, 100) == 100
    assert dequantize(424, 512, 10, 100, 2, 100) == -100
    assert dequantize(600, 512, 10, 100, 2, 0) == 0


def test_composer_clamps():
    assert compose(65000, 1000) == 65535
    assert compose(10, -100) == 0
    assert compose(32768, -5) == 32763


# ----------------------------------------------------------------------------
# Tone mapper and output format
# ----------------------------------------------------------------------------

def curve_word(level, slope):
    return (slope & 0xFFFF) << 16 | level


def test_tone_luma_interpolation():
    curve = [curve_word(1000, -256)] + [0] * 255
    assert tone_luma(128, curve) == 872
    curve = [0] * 256
    curve[0x12] = curve_word(4660, 3)
    assert tone_luma(0x1255, curve) == 4661
    curve[0x12] = curve_word(4660, 1)
    assert tone_luma(0x1280, curve) == 4661
    curve[0x12] = curve_word(4660, -1)
    assert tone_luma(0x1280, curve) == 4660


def test_tone_luma_clamps():
    curve = [curve_word(65535, 32767)] * 256
    assert tone_luma(0xFFFF, curve) == 65535
    curve = [curve_word(0, -32768)] * 256
    assert tone_luma(0x00FF, curve) == 0


def test_tone_chroma_gain():
    assert tone_chroma(40000, 4096) == 40000
    assert tone_chroma(32868, -4096) == 32668
    assert tone_chroma(65535, 32767) == 65535
    assert tone_chroma(0, 32767) == 0
    assert tone_chroma(32768 + 2048, 1) == 32769
    assert tone_chroma(32768 - 2048, 1) == 32768
    assert tone_chroma(32768 - 2049, 1) == 32767


@pytest.mark.parametrize("value, result", [(0, 0), (7, 0), (8, 1), (32768, 2048), (65527, 4095),
                                           (65528, 4095), (65535, 4095)])
def test_output_format(value, result):
    assert out12(value) == result


# ----------------------------------------------------------------------------
# Worked example and the cross-term scale
# ----------------------------------------------------------------------------

def worked_image(gain=4096):
    image = {address: 0 for address in range(0, 0x400, 4)}
    image[0x00C] = gain & 0xFFFF
    image[0x010] = image[0x014] = image[0x018] = 8
    for i in range(PIECES - 1):
        image[0x020 + 4 * i] = image[0x040 + 4 * i] = image[0x060 + 4 * i] = 1023
    for p in range(PIECES):
        image[0x104 + 16 * p] = 16384
        image[0x208 + 32 * p] = 16384
        image[0x30C + 32 * p] = 16384
    return image


def test_worked_example():
    config = Config(worked_image())
    identity = [curve_word(256 * a, 256) for a in range(256)]
    for y, cb, cr in [(0, 512, 512), (1, 511, 513), (1022, 100, 900), (1023, 1023, 0)]:
        base = cr << 20 | cb << 10 | y
        assert luma_reshape(y, config.luma_coef, config.luma_pivot, 8) == 64 * y
        assert chroma_reshape(y, cb, cr, cb, config.cb_coef, config.cb_pivot, 8) == 64 * cb
        assert pixel(config, identity, base, 0) == (4 * cr) << 24 | (4 * cb) << 12 | 4 * y
    assert chroma_reshape(300, 512, 7, 512, config.cb_coef, config.cb_pivot, 8) == 32768


def test_gain_64_with_one_percent_cross_term():
    coef = [[0, 0, 16384, 0, 0, 0, 0, 164]] * PIECES
    rng = random.Random(5)
    grid = [0, 1, 255, 511, 512, 767, 1000, 1023]
    points = [(y, cb, cr) for y in grid for cb in grid for cr in grid]
    points += [tuple(rng.randint(0, 1023) for _ in range(3)) for _ in range(3000)]
    largest = 0
    for y, cb, cr in points:
        exact = (16384 * cb + 164 * y * cb * cr / 2 ** 20) / 2 ** 8
        exact = min(65535.0, max(0.0, exact))
        fixed = chroma_reshape(y, cb, cr, cb, coef, [0] * (PIECES - 1), 8)
        assert abs(fixed - exact) <= 1.0
        largest = max(largest, exact - 64 * cb)
    assert 0.0099 < 164 / 2 ** 8 / 64 < 0.0101
    assert largest > 600


# ----------------------------------------------------------------------------
# Registers and bank swap
# ----------------------------------------------------------------------------

def test_register_map_and_refusals():
    regs = RegisterFile()
    assert regs.read(0x000) == (ID_VALUE, OKAY)
    assert regs.read(0x002) == (ID_VALUE, OKAY)
    assert regs.read(0x01C) == (0, SLVERR)
    assert regs.read(0x800) == (0, SLVERR)
    assert regs.write(0x000, 1) == SLVERR
    assert regs.write(0x10C, 1) == SLVERR
    assert regs.write(0x00C, 0x12345, 0x7) == SLVERR
    assert regs.write(0x00C, 0x12345) == OKAY
    assert regs.read(0x00C) == (0x2345, OKAY)
    assert regs.write(0x013, 0xFFFFFFF9) == OKAY
    assert regs.read(0x010) == (9, OKAY)


def test_register_map_follows_pieces():
    regs = RegisterFile()
    last = PIECES - 1
    for base in (0x020, 0x040, 0x060):
        assert regs.write(base + 4 * (last - 1), 0xFFFF) == OKAY
        assert regs.read(base + 4 * (last - 1)) == (1023, OKAY)
        assert regs.write(base + 4 * last, 1) == SLVERR
        assert regs.read(base + 4 * last) == (0, SLVERR)
    for base, stride, count in ((0x100, 16, 3), (0x200, 32, 8), (0x300, 32, 8)):
        assert regs.write(base + stride * last + 4 * (count - 1), 0x18000) == OKAY
        assert regs.read(base + stride * last + 4 * (count - 1)) == (0x8000, OKAY)
        assert regs.write(base + stride * PIECES, 1) == SLVERR
        assert regs.read(base + stride * PIECES) == (0, SLVERR)


def test_config_follows_pieces():
    image = {address: 0 for address in range(0, 0x400, 4)}
    image[0x020 + 4 * (PIECES - 2)] = 700
    image[0x100 + 16 * (PIECES - 1)] = 0xFFFF
    image[0x300 + 32 * (PIECES - 1) + 28] = 0x8000
    config = Config(image)
    assert len(config.luma_pivot) == len(config.cb_pivot) == len(config.cr_pivot) == PIECES - 1
    assert len(config.luma_coef) == len(config.cb_coef) == len(config.cr_coef) == PIECES
    assert config.luma_pivot[-1] == 700
    assert config.luma_coef[-1] == [-1, 0, 0]
    assert config.cr_coef[-1][7] == -32768


def test_pending_commit_refuses_and_withdraws():
    regs = RegisterFile()
    assert regs.write(0x008, 1) == OKAY
    assert regs.status() & 1
    assert regs.write(0x00C, 5) == SLVERR
    assert regs.write(0x900, 5) == SLVERR
    assert regs.write(0x008, 2) == OKAY
    assert regs.read(0x008) == (2, OKAY)
    assert regs.write(0x008, 4) == OKAY
    assert regs.read(0x008) == (0, OKAY)
    assert regs.status() == 0
    assert regs.write(0x00C, 5) == OKAY


def test_sampled_commit_is_frozen():
    regs = RegisterFile()
    regs.write(0x00C, 77)
    regs.write(0x008, 3)
    for a in range(256):
        regs.curve[1][a] = a
    assert regs.sample()
    assert regs.status() & 3 == 2
    assert regs.write(0x008, 0) == SLVERR
    assert regs.write(0x008, 1) == SLVERR
    regs.swap()
    assert regs.status() == 0b1100
    assert Config(regs.active).gain == 77


def test_coefficient_commit_keeps_curve():
    regs = RegisterFile()
    for a in range(256):
        regs.write(0x800 + 4 * a, 1000 + a)
    regs.write(0x008, 3)
    regs.sample()
    regs.swap()
    assert regs.select == 1
    regs.write(0x00C, 9)
    regs.write(0x008, 1)
    regs.sample()
    regs.swap()
    assert regs.select == 1
    assert regs.active_curve()[5] == 1005


def test_core_reset_keeps_curves():
    regs = RegisterFile()
    for a in range(256):
        regs.write(0x800 + 4 * a, a)
    regs.write(0x00C, 9)
    regs.write(0x008, 3)
    regs.sample()
    regs.swap()
    regs.mismatch = 1
    regs.core_reset()
    assert regs.select == 0 and regs.commit == 0 and regs.status() == 0
    assert regs.shadow[0x00C] == 0 and regs.active[0x00C] == 0
    assert regs.curve[1][7] == 7
    with pytest.raises(ValueError):
        regs.active_curve()


def test_idle_commit_write_keeps_last_swap():
    regs = RegisterFile()
    regs.write(0x008, 1)
    regs.sample()
    regs.swap()
    assert regs.write(0x008, 0) == OKAY
    assert regs.status() == 0b0100
    assert regs.status_mask() == 0x10F
    regs.write(0x008, 1)
    assert regs.write(0x008, 0) == OKAY
    assert regs.status() == 0
    assert regs.write(0x008, 0) == OKAY
    assert regs.status() == 0 and regs.read(0x008) == (0, OKAY)


def written_banks(regs, first, second):
    for a in range(256):
        regs.write(0x800 + 4 * a, first + a)
    regs.write(0x008, 2)
    regs.sample()
    regs.swap()
    for a in range(256):
        regs.write(0x800 + 4 * a, second + a)


def test_curve_write_at_core_reset_bank_1_idle():
    regs = RegisterFile()
    written_banks(regs, 1000, 2000)
    regs.write(0x008, 2)
    regs.sample()
    regs.swap()
    assert regs.select == 0
    assert regs.core_reset_in_curve_write(0x800 + 4 * 9) == 1
    assert regs.select == 0 and regs.status() == 0
    assert regs.active_curve()[9] == 2009
    assert regs.curve[1][9] is None and regs.curve[1][10] == 1010
    for a in range(256):
        regs.write(0x800 + 4 * a, 3000 + a)
    regs.write(0x008, 2)
    regs.sample()
    regs.swap()
    assert regs.active_curve()[9] == 3009


def test_curve_write_at_core_reset_bank_0_idle():
    regs = RegisterFile()
    written_banks(regs, 1000, 2000)
    assert regs.select == 1
    assert regs.core_reset_in_curve_write(0x800 + 4 * 200) == 0
    assert regs.select == 0 and regs.curve[0][200] is None
    with pytest.raises(ValueError):
        regs.active_curve()
    regs.write(0x008, 2)
    regs.sample()
    regs.swap()
    assert regs.active_curve()[200] == 1200


def test_curve_write_at_core_reset_with_commit_pending():
    regs = RegisterFile()
    written_banks(regs, 1000, 2000)
    regs.write(0x008, 1)
    assert regs.write(0x800, 5) == SLVERR
    assert regs.core_reset_in_curve_write(0x800) is None
    assert regs.curve[0][0] == 2000


def test_status_mismatch_write_one_to_clear():
    regs = RegisterFile()
    regs.mismatch = 1
    assert regs.write(0x004, 0xFFFFFEFF) == OKAY
    assert regs.status() == 0x100
    assert regs.write(0x004, 0x100) == OKAY
    assert regs.status() == 0


# ----------------------------------------------------------------------------
# Marker check
# ----------------------------------------------------------------------------

def stream(markers):
    words = []
    for index, mark in enumerate(markers):
        word = index
        if "u" in mark:
            word |= TUSER
        if "l" in mark:
            word |= TLAST
        words.append(word)
    return words


def test_pairs_in_order():
    frame = stream(["u", "", "l"])
    assert align(frame, frame) == ([(0, 0), (1, 1), (2, 2)], 0)


def test_base_start_drops_residuals():
    bases = stream(["u", "l", "u", "l"])
    residuals = stream(["u", "l", "", "l", "u", "l"])
    assert align(bases, residuals) == ([(0, 0), (1, 1), (2, 4), (3, 5)], 1)


def test_residual_start_drops_bases():
    bases = stream(["u", "l", "", "", "u", "l"])
    residuals = stream(["u", "l", "u", "l"])
    assert align(bases, residuals) == ([(0, 0), (1, 1), (4, 2), (5, 3)], 1)


def test_last_differs_drops_both_to_next_frame():
    bases = stream(["u", "l", "", "l", "u", "l"])
    residuals = stream(["u", "", "l", "u", "l"])
    assert align(bases, residuals) == ([(0, 0), (4, 3), (5, 4)], 1)


def test_resynchronization_after_reset():
    aligner = Aligner()
    assert aligner.step(5, None) == (True, False, False, False)
    assert aligner.step(None, 7) == (False, True, False, False)
    assert aligner.step(TUSER, TUSER) == (True, True, True, False)
