#!/usr/bin/env python3
# Extra bench runs on the RTL

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time
import tomllib

SRAM_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/rdoq.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="command that takes a file list, a top and plusargs")
    parser.add_argument("--models", nargs="*", default=[], help="cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=120)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    config = tomllib.loads(pathlib.Path(args.config).read_text())
    benches = config.get("extra_bench", [])
    if not benches:
        sys.exit("extra-bench: FAIL the configuration lists no [[extra_bench]]")
    period = design["clocks"][0]["period_ns"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # one run for each plusargs entry, as sign-off runs them
    failed = 0
    runs = 0
    for number, bench in enumerate(benches):
        file_list = work / f"bench{number}.f"
        files = [*args.models, *SRAM_MODELS, *design["files"], *bench["files"]]
        file_list.write_text("".join(f"{name}\n" for name in files))
        for plusargs in bench["plusargs"]:
            runs += 1
            name = plusargs.replace("+", "").replace(" ", ",")
            log = work / f"{name.replace('/', '_')}.log"
            command = [*shlex.split(args.sim), str(file_list), bench["top"],
                       *shlex.split(plusargs), f"+period_ns={period}"]
            start = time.monotonic()
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
                output = result.stdout.decode(errors="replace")
                status = result.returncode
            except subprocess.TimeoutExpired as expired:
                output = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
                status = -1
            log.write_text(output)
            verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
            passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" \
                and not any(line.startswith("BENCH FAIL") for line in verdicts)
            seconds = time.monotonic() - start
            if passed:
                print(f"extra-bench: {name}: BENCH PASS in {seconds:.1f} s", flush=True)
            else:
                failed += 1
                first = next((line for line in verdicts if line.startswith("BENCH FAIL")),
                             f"no BENCH PASS (exit {status})")
                print(f"extra-bench: {name}: FAIL {first} (log {log})", flush=True)

    print(f"extra-bench: {runs - failed} of {runs} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
