#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the standard cells from their Liberty files.")
    parser.add_argument("--out", required=True, help="folder for the models and the unpacked Liberty")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    plain = out / "lib"
    plain.mkdir(parents=True, exist_ok=True)

    # unpack the libraries
    texts = []
    for lib in args.libs:
        path = Path(lib)
        if not path.is_file():
            sys.exit(f"cell_models: no Liberty file {lib}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        target = plain / path.name.removesuffix(".gz")
        target.write_text(text)
        texts.append((target, text))
    print(f"cell_models: {len(texts)} Liberty files unpacked into {plain}")

    # translate the functions
    logic = out / "logic.v"
    commands = [f"read_liberty -ignore_miss_func {target}" for target, _ in texts]
    commands.append(f"write_verilog -noattr {logic}")
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not logic.is_file():
        print(run.stdout + run.stderr)
        sys.exit("cell_models: the Liberty translation failed")
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", logic.read_text(), re.M))

    # add the clock gates
    # The translation leaves out integrated clock gates, whose behaviour is a
    # statetable. Each is written here from its clock gate pin attributes.
    gates = []
    for _, text in texts:
        gates.extend(clock_gates(text))
    models = [gate_model(gate) for gate in gates if gate["name"] not in defined]
    unknown = [gate["name"] for gate in gates if gate["kind"] != "latch_posedge_precontrol"]
    if unknown:
        sys.exit(f"cell_models: no model for the clock gate style of {', '.join(unknown)}")

    cells = out / "cells.v"
    cells.write_text(logic.read_text() + "\n" + "\n".join(models))
    print(f"cell_models: {len(defined)} cells from Liberty and {len(models)} clock gates in {cells}")


def clock_gates(text):
    found = []
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = cell_body(text, match.end())
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_text = cell_body(body, pin.end())
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if re.search(rf"\b{role}\s*:\s*true", pin_text):
                    pins[role] = pin.group(1)
        if len(pins) != 4:
            sys.exit(f"cell_models: clock gate {match.group(1)} lacks a clock, enable, test or output pin")
        found.append({"name": match.group(1), "kind": kind.group(1), **pins})
    return found


def cell_body(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def gate_model(gate):
    clock = gate["clock_gate_clock_pin"]
    enable = gate["clock_gate_enable_pin"]
    test = gate["clock_gate_test_pin"]
    out = gate["clock_gate_out_pin"]
    return f"""module {gate['name']}({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  reg open_state;
  always @*
    if (!{clock})
      open_state = {enable} | {test};
  assign {out} = {clock} & open_state;
endmodule
"""


if __name__ == "__main__":
    main()
