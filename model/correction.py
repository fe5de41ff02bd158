import numpy as np

from links import COLUMNS, PLANES, ROWS

CLASSES = 4
TERMS = 3
ONE = 1 << 14
OUT_MAX = 65535

INTERIOR = 0
NEXT_TO_GAP = 1
GAP = 2
CORNER_GAP = 3


def class_map(first_seam, last_seam):
    """Position class of every pixel of a chip, rows x columns."""
    seam_column = np.zeros(COLUMNS, dtype=bool)
    next_column = np.zeros(COLUMNS, dtype=bool)
    if first_seam:
        seam_column[0] = True
        next_column[1] = True
    if last_seam:
        seam_column[COLUMNS - 1] = True
        next_column[COLUMNS - 2] = True
    gap_row = np.zeros(ROWS, dtype=bool)
    gap_row[ROWS - 1] = True
    next_row = np.zeros(ROWS, dtype=bool)
    next_row[ROWS - 2] = True

    in_seam = seam_column[None, :]
    in_gap_row = gap_row[:, None]
    gap_pixel = in_seam | in_gap_row
    near = (next_row[:, None] | next_column[None, :]) & ~gap_pixel

    classes = np.full((ROWS, COLUMNS), INTERIOR, dtype=np.int64)
    classes[near] = NEXT_TO_GAP
    classes[gap_pixel] = GAP
    classes[in_seam & in_gap_row] = CORNER_GAP
    return classes


def padded_window(own, first=None, last=None, across=None, first_diagonal=None, last_diagonal=None):
    """Counters of rows -1 to 64 and columns -1 to 128 around one chip.

    Each argument is a chip's decoded counters (planes x rows x columns): `first` and `last`
    face the chip's first and last sides (None on a module edge), `across` lies across the
    horizontal gap, and the diagonals lie across the gap from `first` and `last`.
    """
    window = np.zeros((PLANES, ROWS + 2, COLUMNS + 2), dtype=np.int64)
    window[:, 1:ROWS + 1, 1:COLUMNS + 1] = own
    window[:, ROWS + 1, 1:COLUMNS + 1] = across[:, ROWS - 1, :]
    if first is not None:
        window[:, 1:ROWS + 1, 0] = first[:, :, 0]
        window[:, ROWS + 1, 0] = first_diagonal[:, ROWS - 1, 0]
    if last is not None:
        window[:, 1:ROWS + 1, COLUMNS + 1] = last[:, :, COLUMNS - 1]
        window[:, ROWS + 1, COLUMNS + 1] = last_diagonal[:, ROWS - 1, COLUMNS - 1]
    return window


def operands(window):
    """Center, edge sum and corner sum of every pixel, each planes x rows x columns."""
    def shifted(dy, dx):
        return window[:, 1 + dy:ROWS + 1 + dy, 1 + dx:COLUMNS + 1 + dx]

    center = shifted(0, 0)
    edge = shifted(-1, 0) + shifted(1, 0) + shifted(0, -1) + shifted(0, 1)
    corner = shifted(-1, -1) + shifted(-1, 1) + shifted(1, -1) + shifted(1, 1)
    return center, edge, corner


def correct(center, edge, corner, coefficients, classes):
    """Corrected planes (planes x ...) and the saturated mask of the pixels.

    coefficients has shape classes x terms x 5 x 5 and holds Kc, Ke and Kk, lower
    triangular. classes gives each pixel's class and has the pixels' shape.
    """
    lower = np.tril(np.ones((PLANES, PLANES), dtype=np.int64))
    matrices = (np.asarray(coefficients, dtype=np.int64) * lower)[classes]
    total = (np.einsum("...ij,j...->i...", matrices[..., 0, :, :], center)
             + np.einsum("...ij,j...->i...", matrices[..., 1, :, :], edge)
             + np.einsum("...ij,j...->i...", matrices[..., 2, :, :], corner))
    rounded = (total + ONE // 2) >> 14
    clipped = (rounded < 0) | (rounded > OUT_MAX)
    return np.clip(rounded, 0, OUT_MAX), clipped.any(axis=0)


def identity_coefficients():
    coefficients = np.zeros((CLASSES, TERMS, PLANES, PLANES), dtype=np.int64)
    for plane in range(PLANES):
        coefficients[:, 0, plane, plane] = ONE
    return coefficients
