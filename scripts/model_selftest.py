import argparse
import filecmp
import math
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import spf_model as model

failures = []


def check(label, got, expected):
    if got != expected:
        failures.append(f"{label}: got {got}, expected {expected}")


# LOG2

def test_lg():
    table = [round(32 * math.log2(1 + m / 32)) for m in range(32)]
    check("lg table", list(model.LG_TABLE), table)
    for value, expected in ((0, 0), (1, 0), (2, 32), (3, 51), (255, 255), (1000, 319), (2**32 - 1, 1023)):
        check(f"lg({value})", model.lg(value), expected)
    values = np.arange(0, 1 << 17)
    serial = np.array([model.lg(value) for value in values])
    check("lg_array against lg", bool(np.array_equal(model.lg_array(values), serial)), True)


# BLOCK SCORE

def test_score():
    # 128 pixels of 2 in each block, 96 of them at the same place: rho = 0.5
    cur = np.zeros((16, 256), dtype=np.int64)
    ref = np.zeros((16, 256), dtype=np.int64)
    cur[0:8, 0:16] = 2
    ref[0:6, 0:16] = 2
    ref[8:10, 0:16] = 2
    sums = model.block_sums(cur, ref, 17)
    at_zero = (8, 8, 0, 0)
    got = tuple(int(sums[name][at_zero]) for name in ("s_r", "s_rr", "s_cr"))
    check("block sums", (int(sums["s_c"][0, 0]), int(sums["s_cc"][0, 0]), *got), (256, 512, 256, 512, 384))

    cov, var_r, var_c = model.normalize(sums)
    check("cov", int(cov[at_zero]), 32768)
    check("var_r", int(var_r[at_zero]), 65536)
    check("var_c", int(var_c[0, 0]), 65536)
    value = int(model.score(cov[at_zero], var_c[0, 0], var_r[at_zero]))
    check("score", value, -64)
    check("class", int(model.score_class(value)), 5)
    check("class of s = -31", int(model.score_class(-31)), 7)
    check("class of s = -32", int(model.score_class(-32)), 6)
    check("class of s = +3", int(model.score_class(3)), 7)


# PEAK SEARCH

def test_peak():
    rng = np.random.default_rng(7)
    half = 8
    for trial in range(200):
        scores = rng.integers(-6, 2, (17, 17, 1, 1))
        skip = rng.random((17, 17, 1, 1)) < 0.3
        dx, dy, best, found = model.peak_search(scores, skip, 17)
        candidates = [(ix - half, iy - 8, int(scores[iy, ix, 0, 0]), bool(skip[iy, ix, 0, 0]))
                      for iy in range(17) for ix in range(17)]
        serial = model.peak_search_serial(candidates)
        check(f"peak search trial {trial}", (int(dx[0, 0]), int(dy[0, 0]), int(best[0, 0])), serial)

    # Equal score and displacement: the first searched wins
    scores = np.full((17, 17, 1, 1), -100)
    skip = np.zeros((17, 17, 1, 1), dtype=bool)
    scores[8 - 1, 8 + 2] = -5
    scores[8 + 1, 8 - 2] = -5
    scores[8, 8 + 3] = -5
    dx, dy, _, _ = model.peak_search(scores, skip, 17)
    check("tie order", (int(dx[0, 0]), int(dy[0, 0])), (2, -1))


# TRACKING AGAINST A PLAIN LOOP

def plain_block(cur, ref, bx, by, lanes):
    rows = cur.shape[0]
    half = (lanes - 1) // 2
    x0 = 16 * bx
    y0 = 16 * by
    c = cur[y0:y0 + 16, x0:x0 + 16].astype(np.int64)
    var_c = 256 * int((c * c).sum()) - int(c.sum()) ** 2
    candidates = []
    for dy in range(-8, 9):
        for dx in range(-half, half + 1):
            if x0 + dx < 0 or x0 + 15 + dx > 255 or y0 + dy < 0 or y0 + 15 + dy > rows - 1:
                candidates.append((dx, dy, 0, True))
                continue
            r = ref[y0 + dy:y0 + dy + 16, x0 + dx:x0 + dx + 16].astype(np.int64)
            cov = 256 * int((c * r).sum()) - int(c.sum()) * int(r.sum())
            var_r = 256 * int((r * r).sum()) - int(r.sum()) ** 2
            skip = cov <= 0 or var_r == 0
            value = 0 if skip else 2 * model.lg(cov) - model.lg(var_c) - model.lg(var_r)
            candidates.append((dx, dy, value, skip))
    best = model.peak_search_serial(candidates)
    if var_c == 0 or best is None:
        return (0, 0, 0)
    return (best[0], best[1], 7 - min(7, max(0, -best[2]) >> 5))


def test_track():
    rng = np.random.default_rng(11)
    ref = rng.integers(0, 256, (32, 256))
    cur = np.clip(np.roll(ref, (-3, 5), axis=(0, 1)) + rng.integers(-60, 61, (32, 256)), 0, 255)
    cur[0:16, 64:80] = 9
    for lanes in (13, 17, 21):
        field = model.track(cur, ref, 32, lanes)
        for bx, by in ((0, 0), (4, 0), (5, 1), (15, 0), (15, 1), (8, 1)):
            check(f"track block ({bx}, {by}) at {lanes} lanes", tuple(int(v) for v in field[by, bx]),
                  plain_block(cur, ref, bx, by, lanes))


# FIELD

def test_field():
    field = model.zero_field(32)
    field[0, 0, 0] = 8
    qx, qy = model.field_quarter(field, 32)
    check("qx(15, 15)", int(qx[15, 15]), 9)
    check("qx(0, 0) clamp", int(qx[0, 0]), 31)
    check("qy(0, 0)", int(qy[0, 0]), 0)
    field[0, 0, 0] = -8
    qx, _ = model.field_quarter(field, 32)
    check("qx(15, 15) negative", int(qx[15, 15]), -9)
    check("qx(0, 0) negative", int(qx[0, 0]), -32)
    check("qx(31, 0)", int(qx[0, 31]), 0)


# FRAME MOTION

def test_motion():
    field = model.zero_field(32)
    field[1, 4, :2] = (3, -5)
    field[0, 9, :2] = (-2, 1)
    check("motion", model.frame_motion(field), 6 << 16 | 5)

    # The largest sums, 384 blocks at 21 lanes, must fit their 12 bits.
    field = model.zero_field(384)
    field[..., 0] = -10
    field[..., 1] = -8
    value = model.frame_motion(field)
    check("motion of the largest field", value, 3072 << 16 | 3840)
    check("motion bits outside the sums", value & ~0x0FFF0FFF, 0)


# WARP AND BLEND

def test_warp_blend():
    prev = np.tile(np.arange(256), (16, 1))
    qx = np.full((16, 256), 2)
    qy = np.zeros((16, 256), dtype=np.int64)
    sample = model.warp(prev, qx, qy)
    check("half-pixel sample", int(sample[5, 100]), 101)
    check("right edge clamp", int(model.warp(prev, np.full((16, 256), 31), qy)[0, 255]), 255)
    check("left edge clamp", int(model.warp(prev, np.full((16, 256), -32), qy)[0, 3]), 0)
    rows = np.tile(np.arange(16)[:, None] * 10, (1, 256))
    check("top edge clamp", int(model.warp(rows, qy, np.full((16, 256), -32))[2, 0]), 0)
    check("bottom quarter", int(model.warp(rows, qy, np.full((16, 256), 1))[14, 0]), 143)

    table = np.zeros(64, dtype=np.int64)
    table[8 * 3:8 * 4] = 128
    cases = ((100, 200, 150), (200, 100, 150), (10, 11, 11), (11, 10, 11), (127, 0, 64))
    for c, s, expected in cases:
        got = int(model.blend(np.array([c]), np.array([s]), np.array([3]), table)[0])
        check(f"blend c={c} s={s}", got, expected)
    table[8 * 7 + 7] = 255
    check("blend a=255", int(model.blend(np.array([255]), np.array([0]), np.array([7]), table)[0]), 1)


# FRAME_ROWS

def test_rows():
    for value, expected in ((0x000, 16), (0x01F, 16), (0x030, 48), (0x03A, 48), (0x180, 384), (0x1FF, 384)):
        check(f"FRAME_ROWS {value:#05x}", model.stored_rows(value), expected)


# CASES

def test_cases(cases):
    if not cases.is_dir() or not any(cases.iterdir()):
        failures.append(f"no cases in {cases}")
        return
    with tempfile.TemporaryDirectory() as scratch:
        run = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", scratch],
                             capture_output=True, text=True, timeout=600)
        if run.returncode:
            failures.append(f"gen_cases.py failed:\n{run.stderr.strip()}")
            return
        fresh = pathlib.Path(scratch)
        names = sorted(path.name for path in fresh.iterdir())
        # The antenna layouts have a generator of their own in tests/cases/antenna.
        check("case list", sorted(path.name for path in cases.iterdir() if path.name != "antenna"), names)
        for name in names:
            files = sorted(path.name for path in (fresh / name).iterdir())
            check(f"{name} files", sorted(path.name for path in (cases / name).iterdir()), files)
            _, mismatch, errors = filecmp.cmpfiles(fresh / name, cases / name, files, shallow=False)
            for file in errors:
                failures.append(f"{name}/{file}: cannot be compared")
            for file in mismatch:
                old = (cases / name / file).read_text().splitlines()
                new = (fresh / name / file).read_text().splitlines()
                line = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                            min(len(old), len(new)))
                failures.append(f"{name}/{file} differs from a fresh generation at line {line + 1}")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and its generated cases.")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="case folder to compare")
    arguments = parser.parse_args()

    for test in (test_lg, test_score, test_peak, test_track, test_field, test_motion, test_warp_blend, test_rows):
        test()
    test_cases(pathlib.Path(arguments.cases))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"model selftest: {len(failures)} failures")
        sys.exit(1)
    print("model selftest: pass")


if __name__ == "__main__":
    main()
