#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# read_gds.py : read back a GDS and find its top cell
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description='Read a GDS and check that its one top cell is the design')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    arguments = parser.parse_args()

    layout = klayout.db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f'read back: FAIL {arguments.gds}: {error}')
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f'read back: FAIL {arguments.gds} has the top cells {tops}, not {arguments.top} alone')
        return 1
    box = layout.top_cell().dbbox()
    if box.empty():
        print(f'read back: FAIL the top cell {arguments.top} is empty')
        return 1
    print(f'read back: GDS {os.path.basename(arguments.gds)}, top cell {arguments.top} of {box.width():.3f} '
          f'by {box.height():.3f} um, {layout.cells()} cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
