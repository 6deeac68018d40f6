# ----------------------------------------------------------------------------
# tnr_model.py : full-frame reference model of the filter
# ----------------------------------------------------------------------------

import numpy as np

# ============================================================================
# Frame geometry and reset values
# ============================================================================

WIDTH            = 7680
CHROMA_WIDTH     = 3840
BLOCK_COLUMNS    = 960
MAX_ROWS         = 540
SAMPLE_MAX       = 1023

DX_LIMIT         = 32
DY_LIMIT         = 8

NOISE_INIT       = 16
CURVE            = (192, 176, 160, 144, 128, 112, 96, 80,
                    64, 48, 32, 24, 16, 8, 4, 0)

REFINEMENT_STEPS = ((-1, 0), (1, 0), (0, -1), (0, 1))

TILE_WORDS       = 8
WORD_SAMPLES     = 12

_COLUMNS         = np.arange(BLOCK_COLUMNS, dtype=np.int64)
_EIGHT           = np.arange(8, dtype=np.int64)


# ============================================================================
# Frames
# ============================================================================

class Frame:
    """Luma 8R x 7680, Cb and Cr 4R x 3840, 10-bit samples in int64."""

    def __init__(self, luma, cb, cr):
        self.luma = np.asarray(luma, dtype=np.int64)
        self.cb   = np.asarray(cb, dtype=np.int64)
        self.cr   = np.asarray(cr, dtype=np.int64)
        rows = self.luma.shape[0] // 8
        if self.luma.shape != (8 * rows, WIDTH) or rows < 1:
            raise ValueError("luma must be 8R x 7680")
        for plane in (self.cb, self.cr):
            if plane.shape != (4 * rows, CHROMA_WIDTH):
                raise ValueError("chroma must be 4R x 3840")
        for plane in (self.luma, self.cb, self.cr):
            if plane.min() < 0 or plane.max() > SAMPLE_MAX:
                raise ValueError("samples must be 10-bit unsigned")
        self.rows = rows

    @classmethod
    def blank(cls, rows, value=0):
        return cls(np.full((8 * rows, WIDTH), value, dtype=np.int64),
                   np.full((4 * rows, CHROMA_WIDTH), value, dtype=np.int64),
                   np.full((4 * rows, CHROMA_WIDTH), value, dtype=np.int64))

    def copy(self):
        return Frame(self.luma.copy(), self.cb.copy(), self.cr.copy())


class Result:
    """Output frame, per-block state and search diagnostics of one frame."""

    def __init__(self, out, rows):
        shape = (rows, BLOCK_COLUMNS)
        self.out   = out
        self.dx    = np.zeros(shape, dtype=np.int64)
        self.dy    = np.zeros(shape, dtype=np.int64)
        self.cost  = np.zeros(shape, dtype=np.int64)
        self.noise = np.zeros(shape, dtype=np.int64)
        self.predictor_tie      = np.zeros(shape, dtype=bool)
        self.predictor_invalid  = np.zeros(shape, dtype=bool)
        self.refinement_clamped = np.zeros(shape, dtype=bool)
        self.refinement_won     = np.zeros(shape, dtype=bool)

    def state_words(self):
        return pack_state(self.dx, self.dy, self.cost, self.noise)


# ============================================================================
# Arithmetic helpers
# ============================================================================

def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    length = np.zeros_like(values)
    for bit in range(11):
        length += (values >> bit) > 0
    return length


def noise_update(cost, noise_above):
    cost = np.asarray(cost, dtype=np.int64)
    return ((cost >> 6) + np.asarray(noise_above, dtype=np.int64) + 1) >> 1


def blend(current, predicted, noise, curve=CURVE):
    current   = np.asarray(current, dtype=np.int64)
    predicted = np.asarray(predicted, dtype=np.int64)
    table     = np.asarray(curve, dtype=np.int64)
    difference = predicted - current
    index  = np.minimum(15, (np.abs(difference) << 2) >> bit_length(noise))
    weight = table[index]
    return current + ((weight * difference) >> 8)


def chroma_vector(dx, dy):
    return np.asarray(dx, dtype=np.int64) >> 1, np.asarray(dy, dtype=np.int64) >> 1


def dx_range(column):
    column = np.asarray(column, dtype=np.int64)
    return (np.maximum(-DX_LIMIT, -8 * column),
            np.minimum(DX_LIMIT, 8 * (BLOCK_COLUMNS - 1) - 8 * column))


def dy_range(row, rows):
    return max(-DY_LIMIT, -8 * row), min(DY_LIMIT, 8 * rows - 8 - 8 * row)


def candidate_valid(row, rows, column, dx, dy):
    column = np.asarray(column, dtype=np.int64)
    return ((dx >= -DX_LIMIT) & (dx <= DX_LIMIT) &
            (dy >= -DY_LIMIT) & (dy <= DY_LIMIT) &
            (8 * column + dx >= 0) & (8 * column + dx + 7 <= WIDTH - 1) &
            (8 * row + dy >= 0) & (8 * row + dy + 7 <= 8 * rows - 1))


def pack_state(dx, dy, cost, noise):
    dx    = np.asarray(dx, dtype=np.int64)
    dy    = np.asarray(dy, dtype=np.int64)
    cost  = np.asarray(cost, dtype=np.int64)
    noise = np.asarray(noise, dtype=np.int64)
    return ((dx & 0x7F) | ((dy & 0x1F) << 7) |
            ((cost & 0xFFFF) << 12) | ((noise & 0x3FF) << 28))


# ============================================================================
# Search
# ============================================================================

def _shifted(row_vectors, shift):
    """vec(q, C + shift) for every C, (0, 0) outside the frame."""
    result = np.zeros_like(row_vectors)
    if shift > 0:
        result[:, :-shift] = row_vectors[:, shift:]
    elif shift < 0:
        result[:, -shift:] = row_vectors[:, :shift]
    else:
        result[:] = row_vectors
    return result


def _block_costs(current_blocks, reference, row, dx, dy):
    lines   = 8 * row + dy[:, None] + _EIGHT[None, :]
    columns = 8 * _COLUMNS[:, None] + dx[:, None] + _EIGHT[None, :]
    if lines.min() < 0 or lines.max() >= reference.shape[0]:
        raise AssertionError("candidate outside the frame vertically")
    if columns.min() < 0 or columns.max() >= WIDTH:
        raise AssertionError("candidate outside the frame horizontally")
    window = reference[lines[:, :, None], columns[:, None, :]]
    return np.abs(current_blocks - window).sum(axis=(1, 2))


def row_predictors(dx, dy, row, rows):
    """Predictors of a row as (7, 2, 960) after replacement, and their validity."""
    zero = np.zeros((2, BLOCK_COLUMNS), dtype=np.int64)
    above  = np.stack([dx[row - 1], dy[row - 1]]) if row >= 1 else zero
    above2 = np.stack([dx[row - 2], dy[row - 2]]) if row >= 2 else zero
    predictors = np.stack([zero,
                           above2,
                           above,
                           _shifted(above, 1),
                           _shifted(above, 2),
                           _shifted(above, -1),
                           _shifted(above, -2)])
    valid = candidate_valid(row, rows, _COLUMNS, predictors[:, 0], predictors[:, 1])
    return np.where(valid[:, None, :], predictors, 0), valid


def _search_row(result, current, reference, row, rows):
    current_blocks = (current[8 * row:8 * row + 8]
                      .reshape(8, BLOCK_COLUMNS, 8).transpose(1, 0, 2))

    # predictors
    predictors, valid = row_predictors(result.dx, result.dy, row, rows)
    costs = np.stack([_block_costs(current_blocks, reference, row, vector[0], vector[1])
                      for vector in predictors])

    # first predictor of lowest cost
    best = np.zeros(BLOCK_COLUMNS, dtype=np.int64)
    best_cost = costs[0].copy()
    for order in range(1, len(predictors)):
        better = costs[order] < best_cost
        best = np.where(better, order, best)
        best_cost = np.where(better, costs[order], best_cost)
    best_dx = predictors[best, 0, _COLUMNS]
    best_dy = predictors[best, 1, _COLUMNS]

    tied = (costs == best_cost[None, :]) & (
        (predictors[:, 0] != best_dx[None, :]) | (predictors[:, 1] != best_dy[None, :]))
    result.predictor_tie[row]     = tied.any(axis=0)
    result.predictor_invalid[row] = (~valid).any(axis=0)

    # refinements around the best predictor, clamped into range
    low_dx, high_dx = dx_range(_COLUMNS)
    low_dy, high_dy = dy_range(row, rows)
    final_dx, final_dy, final_cost = best_dx.copy(), best_dy.copy(), best_cost.copy()
    clamped = np.zeros(BLOCK_COLUMNS, dtype=bool)
    won = np.zeros(BLOCK_COLUMNS, dtype=bool)
    for step_dx, step_dy in REFINEMENT_STEPS:
        wanted_dx = best_dx + step_dx
        wanted_dy = best_dy + step_dy
        dx = np.clip(wanted_dx, low_dx, high_dx)
        dy = np.clip(wanted_dy, low_dy, high_dy)
        clamped |= (dx != wanted_dx) | (dy != wanted_dy)
        cost = _block_costs(current_blocks, reference, row, dx, dy)
        better = cost < final_cost
        final_dx = np.where(better, dx, final_dx)
        final_dy = np.where(better, dy, final_dy)
        final_cost = np.where(better, cost, final_cost)
        won |= better

    result.dx[row], result.dy[row], result.cost[row] = final_dx, final_dy, final_cost
    result.refinement_clamped[row] = clamped
    result.refinement_won[row] = won


# ============================================================================
# Blend
# ============================================================================

def _blend_plane(current, reference, out, block_size, row, dx, dy, noise, curve):
    size = block_size
    lines   = size * row + dy[:, None] + np.arange(size)[None, :]
    columns = size * _COLUMNS[:, None] + dx[:, None] + np.arange(size)[None, :]
    predicted = reference[lines[:, :, None], columns[:, None, :]]
    samples = (current[size * row:size * row + size]
               .reshape(size, BLOCK_COLUMNS, size).transpose(1, 0, 2))
    filtered = blend(samples, predicted, noise[:, None, None], curve)
    out[size * row:size * row + size] = (filtered.transpose(1, 0, 2)
                                         .reshape(size, BLOCK_COLUMNS * size))


# ============================================================================
# Frame
# ============================================================================

def filter_frame(current, reference=None, noise_init=NOISE_INIT, curve=CURVE,
                 first_frame=False):
    """Filter one frame; a first frame (or no reference) passes through."""
    rows = current.rows
    if rows > MAX_ROWS:
        raise ValueError("at most 540 block rows")
    if len(curve) != 16 or min(curve) < 0 or max(curve) > 255:
        raise ValueError("curve has sixteen 8-bit entries")
    if not 0 <= noise_init <= 1023:
        raise ValueError("noise_init is 10-bit")

    if first_frame or reference is None:
        return Result(current.copy(), rows)
    if reference.rows != rows:
        raise ValueError("reference height differs")

    out = Frame.blank(rows)
    result = Result(out, rows)
    noise_above = np.full(BLOCK_COLUMNS, noise_init, dtype=np.int64)
    for row in range(rows):
        _search_row(result, current.luma, reference.luma, row, rows)
        noise = noise_update(result.cost[row], noise_above)
        result.noise[row] = noise
        noise_above = noise

        dx, dy = result.dx[row], result.dy[row]
        chroma_dx, chroma_dy = chroma_vector(dx, dy)
        _blend_plane(current.luma, reference.luma, out.luma, 8, row, dx, dy, noise, curve)
        _blend_plane(current.cb, reference.cb, out.cb, 4, row, chroma_dx, chroma_dy,
                     noise, curve)
        _blend_plane(current.cr, reference.cr, out.cr, 4, row, chroma_dx, chroma_dy,
                     noise, curve)
    return result


def filter_sequence(frames, noise_init=NOISE_INIT, curve=CURVE):
    """Frame 0 is a first frame; frame k is filtered against output k - 1."""
    results = []
    reference = None
    for index, frame in enumerate(frames):
        result = filter_frame(frame, reference, noise_init, curve, first_frame=index == 0)
        results.append(result)
        reference = result.out
    return results


# ============================================================================
# Memory format
# ============================================================================

def tile_samples(frame, row, column):
    """The 96 samples of tile (r, C): 64 luma, 16 Cb, 16 Cr, each raster."""
    luma = frame.luma[8 * row:8 * row + 8, 8 * column:8 * column + 8]
    cb   = frame.cb[4 * row:4 * row + 4, 4 * column:4 * column + 4]
    cr   = frame.cr[4 * row:4 * row + 4, 4 * column:4 * column + 4]
    return np.concatenate([luma.ravel(), cb.ravel(), cr.ravel()])


def row_tile_samples(frame, row):
    luma = frame.luma[8 * row:8 * row + 8].reshape(8, BLOCK_COLUMNS, 8).transpose(1, 0, 2)
    cb   = frame.cb[4 * row:4 * row + 4].reshape(4, BLOCK_COLUMNS, 4).transpose(1, 0, 2)
    cr   = frame.cr[4 * row:4 * row + 4].reshape(4, BLOCK_COLUMNS, 4).transpose(1, 0, 2)
    return np.concatenate([luma.reshape(BLOCK_COLUMNS, 64),
                           cb.reshape(BLOCK_COLUMNS, 16),
                           cr.reshape(BLOCK_COLUMNS, 16)], axis=1)


def pack_words(samples):
    """Tiles of 96 samples to eight 128-bit words each, as Python ints."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, TILE_WORDS, WORD_SAMPLES)
    shifts = 10 * np.arange(6, dtype=np.int64)
    low  = (samples[:, :, :6] << shifts).sum(axis=2)
    high = (samples[:, :, 6:] << shifts).sum(axis=2)
    return [[(int(high[tile, word]) << 60) | int(low[tile, word])
             for word in range(TILE_WORDS)] for tile in range(samples.shape[0])]


def unpack_words(words):
    samples = []
    for word in words:
        if word >> 120:
            raise ValueError("bits 127:120 must be zero")
        samples.extend((word >> (10 * slot)) & 0x3FF for slot in range(WORD_SAMPLES))
    return np.array(samples, dtype=np.int64)
