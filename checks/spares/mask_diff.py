#!/usr/bin/env python3
"""Layers on which two GDS files of the block differ, by an XOR of each layer's shapes."""
import argparse
import sys
import time

import klayout.db as db

# sky130 GDS layer numbers of the masks that a change can touch
LAYERS = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
    (93, 44): "nsdm", (94, 20): "psdm", (81, 4): "areaid.sc",
}


def region(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", default="", help="comma-separated layers that may differ; any other fails")
    args = parser.parse_args()
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"MASKS FAIL: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    allowed = {name for name in args.expect.split(",") if name}
    changed = []
    for layer, name in LAYERS.items():
        begin = time.monotonic()
        before, after = (region(layout, layer) for layout in layouts)
        before.merge()
        after.merge()
        difference = before ^ after
        difference.merge()
        area = difference.area() / 1e6
        print(f"MASKS {name:<10} {layer[0]}/{layer[1]}  {difference.count():7d} shapes differ, "
              f"{area:10.3f} um2  ({time.monotonic() - begin:.0f} s)")
        if not difference.is_empty():
            changed.append(name)
    print(f"MASKS changed: {' '.join(changed) if changed else 'none'}")
    unexpected = [name for name in changed if allowed and name not in allowed]
    if unexpected:
        print(f"MASKS FAIL layers changed outside {sorted(allowed)}: {' '.join(unexpected)}")
        sys.exit(1)
    print("MASKS PASS")


if __name__ == "__main__":
    main()
