"""Checks of the reference model against the specification's rules and examples."""

import random

import pytest

from model.fbc_model import (
    CANDIDATES,
    PARTITION_MASKS,
    beat_pixels,
    channel,
    decode_code,
    decode_tile,
    encode_block,
    encode_candidate,
    encode_tile,
    frame_tiles,
    expand5,
    make_beat,
    make_pixel,
    palette,
    quantize5,
    select_index,
    tile_blocks,
)

PAYLOAD_BITS = [99, 99, 115, 115, 115, 115, 115, 115]


def squared_error(pixels, rebuilt):
    return sum((channel(p, c) - channel(q, c)) ** 2 for p, q in zip(pixels, rebuilt) for c in range(4))


def random_block(rng):
    style = rng.randrange(4)
    if style == 0:
        return [rng.getrandbits(32) for _ in range(16)]
    if style == 1:
        return [make_pixel([rng.choice((0, 255)) for _ in range(4)]) for _ in range(16)]
    if style == 2:
        base = [rng.randrange(256) for _ in range(4)]
        return [make_pixel([min(255, max(0, v + rng.randint(-6, 6))) for v in base]) for _ in range(16)]
    start = [rng.randrange(256) for _ in range(4)]
    step = [rng.randint(-40, 40) for _ in range(4)]
    return [make_pixel([min(255, max(0, start[c] + step[c] * ((i & 3) + (i >> 2)))) for c in range(4)])
            for i in range(16)]


@pytest.fixture
def blocks():
    rng = random.Random(1)
    return [random_block(rng) for _ in range(400)]


# Worked examples

def test_quantize_example():
    assert quantize5(200) == 24
    assert expand5(24) == 198


def test_palette_example():
    assert palette(10, 250) == [10, 89, 171, 250]


def test_planar_example():
    pixels = [make_pixel([100] * 4)] * 16
    pixels[3] = make_pixel([130] * 4)
    error, code = encode_candidate(pixels, 1)
    horizontal = (code >> 35) & 0xFFFFFFFF
    assert [channel(horizontal, c) for c in range(4)] == [140] * 4
    assert decode_code(code)[3] == make_pixel([130] * 4)
    assert error == squared_error(pixels, decode_code(code))


# Number formats

def test_quantize_range_and_order():
    codes = [quantize5(v) for v in range(256)]
    assert codes[0] == 0 and codes[255] == 31
    assert codes == sorted(codes)
    assert [expand5(quantize5(v)) for v in range(256)] == sorted(expand5(quantize5(v)) for v in range(256))
    assert expand5(0) == 0 and expand5(31) == 255


def test_palette_ends():
    for e0 in range(0, 256, 5):
        for e1 in range(0, 256, 7):
            colors = palette(e0, e1)
            assert colors[0] == e0 and colors[3] == e1
            assert all(0 <= color <= 255 for color in colors)


def test_partition_table():
    rules = [
        lambda x, y: x >= 2,
        lambda x, y: y >= 2,
        lambda x, y: x > y,
        lambda x, y: x + y >= 4,
        lambda x, y: 1 <= x <= 2 and 1 <= y <= 2,
        lambda x, y: (x >= 2) != (y >= 2),
    ]
    for mask, rule in zip(PARTITION_MASKS, rules):
        expected = sum(1 << i for i in range(16) if rule(i & 3, i >> 2))
        assert mask == expected
        assert 4 <= bin(mask).count("1") <= 12


def test_index_thresholds():
    e0 = [0, 0, 0, 0]
    e1 = [128, 0, 0, 0]
    assert select_index([21, 9, 200, 3], e0, e1) == 0
    assert select_index([22, 9, 200, 3], e0, e1) == 1
    assert select_index([64, 0, 0, 0], e0, e1) == 1
    assert select_index([65, 0, 0, 0], e0, e1) == 2
    assert select_index([107, 0, 0, 0], e0, e1) == 2
    assert select_index([108, 0, 0, 0], e0, e1) == 3
    assert select_index([255, 255, 255, 255], [40] * 4, [40] * 4) == 0


# Encoder against decoder

def test_decode_reproduces_measured_error(blocks):
    for pixels in blocks:
        for cand in range(CANDIDATES):
            error, code = encode_candidate(pixels, cand)
            assert error == squared_error(pixels, decode_code(code))


def test_code_layout(blocks):
    for pixels in blocks:
        for cand in range(CANDIDATES):
            code = encode_candidate(pixels, cand)[1]
            assert code & 7 == cand
            assert code >> PAYLOAD_BITS[cand] == 0


def test_error_bound(blocks):
    checker = [make_pixel([255 * ((i ^ (i >> 2)) & 1)] * 4) for i in range(16)]
    for pixels in blocks + [checker]:
        for cand in range(CANDIDATES):
            assert 0 <= encode_candidate(pixels, cand)[0] <= 16 * 4 * 255 ** 2 < 1 << 24


def test_two_color_block_is_lossless():
    dark = make_pixel([10, 20, 30, 40])
    light = make_pixel([200, 150, 100, 250])
    pixels = [light if (0x5A3C >> i) & 1 else dark for i in range(16)]
    error, code = encode_candidate(pixels, 0)
    assert error == 0
    assert decode_code(code) == pixels


# Candidate selection

def test_flat_block_ties_to_lowest_enabled():
    # Every channel is a value that survives 5-bit quantization, so all eight candidates are exact.
    pixels = [make_pixel([74, 8, 247, 132])] * 16
    for cand_en in range(256):
        code, winner, errors = encode_block(pixels, cand_en)
        assert errors == [0] * CANDIDATES
        expected = (cand_en & -cand_en).bit_length() - 1 if cand_en else 0
        assert winner == expected
        assert code & 7 == winner
        assert decode_code(code) == pixels


def test_flat_block_off_grid():
    pixels = [make_pixel([77, 3, 250, 128])] * 16
    code, winner, errors = encode_block(pixels, 0xFE)
    assert errors[0] == errors[1] == 0
    assert min(errors[2:]) > 0
    assert winner == 1
    assert decode_code(code) == pixels


def test_winner_has_least_error(blocks):
    rng = random.Random(2)
    for pixels in blocks[:100]:
        cand_en = rng.randrange(256)
        code, winner, errors = encode_block(pixels, cand_en)
        enabled = [cand for cand in range(CANDIDATES) if ((cand_en or 1) >> cand) & 1]
        best = min(errors[cand] for cand in enabled)
        assert winner == min(cand for cand in enabled if errors[cand] == best)
        assert code == encode_candidate(pixels, winner)[1]
        assert errors == [encode_candidate(pixels, cand)[0] for cand in range(CANDIDATES)]


def test_wide_enable_mask_rejected():
    with pytest.raises(ValueError):
        encode_block([0] * 16, 0x100)


# Any code decodes

def test_arbitrary_codes_decode():
    rng = random.Random(3)
    for _ in range(500):
        pixels = decode_code(rng.getrandbits(128))
        assert len(pixels) == 16
        assert all(0 <= pixel < 1 << 32 for pixel in pixels)


# Tiles and beats

def test_beat_helpers():
    rng = random.Random(4)
    for _ in range(50):
        beat = rng.getrandbits(128)
        assert make_beat(beat_pixels(beat)) == beat
    assert beat_pixels(make_beat([1, 2, 3, 4])) == [1, 2, 3, 4]
    assert make_beat([0x11, 0, 0, 0x44]) == 0x44 << 96 | 0x11


def raster_tile(pixel_at):
    return [make_beat([pixel_at(4 * (n % 8) + k, n // 8) for k in range(4)]) for n in range(256)]


def test_tile_block_order():
    blocks = tile_blocks(raster_tile(lambda x, y: make_pixel([x, y, 0, 0])))
    assert len(blocks) == 64
    for b, block in enumerate(blocks):
        for i, pixel in enumerate(block):
            assert channel(pixel, 0) == 4 * (b % 8) + (i & 3)
            assert channel(pixel, 1) == 4 * (b // 8) + (i >> 2)


def test_flat_block_tile_round_trip():
    beats = raster_tile(lambda x, y: make_pixel([x // 4 * 30, y // 4 * 30, (x // 4) ^ (y // 4), 255]))
    codes = encode_tile(beats, 0xFF)
    assert all(code & 7 == 0 for code in codes)
    assert decode_tile(codes) == beats


def test_tile_matches_blocks():
    rng = random.Random(5)
    beats = [rng.getrandbits(128) for _ in range(256)]
    codes = encode_tile(beats, 0xA5)
    blocks = tile_blocks(beats)
    assert codes == [encode_block(block, 0xA5)[0] for block in blocks]
    decoded = tile_blocks(decode_tile(codes))
    assert decoded == [decode_code(code) for code in codes]


# Tile index within a frame

def good_tile():
    return (256, {255})


def test_early_last_keeps_its_index():
    tiles = [good_tile()] * 5 + [(200, {199})] + [good_tile()] * 2
    stored, errors, still_open = frame_tiles(tiles, count=8)
    assert stored == [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (6, 6), (7, 7)]
    assert errors == 1
    assert not still_open


def test_missing_last_advances_once():
    tiles = [good_tile(), (256, set()), (12, {11}), good_tile(), good_tile()]
    stored, errors, still_open = frame_tiles(tiles, count=4)
    assert stored == [(0, 0), (3, 2), (4, 3)]
    assert errors == 1
    assert not still_open


def test_missing_last_swallows_the_next_tile():
    tiles = [(256, set()), good_tile(), good_tile()]
    stored, errors, still_open = frame_tiles(tiles, count=3)
    assert stored == [(2, 1)]
    assert errors == 1
    assert still_open


def test_frame_ends_on_its_count():
    tiles = [good_tile(), (1, {0}), good_tile(), good_tile()]
    stored, errors, still_open = frame_tiles(tiles, count=3)
    assert stored == [(0, 0), (2, 2)]
    assert errors == 1
    assert not still_open
    assert frame_tiles(tiles, count=0) == ([], 0, False)
