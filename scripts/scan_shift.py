#!/usr/bin/env python3
# Scan shift check

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Cells, Netlist  # noqa: E402

CHAINS = 8
CLOCK_OF_CHAIN = ["clk"] * 7 + ["pclk"]
EXTRA_CYCLES = 64


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.cells, *args.models]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    print(f"scan_shift: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    cells = Cells([args.cells, *args.models])
    print(f"scan_shift: {len(netlist.instances)} instances")

    # trace the chains
    chains, faults = trace_chains(netlist, cells)
    with open(work / "chains.txt", "w") as table:
        for index, chain in enumerate(chains):
            flops = chain or []
            first = flops[-1] if flops else "-"
            last = flops[0] if flops else "-"
            table.write(f"{index} {len(flops)} {first} {last}\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if any(chain is None for chain in chains):
        fail("the chains could not all be traced, so no shift was simulated")

    # write the chain lengths
    lengths = [len(chain) for chain in chains]
    with open(work / "chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write(f"localparam int CYCLES = {max(lengths) + EXTRA_CYCLES};\n")

    # drop the physical cells
    # Tap, fill and decap cells have no signal pins and no Liberty function,
    # and the final layout holds hundreds of thousands of them.
    missing = sorted({master for master, pins in netlist.instances.values() if master not in cells.outputs and pins})
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")
    text = Path(args.netlist).read_text()
    text, dropped = re.subn(r"^[ \t]*[\w$]+[ \t]+(?:\\\S+|[\w$]+)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)
    logic_netlist = work / "netlist.v"
    logic_netlist.write_text(text)
    print(f"scan_shift: {dropped} cells without pins left out of the simulation")

    # build the simulation
    # The C++ is compiled without optimization, because the shift itself runs
    # in under a second and the compile of 70,000 cells takes minutes.
    testbench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "unique",
               "--output-split", "20000", "--Mdir", str(build), "-I" + str(work),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(testbench), str(logic_netlist), args.cells, *args.models]
    # The build is kept while the key over its sources and command matches the
    # key written after its last good build. The key goes first, so that a
    # failed or stopped build is never taken for current.
    key = build_key(command, [testbench, logic_netlist, work / "chains.svh", Path(args.cells), *map(Path, args.models)])
    key_file = build / "build.key"
    binary = build / "Vscan_shift_tb"
    if binary.is_file() and key_file.is_file() and key_file.read_text() == key:
        print(f"scan_shift: the simulation in {build} is current")
    else:
        key_file.unlink(missing_ok=True)
        print(f"scan_shift: building the simulation in {build}")
        log = work / "build.log"
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, MAKEFLAGS=f"-j{args.jobs}"))
        if result.returncode != 0:
            print(log.read_text()[-3000:])
            fail(f"the simulation did not build (see {log})")
        key_file.write_text(key)
        print(f"scan_shift: built in {time.time() - started:.0f} s")

    # shift
    log = work / "shift.log"
    with open(log, "w") as output:
        result = subprocess.run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    print(text, end="")
    passed = re.findall(r"^pass chain (\d+)", text, re.M)
    failed = re.findall(r"^FAIL chain (\d+)", text, re.M)
    if result.returncode != 0 or "scan_shift_tb: done" not in text:
        fail(f"the simulation stopped early (see {log})")
    if len(passed) + len(failed) != CHAINS:
        fail(f"the simulation judged {len(passed) + len(failed)} of {CHAINS} chains")
    if failed or faults:
        fail(f"{len(failed)} chains failed the shift, {len(faults)} faults in the trace")
    print(f"scan_shift: all {CHAINS} chains shift, {sum(lengths)} flops, in {time.time() - started:.0f} s")


def build_key(command, sources):
    root = str(Path(__file__).resolve().parent.parent)
    digest = hashlib.sha256()
    for word in command:
        digest.update(word.replace(root, ".").encode() + b"\0")
    for source in sources:
        digest.update(hashlib.sha256(source.read_bytes()).hexdigest().encode() + b"\0")
    return digest.hexdigest()


def trace_chains(netlist, cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = cells.outputs.get(master, [])
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    aliases = {target: source for target, source in netlist.assigns}

    def source_of(net, through_gates=False):
        # Follow buffers, inverters and, for clocks, clock gates back to a port or a cell.
        for _ in range(256):
            if net in aliases:
                net = aliases[net]
                continue
            if netlist.ports.get(net) == "input":
                return ("port", net)
            if net not in drivers:
                return ("none", net)
            name, pin = drivers[net]
            master, pins = netlist.instances[name]
            if cells.single_input(master):
                net = pins.get(cells.inputs[master][0], "")
            elif through_gates and master.startswith("ICG"):
                net = pins.get("CLK", "")
            else:
                return ("cell", name)
        return ("none", net)

    scan_flops = {name for name, (master, pins) in netlist.instances.items() if "SI" in pins and "SE" in pins}
    print(f"scan_shift: {len(scan_flops)} scan flops")
    chains = []
    faults = []
    on_chain = {}
    for index in range(CHAINS):
        out_net = f"scan_out[{index}]"
        flops = []
        kind, name = source_of(out_net)
        while kind == "cell" and name in scan_flops and name not in on_chain:
            on_chain[name] = index
            flops.append(name)
            kind, name = source_of(netlist.instances[name][1]["SI"])
        if kind == "cell" and name in on_chain:
            faults.append(f"chain {index} runs into {name}, which is already on chain {on_chain[name]}")
            chains.append(None)
            continue
        if (kind, name) != ("port", f"scan_in[{index}]"):
            where = {"port": f"port {name}", "cell": f"{name}, which is no scan flop",
                     "none": f"net {name}, which no cell drives"}[kind]
            faults.append(f"chain {index} breaks after {len(flops)} flops, at {where}")
            chains.append(None)
            continue
        clocks = {source_of(netlist.instances[flop][1].get("CLK", ""), through_gates=True)[1] for flop in flops}
        if clocks != {CLOCK_OF_CHAIN[index]}:
            faults.append(f"chain {index} is clocked by {', '.join(sorted(clocks))}, not {CLOCK_OF_CHAIN[index]}")
        print(f"scan_shift: chain {index} on {', '.join(sorted(clocks))}, {len(flops)} flops, "
              f"from {flops[-1] if flops else '-'} to {flops[0] if flops else '-'}")
        chains.append(flops)
    left = len(scan_flops) - len(on_chain)
    if left:
        example = sorted(scan_flops - set(on_chain))[0]
        faults.append(f"{left} scan flops are on no chain, such as {example}")
    return chains, faults


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


if __name__ == "__main__":
    main()
