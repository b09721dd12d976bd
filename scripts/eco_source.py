#!/usr/bin/env python3
# Patched copy of the design sources

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser(description="Copy the design sources, apply an ECO's patches and point a design.json at the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()
    out = Path(args.out)

    # Copy the sources afresh
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Apply each patch, stopping at the first that does not apply cleanly
    for patch in args.patches:
        print(f"eco_source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
        if any(line.startswith(("Hunk", "offset", "fuzz")) or "with fuzz" in line or "offset" in line
               for line in result.stdout.splitlines()):
            sys.exit(f"eco_source: {patch} applies only with offset or fuzz")

    # Point the design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix()

    def moved(path):
        top = path.split("/", 1)[0]
        return f"{prefix}/{path}" if top in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: wrote {design_path}")


if __name__ == "__main__":
    main()
