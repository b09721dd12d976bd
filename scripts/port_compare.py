#!/usr/bin/env python3
# Transfer comparison of two RTL versions

import argparse
import bisect
import json
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

SRAM_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"]
STREAMS = ("coef", "res", "apb", "status")
CLOCKS = {"coef": "clk", "res": "clk", "apb": "pclk", "status": "pclk"}
SIDES = ("reference", "new")

# STATUS at offset 0x004; bits 1:0 of the address are ignored
STATUS_WORD = 0x004 >> 2

# descriptor fields of a coefficient beat, bits 127:64
SIZE_BIT = 64
START_BIT = 68
FRAME_BIT = 69
SIZES = ("4x4", "8x8", "16x16", "32x32")
BLOCK_BEATS = (8, 32, 128, 512)

print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"port-compare: {message}", flush=True)


class CompareError(Exception):
    pass


def take_reference(folder):
    """Release RTL committed with its MANIFEST: commit, top, files in order and include folders."""
    try:
        record = json.loads((folder / "MANIFEST").read_text())
        commit, top, names, includes = record["commit"], record["top"], record["files"], record.get("inc") or []
    except (OSError, ValueError, KeyError) as error:
        raise CompareError(f"cannot read the reference's MANIFEST in {folder}: {error}")
    files = [folder / name for name in names]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CompareError(f"the reference lacks {', '.join(missing)}")
    return commit, top, files, [folder / name for name in includes]


def take_new(design, folder, patch):
    files = [Path(name) for name in design["files"]]
    includes = [Path(name) for name in design.get("inc") or []]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CompareError(f"design.json names missing files: {', '.join(missing)}")
    if not patch:
        return files, includes

    # copy and patch the new RTL
    if folder.exists():
        shutil.rmtree(folder)
    for path in files:
        (folder / path.parent).mkdir(parents=True, exist_ok=True)
        shutil.copy(path, folder / path)
    for path in includes:
        shutil.copytree(path, folder / path, dirs_exist_ok=True)
    applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(Path(patch).resolve())],
                             cwd=folder, capture_output=True, text=True)
    if applied.returncode != 0:
        raise CompareError(f"the patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    return [folder / path for path in files], [folder / path for path in includes]


def write_list(path, sources, includes):
    lines = [f"+incdir+{folder}" for folder in includes]
    lines += [str(source) for source in sources]
    path.write_text("\n".join(lines) + "\n")


def simulate(sim, file_list, top, plusargs, record, log, timeout):
    command = [*sim, str(file_list), top, *plusargs, f"+port_record={record.resolve()}"]
    record.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            return f"cannot start the simulator: {error}", 0.0
    seconds = time.monotonic() - start
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if status is None:
        verdict = f"stopped after {timeout} s"
    elif any(line.startswith("BENCH FAIL") for line in lines):
        verdict = next(line for line in lines if line.startswith("BENCH FAIL"))
    elif status != 0:
        verdict = f"simulator exit {status}"
    elif not lines or lines[-1] != "BENCH PASS":
        verdict = f"last line is not BENCH PASS: {lines[-1] if lines else 'empty log'}"
    else:
        verdict = "BENCH PASS"
    return verdict, seconds


class Recording:
    def __init__(self, path):
        self.path = path
        self.coef = []
        self.res = []
        self.apb = []
        self.levels = {"reset": [], "valid": [], "ready": []}
        self.unknown = []
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError:
            raise CompareError(f"{path} was not written")
        with handle:
            if handle.readline().split() != ["transfers", "2"]:
                raise CompareError(f"{path} is no transfer recording")
            for number, line in enumerate(handle, start=2):
                fields = line.split()
                try:
                    kind = fields[0]
                    if kind == "end":
                        return
                    cycle = int(fields[1])
                    if kind == "coef" and len(fields) == 3:
                        self.coef.append((cycle, fields[2]))
                    elif kind == "res" and len(fields) == 3:
                        self.res.append((cycle, fields[2]))
                    elif kind == "apb" and len(fields) == 7:
                        self.apb.append((cycle, *fields[2:]))
                    elif kind in self.levels and len(fields) == 3:
                        self.levels[kind].append((cycle, fields[2]))
                    elif kind == "unknown":
                        self.unknown.append(" ".join(fields[1:]))
                    else:
                        raise ValueError
                except (IndexError, ValueError):
                    raise CompareError(f"cannot read line {number} of {path}: {line.strip()}")
        raise CompareError(f"{path} ends without its end line (the run stopped early)")

    def streams(self):
        """Each stream as a list of (edge, value); STATUS reads keep only the first of each run of equal values."""
        status = []
        apb = []
        for cycle, address, direction, wdata, rdata, error in self.apb:
            if direction == "read" and int(address, 16) >> 2 == STATUS_WORD:
                value = f"{rdata} pslverr {error}"
                if not status or status[-1][1] != value:
                    status.append((cycle, value))
            else:
                apb.append((cycle, f"{address} {direction} wdata {wdata} rdata {rdata} pslverr {error}"))
        return {"coef": self.coef, "res": self.res, "apb": apb, "status": status}

    def releases(self):
        """Edges at which rst_n is first sampled high after being low."""
        edges = []
        low = True
        for edge, value in self.levels["reset"]:
            if value == "1" and low:
                edges.append(edge)
            low = value != "1"
        if not edges:
            raise CompareError(f"{self.path}: rst_n is never released")
        return edges


def pieces(transfers, releases):
    """Split a bus stream at each core reset release; a piece keeps the index of its first transfer."""
    split = [[] for _ in releases]
    position = 0
    for index, (edge, value) in enumerate(transfers):
        while position + 1 < len(releases) and edge >= releases[position + 1]:
            position += 1
        split[position].append((index, edge, value))
    return split


def compare_stream(name, old, new):
    """Return the first difference of one stream, or None."""
    for index, (old_item, new_item) in enumerate(zip(old, new)):
        if old_item[1] != new_item[1]:
            return (f"differs in {name} at transfer {index}: reference {old_item[1]} ({CLOCKS[name]} edge {old_item[0]}), "
                    f"new {new_item[1]} ({CLOCKS[name]} edge {new_item[0]})")
    if len(old) != len(new):
        return f"differs in {name}: {len(old)} transfers in the reference, {len(new)} in the new RTL, the first {min(len(old), len(new))} equal"
    return None


def compare_bus(name, old, new, old_releases, new_releases):
    """Return the first difference between core resets, or None, and the beats left uncompared at resets."""
    # A core reset loses the blocks in flight, and how many of their beats
    # crossed the bus before it depends on the latency. A piece that a reset
    # ends may be shorter on one side if it starts as the other side's does.
    if len(old_releases) != len(new_releases):
        return (f"differs in {name}: {len(old_releases) - 1} core resets in the reference, {len(new_releases) - 1} in the new RTL",
                0)
    uncompared = 0
    old_pieces = pieces(old, old_releases)
    new_pieces = pieces(new, new_releases)
    for number, (old_piece, new_piece) in enumerate(zip(old_pieces, new_pieces)):
        for (index, old_edge, old_value), (_, new_edge, new_value) in zip(old_piece, new_piece):
            if old_value != new_value:
                return (f"differs in {name} at transfer {index}: reference {old_value} ({CLOCKS[name]} edge {old_edge}), "
                        f"new {new_value} ({CLOCKS[name]} edge {new_edge})", uncompared)
        if len(old_piece) != len(new_piece):
            if number == len(old_pieces) - 1:
                return (f"differs in {name}: {len(old)} transfers in the reference, {len(new)} in the new RTL, "
                        f"the first {min(len(old), len(new))} equal", uncompared)
            uncompared += abs(len(old_piece) - len(new_piece))
    return None, uncompared


class Levels:
    """A sampled level, known only at the edges where it changed."""

    def __init__(self, changes):
        self.edges = [edge for edge, _ in changes]
        self.values = [value for _, value in changes]

    def at(self, edge):
        position = bisect.bisect_right(self.edges, edge) - 1
        return self.values[position] if position >= 0 else "x"

    def first_high(self, edge):
        """The first edge from this one on with the level at 1, or None."""
        if self.at(edge) == "1":
            return edge
        position = bisect.bisect_right(self.edges, edge)
        while position < len(self.edges):
            if self.values[position] == "1":
                return self.edges[position]
            position += 1
        return None

    def high_through(self, first, last):
        if self.at(first) != "1":
            return False
        position = bisect.bisect_right(self.edges, first)
        return position >= len(self.edges) or self.edges[position] > last


def descriptor(data):
    if not re.fullmatch(r"[0-9a-f]{32}", data):
        raise CompareError(f"coefficient beat {data} is not a known 128-bit value")
    value = int(data, 16)
    return (value >> SIZE_BIT) & 3, (value >> START_BIT) & 1, (value >> FRAME_BIT) & 1


def blocks_of(recording):
    """Blocks as the distributor frames them, with the edges of their beats and results."""
    events = [(edge, 0, "reset", value) for edge, value in recording.levels["reset"]]
    events += [(edge, 1, "res", data) for edge, data in recording.res]
    events += [(edge, 2, "coef", data) for edge, data in recording.coef]
    events.sort(key=lambda event: event[:2])

    blocks = []
    pending = []
    partial = None
    in_reset = True
    epoch_start = 0
    for edge, _, kind, value in events:
        if kind == "reset":
            if value == "1" and in_reset:
                # A core reset loses every block in flight
                for block in pending + ([partial] if partial else []):
                    block["lost"] = True
                pending = []
                partial = None
                epoch_start = edge
            in_reset = value != "1"
            continue

        if kind == "res":
            if not pending and partial:
                # A block completed with words of zero after a misplaced start
                # gives results before the interrupting beat is taken.
                partial["padded"] = True
                pending.append(partial)
                partial = None
            if not pending:
                raise CompareError(f"result beat at edge {edge} with no block in flight")
            block = pending[0]
            block["results"].append(edge)
            if len(block["results"]) == BLOCK_BEATS[block["size"]]:
                pending.pop(0)
            continue

        # coefficient beat, dropped while the core is in reset
        if in_reset:
            continue
        size, start, frame = descriptor(value)
        if partial and start:
            partial["padded"] = True
            pending.append(partial)
            partial = None
        if not partial:
            if not start:
                continue
            partial = {"block": len(blocks), "size": size, "frame": bool(frame), "beats": [], "results": [],
                       "padded": False, "lost": False, "epoch_start": epoch_start}
            blocks.append(partial)
        partial["beats"].append(edge)
        if len(partial["beats"]) == BLOCK_BEATS[partial["size"]]:
            pending.append(partial)
            partial = None
    return blocks


def latencies(recording):
    """Per block: edges from its last beat taken and from its first to its first result beat offered."""
    valid = Levels(recording.levels["valid"])
    ready = Levels(recording.levels["ready"])
    blocks = blocks_of(recording)
    measured = []
    epoch = None
    for block in blocks:
        if block["epoch_start"] != epoch:
            epoch = block["epoch_start"]
            done = epoch
            previous_last = epoch
        first_beat = block["beats"][0]
        last_beat = block["beats"][-1]
        if block["results"]:
            since = max(previous_last, last_beat)
            offered = valid.first_high(since + 1)
            if offered is None or offered > block["results"][0]:
                raise CompareError(f"block {block['block']}: no res_valid between edge {since} and its first result "
                                   f"beat at edge {block['results'][0]}")
            unloaded = (not block["padded"] and not block["lost"] and done <= first_beat
                        and ready.high_through(last_beat, offered))
            measured.append({
                "block": block["block"],
                "size": SIZES[block["size"]],
                "first_beat": first_beat,
                "last_beat": last_beat,
                "offered": offered,
                "latency": offered - last_beat,
                "from_first": offered - first_beat,
                "frame": block["frame"],
                "padded": block["padded"],
                "unloaded": unloaded,
            })

        # every earlier block's results taken by this edge
        if len(block["results"]) == BLOCK_BEATS[block["size"]]:
            previous_last = block["results"][-1]
            done = max(done, previous_last)
        else:
            done = float("inf")
    return measured


def spread(values):
    values = list(values)
    return f"{min(values)}..{max(values)}" if values else "none"


def print_summary(side, measured):
    """Latencies by size, unloaded blocks and every block; from the first beat without frame-start blocks."""
    say(f"latency of the {side} RTL in clk edges to the first result beat offered, from the last beat taken "
        f"and from the first (frame-start blocks left out there):")
    for size in SIZES:
        rows = [row for run in measured.values() for row in run if row["size"] == size]
        unloaded = [row for row in rows if row["unloaded"]]
        say(f"  {size:>5}: unloaded {spread(row['latency'] for row in unloaded)} ({len(unloaded)} blocks), "
            f"all {spread(row['latency'] for row in rows)} ({len(rows)} blocks); from the first beat, "
            f"unloaded {spread(row['from_first'] for row in unloaded if not row['frame'])}, "
            f"all {spread(row['from_first'] for row in rows if not row['frame'])}")


def main():
    parser = argparse.ArgumentParser(description="Run every bench run on two RTL versions and compare their transfers.")
    parser.add_argument("--reference", required=True, help="folder of the reference RTL with its MANIFEST")
    parser.add_argument("--work", required=True, help="folder for the sources, logs and recordings")
    parser.add_argument("--sim", required=True, help="simulator command: FILE_LIST TOP PLUSARGS... follow")
    parser.add_argument("--period-ns", required=True, help="clk period of both sides, as sign-off gives the bench")
    parser.add_argument("--models", nargs="*", default=[], help="cell models added to both sides")
    parser.add_argument("--recorder", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the new RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        try:
            period = float(args.period_ns)
        except ValueError:
            period = 0.0
        if not period > 0.0:
            raise CompareError(f"the clk period '{args.period_ns}' is no positive number of ns")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path("design.json").read_text())
        bench = design["bench"]
        for path in [*args.models, args.recorder, *SRAM_MODELS, *bench["files"]]:
            if not Path(path).is_file():
                raise CompareError(f"missing file {path}")

        # both versions of the RTL
        commit, reference_top, reference_files, reference_includes = take_reference(Path(args.reference))
        say(f"reference: rtl/ at {commit[:7]}, {len(reference_files)} files, in {args.reference}")
        new_files, new_includes = take_new(design, work / "new", args.patch)
        say(f"new: the working tree's files of design.json, {len(new_files)} files"
            + (f", with {args.patch} applied in {work / 'new'}" if args.patch else ""))
        if reference_top != design["top"]:
            raise CompareError(f"the reference top is {reference_top}, the new one {design['top']}")

        bench_sources = [*args.models, *SRAM_MODELS, *bench["files"], args.recorder]
        write_list(work / "reference.f", [*reference_files, *bench_sources], [*reference_includes, *(bench.get("inc") or [])])
        write_list(work / "new.f", [*new_files, *bench_sources], [*new_includes, *(bench.get("inc") or [])])
    except (CompareError, OSError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # every bench run on both sides at one clk period
    runs = []
    for entry in bench["plusargs"]:
        plusargs = shlex.split(entry)
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        folder = work / "runs" / re.sub(r"[^A-Za-z0-9]+", "_", name)
        folder.mkdir(parents=True, exist_ok=True)
        runs.append((name, folder, [*plusargs, f"+period_ns={args.period_ns}"]))
    if not runs:
        say("FAIL design.json lists no bench run")
        return 1
    say(f"{len(runs)} runs on each side with clk at {args.period_ns} ns, {args.jobs} at a time")

    sim = shlex.split(args.sim)
    verdicts = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, folder, plusargs in runs:
            for side in SIDES:
                job = pool.submit(simulate, sim, work / f"{side}.f", bench["top"], plusargs,
                                  folder / f"{side}.rec", folder / f"{side}.log", args.timeout)
                jobs[job] = (name, side)
        for job in as_completed(jobs):
            name, side = jobs[job]
            verdict, seconds = job.result()
            verdicts[name, side] = verdict
            say(f"{name} {side}: {verdict} ({seconds:.1f} s)")

    # compare the streams run by run
    failures = 0
    differences = 0
    totals = dict.fromkeys(STREAMS, 0)
    measured = {side: {} for side in SIDES}
    for name, folder, _ in runs:
        failed = False
        for side in SIDES:
            if verdicts[name, side] != "BENCH PASS":
                say(f"FAIL {name}: the {side} run did not end with BENCH PASS: {verdicts[name, side]} "
                    f"(see {folder / (side + '.log')})")
                failed = True
        try:
            recordings = {side: Recording(folder / f"{side}.rec") for side in SIDES}
            for side in SIDES:
                if recordings[side].unknown:
                    raise CompareError(f"the {side} run has a handshake with an unknown side, the first at "
                                       f"{recordings[side].unknown[0]}")
            streams = {side: recordings[side].streams() for side in SIDES}
            releases = {side: recordings[side].releases() for side in SIDES}
        except CompareError as error:
            say(f"FAIL {name}: {error}")
            failures += 1
            continue

        found = []
        uncompared = {}
        for stream in STREAMS:
            old, new = streams["reference"][stream], streams["new"][stream]
            if stream in ("coef", "res"):
                difference, uncompared[stream] = compare_bus(stream, old, new, releases["reference"], releases["new"])
                compared = (len(old) + len(new) - uncompared[stream]) // 2
            else:
                difference = compare_stream(stream, old, new)
                compared = min(len(old), len(new))
            if difference:
                found.append(difference)
            totals[stream] += compared
        counts = ", ".join(f"{stream} {len(streams['new'][stream])}" for stream in STREAMS)
        cuts = ", ".join(f"{stream} {count}" for stream, count in uncompared.items() if count)
        if cuts:
            counts += f"; beats cut by core resets on one side only: {cuts}"
        if not any(streams["new"][stream] for stream in ("coef", "res")):
            say(f"FAIL {name}: no beat was taken on either bus")
            failed = True
        if found:
            differences += 1
            for difference in found:
                say(f"FAIL {name}: {difference}")
        else:
            say(f"{name}: equal, {counts}")

        # latencies block by block
        for side in SIDES:
            try:
                measured[side][name] = latencies(recordings[side])
            except CompareError as error:
                say(f"FAIL {name}: latency of the {side} run: {error}")
                failed = True
        failures += failed

    # latencies of both sides for the latency check
    for side in SIDES:
        (work / f"latency_{side}.json").write_text(json.dumps(
            {"period_ns": args.period_ns, "runs": measured[side]}, indent=1) + "\n")
        if measured[side]:
            print_summary(side, measured[side])

    say(f"{len(runs)} runs, transfers compared: " + ", ".join(f"{stream} {totals[stream]}" for stream in STREAMS)
        + f"; {differences} runs differ, {failures} failed runs, {time.monotonic() - start:.0f} s")
    return 1 if failures or differences else 0


if __name__ == "__main__":
    sys.exit(main())
