#!/usr/bin/env python3
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import cluster_model as model  # noqa: E402

ALL = (1 << model.DOUBLE_COLUMNS) - 1


class Frame:
    def __init__(self):
        self.windows = [0] * (model.DOUBLE_COLUMNS * model.WINDOWS)
        self.flags = [0] * model.DOUBLE_COLUMNS
        self.mask = ALL

    def hit(self, column, pixel):
        self.windows[column * model.WINDOWS + pixel // 16] |= 1 << (pixel % 16)

    def window(self, column, window, bits):
        self.windows[column * model.WINDOWS + window] |= bits

    def flag(self, column, *regions):
        for region in regions:
            self.flags[column] |= 1 << region

    def flag_hits(self):
        for column in range(model.DOUBLE_COLUMNS):
            for region in range(16):
                first = column * model.WINDOWS + region * 4
                if any(self.windows[first:first + 4]):
                    self.flags[column] |= 1 << region

    def scatter(self, generator, density, columns=range(model.DOUBLE_COLUMNS), windows=range(model.WINDOWS)):
        for column in columns:
            for window in windows:
                for bit in range(16):
                    if generator.random() < density:
                        self.window(column, window, 1 << bit)


def boundary_in_flight():
    # design review finding 2: window 1 bit 12 and window 2 bit 4, with other double-columns busy
    frame = Frame()
    frame.window(0, 1, 1 << 12)
    frame.window(0, 2, 1 << 4)
    frame.window(17, 5, 1 << 15)
    frame.window(17, 6, 1 << 0 | 1 << 14)
    frame.window(17, 7, 1 << 13)
    frame.window(31, 62, 1 << 9)
    frame.window(31, 63, 1 << 1)
    frame.flag_hits()
    frame.flag(0, 0)
    generator = random.Random(11)
    others = [column for column in range(model.DOUBLE_COLUMNS) if column not in (0, 17, 31)]
    frame.scatter(generator, 0.08, others, range(8))
    frame.flag_hits()
    return frame, "cluster across a window boundary with the next window in flight"


def boundary_dropped():
    frame = Frame()
    for column in range(model.DOUBLE_COLUMNS):
        shift = column % 4
        frame.window(column, 5 + shift, 1 << 11)
        frame.window(column, 7 + shift, 1 << 2)
        frame.window(column, 11 + shift, 1 << 14)
        frame.window(column, 13 + shift, 1 << 1)
        frame.flag(column, 1, 2, 3, 4)
    return frame, "cluster reaching into an empty flagged window, which is dropped"


def boundary_unflagged():
    frame = Frame()
    for column in range(model.DOUBLE_COLUMNS):
        frame.window(column, 3, 1 << 9)
        frame.window(column, 4, 0x00ff)
        frame.window(column, 8, 1 << 0 | 1 << 5)
        frame.window(column, 15, 1 << 13 | 1 << 3)
        frame.window(column, 16, 0xffff)
        frame.window(column, 20, 1 << 2)
        frame.flag(column, 0, 2, 3, 5)
    return frame, "cluster reaching into an unflagged region whose pixels are hit"


def boundary_stripes():
    frame = Frame()
    for column in range(model.DOUBLE_COLUMNS):
        seed = 1 + column % 15
        follower = (seed + 11) % 16
        for window in range(model.WINDOWS):
            frame.window(column, window, 1 << seed | 1 << follower)
    frame.flag_hits()
    return frame, "every cluster reaches into the next window"


def last_row():
    frame = Frame()
    for column in range(model.DOUBLE_COLUMNS):
        frame.hit(column, 1020 - column % 8)
        frame.hit(column, 1022)
        frame.hit(column, 1023)
        frame.hit(column, 16 * 15 + 13)
        frame.window(column, 16, 0xffff)
        frame.flag(column, 3, 15)
    return frame, "clusters at the last row, and at the end of a region before an unflagged one"


def masked():
    frame = Frame()
    frame.scatter(random.Random(23), 0.05)
    frame.flag_hits()
    frame.mask = 0x5A3CF00F
    return frame, "double-columns disabled in the ring"


def empty_flagged():
    frame = Frame()
    for column in range(16):
        frame.flags[column] = 0xFFFF
    frame.scatter(random.Random(29), 0.2, range(16, 32))
    return frame, "flagged regions without hits, and hits without flags: no words"


def right_column():
    frame = Frame()
    generator = random.Random(31)
    for column in range(model.DOUBLE_COLUMNS):
        for window in range(model.WINDOWS):
            for bit in range(1, 16, 2):
                if generator.random() < 0.1:
                    frame.window(column, window, 1 << bit)
    frame.flag_hits()
    return frame, "hits in the right column of each double-column only"


def random_sparse():
    frame = Frame()
    frame.scatter(random.Random(37), 0.005)
    frame.flag_hits()
    return frame, "random hits, 0.5% of pixels"


def random_dense():
    frame = Frame()
    frame.scatter(random.Random(41), 0.4)
    frame.flag_hits()
    return frame, "random hits, 40% of pixels"


def random_blobs():
    frame = Frame()
    generator = random.Random(43)
    for _ in range(60):
        column = generator.randrange(model.DOUBLE_COLUMNS)
        row = generator.randrange(512)
        for row_step in range(generator.randrange(1, 12)):
            for side in (0, 1):
                if generator.random() < 0.7 and row + row_step < 512:
                    frame.hit(column, 2 * (row + row_step) + side)
    frame.flag_hits()
    for column in range(0, model.DOUBLE_COLUMNS, 5):
        frame.flags[column] |= 1 << generator.randrange(16)
    return frame, "random clusters of hits, with some flags on empty regions"


CASES = [boundary_in_flight, boundary_dropped, boundary_unflagged, boundary_stripes, last_row, masked,
         empty_flagged, right_column, random_sparse, random_dense, random_blobs]


def main():
    for case in CASES:
        frame, purpose = case()
        comment = f"{purpose}; written by make_cases.py with model/cluster_model.py, do not edit"
        text = model.case_text(frame.windows, frame.flags, frame.mask, comment)
        (HERE / f"{case.__name__}.hex").write_text(text)


if __name__ == "__main__":
    main()
