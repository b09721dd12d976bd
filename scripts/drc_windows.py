#!/usr/bin/env python3
# Sign-off DRC windows that hold given nets

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# V2 and V3 of the kit's GDS map, which the deck's windows clip to their tile
WINDOW_LAYERS = [(25, 0), (35, 0)]


def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for layer, datatype in WINDOW_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += top.dbbox_per_layer(index)
    return None if box.empty() else box


def net_boxes(def_path, names):
    """Bounding boxes of each wire statement of the named nets, in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    boxes = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            last = [None, None]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                boxes.setdefault(match.group(1), []).append(
                    db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="List the sign-off DRC windows that hold wire of the given nets.")
    parser.add_argument("--drc", required=True, help="the drc folder of a sign-off run")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    boxes = net_boxes(args.layout, names)
    missing = sorted(names - set(boxes))
    if missing:
        sys.exit(f"drc_windows: no wire found for {' '.join(missing)}")
    windows = sorted(Path(args.drc).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        sys.exit(f"drc_windows: no window in {args.drc}")
    hits = 0
    for path in windows:
        box = window_box(path)
        if box is None:
            sys.exit(f"drc_windows: {path} holds no V2 or V3 shape to place it by")
        inside = sorted(name for name, net in boxes.items() if any(box.overlaps(part) or box.contains(part.center()) for part in net))
        if inside:
            hits += 1
            print(f"{path.stem}: ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um: {' '.join(inside)}")
    print(f"drc_windows: {hits} of {len(windows)} windows hold wire of the {len(names)} nets")


if __name__ == "__main__":
    main()
