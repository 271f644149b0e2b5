#!/usr/bin/env python3
"""Windows that the sign-off command's DRC drew in one or more runs.

Each argument is a run's output folder; its drc/ folder holds one GDS clip a
window. A clip keeps the die's boundary and the rails that cross the window,
so the script takes the middle of each layer's shapes, the median over the
layers as a point inside the window, and the window's column and row on a
grid of the die into windows of at most 10 um a side (ceil(width / 10) by
ceil(height / 10), as the command's window counts show). It prints each
run's windows as (column, row) from the south-west corner, and at the end how
many distinct windows the runs drew together. A run folder without window clips stops it with an
error, since that run drew nothing that could be listed.
"""

import glob
import math
import os
import sys

import klayout.db as db


def windows(run):
    clips = sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds')),
                   key=lambda p: int(os.path.basename(p)[6:-4]))
    if not clips:
        sys.exit('drc_windows: no window clips in %s/drc' % run)
    corners = []
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        if top is None:
            sys.exit('drc_windows: %s holds no cell' % clip)
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() >= top.dbbox().width() and box.height() >= top.dbbox().height():
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit('drc_windows: %s holds no shape inside the die' % clip)
        xs.sort()
        ys.sort()
        die = top.dbbox()
        columns = math.ceil(die.width() / 10.0 - 1e-9)
        rows = math.ceil(die.height() / 10.0 - 1e-9)
        column = int(xs[len(xs) // 2] / (die.width() / columns))
        row = int(ys[len(ys) // 2] / (die.height() / rows))
        corners.append((column, row, columns, rows))
    return corners


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: drc_windows.py RUN_FOLDER...')
    seen = set()
    for run in sys.argv[1:]:
        corners = windows(run)
        seen.update(corner[:2] for corner in corners)
        print('%s: %d windows of a %d x %d grid' % (run, len(corners), corners[0][2], corners[0][3]))
        print('  ' + ' '.join('(%d,%d)' % corner[:2] for corner in sorted(corners)))
    print('distinct windows over %d runs: %d' % (len(sys.argv) - 1, len(seen)))


if __name__ == '__main__':
    main()
