"""Bit-exact reference model of the masterton-fbc block encoder and decoder."""

PARTITION_MASKS = [0xCCCC, 0xFF00, 0x08CE, 0xEC80, 0x0660, 0x33CC]
CANDIDATES = 8
WEIGHTS = (0, 21, 43, 64)
ERROR_LIMIT = 1 << 24


# Pixels and beats

def clamp(value):
    return max(0, min(255, value))


def channel(pixel, c):
    return (pixel >> (8 * c)) & 0xFF


def pixel_channels(pixel):
    return [channel(pixel, c) for c in range(4)]


def make_pixel(values):
    pixel = 0
    for c, value in enumerate(values):
        pixel |= (value & 0xFF) << (8 * c)
    return pixel


def beat_pixels(beat):
    return [(beat >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def make_beat(pixels4):
    beat = 0
    for k, pixel in enumerate(pixels4):
        beat |= (pixel & 0xFFFFFFFF) << (32 * k)
    return beat


# Endpoint arithmetic

def quantize5(v):
    return (31 * v + 128) >> 8


def expand5(q):
    return (q << 3) | (q >> 2)


def palette(e0, e1):
    return [(e0 * (64 - w) + e1 * w + 32) >> 6 for w in WEIGHTS]


def select_index(values, e0, e1):
    d = [e1[c] - e0[c] for c in range(4)]
    t = sum((values[c] - e0[c]) * d[c] for c in range(4))
    len2 = sum(d[c] * d[c] for c in range(4))
    return int(128 * t > 21 * len2) + int(128 * t > 64 * len2) + int(128 * t > 107 * len2)


def planar_anchor(origin, corner):
    return clamp(origin + ((85 * (corner - origin) + 32) >> 6))


def planar_value(origin, horizontal, vertical, x, y):
    return clamp((4 * origin + x * (horizontal - origin) + y * (vertical - origin) + 2) >> 2)


def subset_mask(mode):
    if mode == 0:
        return 0
    return PARTITION_MASKS[mode - 2]


def block_error(pixels, rebuilt):
    error = 0
    for original, rec in zip(pixels, rebuilt):
        for c in range(4):
            diff = channel(original, c) - channel(rec, c)
            error += diff * diff
    assert error < ERROR_LIMIT
    return error


# Code fields

def pack8888(values):
    return make_pixel(values)


def unpack8888(field):
    return pixel_channels(field)


def pack5555(values):
    field = 0
    for c, value in enumerate(values):
        field |= (value & 0x1F) << (5 * c)
    return field


def unpack5555(field):
    return [(field >> (5 * c)) & 0x1F for c in range(4)]


def field(code, low, width):
    return (code >> low) & ((1 << width) - 1)


# Encoder

def fit_subsets(pixels, mask):
    lo = [[255] * 4, [255] * 4]
    hi = [[0] * 4, [0] * 4]
    for i, pixel in enumerate(pixels):
        s = (mask >> i) & 1
        for c in range(4):
            value = channel(pixel, c)
            lo[s][c] = min(lo[s][c], value)
            hi[s][c] = max(hi[s][c], value)
    return lo, hi


def encode_palette(pixels, mode):
    mask = subset_mask(mode)
    lo, hi = fit_subsets(pixels, mask)

    # Endpoints and payload
    if mode == 0:
        e0 = [lo[0]]
        e1 = [hi[0]]
        code = mode | pack8888(lo[0]) << 3 | pack8888(hi[0]) << 35
        index_base = 67
    else:
        low_codes = [[quantize5(v) for v in lo[s]] for s in range(2)]
        high_codes = [[quantize5(v) for v in hi[s]] for s in range(2)]
        e0 = [[expand5(q) for q in low_codes[s]] for s in range(2)]
        e1 = [[expand5(q) for q in high_codes[s]] for s in range(2)]
        code = (mode
                | pack5555(low_codes[0]) << 3
                | pack5555(high_codes[0]) << 23
                | pack5555(low_codes[1]) << 43
                | pack5555(high_codes[1]) << 63)
        index_base = 83

    # Indices and reconstruction
    colors = [[palette(e0[s][c], e1[s][c]) for c in range(4)] for s in range(len(e0))]
    rebuilt = []
    for i, pixel in enumerate(pixels):
        s = (mask >> i) & 1
        index = select_index(pixel_channels(pixel), e0[s], e1[s])
        code |= index << (index_base + 2 * i)
        rebuilt.append(make_pixel([colors[s][c][index] for c in range(4)]))

    return block_error(pixels, rebuilt), code


def encode_planar(pixels):
    origin = pixel_channels(pixels[0])
    horizontal = [planar_anchor(origin[c], channel(pixels[3], c)) for c in range(4)]
    vertical = [planar_anchor(origin[c], channel(pixels[12], c)) for c in range(4)]
    code = 1 | pack8888(origin) << 3 | pack8888(horizontal) << 35 | pack8888(vertical) << 67

    rebuilt = []
    for i in range(16):
        x, y = i & 3, i >> 2
        rebuilt.append(make_pixel([planar_value(origin[c], horizontal[c], vertical[c], x, y)
                                   for c in range(4)]))

    return block_error(pixels, rebuilt), code


def encode_candidate(pixels, cand):
    if cand == 1:
        return encode_planar(pixels)
    return encode_palette(pixels, cand)


def encode_block(pixels, cand_en):
    if not 0 <= cand_en <= 0xFF:
        raise ValueError(f"candidate enable mask {cand_en:#x} is wider than 8 bits")
    enabled = cand_en or 0x01

    results = [encode_candidate(pixels, cand) for cand in range(CANDIDATES)]
    errors = [error for error, _ in results]
    winner = min((errors[cand], cand) for cand in range(CANDIDATES) if (enabled >> cand) & 1)[1]
    return results[winner][1], winner, errors


# Decoder

def decode_code(code):
    mode = code & 7

    if mode == 1:
        origin = unpack8888(field(code, 3, 32))
        horizontal = unpack8888(field(code, 35, 32))
        vertical = unpack8888(field(code, 67, 32))
        return [make_pixel([planar_value(origin[c], horizontal[c], vertical[c], i & 3, i >> 2)
                            for c in range(4)])
                for i in range(16)]

    if mode == 0:
        e0 = [unpack8888(field(code, 3, 32))]
        e1 = [unpack8888(field(code, 35, 32))]
        index_base = 67
    else:
        e0 = [[expand5(q) for q in unpack5555(field(code, low, 20))] for low in (3, 43)]
        e1 = [[expand5(q) for q in unpack5555(field(code, low, 20))] for low in (23, 63)]
        index_base = 83

    mask = subset_mask(mode)
    colors = [[palette(e0[s][c], e1[s][c]) for c in range(4)] for s in range(len(e0))]
    pixels = []
    for i in range(16):
        s = (mask >> i) & 1
        index = field(code, index_base + 2 * i, 2)
        pixels.append(make_pixel([colors[s][c][index] for c in range(4)]))
    return pixels


# Tiles

def beat_of(bx, by, r):
    return (4 * by + r) * 8 + bx


def tile_blocks(beats):
    if len(beats) != 256:
        raise ValueError(f"a tile is 256 beats, got {len(beats)}")
    blocks = []
    for b in range(64):
        bx, by = b % 8, b // 8
        block = []
        for r in range(4):
            block.extend(beat_pixels(beats[beat_of(bx, by, r)]))
        blocks.append(block)
    return blocks


def encode_tile(beats, cand_en):
    return [encode_block(block, cand_en)[0] for block in tile_blocks(beats)]


def decode_tile(codes):
    if len(codes) != 64:
        raise ValueError(f"a tile is 64 codes, got {len(codes)}")
    beats = [0] * 256
    for b, code in enumerate(codes):
        bx, by = b % 8, b // 8
        block = decode_code(code)
        for r in range(4):
            beats[beat_of(bx, by, r)] = make_beat(block[4 * r:4 * r + 4])
    return beats


# Encoder frames

TILE_BEATS = 256


def frame_tiles(tiles, count=None):
    """Stored tiles of one encoder frame, from the start on.

    Each entry of tiles is (beats, lasts): a run of beats from the source and the positions in it that
    carry pix_last. Returns (stored, framing_errors, still_open), where stored holds (entry, index) for
    each tile written at ENC_BASE + 1024 index, named by the entry that holds its first beat.
    """
    stored = []
    errors = 0
    index = 0
    beat = 0
    first_entry = 0
    dropping = False
    for entry, (beats, lasts) in enumerate(tiles):
        for position in range(beats):
            # The port takes nothing once the frame's last tile has ended
            if count is not None and index == count:
                return stored, errors, False
            last = position in lasts

            if dropping:
                if last:
                    dropping = False
                    index += 1
                continue

            if beat == 0:
                first_entry = entry
            beat += 1
            if last:
                if beat == TILE_BEATS:
                    stored.append((first_entry, index))
                else:
                    errors += 1
                index += 1
                beat = 0
            elif beat == TILE_BEATS:
                errors += 1
                dropping = True
                beat = 0
    return stored, errors, count is None or index < count
