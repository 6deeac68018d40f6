#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as model

failures = []


def check(name, got, expected):
    got = np.asarray(got).tolist()
    expected = np.asarray(expected).tolist()
    if got == expected:
        print("pass  %s" % name)
    else:
        print("FAIL  %s: got %s, expected %s" % (name, got, expected))
        failures.append(name)


# ============================================================================
# Arithmetic
# ============================================================================

check("noise bit length", model.bit_length([0, 1, 2, 3, 4, 511, 512, 1023]),
      [0, 1, 2, 2, 3, 9, 10, 10])
check("noise update", model.noise_update([3200, 65472, 63, 64], [16, 1023, 0, 0]),
      [33, 1023, 0, 1])

# (w * d) >>> 8 rounds towards minus infinity: -9600 / 256 = -37.5 gives -38
check("blend, negative d", model.blend(500, 400, 33), 462)
check("blend, positive d", model.blend(400, 500, 33), 437)
check("blend, negative d exact", model.blend(300, 44, 1023), 124)
check("blend, full scale down", model.blend(1023, 0, 1023), 447)
check("blend, zero noise", model.blend([0, 10], [1023, 11], 0), [0, 10])
check("chroma vector", np.stack(model.chroma_vector([-3, 3, -32, 1], [-1, 1, -8, -7])),
      [[-2, 1, -16, 0], [-1, 0, -4, -4]])

check("dx range at the edges", np.stack(model.dx_range([0, 3, 956, 959])),
      [[0, -24, -32, -32], [32, 32, 24, 0]])
check("dy range", [model.dy_range(0, 1), model.dy_range(0, 3), model.dy_range(2, 3),
                   model.dy_range(1, 2), model.dy_range(5, 9)],
      [[0, 0], [0, 8], [-8, 0], [-8, 0], [-8, 8]])

check("state record", model.pack_state([-1, 32, -32], [-1, 8, -8], [0xABCD, 0, 1],
                                       [0x3FF, 0, 2]),
      [0x3FFABCDFFF, 0x420, 0x20001C60])


# ============================================================================
# Memory format
# ============================================================================

samples = np.zeros(96, dtype=np.int64)
samples[13] = 0x3FF
samples[95] = 5
words = model.pack_words(samples)[0]
check("tile word positions", [words[1], words[7], words[0]], [0x3FF << 10, 5 << 110, 0])

rng = np.random.default_rng(7)
random_tile = rng.integers(0, 1024, 96)
check("tile word round trip", model.unpack_words(model.pack_words(random_tile)[0]),
      random_tile)

frame = model.Frame.blank(1)
frame.luma[3, 8 * 7 + 5] = 11
frame.cb[2, 4 * 7 + 1] = 22
frame.cr[3, 4 * 7 + 3] = 33
tile = model.tile_samples(frame, 0, 7)
check("tile sample order", [tile[3 * 8 + 5], tile[64 + 2 * 4 + 1], tile[80 + 3 * 4 + 3]],
      [11, 22, 33])
check("row tiles match single tiles", model.row_tile_samples(frame, 0)[7], tile)


# ============================================================================
# Search on a pattern of period 4
# ============================================================================

# Luma is 300, 300, 400, 400 repeated along each line, and the current frame
# is the reference moved by two columns. Vectors -1 and +1 then cost the same
# (3200), 0 costs 6400 and +-2 cost 0.
rows = 2
columns = np.arange(model.WIDTH)
pattern = 300 + 100 * ((columns % 4) >= 2)
moved = 300 + 100 * (((columns + 2) % 4) >= 2)
reference = model.Frame.blank(rows, 600)
current = model.Frame.blank(rows, 600)
reference.luma[:] = pattern[None, :]
current.luma[:] = moved[None, :]
chroma_columns = np.arange(model.CHROMA_WIDTH)
reference.cb[:] = 600 + 40 * (chroma_columns % 2)[None, :]
reference.cr[:] = 600 - 40 * (chroma_columns % 2)[None, :]

result = model.filter_frame(current, reference)

# row 0: refinements tie, the first (-1, 0) wins; at C = 0 it clamps to (0, 0)
check("row 0 vector at C=5, tie order", [result.dx[0, 5], result.dy[0, 5]], [-1, 0])
check("row 0 cost and noise at C=5", [result.cost[0, 5], result.noise[0, 5]], [3200, 33])
check("row 0 vector at C=0, clamped", [result.dx[0, 0], result.dy[0, 0]], [1, 0])
check("row 0 clamp flags", result.refinement_clamped[0, [0, 5]], [True, True])

# row 1, C=1: predictors (-1, 0) above and (+1, 0) from C-1 tie, the first wins
check("row 1 predictor tie at C=1", result.predictor_tie[1, 1], True)
check("row 1 vector at C=1", [result.dx[1, 1], result.dy[1, 1], result.cost[1, 1]], [-2, 0, 0])
check("row 1 noise at C=1", result.noise[1, 1], 17)

# row 1, C=0: (-1, 0) from C+1 and C+2 is invalid and becomes (0, 0)
check("row 1 invalid predictor at C=0", result.predictor_invalid[1, 0], True)
check("row 1 vector at C=0", [result.dx[1, 0], result.dy[1, 0], result.cost[1, 0]], [2, 0, 0])
check("no ties in row 0", result.predictor_tie[0].any(), False)

# blend of block (0, 5) at vector (-1, 0), noise 33 (bit length 6)
check("luma blend of block (0, 5)", result.out.luma[0, 40:48],
      [400, 362, 300, 337, 400, 362, 300, 337])
check("Cb blend at chroma vector (-1, 0)", result.out.cb[0, 20:24], [625, 600, 625, 600])
check("Cr blend at chroma vector (-1, 0)", result.out.cr[0, 20:24], [575, 600, 575, 600])

first = model.filter_frame(current, reference, first_frame=True)
check("first frame passes through", [np.array_equal(first.out.luma, current.luma),
                                     np.array_equal(first.out.cb, current.cb),
                                     np.array_equal(first.out.cr, current.cr)],
      [True, True, True])

sequence = model.filter_sequence([reference, current])
check("sequence filters frame 1 against output 0",
      np.array_equal(sequence[1].out.luma, result.out.luma), True)


# ============================================================================
# Predictor order and replacement
# ============================================================================

# Block (2, 10) of a 3-row frame. Vectors pointing below the last row and the
# one crossing the left edge at block (1, 1) are replaced by (0, 0).
final_dx = np.zeros((3, model.BLOCK_COLUMNS), dtype=np.int64)
final_dy = np.zeros_like(final_dx)
for column, vector in ((8, (-2, -1)), (9, (-1, 2)), (10, (1, -2)), (11, (4, 0)), (12, (0, 3))):
    final_dx[1, column], final_dy[1, column] = vector
final_dx[0, 10], final_dy[0, 10] = 3, -1
final_dx[0, 2] = -9

predictors, valid = model.row_predictors(final_dx, final_dy, 2, 3)
check("predictor order at block (2, 10)", predictors[:, :, 10].T,
      [[0, 3, 1, 4, 0, 0, -2], [0, -1, -2, 0, 0, 0, -1]])
check("predictor validity at block (2, 10)", valid[:, 10],
      [True, True, True, True, False, False, True])

predictors, valid = model.row_predictors(final_dx, final_dy, 1, 3)
check("left edge predictor at block (1, 1)",
      [predictors[3, 0, 1], predictors[3, 1, 1], valid[3, 1]], [0, 0, False])
check("predictors outside the frame at block (1, 959)", predictors[[3, 4], :, 959],
      [[0, 0], [0, 0]])


# ============================================================================
# Refinements from the best predictor
# ============================================================================

# Luma is a vertical ramp plus the period-4 step, moved by (-1, +1). From the
# best predictor (0, 0) the refinements give (-1, 0) at 1280 and (0, +1) at
# 3200. The vector (-1, +1) costs 0 but is never a candidate in row 0.
lines = np.arange(8 * rows)[:, None]
ramp = model.Frame.blank(rows, 600)
ramp_current = model.Frame.blank(rows, 600)
ramp.luma[:] = 300 + 100 * ((columns[None, :] % 4) >= 2) + 20 * lines
ramp_current.luma[:] = 300 + 100 * (((columns[None, :] - 1) % 4) >= 2) + 20 * (lines + 1)

ramp_result = model.filter_frame(ramp_current, ramp)
check("refinement from the best predictor",
      [ramp_result.dx[0, 5], ramp_result.dy[0, 5], ramp_result.cost[0, 5]], [-1, 0, 1280])
check("refinement winner flag", ramp_result.refinement_won[0, 5], True)


# ============================================================================
# Result
# ============================================================================

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all checks passed")
