#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the standard cells of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    args = parser.parse_args()
    if not Path(args.netlist).is_file():
        sys.exit(f"slvt_share: FAIL missing netlist {args.netlist}")

    print(f"slvt_share: reading {args.netlist}")
    netlist = Netlist(args.netlist)

    # count by flavour
    # Tap, fill and decap cells have no signal pins and do no logic, so they
    # are left out of the count.
    logic = 0
    slvt = 0
    physical = 0
    others = set()
    for master, pins in netlist.instances.values():
        match = STANDARD_CELL.search(master)
        if not match:
            others.add(master)
            continue
        if not pins:
            physical += 1
            continue
        logic += 1
        if match.group(1) == "SL":
            slvt += 1
    if logic == 0:
        sys.exit("slvt_share: FAIL no standard cells found")

    share = 100.0 * slvt / logic
    print(f"slvt_share: {slvt} SLVT cells of {logic} logic cells ({physical} tap, fill and decap cells "
          f"and {len(others)} macro types left out)")
    print(f"slvt_share: {share:.2f}% SLVT, limit {args.limit:g}%")
    if share > args.limit:
        sys.exit(f"slvt_share: FAIL {share:.2f}% is over {args.limit:g}%")
    print("slvt_share: pass")


if __name__ == "__main__":
    main()
