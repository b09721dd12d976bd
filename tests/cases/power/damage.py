#!/usr/bin/env python3
# Damaged power inputs

import json
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def edit_rows(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def replace(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"damage: '{old}' is not in {path}")
    path.write_text(text.replace(old, new, 1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage.py DAMAGE FOLDER")
    damage, folder = sys.argv[1], Path(sys.argv[2])

    # Copy the good case
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(HERE / "run", folder / "run")
    shutil.copy(HERE / "netlist.v", folder / "netlist.v")
    netlist = folder / "netlist.v"
    table = folder / "run" / "power" / "instances.tsv"
    report = folder / "run" / "report.json"

    # Apply one fault
    if damage == "good":
        pass
    elif damage == "row_not_in_netlist":
        edit_rows(table, lambda lines: lines + ["ghost_1\tINVx1_ASAP7_75t_L\t1e-06\t0.0\t0.0\t1e-06"])
    elif damage == "instance_not_in_table":
        edit_rows(table, lambda lines: [line for line in lines if not line.startswith("_000203_\t")])
    elif damage == "unparsable_number":
        replace(table, "remap1\tNAND2x1_ASAP7_75t_L\t1.9e-05", "remap1\tNAND2x1_ASAP7_75t_L\t1.9e-0x")
    elif damage == "short_line":
        replace(table, "\t8e-07\t1e-08\t1.981", "\t1.981")
    elif damage == "missing_column":
        replace(table, "leakage_w", "leak_w")
    elif damage == "listed_twice":
        edit_rows(table, lambda lines: lines + [line for line in lines if line.startswith("remap1\t")])
    elif damage == "total_not_sum":
        replace(table, "1.9810000000000002e-05", "2.9810000000000002e-05")
    elif damage == "cell_differs":
        replace(table, "rebuffer1\tINVx1_ASAP7_75t_L", "rebuffer1\tBUFx2_ASAP7_75t_L")
    elif damage == "unassigned":
        replace(netlist, "\\u_merger.valid$_DFF_P_", "\\u_unknown.valid$_DFF_P_")
        replace(table, "u_merger.valid$_DFF_P_", "u_unknown.valid$_DFF_P_")
    elif damage == "unknown_cell":
        replace(netlist, "INVx1_ASAP7_75t_L rebuffer1", "INVx9_ASAP7_75t_L rebuffer1")
        replace(table, "rebuffer1\tINVx1_ASAP7_75t_L", "rebuffer1\tINVx9_ASAP7_75t_L")
    elif damage == "unreadable_statement":
        replace(netlist, " INVx1_ASAP7_75t_L rebuffer1 (.A(distributor_q),", " INVx1_ASAP7_75t_L rebuffer1 .A(distributor_q),")
    elif damage == "loop":
        replace(netlist, "NAND2x1_ASAP7_75t_L remap1 (.A(traceback_q0),", "NAND2x1_ASAP7_75t_L remap1 (.A(_000102_),")
    elif damage == "report_differs":
        figures = json.loads(report.read_text())
        figures["figures"]["power_mw"] += 0.5
        report.write_text(json.dumps(figures, indent=1))
    elif damage == "figure_missing":
        figures = json.loads(report.read_text())
        del figures["figures"]["macro_power_mw"]
        report.write_text(json.dumps(figures, indent=1))
    elif damage == "table_missing":
        table.unlink()
    else:
        sys.exit(f"damage: no damage {damage}")
    print(f"damage: {damage} in {folder}")


if __name__ == "__main__":
    main()
