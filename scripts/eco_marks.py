#!/usr/bin/env python3
# Picture marks of the spares that an ECO uses

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write ImageMagick draw options that circle each used spare.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    parser.add_argument("--width", type=int, default=3000, help="width of the picture in pixels")
    args = parser.parse_args()

    used = [line.split("\t")[0] for line in open(args.used) if line.strip()]
    places = {}
    die = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(args.layout) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = placed.match(line)
            if match and match.group(1) in used:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in used if name not in places]
    if die is None or missing:
        sys.exit(f"eco_marks: no DIEAREA or no place for {' '.join(missing)}")

    # Circle each spare, with the picture's y axis pointing down
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    for name in used:
        x, y = places[name]
        pixel_x = round((x - die[0]) * args.width / (die[2] - die[0]))
        pixel_y = round((die[3] - y) * height / (die[3] - die[1]))
        print(f'-draw "circle {pixel_x},{pixel_y} {pixel_x + args.width // 100},{pixel_y}"')
    print(f"eco_marks: {len(used)} spares marked", file=sys.stderr)


if __name__ == "__main__":
    main()
