#!/usr/bin/env python3
# Compare two SPEF files of one layout net by net: total capacitance, summed
# resistance and the number of resistors. Net names go through each file's
# name map, since the two files number their names differently.

import re
import sys


def load(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*"):
                if section == "res":
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"spef_totals: FAIL unparsed resistor line in {path}: {line.strip()}")
                nets[net][1] += float(fields[3])
                nets[net][2] += 1
    if not nets:
        sys.exit(f"spef_totals: FAIL no nets in {path}")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_totals.py A.spef B.spef")
    a, b = load(sys.argv[1]), load(sys.argv[2])
    if set(a) != set(b):
        sys.exit(f"spef_totals: FAIL the files hold different nets ({len(set(a) ^ set(b))} differ)")
    cap = max(abs(b[n][0] - a[n][0]) for n in a)
    res_a = sum(v[1] for v in a.values())
    res_b = sum(v[1] for v in b.values())
    count_a = sum(v[2] for v in a.values())
    count_b = sum(v[2] for v in b.values())
    higher = sum(1 for n in a if b[n][1] > a[n][1] * 1.001)
    lower = sum(1 for n in a if b[n][1] < a[n][1] * 0.999)
    print(f"nets {len(a)}")
    print(f"largest capacitance difference {cap:.3g} (file units)")
    print(f"resistance summed over nets: {res_a:.6g} against {res_b:.6g} ohm ({100.0 * (res_b / res_a - 1):+.1f}%)")
    print(f"resistors: {count_a} against {count_b}")
    print(f"nets with more resistance in B: {higher}, with less: {lower}")


if __name__ == "__main__":
    main()
