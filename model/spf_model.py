import numpy as np

WIDTH = 256
BLOCK = 16
BLOCKS_X = WIDTH // BLOCK
RANGE_Y = 8
BEATS_PER_ROW = WIDTH // 4
DEFAULT_LANES = 13

LG_TABLE = np.array([0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                     19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31], dtype=np.int64)

TUSER = 1 << 33
TLAST = 1 << 32
DATA_MASK = (1 << 32) - 1

# STATUS bits
CUR_ROW_LENGTH = 1 << 0
CUR_FRAME_START = 1 << 1
REF_ROW_LENGTH = 1 << 2
REF_FRAME_START = 1 << 3
PREV_ROW_LENGTH = 1 << 4
PREV_FRAME_START = 1 << 5


def lane_range(lanes):
    if lanes % 2 == 0 or not 13 <= lanes <= 21:
        raise ValueError(f"LANES must be odd and in 13..21, got {lanes}")
    return (lanes - 1) // 2


# REGISTER VALUES

def stored_rows(value):
    bands = (value & 0x1FF) >> 4
    return min(max(bands * 16, 16), 384)


def frame_setting(word):
    """Decode a frames.hex word into (FRAME_ROWS value, TRACK_EN, BLEND_EN)."""
    return word & 0x1FF, bool(word >> 9 & 1), bool(word >> 10 & 1)


# FIXED-POINT LOG2

def lg(value):
    value = int(value)
    if value < 0:
        raise ValueError("lg of a negative value")
    if value == 0:
        return 0
    lead = value.bit_length() - 1
    if lead >= 5:
        mantissa = (value >> (lead - 5)) & 31
    else:
        mantissa = (value << (5 - lead)) & 31
    return 32 * lead + int(LG_TABLE[mantissa])


def lg_array(values):
    values = np.asarray(values, dtype=np.int64)
    if np.any(values < 0):
        raise ValueError("lg of a negative value")
    if np.any(values >= 1 << 52):
        raise ValueError("lg argument too wide for the exact exponent")

    # frexp is exact for integers below 2^53
    _, exponent = np.frexp(values.astype(np.float64))
    lead = np.maximum(exponent.astype(np.int64) - 1, 0)
    right = np.maximum(lead - 5, 0)
    left = np.maximum(5 - lead, 0)
    mantissa = ((values >> right) << left) & 31
    return np.where(values == 0, 0, 32 * lead + LG_TABLE[mantissa])


# BLOCK SUMS

def per_block(image):
    rows = image.shape[0]
    return image.reshape(rows // BLOCK, BLOCK, BLOCKS_X, BLOCK).sum(axis=(1, 3))


def block_sums(cur, ref, lanes=DEFAULT_LANES):
    """Sums of every block and offset, indexed [dy + 8, dx + L, by, bx]."""
    half = lane_range(lanes)
    rows = cur.shape[0]
    blocks_y = rows // BLOCK
    c = cur.astype(np.int64)
    r = ref.astype(np.int64)

    # Zero padding only stands in for pixels of offsets that are excluded as outside the frame.
    padded = np.zeros((rows + 2 * RANGE_Y, WIDTH + 2 * half), dtype=np.int64)
    padded[RANGE_Y:RANGE_Y + rows, half:half + WIDTH] = r

    shape = (2 * RANGE_Y + 1, 2 * half + 1, blocks_y, BLOCKS_X)
    s_r = np.zeros(shape, dtype=np.int64)
    s_rr = np.zeros(shape, dtype=np.int64)
    s_cr = np.zeros(shape, dtype=np.int64)
    for iy in range(2 * RANGE_Y + 1):
        for ix in range(2 * half + 1):
            shifted = padded[iy:iy + rows, ix:ix + WIDTH]
            s_r[iy, ix] = per_block(shifted)
            s_rr[iy, ix] = per_block(shifted * shifted)
            s_cr[iy, ix] = per_block(c * shifted)

    dy = np.arange(-RANGE_Y, RANGE_Y + 1)[:, None, None, None]
    dx = np.arange(-half, half + 1)[None, :, None, None]
    y0 = (BLOCK * np.arange(blocks_y))[None, None, :, None]
    x0 = (BLOCK * np.arange(BLOCKS_X))[None, None, None, :]
    outside = ((x0 + dx < 0) | (x0 + BLOCK - 1 + dx > WIDTH - 1)
               | (y0 + dy < 0) | (y0 + BLOCK - 1 + dy > rows - 1))

    return {
        "s_c": per_block(c),
        "s_cc": per_block(c * c),
        "s_r": s_r,
        "s_rr": s_rr,
        "s_cr": s_cr,
        "outside": outside,
    }


# SCORE AND EXCLUSIONS

def normalize(sums):
    cov = 256 * sums["s_cr"] - sums["s_c"] * sums["s_r"]
    var_r = 256 * sums["s_rr"] - sums["s_r"] ** 2
    var_c = 256 * sums["s_cc"] - sums["s_c"] ** 2
    return cov, var_r, var_c


def score(cov, var_c, var_r):
    return 2 * lg_array(np.maximum(cov, 0)) - lg_array(var_c) - lg_array(var_r)


def excluded(outside, cov, var_r):
    return outside | (cov <= 0) | (var_r == 0)


def score_class(best_score):
    t = np.maximum(0, -np.asarray(best_score, dtype=np.int64))
    return 7 - np.minimum(7, t >> 5)


# PEAK SEARCH

def peak_search(scores, skip, lanes=DEFAULT_LANES):
    """Best offset per block in search order; returns dx, dy, score and a found flag."""
    half = lane_range(lanes)
    count_y, count_x = scores.shape[:2]
    dy = np.arange(-RANGE_Y, RANGE_Y + 1)[:, None]
    dx = np.arange(-half, half + 1)[None, :]
    displacement = np.abs(dx) + np.abs(dy)
    order = np.arange(count_y * count_x).reshape(count_y, count_x)

    # Highest score, then smallest displacement, then first searched.
    key = ((scores + 4096) << 20) | ((63 - displacement[:, :, None, None]) << 10) | (1023 - order[:, :, None, None])
    key = np.where(skip, -1, key)
    flat = key.reshape(count_y * count_x, *scores.shape[2:])
    best = flat.argmax(axis=0)
    found = flat.max(axis=0) >= 0
    best_dy = best // count_x - RANGE_Y
    best_dx = best % count_x - half
    best_score = np.take_along_axis(scores.reshape(flat.shape), best[None], axis=0)[0]
    return best_dx, best_dy, best_score, found


def peak_search_serial(candidates):
    """Reference form of the search over (dx, dy, score, excluded) in search order."""
    best = None
    for dx, dy, value, skip in candidates:
        if skip:
            continue
        distance = abs(dx) + abs(dy)
        if best is None or value > best[2] or (value == best[2] and distance < abs(best[0]) + abs(best[1])):
            best = (dx, dy, value)
    return best


# TRACKING

def zero_field(rows):
    return np.zeros((rows // BLOCK, BLOCKS_X, 3), dtype=np.int64)


def track(cur, ref, rows, lanes=DEFAULT_LANES):
    """Field of a tracked frame, [by, bx] = (dx, dy, class)."""
    cur = np.asarray(cur)
    ref = np.asarray(ref)
    if cur.shape != (rows, WIDTH) or ref.shape != (rows, WIDTH):
        raise ValueError("frame shape does not match its height")
    sums = block_sums(cur, ref, lanes)
    cov, var_r, var_c = normalize(sums)
    scores = score(cov, var_c[None, None], var_r)
    skip = excluded(sums["outside"], cov, var_r)
    best_dx, best_dy, best_score, found = peak_search(scores, skip, lanes)

    valid = found & (var_c != 0)
    field = zero_field(rows)
    field[..., 0] = np.where(valid, best_dx, 0)
    field[..., 1] = np.where(valid, best_dy, 0)
    field[..., 2] = np.where(valid, score_class(best_score), 0)
    return field


def frame_motion(field):
    """MOTION of a frame, the sum of |dy| in bits 27:16 and of |dx| in bits 11:0."""
    return int(np.abs(field[..., 1]).sum()) << 16 | int(np.abs(field[..., 0]).sum())


# VECTOR FIELD

def field_quarter(field, rows):
    """Quarter-pixel vector (qx, qy) of every pixel."""
    blocks_y = rows // BLOCK
    x = np.arange(WIDTH)
    y = np.arange(rows)

    ux = np.clip(2 * x - 15, 0, 480)
    bx0 = np.minimum(ux >> 5, 14)
    fx = ux - 32 * bx0
    bx1 = bx0 + 1

    uy = np.clip(2 * y - 15, 0, 32 * (blocks_y - 1))
    by0 = np.minimum(uy >> 5, max(blocks_y - 2, 0))
    fy = uy - 32 * by0
    by1 = np.minimum(by0 + 1, blocks_y - 1)

    fx = fx[None, :]
    fy = fy[:, None]
    quarter = []
    for component in range(2):
        v = field[..., component]
        top = (32 - fx) * v[by0][:, bx0] + fx * v[by0][:, bx1]
        bottom = (32 - fx) * v[by1][:, bx0] + fx * v[by1][:, bx1]
        total = (32 - fy) * top + fy * bottom
        quarter.append(np.clip((total + 128) >> 8, -32, 31))
    return quarter[0], quarter[1]


# WARP SAMPLE

def warp(prev, qx, qy):
    rows = prev.shape[0]
    p = prev.astype(np.int64)
    x = np.arange(WIDTH)[None, :]
    y = np.arange(rows)[:, None]
    big_x = 4 * x + qx
    big_y = 4 * y + qy

    xi = big_x >> 2
    ax = big_x & 3
    yi = big_y >> 2
    ay = big_y & 3
    xa = np.clip(xi, 0, WIDTH - 1)
    xb = np.clip(xi + 1, 0, WIDTH - 1)
    ya = np.clip(yi, 0, rows - 1)
    yb = np.clip(yi + 1, 0, rows - 1)

    total = ((4 - ax) * (4 - ay) * p[ya, xa] + ax * (4 - ay) * p[ya, xb]
             + (4 - ax) * ay * p[yb, xa] + ax * ay * p[yb, xb] + 8)
    return total >> 4


# BLEND

def blend_index(cur, classes):
    return 8 * classes + (cur.astype(np.int64) >> 5)


def blend(cur, sample, classes, table):
    c = cur.astype(np.int64)
    coefficient = np.asarray(table, dtype=np.int64)[blend_index(cur, classes)]
    return np.clip(c + ((coefficient * (sample - c) + 128) >> 8), 0, 255)


def pixel_classes(field, rows):
    return np.repeat(np.repeat(field[..., 2], BLOCK, axis=0), BLOCK, axis=1)[:rows]


def output(cur, prev, field, table, rows, blend_en):
    cur = np.asarray(cur)
    if not blend_en:
        return cur.astype(np.int64)
    qx, qy = field_quarter(field, rows)
    sample = warp(np.asarray(prev), qx, qy)
    return blend(cur, sample, pixel_classes(field, rows), table)


# BEATS

def frame_to_beats(frame):
    pixels = np.asarray(frame, dtype=np.int64).reshape(-1, 4)
    data = pixels[:, 0] | pixels[:, 1] << 8 | pixels[:, 2] << 16 | pixels[:, 3] << 24
    index = np.arange(data.size)
    beats = data | np.where(index % BEATS_PER_ROW == BEATS_PER_ROW - 1, TLAST, 0)
    beats[0] |= TUSER
    return beats


def beats_to_frame(beats, rows):
    data = np.asarray(beats, dtype=np.int64) & DATA_MASK
    pixels = np.stack([(data >> shift) & 255 for shift in (0, 8, 16, 24)], axis=1)
    return pixels.reshape(rows, WIDTH)


class StreamStall(Exception):
    pass


class StreamInput:
    """One input stream, placed by its own beat and row counters after the first tuser."""

    def __init__(self, name, beats, row_length_bit, frame_start_bit):
        self.name = name
        self.beats = np.asarray(beats, dtype=np.int64)
        self.row_length_bit = row_length_bit
        self.frame_start_bit = frame_start_bit
        self.status = 0
        first = np.nonzero(self.beats & TUSER)[0]
        self.position = int(first[0]) if first.size else self.beats.size

    def remaining(self):
        return self.beats.size - self.position

    def take_frame(self, rows):
        count = rows * BEATS_PER_ROW
        if self.remaining() < count:
            raise StreamStall(f"{self.name} stream ends inside a frame of {rows} rows")
        chunk = self.beats[self.position:self.position + count]
        self.position += count

        index = np.arange(count)
        last = (chunk & TLAST) != 0
        user = (chunk & TUSER) != 0
        if np.any(last != (index % BEATS_PER_ROW == BEATS_PER_ROW - 1)):
            self.status |= self.row_length_bit
        if np.any(user != (index == 0)):
            self.status |= self.frame_start_bit
        return beats_to_frame(chunk, rows)


def run_streams(cur_beats, ref_beats, prev_beats, settings, table, lanes=DEFAULT_LANES):
    """Expected output beats, STATUS and per-frame records of one session after rst_n.

    settings holds one frames.hex word per cur frame, the value in force at its first beat.
    """
    cur = StreamInput("cur", cur_beats, CUR_ROW_LENGTH, CUR_FRAME_START)
    ref = StreamInput("ref", ref_beats, REF_ROW_LENGTH, REF_FRAME_START)
    prev = StreamInput("prev", prev_beats, PREV_ROW_LENGTH, PREV_FRAME_START)

    out_beats = []
    frames = []
    previous_rows = None
    for number, word in enumerate(settings):
        value, track_en, blend_en = frame_setting(word)
        rows = stored_rows(value)
        start = previous_rows is None or rows != previous_rows
        previous_rows = rows

        cur_frame = cur.take_frame(rows)
        if start:
            field = zero_field(rows)
            out_frame = cur_frame.astype(np.int64)
        else:
            ref_frame = ref.take_frame(rows)
            prev_frame = prev.take_frame(rows)
            field = track(cur_frame, ref_frame, rows, lanes) if track_en else zero_field(rows)
            out_frame = output(cur_frame, prev_frame, field, table, rows, blend_en)

        out_beats.append(frame_to_beats(out_frame))
        frames.append({"number": number, "rows": rows, "start": start, "track_en": track_en,
                       "blend_en": blend_en, "field": field, "motion": frame_motion(field), "cur": cur_frame,
                       "out": out_frame})

    if cur.remaining():
        raise StreamStall(f"cur stream has {cur.remaining()} beats beyond its last frame")

    return {
        "out_beats": np.concatenate(out_beats) if out_beats else np.zeros(0, dtype=np.int64),
        "status": cur.status | ref.status | prev.status,
        "frames": frames,
        "ref_used": ref.position,
        "prev_used": prev.position,
    }
