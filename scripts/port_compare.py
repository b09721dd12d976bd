#!/usr/bin/env python3
# Port comparison of two RTL versions

import argparse
import io
import json
import re
import shlex
import shutil
import subprocess
import sys
import tarfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

SRAM_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"]
CLOCKS = ("clk", "pclk")

print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"port-compare: {message}", flush=True)


class CompareError(Exception):
    pass


def git(*args):
    try:
        run = subprocess.run(["git", *args], capture_output=True)
    except FileNotFoundError:
        raise CompareError("git is not installed, so the reference RTL cannot be taken from the repository")
    return run


def take_reference(commit, folder):
    if git("rev-parse", "--is-inside-work-tree").returncode != 0:
        raise CompareError("this folder is no git checkout, so the reference RTL cannot be taken")
    found = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    if found.returncode != 0:
        raise CompareError(f"commit {commit} is not in this repository (a shallow clone can lack it)")
    full = found.stdout.decode().strip()

    design = git("show", f"{full}:design.json")
    if design.returncode != 0:
        raise CompareError(f"commit {commit} holds no design.json")
    design = json.loads(design.stdout)

    # unpack the reference RTL
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    paths = sorted({str(Path(name).parent) for name in design["files"]} | set(design.get("inc") or []))
    archive = git("archive", "--format=tar", full, "--", *paths)
    if archive.returncode != 0:
        raise CompareError(f"git archive of {' '.join(paths)} at {commit} failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    files = [folder / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CompareError(f"the reference lacks {', '.join(missing)}")
    return full, design["top"], files, [folder / name for name in design.get("inc") or []]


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


def output_ports(files, top):
    """Names and widths of the outputs of the top module, in declaration order."""
    pattern = re.compile(rf"\bmodule\s+{re.escape(top)}\b")
    for path in files:
        text = path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = pattern.search(text)
        if match:
            break
    else:
        raise CompareError(f"no file declares module {top}")

    # skip the parameter list to the port list
    position = match.end()
    header = text[position:]
    parameters = re.match(r"\s*(import[^;]*;\s*)*#\s*\(", header)
    if parameters:
        position += closing(header, parameters.end() - 1) + 1
        header = text[position:]
    opening = re.match(r"\s*\(", header)
    if not opening:
        raise CompareError(f"cannot read the port list of {top} in {path}")
    ports = header[opening.end() - 1:closing(header, opening.end() - 1)][1:]

    outputs = []
    direction = None
    for item in ports.split(","):
        words = item.split()
        if not words:
            raise CompareError(f"cannot read the port list of {top} in {path}")
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            width_text = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
            if re.search(r"\[", item) and not width_text:
                raise CompareError(f"cannot read the width of {item.strip()} in {path}")
            width = abs(int(width_text.group(1)) - int(width_text.group(2))) + 1 if width_text else 1
        name = re.search(r"(\w+)\s*$", item)
        if not name or direction is None:
            raise CompareError(f"cannot read the port {item.strip()} of {top} in {path}")
        if direction == "output":
            outputs.append(f"{name.group(1)}:{width}")
    if not outputs:
        raise CompareError(f"module {top} in {path} has no outputs")
    return outputs


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CompareError("unbalanced parentheses in a module header")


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


def samples(path, ports):
    """Yield each sample of a recording as (line number, fields); the last item is the end line."""
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["ports"]:
            raise CompareError(f"{path} has no port header")
        if header[1:] != ports:
            raise CompareError(f"{path} records {' '.join(header[1:])}, the top has {' '.join(ports)}")
        count = 0
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if fields[:1] == ["end"]:
                if len(fields) != 3:
                    raise CompareError(f"cannot read line {number} of {path}: {line.strip()}")
                return count
            if len(fields) != 3 + len(ports) or fields[0] not in CLOCKS:
                raise CompareError(f"cannot read line {number} of {path}: {line.strip()}")
            count += 1
            yield fields
    raise CompareError(f"{path} ends without its end line (the run stopped early)")


def compare(run, reference, new, ports):
    """Return the sample count and the first difference or None."""
    names = [port.split(":")[0] for port in ports]
    old_samples = samples(reference, ports)
    new_samples = samples(new, ports)
    count = 0
    while True:
        old_end = new_end = None
        try:
            old = next(old_samples)
        except StopIteration as stop:
            old_end = stop.value
        try:
            current = next(new_samples)
        except StopIteration as stop:
            new_end = stop.value
        if old_end is not None or new_end is not None:
            break
        count += 1
        if old == current:
            continue
        if old[:3] != current[:3]:
            return count, (f"{run}: sample {count} differs: reference {old[0]} cycle {old[1]} at {old[2]} ns, "
                           f"new {current[0]} cycle {current[1]} at {current[2]} ns")
        ports_differing = [f"{name} reference {a} new {b}" for name, a, b in zip(names, old[3:], current[3:]) if a != b]
        return count, f"{run}: {'; '.join(ports_differing)}; differs at {old[0]} cycle {old[1]} ({old[2]} ns)"
    if old_end is None or new_end is None:
        longer, shorter = ("reference", "new") if new_end is not None else ("new", "reference")
        return count, f"{run}: the {shorter} recording ends after {count} samples, the {longer} one goes on"
    if count == 0:
        return 0, f"{run}: the recordings hold no sample"
    return count, None


def main():
    parser = argparse.ArgumentParser(description="Run every bench run on two RTL versions and compare their outputs in every cycle.")
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--work", required=True, help="folder for the sources, logs and recordings")
    parser.add_argument("--sim", required=True, help="simulator command: FILE_LIST TOP PLUSARGS... follow")
    parser.add_argument("--models", nargs="*", default=[], help="cell models added to both sides")
    parser.add_argument("--recorder", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the new RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path("design.json").read_text())
        bench = design["bench"]
        for path in [*args.models, args.recorder, *SRAM_MODELS, *bench["files"]]:
            if not Path(path).is_file():
                raise CompareError(f"missing file {path}")

        # both versions of the RTL
        commit, reference_top, reference_files, reference_includes = take_reference(args.reference, work / "reference")
        say(f"reference: rtl/ at {commit[:7]}, {len(reference_files)} files, in {work / 'reference'}")
        new_files, new_includes = take_new(design, work / "new", args.patch)
        say(f"new: the working tree's files of design.json, {len(new_files)} files"
            + (f", with {args.patch} applied in {work / 'new'}" if args.patch else ""))
        if reference_top != design["top"]:
            raise CompareError(f"the reference top is {reference_top}, the new one {design['top']}")

        # the outputs of both tops
        ports = output_ports(new_files, design["top"])
        reference_ports = output_ports(reference_files, design["top"])
        if reference_ports != ports:
            raise CompareError(f"the outputs differ: reference {' '.join(reference_ports)}, new {' '.join(ports)}")
        with open(args.recorder) as handle:
            recorded = re.search(r'"ports ([^"]*)"', handle.read())
        if not recorded or recorded.group(1).split() != ports:
            raise CompareError(f"{args.recorder} does not record exactly the outputs {' '.join(ports)}")
        say(f"outputs of {design['top']}: {' '.join(ports)}")

        bench_sources = [*args.models, *SRAM_MODELS, *bench["files"], args.recorder]
        write_list(work / "reference.f", [*reference_files, *bench_sources], [*reference_includes, *(bench.get("inc") or [])])
        write_list(work / "new.f", [*new_files, *bench_sources], [*new_includes, *(bench.get("inc") or [])])
    except (CompareError, OSError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # every bench run on both sides
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in bench["plusargs"]:
        plusargs = shlex.split(entry)
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        folder = work / "runs" / re.sub(r"[^A-Za-z0-9]+", "_", name)
        folder.mkdir(parents=True, exist_ok=True)
        runs.append((name, folder, [*plusargs, f"+period_ns={period}"]))
    if not runs:
        say("FAIL design.json lists no bench run")
        return 1
    say(f"{len(runs)} runs on each side, {args.jobs} at a time")

    sim = shlex.split(args.sim)
    verdicts = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, folder, plusargs in runs:
            for side in ("reference", "new"):
                job = pool.submit(simulate, sim, work / f"{side}.f", bench["top"], plusargs,
                                  folder / f"{side}.rec", folder / f"{side}.log", args.timeout)
                jobs[job] = (name, side)
        for job in as_completed(jobs):
            name, side = jobs[job]
            verdict, seconds = job.result()
            verdicts[name, side] = verdict
            say(f"{name} {side}: {verdict} ({seconds:.1f} s)")

    # compare the recordings run by run
    failures = 0
    differences = 0
    total = 0
    for name, folder, _ in runs:
        failed = False
        for side in ("reference", "new"):
            if verdicts[name, side] != "BENCH PASS":
                say(f"FAIL {name}: the {side} run did not end with BENCH PASS: {verdicts[name, side]} "
                    f"(see {folder / (side + '.log')})")
                failed = True
        try:
            count, difference = compare(name, folder / "reference.rec", folder / "new.rec", ports)
        except (CompareError, OSError) as error:
            say(f"FAIL {name}: {error}")
            failures += 1
            continue
        total += count
        if difference:
            say(f"FAIL {difference}")
            if "differs" in difference:
                differences += 1
            else:
                failed = True
        else:
            say(f"{name}: {count} samples each side, equal")
        failures += failed

    say(f"{len(runs)} runs, {total} samples each side, {differences} differences, "
        f"{failures} failed runs, {time.monotonic() - start:.0f} s")
    return 1 if failures or differences else 0


if __name__ == "__main__":
    sys.exit(main())
