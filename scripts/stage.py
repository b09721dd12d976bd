#!/usr/bin/env python3
# Content-keyed flow stage

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

# A cached hash is kept only for a file left alone this long before it was
# hashed. A write in the same clock tick as the hash would otherwise keep its
# size and times and be taken for the old content.
SETTLED_NS = 2_000_000_000
CHUNK = 1 << 20


def main():
    argv = sys.argv[1:]
    if argv == ["--selftest"]:
        sys.exit(selftest())
    if "--" not in argv:
        sys.exit("stage: give the command after --")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser(
        usage="stage.py NAME --keys DIR [--in FILE...] [--env NAME...] [--out FILE...] [--log FILE] -- COMMAND",
        description="Run a flow stage only when the content of what it reads has changed since its last good run.")
    parser.add_argument("name")
    parser.add_argument("--keys", required=True, help="folder of the stage keys")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--env", dest="variables", nargs="*", default=[], help="environment variables the stage reads")
    parser.add_argument("--out", dest="outputs", nargs="*", default=[], help="files the stage writes")
    parser.add_argument("--log", help="copy of the command's output")
    args = parser.parse_args(argv[:split])
    if not command:
        sys.exit("stage: give the command after --")
    sys.exit(run_stage(args, command))


# paths of the checkout
# Keys must not change with the folder of the checkout, so its own path is
# cut out of every value and file name. CURDIR in make is the physical path.
def checkout_roots():
    roots = {os.getcwd(), os.path.realpath(os.getcwd())}
    if os.environ.get("PWD") and os.path.realpath(os.environ["PWD"]) == os.path.realpath(os.getcwd()):
        roots.add(os.environ["PWD"])
    return sorted(roots, key=len, reverse=True)


def portable(text, roots):
    for root in roots:
        text = re.sub(re.escape(root) + r"(?=/|\s|$)", ".", text)
    return text


def display_path(path, roots):
    normal = os.path.normpath(path)
    if os.path.isabs(normal):
        for root in roots:
            if normal.startswith(root + os.sep):
                return os.path.relpath(normal, root)
    return normal


class Hashes:
    def __init__(self, path):
        self.path = path
        self.entries = {}
        self.changed = False
        try:
            self.entries = json.loads(path.read_text())
        except (OSError, ValueError):
            self.entries = {}

    def digest(self, path):
        try:
            status = os.stat(path)
        except FileNotFoundError:
            return None
        if not os.path.isfile(path):
            sys.exit(f"stage: {path} is not a file, list the files it holds")
        real = os.path.realpath(path)
        signature = [status.st_size, status.st_mtime_ns, status.st_ctime_ns, status.st_ino]
        entry = self.entries.get(real)
        if entry and entry[:4] == signature:
            return entry[4]
        digest = file_digest(path)
        if time.time_ns() - max(status.st_mtime_ns, status.st_ctime_ns) > SETTLED_NS:
            self.entries[real] = signature + [digest]
            self.changed = True
        return digest

    def save(self):
        if not self.changed:
            return
        self.path.parent.mkdir(parents=True, exist_ok=True)
        kept = {path: entry for path, entry in self.entries.items() if os.path.isfile(path)}
        temporary = self.path.with_name(f"{self.path.name}.{os.getpid()}")
        temporary.write_text(json.dumps(kept, indent=0, sort_keys=True))
        os.replace(temporary, self.path)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def material_key(material):
    return hashlib.sha256(json.dumps(material, sort_keys=True).encode()).hexdigest()


# A key is trusted only when it parses, holds every part and its hash still
# matches what it records, so a cut or edited key counts as no key.
def read_key(path):
    try:
        stored = json.loads(path.read_text())
    except FileNotFoundError:
        return None, "no key of an earlier good run"
    except (OSError, ValueError):
        return None, "the key of the last run is unreadable"
    parts = ("key", "stage", "command", "files", "variables", "outputs")
    if not isinstance(stored, dict) or any(part not in stored for part in parts):
        return None, "the key of the last run is incomplete"
    material = {part: stored[part] for part in ("stage", "command", "files", "variables")}
    if material_key(material) != stored["key"]:
        return None, "the key of the last run does not match its content"
    return stored, None


def differences(old, new):
    found = []
    for path in sorted(set(old["files"]) | set(new["files"])):
        before = old["files"].get(path, "not read")
        after = new["files"].get(path, "not read")
        if before == after:
            continue
        if after == "missing":
            found.append(f"{path} is missing")
        elif before == "not read":
            found.append(f"{path} is new")
        elif after == "not read":
            found.append(f"{path} is no longer read")
        else:
            found.append(f"{path} changed")
    for name in sorted(set(old["variables"]) | set(new["variables"])):
        before = old["variables"].get(name)
        after = new["variables"].get(name)
        if before != after:
            found.append(f"{name} changed from {shown(before)} to {shown(after)}")
    if old["command"] != new["command"]:
        found.append("the command changed")
    return found


def shown(value):
    if value is None:
        return "unset"
    if len(value) > 40:
        value = value[:37] + "..."
    return f"'{value}'"


def summary(reasons):
    if len(reasons) <= 3:
        return ", ".join(reasons)
    return ", ".join(reasons[:3]) + f" and {len(reasons) - 3} more"


def run_stage(args, command):
    roots = checkout_roots()
    keys = Path(args.keys)
    key_path = keys / f"{args.name}.key"
    hashes = Hashes(keys / "hashes.json")

    # key the inputs
    files = {}
    for path in args.inputs:
        digest = hashes.digest(path)
        files[display_path(path, roots)] = digest or "missing"
    variables = {}
    for name in args.variables:
        value = os.environ.get(name)
        variables[name] = None if value is None else portable(value, roots)
    material = {
        "stage": args.name,
        "command": [portable(word, roots) for word in command],
        "files": files,
        "variables": variables,
    }
    key = material_key(material)

    # compare with the last good run
    stored, reason = read_key(key_path)
    reasons = [reason] if reason else []
    if stored and stored["key"] != key:
        reasons = differences(stored, material) or ["the key changed"]
    if stored and not reasons:
        for path in args.outputs:
            recorded = stored["outputs"].get(display_path(path, roots))
            digest = hashes.digest(path)
            if digest is None:
                reasons.append(f"output {display_path(path, roots)} is missing")
            elif recorded is None:
                reasons.append(f"output {display_path(path, roots)} was not recorded")
            elif digest != recorded:
                reasons.append(f"output {display_path(path, roots)} changed")
    if not reasons:
        print(f"stage {args.name}: current", flush=True)
        hashes.save()
        return 0
    print(f"stage {args.name}: runs, {summary(reasons)}", flush=True)

    # run without a key
    # The old key goes first, so that a failed or stopped run never looks current.
    key_path.unlink(missing_ok=True)
    hashes.save()
    for path in args.outputs:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    status = execute(command, args.log)
    if status != 0:
        print(f"stage {args.name}: FAIL the command ended with exit code {status}, no key written", flush=True)
        return status

    # record the results
    outputs = {}
    for path in args.outputs:
        digest = hashes.digest(path)
        if digest is None:
            print(f"stage {args.name}: FAIL the command wrote no {path}, no key written", flush=True)
            return 1
        outputs[display_path(path, roots)] = digest
    keys.mkdir(parents=True, exist_ok=True)
    temporary = key_path.with_name(f"{key_path.name}.{os.getpid()}")
    temporary.write_text(json.dumps({"key": key, **material, "outputs": outputs}, indent=1, sort_keys=True) + "\n")
    os.replace(temporary, key_path)
    hashes.save()
    return 0


def execute(command, log_path):
    log = None
    if log_path:
        Path(log_path).parent.mkdir(parents=True, exist_ok=True)
        log = open(log_path, "wb")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"stage: cannot start {command[0]}: {error}", flush=True)
        return 127
    try:
        while block := os.read(process.stdout.fileno(), 65536):
            sys.stdout.buffer.write(block)
            sys.stdout.buffer.flush()
            if log:
                log.write(block)
                log.flush()
    except KeyboardInterrupt:
        process.terminate()
    status = process.wait()
    if log:
        log.close()
    return status if status >= 0 else 128 - status


# self-test
# Two chained stages in a scratch checkout whose build folder is a link, as
# in the project. Each case states which stages must run.
class Selftest:
    def __init__(self, scratch):
        self.scratch = scratch
        self.build = scratch / "kept_build"
        self.build.mkdir()
        self.failures = 0
        self.cases = 0

    def checkout(self, name):
        root = self.scratch / name
        (root / "hooks").mkdir(parents=True)
        (root / "build").symlink_to(self.build)
        return root

    def stage(self, root, name, environment, background=False):
        script = str(Path(__file__).resolve())
        if name == "first":
            arguments = ["first", "--keys", "build/keys", "--in", "source.txt", "hooks/first.tcl",
                         "--env", "SETTING", "HOOKS", "BREAK", "--out", "build/first.txt", "--log", "build/first.log",
                         "--", sys.executable, "-c", FIRST_COMMAND]
        else:
            arguments = ["second", "--keys", "build/keys", "--in", "script.txt", "build/first.txt",
                         "--out", "build/second.txt", "--", sys.executable, "-c", SECOND_COMMAND]
        variables = dict(os.environ, HOOKS=str(root / "hooks"), SETTING="1", PWD=str(root))
        variables.pop("BREAK", None)
        variables.update(environment)
        if background:
            return subprocess.Popen([sys.executable, script, *arguments], cwd=root, env=variables,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    start_new_session=True)
        result = subprocess.run([sys.executable, script, *arguments], cwd=root, env=variables,
                                capture_output=True, text=True)
        return result.stdout + result.stderr

    def case(self, title, root, expected, environment=None, reason=None):
        self.cases += 1
        environment = environment or {}
        lines = []
        ran = []
        for name in ("first", "second"):
            output = self.stage(root, name, environment)
            line = next((text for text in output.splitlines() if text.startswith(f"stage {name}:")), "")
            lines.append(line)
            if ": runs," in line:
                ran.append(name)
            if "FAIL" in output and name not in expected.get("fail", ()):
                ran.append(f"{name} failed")
        wanted = expected.get("run", [])
        good = ran == wanted and (reason is None or any(reason in line for line in lines))
        print(f"selftest: {title}: {'pass' if good else 'FAIL'}")
        for line in lines:
            print(f"  {line}")
        if not good:
            print(f"  expected {' and '.join(wanted) or 'nothing'} to run"
                  + (f", saying '{reason}'" if reason else "") + f", got {' and '.join(ran) or 'nothing'}")
            self.failures += 1

    def run(self):
        root = self.checkout("checkout")
        (root / "source.txt").write_text("first line\nsecond line\n")
        (root / "script.txt").write_text("script\n")
        (root / "hooks" / "first.tcl").write_text("hook\n")
        key = self.build / "keys" / "first.key"

        self.case("an empty build folder runs every stage", root, {"run": ["first", "second"]}, reason="no key")
        self.case("unchanged inputs run nothing", root, {})

        for path in root.rglob("*"):
            if path.is_file():
                os.utime(path)
        self.case("new dates on every file run nothing", root, {})

        (root / "script.txt").write_text("script, edited\n")
        self.case("an edited script reruns its own stage only", root, {"run": ["second"]},
                  reason="script.txt changed")

        (root / "source.txt").write_text("first line\nsecond line, edited\n")
        self.case("an edit that leaves the result alone stops at the first stage", root, {"run": ["first"]},
                  reason="source.txt changed")

        (root / "source.txt").write_text("first line, edited\nsecond line, edited\n")
        self.case("an edit that changes the result reruns what follows", root, {"run": ["first", "second"]},
                  reason="build/first.txt changed")

        self.case("a changed variable reruns", root, {"run": ["first", "second"]}, {"SETTING": "2"},
                  reason="SETTING changed from '1' to '2'")
        self.case("the variable set back reruns", root, {"run": ["first", "second"]})

        (root / "hooks" / "first.tcl").unlink()
        self.case("a removed hook reruns", root, {"run": ["first"]}, reason="hooks/first.tcl is missing")

        clone = self.checkout("clone")
        for name in ("source.txt", "script.txt"):
            shutil.copy(root / name, clone / name)
        self.case("a clone in another folder with the same build folder runs nothing", clone, {})

        (root / "build" / "first.txt").unlink()
        self.case("a deleted output reruns its stage", root, {"run": ["first"]}, reason="first.txt is missing")

        self.case("a failed run leaves no key", root, {"run": ["first"], "fail": ["first"]}, {"BREAK": "1"})
        self.case("the run after a failure reruns", root, {"run": ["first"]}, reason="no key")

        text = key.read_text()
        key.write_text(text[:len(text) // 2])
        self.case("a cut key is not trusted", root, {"run": ["first"]}, reason="unreadable")

        stored = json.loads(key.read_text())
        stored["variables"]["SETTING"] = "2"
        key.write_text(json.dumps(stored))
        self.case("an edited key is not trusted", root, {"run": ["first"]}, reason="does not match")

        stored = json.loads(key.read_text())
        del stored["outputs"]
        key.write_text(json.dumps(stored))
        self.case("a key without its outputs is not trusted", root, {"run": ["first"]}, reason="incomplete")

        # stop a run midway
        self.cases += 1
        log = self.build / "first.log"
        log.unlink()
        process = self.stage(root, "first", {"SETTING": "slow"}, background=True)
        started = process.stdout.readline()
        deadline = time.time() + 30
        while not (log.is_file() and log.read_text().startswith("writing")) and time.time() < deadline:
            time.sleep(0.1)
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        stopped = not key.exists()
        print(f"selftest: a stopped run leaves no key: {'pass' if stopped else 'FAIL'}")
        print(f"  {started.strip()}")
        if not stopped:
            self.failures += 1
        self.case("the run after a stop reruns", root, {"run": ["first"]}, reason="no key")

        if self.failures:
            print(f"selftest: FAIL {self.failures} of {self.cases} cases")
            return 1
        print(f"selftest: pass, {self.cases} cases")
        return 0


FIRST_COMMAND = """
import os, sys, time
if os.environ.get("BREAK"):
    sys.exit(3)
print("writing", flush=True)
if os.environ["SETTING"] == "slow":
    time.sleep(60)
first = open("source.txt").readline()
open("build/first.txt", "w").write(first + os.environ["SETTING"] + "\\n")
"""

SECOND_COMMAND = """
open("build/second.txt", "w").write(open("build/first.txt").read() + open("script.txt").read())
"""


def selftest():
    with tempfile.TemporaryDirectory(prefix="stage-selftest-") as scratch:
        return Selftest(Path(scratch)).run()


if __name__ == "__main__":
    main()
