#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_unique.py  Block layout with its via cells renamed
# ----------------------------------------------------------------------------
# The top's GDS merge reads each block's layout into the top's, and a cell
# that both define under one name takes the shapes of both. A block's via
# arrays are named by rule, cut count and pitch only, so the block and the
# top can give one name to two vias of different enclosures. Each via cell
# of the block therefore takes the block's name as a suffix. Time stamps are
# left out, so that the copy changes only with the layout.
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_unique.py BLOCK.gds OUT.gds")
    source, target = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"gds_unique.py: {source} has {len(tops)} top cells, expected 1")
    block = tops[0]

    renamed = 0
    for cell in layout.each_cell():
        if cell.name.upper().startswith("VIA"):
            cell.name = f"{cell.name}_{block}"
            renamed += 1
    if renamed == 0:
        sys.exit(f"gds_unique.py: no via cell found in {source}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"gds_unique.py: {renamed} via cells of {block} renamed into {target}")


if __name__ == "__main__":
    main()
