#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def fail(reason):
    print(f"wells: FAIL {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Check that every merged n-well of a GDS holds a tap cell.")
    parser.add_argument("gds")
    parser.add_argument("top", nargs="?", help="top cell, by default the file's only top cell")
    arguments = parser.parse_args()
    start = time.monotonic()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        return fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        if not layout.has_cell(arguments.top):
            return fail(f"{arguments.gds} has no cell {arguments.top}")
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            return fail(f"{arguments.gds} has {len(tops)} top cells, name one")
        top = tops[0]
    well_layer = layout.find_layer(*NWELL)
    if well_layer is None:
        return fail(f"{arguments.gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
    print(f"read {arguments.gds} ({top.name}) in {time.monotonic() - start:.1f} s")

    # n-wells over the flattened layout
    wells = db.Region(top.begin_shapes_rec(well_layer))
    wells.merge()

    # taps at every depth
    # A tap counts by its own n-well, not its outline, because its n+ diffusion ties only the well that it sits in.
    # The outline also covers the substrate half of the row, so a tap drawn without its well would still pass.
    tap_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)]
    taps = 0
    if tap_cells:
        placements = top.begin_instances_rec()
        placements.targets = tap_cells
        taps = sum(1 for _ in placements.each())
    tap_shapes = top.begin_shapes_rec(well_layer)
    tap_shapes.unselect_all_cells()
    tap_shapes.select_cells(tap_cells)
    tap_wells = db.Region(tap_shapes)

    untapped = wells.not_interacting(tap_wells)
    for polygon in untapped.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"untapped n-well at {box.center().x:.3f},{box.center().y:.3f} um, "
              f"{box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    print(f"checked in {time.monotonic() - start:.1f} s")

    summary = f"{wells.count()} n-wells, {taps} taps, {untapped.count()} untapped"
    if wells.is_empty():
        return fail(f"{summary}: no n-well drawn")
    if taps == 0 or tap_wells.is_empty():
        return fail(f"{summary}: no {TAP_PREFIX} cell with an n-well")
    if not untapped.is_empty():
        return fail(summary)
    print(f"wells: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
