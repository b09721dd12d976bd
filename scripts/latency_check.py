#!/usr/bin/env python3
# Latency check against the interface document

import argparse
import json
import re
import sys
from pathlib import Path

SIZES = ("4x4", "8x8", "16x16", "32x32")
TABLE_TITLE = "Latency of the first result beat"
COLUMNS = ("transform size", "unloaded, at least", "unloaded, at most", "any block, at least")
BOUNDS = ("unloaded_min", "unloaded_max", "any_min")


def say(message):
    print(f"latency-check: {message}", flush=True)


class TableError(Exception):
    pass


def read_table(text):
    """Bounds by size from the list-table of the Latency section."""
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}"]
    if len(starts) != 1:
        raise TableError(f"the document holds {len(starts)} tables titled '{TABLE_TITLE}', not one")

    # rows of the table, each a list of cells
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        item = re.match(r"\s*(\*\s+)?-\s*(.*)$", line)
        if not item:
            raise TableError(f"cannot read the table line '{line.strip()}'")
        if item.group(1):
            rows.append([])
        elif not rows:
            raise TableError(f"a cell before the first row: '{line.strip()}'")
        rows[-1].append(item.group(2).strip().strip("`"))

    if not rows or tuple(rows[0]) != COLUMNS:
        raise TableError(f"the header is {rows[0] if rows else 'missing'}, expected {list(COLUMNS)}")
    bounds = {}
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            raise TableError(f"the row {row} has {len(row)} cells, not {len(COLUMNS)}")
        size = row[0]
        if size not in SIZES or size in bounds:
            raise TableError(f"the row {row} names no transform size, or one already given")
        if not all(re.fullmatch(r"\d+", cell) for cell in row[1:]):
            raise TableError(f"the row {row} holds a bound that is no whole number of cycles")
        values = dict(zip(BOUNDS, (int(cell) for cell in row[1:])))
        if not values["any_min"] <= values["unloaded_min"] <= values["unloaded_max"]:
            raise TableError(f"the bounds of {size} are out of order: {row[1:]}")
        bounds[size] = values
    missing = [size for size in SIZES if size not in bounds]
    if missing:
        raise TableError(f"the table has no row for {', '.join(missing)}")
    return bounds


def check(bounds, measured):
    """Return the failures of the measured blocks against the bounds, and a summary line per size."""
    failures = []
    lines = []
    for size in SIZES:
        limit = bounds[size]
        rows = [(run, row) for run, blocks in measured.items() for row in blocks if row["size"] == size]
        unloaded = [(run, row) for run, row in rows if row["unloaded"]]
        if not unloaded:
            failures.append(f"{size}: no unloaded block in the runs, so its range is unchecked")
        for run, row in unloaded:
            if not limit["unloaded_min"] <= row["latency"] <= limit["unloaded_max"]:
                failures.append(f"{size}: {run} block {row['block']} unloaded, latency {row['latency']} outside "
                                f"{limit['unloaded_min']} to {limit['unloaded_max']} (last beat at clk edge "
                                f"{row['last_beat']}, first result offered at {row['offered']})")
        for run, row in rows:
            if row["latency"] < limit["any_min"]:
                failures.append(f"{size}: {run} block {row['block']} latency {row['latency']} below "
                                f"{limit['any_min']} (last beat at clk edge {row['last_beat']}, first result "
                                f"offered at {row['offered']})")
        latencies = [row["latency"] for _, row in rows]
        quiet = [row["latency"] for _, row in unloaded]
        lines.append(f"{size}: unloaded {min(quiet, default='-')} to {max(quiet, default='-')} in {len(quiet)} blocks "
                     f"(bounds {limit['unloaded_min']} to {limit['unloaded_max']}), every block at least "
                     f"{min(latencies, default='-')} in {len(latencies)} blocks (bound {limit['any_min']})")
    return failures, lines


def run_check(document, measured_path):
    try:
        bounds = read_table(Path(document).read_text())
    except (OSError, TableError) as error:
        return [f"cannot read the latency table of {document}: {error}"], []
    try:
        measured = json.loads(Path(measured_path).read_text())["runs"]
    except (OSError, ValueError, KeyError) as error:
        return [f"cannot read the measured latencies {measured_path}: {error}"], []
    if not measured:
        return [f"{measured_path} holds no run"], []
    return check(bounds, measured)


def selftest(document, measured_path, work):
    """Every changed copy must fail for its own reason, and the document itself must pass."""
    work.mkdir(parents=True, exist_ok=True)
    text = Path(document).read_text()
    bounds = read_table(text)
    cases = []

    # each bound one cycle tighter, in a copy of the document
    # The upper bound allows for later blocks, which the runs need not
    # reach, so its copy sits one cycle under the largest measured latency.
    # The other bounds of the size move only as far as the table's order needs.
    measured = json.loads(Path(measured_path).read_text())["runs"]
    for size in SIZES:
        quiet = [row["latency"] for blocks in measured.values() for row in blocks
                 if row["size"] == size and row["unloaded"]]
        for bound, reason in (("unloaded_min", "outside"), ("unloaded_max", "outside"), ("any_min", "below")):
            tighter = {name: dict(values) for name, values in bounds.items()}
            limit = tighter[size]
            if bound == "unloaded_max":
                limit["unloaded_max"] = min(limit["unloaded_max"], max(quiet, default=limit["unloaded_max"])) - 1
                limit["unloaded_min"] = min(limit["unloaded_min"], limit["unloaded_max"])
                limit["any_min"] = min(limit["any_min"], limit["unloaded_min"])
            else:
                limit[bound] += 1
                limit["unloaded_min"] = max(limit["unloaded_min"], limit["any_min"])
                limit["unloaded_max"] = max(limit["unloaded_max"], limit["unloaded_min"])
            path = work / f"{size}_{bound}.rst"
            path.write_text(replace_table(text, tighter))
            name = "unloaded_max under the largest measured" if bound == "unloaded_max" else f"{bound} one cycle tighter"
            cases.append((f"{size} {name}", path, measured_path, f"^{size}: .*{reason}"))

    # a table that cannot be read, and a size left out
    path = work / "unreadable.rst"
    path.write_text(text.replace(f".. list-table:: {TABLE_TITLE}", ".. list-table:: Latency"))
    cases.append(("table without its title", path, measured_path, "cannot read the latency table"))
    path = work / "no_32x32.rst"
    path.write_text(replace_table(text, {size: values for size, values in bounds.items() if size != "32x32"}))
    cases.append(("table without 32x32", path, measured_path, "cannot read the latency table.*no row for 32x32"))

    # measurements without an unloaded 8x8 block
    measured = json.loads(Path(measured_path).read_text())
    for blocks in measured["runs"].values():
        for row in blocks:
            if row["size"] == "8x8":
                row["unloaded"] = False
    path = work / "no_unloaded_8x8.json"
    path.write_text(json.dumps(measured))
    cases.append(("no unloaded 8x8 block", document, path, "8x8: no unloaded block"))

    missed = 0
    failures, _ = run_check(document, measured_path)
    if failures:
        say(f"selftest: the document itself fails: {failures[0]}")
        missed += 1
    caught = 0
    for name, case_document, case_measured, expected in cases:
        failures, _ = run_check(case_document, case_measured)
        reason = next((failure for failure in failures if re.search(expected, failure)), None)
        if not failures:
            say(f"selftest: {name}: passed, but must fail")
            missed += 1
        elif not reason:
            say(f"selftest: {name}: failed for another reason: {failures[0]}")
            missed += 1
        else:
            say(f"selftest: {name}: fails ({reason})")
            caught += 1
    say(f"selftest: {caught} of {len(cases)} changed copies caught, the document itself "
        + ("fails" if missed > len(cases) - caught else "passes"))
    return 1 if missed else 0


def replace_table(text, bounds):
    """The document with the rows of the latency table written from bounds."""
    lines = text.splitlines(keepends=True)
    start = next(number for number, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}")
    end = start + 1
    while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
        end += 1
    while not lines[end - 1].strip():
        end -= 1
    rows = ["   * - " + COLUMNS[0] + "\n"] + [f"     - {column}\n" for column in COLUMNS[1:]]
    for size, values in bounds.items():
        rows.append(f"   * - {size}\n")
        rows += [f"     - {values[bound]}\n" for bound in BOUNDS]
    return "".join(lines[:start + 1]) + "   :header-rows: 1\n\n" + "".join(rows) + "".join(lines[end:])


def main():
    parser = argparse.ArgumentParser(description="Hold measured block latencies to the table of the interface document.")
    parser.add_argument("--doc", required=True, help="interface document with the latency table")
    parser.add_argument("--measured", required=True, help="latencies written by the port comparison")
    parser.add_argument("--selftest", metavar="DIR", help="check changed copies of the table in DIR instead")
    args = parser.parse_args()

    if args.selftest:
        try:
            return selftest(args.doc, args.measured, Path(args.selftest))
        except (OSError, ValueError, KeyError, TableError) as error:
            say(f"selftest: FAIL cannot prepare the cases: {error}")
            return 1

    failures, lines = run_check(args.doc, args.measured)
    for line in lines:
        say(line)
    for failure in failures:
        say(f"FAIL {failure}")
    say("pass" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
