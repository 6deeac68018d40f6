#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : test-case files from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as model

# The seam and up-left cases need 28 block rows for their vectors and take
# 7.7 MB of the total. The top workload needs four block rows to show the
# steady state across row boundaries, and takes 4.1 MB.
SIZE_LIMIT   = 15 * 1000 * 1000
STRIPE_TILES = 128
HALO_TILES   = 4

KIND_NATURAL    = 0
KIND_SEAM       = 1
KIND_UP_LEFT    = 2
KIND_TIES       = 3
KIND_LEFT_EDGE  = 4
KIND_RIGHT_EDGE = 5


# ============================================================================
# Content
# ============================================================================

class Waves:
    """Sum of random plane sinusoids around mid-scale."""

    def __init__(self, rng, count, shortest, longest, amplitude, mean=512.0):
        self.angle      = rng.random(count) * np.pi
        self.wavelength = shortest + rng.random(count) * (longest - shortest)
        self.phase      = rng.random(count) * 2 * np.pi
        weight          = 0.5 + rng.random(count)
        self.amplitude  = weight * amplitude / weight.sum()
        self.mean       = mean

    def sample(self, lines, columns):
        total = np.full(np.broadcast(lines, columns).shape, self.mean)
        for angle, wavelength, phase, amplitude in zip(
                self.angle, self.wavelength, self.phase, self.amplitude):
            along = np.cos(angle) * columns + np.sin(angle) * lines
            total += amplitude * np.sin(2 * np.pi * along / wavelength + phase)
        return total


class Periodic:
    """Pattern of 4 columns by 8 lines, repeated exactly over the frame."""

    def __init__(self, rng):
        steps = np.array([0, 0, 1, 1]) * 320
        lines = np.round(rng.random(8) * 300)
        grain = rng.integers(0, 24, (8, 4))
        self.table = 200 + lines[:, None] + steps[None, :] + grain

    def sample(self, lines, columns):
        return self.table[lines.astype(np.int64) % 8, columns.astype(np.int64) % 4]


# ============================================================================
# Motion fields (vector per block, found by the search as (dx, dy))
# ============================================================================

def banded(rng, rows, narrowest, widest, vectors):
    vx = np.zeros((rows, model.BLOCK_COLUMNS), dtype=np.int64)
    vy = np.zeros_like(vx)
    start = 0
    while start < model.BLOCK_COLUMNS:
        width = int(rng.integers(narrowest, widest + 1))
        split = int(rng.integers(0, rows + 1))
        for first, last in ((0, split), (split, rows)):
            choice = vectors[int(rng.integers(0, len(vectors)))]
            vx[first:last, start:start + width] = choice[0]
            vy[first:last, start:start + width] = choice[1]
        start += width
    return vx, vy


def natural_vectors(reach_x, reach_y):
    return [(x, y) for x in range(-reach_x, reach_x + 1) for y in range(-reach_y, reach_y + 1)]


def motion_natural(rng, rows, case):
    return banded(rng, rows, 2, 16, natural_vectors(3, 2))


def motion_seam(rng, rows, case):
    # Bands of 60 blocks are centred on the seams, so that the seam blocks and
    # the halo tiles on both sides share one large vector. The stripe's own
    # seams get dy = -1 because a vector with dy > 0 is invalid in the last
    # block row, where the search would start again from (0, 0).
    left  = [(-27, -1), (-26, 1), (-28, -2), (-26, 2)]
    right = [(27, 1), (26, -1), (28, 2), (26, -2)]
    band = (np.arange(model.BLOCK_COLUMNS) + 30) // 60
    vx = np.zeros(band.shape, dtype=np.int64)
    vy = np.zeros_like(vx)
    for index in range(band.max() + 1):
        pick = int(rng.integers(0, 4))
        vector = left[pick] if index % 2 == 0 else right[pick]
        vx[band == index], vy[band == index] = vector
    seam = 120 * case.stripe
    vx[seam - 30:seam + 30], vy[seam - 30:seam + 30] = -27, -1
    vx[seam + 90:seam + 150], vy[seam + 90:seam + 150] = 27, -1
    return np.tile(vx, (rows, 1)), np.tile(vy, (rows, 1))


def motion_up_left(rng, rows, case):
    return banded(rng, rows, 20, 60, [(-26, -1), (-27, -1), (-26, -2), (-28, -1)])


def motion_ties(rng, rows, case):
    # Blocks move by +1, +2 and -1 in triples, the outer two in random order.
    # Over a pattern of period 4 the vectors +1 and -1 cost the same for the
    # middle block, so its predictors from the row above tie.
    vx = np.zeros(model.BLOCK_COLUMNS, dtype=np.int64)
    for start in range(0, model.BLOCK_COLUMNS, 3):
        outer = (1, -1) if rng.random() < 0.5 else (-1, 1)
        vx[start:start + 3] = (outer[0], 2, outer[1])
    return np.tile(vx, (rows, 1)), np.zeros((rows, model.BLOCK_COLUMNS), dtype=np.int64)


def motion_left_edge(rng, rows, case):
    vx, vy = motion_natural(rng, rows, case)
    vx[:, :6], vy[:, :6] = -3, 0
    vx[:, 6:20], vy[:, 6:20] = -1, 2
    vx[:, 20:40], vy[:, 20:40] = -2, -2
    return vx, vy


def motion_right_edge(rng, rows, case):
    vx, vy = motion_natural(rng, rows, case)
    vx[:, -6:], vy[:, -6:] = 3, 0
    vx[:, -20:-6], vy[:, -20:-6] = 1, 2
    vx[:, -40:-20], vy[:, -40:-20] = 2, -2
    return vx, vy


# ============================================================================
# Properties counted per case
# ============================================================================

def view_mask(case):
    columns = np.arange(model.BLOCK_COLUMNS)
    if case.view == 1:
        return np.ones(model.BLOCK_COLUMNS, dtype=bool)
    first = 120 * case.stripe - HALO_TILES
    return (columns >= first) & (columns < first + STRIPE_TILES)


def near_seam(case):
    local = np.arange(model.BLOCK_COLUMNS) - 120 * case.stripe
    return (local >= -HALO_TILES) & (local < 4) | (local >= 116) & (local < 124)


def seam_blocks():
    return np.isin(np.arange(model.BLOCK_COLUMNS) % 120, (0, 1, 118, 119))


def count_moving(case, results):
    counts = {"nonzero final vector": 0, "distinct vectors": 0}
    vectors = set()
    for result in results[1:]:
        moving = ((result.dx != 0) | (result.dy != 0)) & view_mask(case)
        counts["nonzero final vector"] += int(moving.sum())
        vectors.update(zip(result.dx[moving].tolist(), result.dy[moving].tolist()))
    counts["distinct vectors"] = len(vectors)
    return "nonzero final vector", counts


def count_seam(case, results):
    counts = {"|dx| >= 25 within 4 tiles of a seam": 0, "same with dy != 0": 0,
              "|dx| >= 25 in the written tiles": 0}
    for result in results[1:]:
        wide = np.abs(result.dx) >= 25
        close = wide & near_seam(case)
        counts["|dx| >= 25 within 4 tiles of a seam"] += int(close.sum())
        counts["same with dy != 0"] += int((close & (result.dy != 0)).sum())
        counts["|dx| >= 25 in the written tiles"] += int((wide & view_mask(case)).sum())
    return "|dx| >= 25 within 4 tiles of a seam", counts


def count_up_left(case, results):
    counts = {"dx <= -25 and dy < 0": 0, "same at c 0 to 3": 0}
    first = np.arange(model.BLOCK_COLUMNS) - 120 * case.stripe
    for result in results[1:]:
        hit = (result.dx <= -25) & (result.dy < 0) & view_mask(case)
        counts["dx <= -25 and dy < 0"] += int(hit.sum())
        counts["same at c 0 to 3"] += int((hit & (first >= 0) & (first < 4)).sum())
    return "dx <= -25 and dy < 0", counts


def count_ties(case, results):
    counts = {"predictor ties": 0, "same at c 0, 1, 118, 119": 0}
    for result in results[1:]:
        tie = result.predictor_tie & view_mask(case)
        counts["predictor ties"] += int(tie.sum())
        counts["same at c 0, 1, 118, 119"] += int((tie & seam_blocks()).sum())
    return "predictor ties", counts


def count_edge(columns):
    def count(case, results):
        counts = {"invalid predictor": 0, "clamped refinement": 0}
        edge = np.zeros(model.BLOCK_COLUMNS, dtype=bool)
        edge[columns] = True
        for result in results[1:]:
            invalid = result.predictor_invalid & edge
            clamped = result.refinement_clamped & edge
            counts["invalid predictor"] += int(invalid.sum())
            counts["clamped refinement"] += int(clamped.sum())
        return "invalid predictor", counts
    return count


# ============================================================================
# Case table
# ============================================================================

class Case:
    def __init__(self, name, view, stripe, rows, frames, kind, seed, motion, count,
                 purpose, texture=None, sigma=2.0, noise_init=model.NOISE_INIT,
                 curve=model.CURVE):
        self.name, self.view, self.stripe = name, view, stripe
        self.rows, self.frames, self.kind, self.seed = rows, frames, kind, seed
        self.motion, self.count, self.purpose = motion, count, purpose
        self.texture = texture or natural_texture
        self.sigma = sigma
        self.noise_init, self.curve = noise_init, tuple(curve)

    @property
    def tiles_per_row(self):
        return STRIPE_TILES if self.view == 0 else model.BLOCK_COLUMNS

    @property
    def first_column(self):
        return 120 * self.stripe - HALO_TILES if self.view == 0 else 0


STEEP_CURVE = (255, 240, 224, 200, 176, 150, 124, 100, 80, 60, 44, 30, 20, 12, 6, 2)


def natural_texture(rng):
    return Waves(rng, 7, 20.0, 160.0, 350.0)


def wide_texture(rng):
    return Waves(rng, 8, 70.0, 130.0, 400.0)


# The search moves a vector by one step a block row from (0, 0), so a vector
# with |dx| + |dy| = n first appears in block row n - 1. The seam and up-left
# cases are made tall enough for their vectors to appear.
CASES = [
    Case("e_workload",   0, 3, 3,  3, KIND_NATURAL,    1101, motion_natural, count_moving,
         "natural texture moving with varied local motion plus noise",
         noise_init=40, curve=STEEP_CURVE),
    Case("e_seam",       0, 2, 28, 2, KIND_SEAM,       1117, motion_seam, count_seam,
         "vectors of |dx| 26 to 28 and |dy| 1 to 2 over the halo tiles",
         texture=wide_texture, sigma=1.5),
    Case("e_upleft",     0, 4, 28, 2, KIND_UP_LEFT,    1114, motion_up_left, count_up_left,
         "up-left motion, dx <= -25 and dy < 0",
         texture=wide_texture, sigma=1.5),
    Case("e_edge_left",  0, 0, 2,  2, KIND_LEFT_EDGE,  1104, motion_left_edge,
         count_edge(slice(0, 4)), "left frame edge, clamping and invalid predictors"),
    Case("e_edge_right", 0, 7, 2,  2, KIND_RIGHT_EDGE, 1105, motion_right_edge,
         count_edge(slice(956, 960)), "right frame edge, clamping and invalid predictors",
         noise_init=1023),
    Case("e_rows1",      0, 1, 1,  3, KIND_NATURAL,    1106, motion_natural, count_moving,
         "one block row, back-to-back frames", noise_init=0),
    Case("e_ties",       0, 1, 3,  2, KIND_TIES,       1107, motion_ties, count_ties,
         "periodic pattern of 4 columns, predictors tie at the seams too",
         texture=Periodic, sigma=0.0),
    Case("t_workload",   1, 0, 4,  2, KIND_NATURAL,    1108, motion_natural, count_moving,
         "natural motion, the top workload"),
    Case("t_small",      1, 0, 1,  2, KIND_NATURAL,    1109, motion_natural, count_moving,
         "small top case for reset tests"),
]


# ============================================================================
# Frame synthesis
# ============================================================================

def synthesize(case, rng):
    rows = case.rows
    luma_texture = case.texture(rng)
    cb_texture = Waves(rng, 4, 12.0, 80.0, 160.0)
    cr_texture = Waves(rng, 4, 12.0, 80.0, 160.0)
    vx, vy = case.motion(rng, rows, case)

    lines, columns = np.mgrid[0:8 * rows, 0:model.WIDTH]
    chroma_lines, chroma_columns = np.mgrid[0:4 * rows, 0:model.CHROMA_WIDTH]
    luma_vx = np.repeat(np.repeat(vx, 8, axis=0), 8, axis=1)
    luma_vy = np.repeat(np.repeat(vy, 8, axis=0), 8, axis=1)
    chroma_vx = np.repeat(np.repeat(vx, 4, axis=0), 4, axis=1) / 2.0
    chroma_vy = np.repeat(np.repeat(vy, 4, axis=0), 4, axis=1) / 2.0

    frames = []
    for index in range(case.frames):
        planes = []
        for texture, plane_lines, plane_columns, move_x, move_y, sigma in (
                (luma_texture, lines, columns, luma_vx, luma_vy, case.sigma),
                (cb_texture, chroma_lines, chroma_columns, chroma_vx, chroma_vy,
                 case.sigma * 0.75),
                (cr_texture, chroma_lines, chroma_columns, chroma_vx, chroma_vy,
                 case.sigma * 0.75)):
            plane = texture.sample(plane_lines + index * move_y,
                                   plane_columns + index * move_x)
            if sigma > 0:
                plane = plane + rng.normal(0.0, sigma, plane.shape)
            planes.append(np.clip(np.rint(plane), 0, model.SAMPLE_MAX).astype(np.int64))
        frames.append(model.Frame(*planes))
    return frames, vx, vy


# ============================================================================
# Files
# ============================================================================

def write_hex(path, seed, values, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py, seed %d, do not edit\n" % seed)
        handle.write("".join("%0*x\n" % (digits, value) for value in values))


def view_columns(case):
    columns = case.first_column + np.arange(case.tiles_per_row)
    inside = (columns >= 0) & (columns < model.BLOCK_COLUMNS)
    return columns, inside


def frame_words(case, frame):
    columns, inside = view_columns(case)
    words = []
    for row in range(frame.rows):
        packed = model.pack_words(model.row_tile_samples(frame, row)[columns[inside]])
        packed_by_column = dict(zip(columns[inside].tolist(), packed))
        for column in columns.tolist():
            words.extend(packed_by_column.get(column, [0] * model.TILE_WORDS))
    return words


def state_words(case, result):
    columns, inside = view_columns(case)
    packed = result.state_words()
    values = []
    for row in range(case.rows):
        for column, present in zip(columns.tolist(), inside.tolist()):
            values.append(int(packed[row, column]) if present else 0)
    return values


def params(case, max_abs_dx):
    values = [case.rows, case.frames, case.noise_init, case.stripe if case.view == 0 else 0]
    values += list(case.curve)
    values += [case.view, case.tiles_per_row, case.first_column & 0xFFFFFFFF,
               case.seed, case.kind, max_abs_dx]
    return values


def write_case(directory, case, frames, results, max_abs_dx):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    write_hex(os.path.join(directory, "params.hex"), case.seed, params(case, max_abs_dx), 8)
    for index, (frame, result) in enumerate(zip(frames, results)):
        write_hex(os.path.join(directory, "frame%d_in.hex" % index), case.seed,
                  frame_words(case, frame), 32)
        write_hex(os.path.join(directory, "frame%d_out.hex" % index), case.seed,
                  frame_words(case, result.out), 32)
        if index >= 1:
            write_hex(os.path.join(directory, "frame%d_state.hex" % index), case.seed,
                      state_words(case, result), 16)


def directory_size(directory):
    total = 0
    for root, _, names in os.walk(directory):
        total += sum(os.path.getsize(os.path.join(root, name)) for name in names)
    return total


# ============================================================================
# README
# ============================================================================

README_HEAD = """\
.. ----------------------------------------------------------------------------
.. README.rst : engine and top test cases
.. ----------------------------------------------------------------------------

====================
Tawny-TNR test cases
====================

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model and must not be edited. ``make cases`` rewrites the folder byte
for byte from the seeds below. Each case runs the model on whole frames of 7680
columns and writes either the stripe of one engine with its halo tiles or the
full frame. Frame 0 of every case is a first frame and passes through, and the
reference of frame k is the output of frame k - 1. The content depends on the
random streams of NumPy (%s here), so another version may write other files.

1 Files
=======

Each case folder holds the files below. Every ``.hex`` file opens with one
comment line naming the generator and seed, which ``$readmemh`` skips, and
holds one value a line after it.

======================  ==========================================================
file                    contents
======================  ==========================================================
``params.hex``          case parameters, 32 bits a line (table in section 2)
``frame<k>_in.hex``     input frame k as tile words, 128 bits a line
``frame<k>_out.hex``    expected output frame k, same layout (frame 0 equals input)
``frame<k>_state.hex``  final block state of frame k (k >= 1), 64 bits a line
======================  ==========================================================

Tile words follow the memory format of the specification (section 4): twelve
10-bit samples a word in bits 119:0, 64 luma, 16 Cb and 16 Cr samples in raster
order over eight words, bits 127:120 zero. Tiles are listed by block row r, then
by tile index i, with block column ``C = first_col + i``, so word w of tile
(r, i) is on line ``(r x tiles_per_row + i) x 8 + w``. A state line holds the
38-bit record of section 2.7 (dx 6:0, dy 11:7, cost 27:12, noise 37:28) on line
``r x tiles_per_row + i``. Tiles and states outside the frame (the halo of
stripes 0 and 7) are zero.

2 Parameters
============

The lines of ``params.hex`` are listed below.

=====  =============  ===========================================================
line   name           meaning
=====  =============  ===========================================================
0      R              block rows
1      F              frames in the case
2      noise_init     NOISE_INIT
3      stripe         engine index e (0 in full-frame cases)
4-19   curve          CURVE entries 0 to 15
20     view           0 stripe view of one engine, 1 full frame
21     tiles_per_row  128 in the stripe view, 960 for the full frame
22     first_col      block column of tile index 0, ``120e - 4`` (two's
                      complement) in the stripe view, 0 for the full frame
23     seed           generator seed
24     kind           0 natural, 1 seam, 2 up-left, 3 ties, 4 left edge, 5 right
                      edge motion
25     max_abs_dx     largest ``|dx|`` of the generated motion
=====  =============  ===========================================================

3 Content
=========

Luma and chroma are sums of random plane sinusoids around mid-scale, moved
between frames by a whole-sample vector per block region, with rounded Gaussian
noise added to every frame. The tie case uses an exact pattern of 4 columns by
8 lines and no noise. The search moves a vector by at most one step a block row
from (0, 0), so a vector with ``|dx| + |dy| = n`` first appears in block row
``n - 1``. This is why the seam and up-left cases are 28 block rows high, and
why their vectors of ``|dx| >= 25`` appear only in block rows 24 to 27.

4 Cases
=======

The cases are listed below.

"""

README_COUNTS = """

The number of blocks of the filtered frames (1 to F - 1) that show each case's
property is given below. The generator fails when the first count of a case
is zero. Counts of the stripe cases cover the written tiles only.

"""


def rst_text(text):
    return text.replace("|dx|", "``|dx|``").replace("|dy|", "``|dy|``")


def rst_table(headings, rows):
    widths = [max(len(heading), *(len(row[column]) for row in rows))
              for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def readme(cases, summaries):
    case_rows = []
    count_rows = []
    for case in cases:
        view = "stripe %d" % case.stripe if case.view == 0 else "full"
        case_rows.append((case.name, view, "%d" % case.rows, "%d" % case.frames,
                          "%d" % case.seed, rst_text(case.purpose)))
        label, counts = summaries[case.name]
        for name, value in counts.items():
            count_rows.append((case.name, rst_text(name), "%d" % value))
    numpy_version = ".".join(np.__version__.split(".")[:2])
    return (README_HEAD % numpy_version +
            rst_table(("case", "view", "R", "F", "seed", "purpose"), case_rows) +
            README_COUNTS +
            rst_table(("case", "property", "count"), count_rows) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="write the test-case files")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    failed = []
    summaries = {}
    for case in CASES:
        rng = np.random.default_rng(case.seed)
        frames, vx, vy = synthesize(case, rng)
        results = model.filter_sequence(frames, case.noise_init, case.curve)
        label, counts = case.count(case, results)
        summaries[case.name] = (label, counts)
        text = ", ".join("%s %d" % (name, value) for name, value in counts.items())
        print("%-13s R %-2d F %d seed %d: %s" % (case.name, case.rows, case.frames,
                                                case.seed, text))
        if counts[label] == 0:
            failed.append(case.name)
            continue
        max_abs_dx = int(np.abs(vx).max())
        write_case(os.path.join(options.out, case.name), case, frames, results, max_abs_dx)

    with open(os.path.join(options.out, "README.rst"), "w") as handle:
        handle.write(readme(CASES, summaries))

    size = directory_size(options.out)
    print("case data %d bytes" % size)
    if failed:
        print("FAIL: no block shows the property in %s" % ", ".join(failed))
        return 1
    if size > SIZE_LIMIT:
        print("FAIL: case data over %d bytes" % SIZE_LIMIT)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
