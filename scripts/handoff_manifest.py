#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import re
import shlex
import sys
from pathlib import Path

# view: corner session that wrote it, or the flow file it copies
VIEWS = {
    "rdoq_slow.lib": "slow",
    "rdoq_fast.lib": "fast",
    "rdoq_model.sdc": "slow",
    "rdoq.lef": "slow",
    "rdoq.v": "slow",
    "rdoq.spef": "slow",
    "rdoq.sdc": "slow",
    "rdoq.gds": "gds",
    "rdoq_pins.txt": "layout",
}
# sources that each view is built from
SOURCES = {
    "rdoq_slow.lib": ("database", "parasitics", "constraints"),
    "rdoq_fast.lib": ("database", "parasitics", "constraints"),
    "rdoq_model.sdc": ("constraints",),
    "rdoq.lef": ("database",),
    "rdoq.v": ("database",),
    "rdoq.spef": ("parasitics",),
    "rdoq.sdc": ("constraints",),
    "rdoq.gds": ("gds",),
    "rdoq_pins.txt": ("layout", "database"),
}


def main():
    parser = argparse.ArgumentParser(description="Write or check the manifest of the hand-off views.")
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--results", required=True, help="folder of the final database")
    parser.add_argument("--stage", default="6_final", help="stage of the final database, such as 6_final or an ECO's")
    parser.add_argument("--reports", required=True, help="folder with what each corner session read")
    parser.add_argument("--spef-slow", default="", help="parasitics of the slow model; the flow's when empty")
    parser.add_argument("--spef-fast", default="", help="parasitics of the fast model; the flow's when empty")
    parser.add_argument("--manifest", help="default: MANIFEST in the views' folder")
    parser.add_argument("--signoff-report", default="", help="report.json of the sign-off run that the views must match")
    args = parser.parse_args()
    manifest = Path(args.manifest or Path(args.handoff) / "MANIFEST")
    if args.action == "write":
        write(args, manifest)
    else:
        check(args, manifest)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def expected_sources(args, corner):
    results = Path(args.results)
    spef = {"slow": args.spef_slow, "fast": args.spef_fast}.get(corner) or str(results / f"{args.stage}.spef")
    return {
        "database": str(results / f"{args.stage}.odb"),
        "layout": str(results / f"{args.stage}.def"),
        "gds": str(results / f"{args.stage}.gds"),
        "parasitics": spef,
    }


def read_inputs(args, corner):
    """What the corner's session recorded that it read."""
    path = Path(args.reports) / f"handoff_{corner}.inputs"
    if not path.is_file():
        sys.exit(f"handoff_manifest: FAIL no record of the {corner} session ({path}); build the views again")
    inputs = {}
    for line in path.read_text().splitlines():
        fields = shlex.split(line)
        if fields[0] == "mode":
            inputs["mode"] = fields[1]
        else:
            inputs[fields[0]] = {"path": fields[1], "size": int(fields[2]), "mtime": int(fields[3])}
    return inputs


def corner_name(view, path):
    if view == "rdoq.spef":
        return "parasitics of the slow model"
    if not view.endswith(".lib"):
        return "none"
    return f"{VIEWS[view]}: {corner_of(path)}"


def corner_of(view_path):
    text = view_path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"handoff_manifest: FAIL {view_path.name} gives no nominal voltage and temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def write(args, manifest):
    handoff = Path(args.handoff)
    sessions = {corner: read_inputs(args, corner) for corner in ("slow", "fast")}
    hashes = {}

    def source(role, path):
        if not Path(path).is_file():
            sys.exit(f"handoff_manifest: FAIL the source {path} is missing")
        if path not in hashes:
            print(f"handoff_manifest: hashing {path}")
            hashes[path] = {"path": os.path.realpath(path), "size": Path(path).stat().st_size, "sha256": sha256(path)}
        return hashes[path]

    # hold each session to the files that the flow names now
    for corner, inputs in sessions.items():
        expected = expected_sources(args, corner)
        for role in ("database", "parasitics"):
            if role not in inputs:
                sys.exit(f"handoff_manifest: FAIL the {corner} session recorded no {role}")
            recorded = inputs[role]
            if not same_file(recorded["path"], expected[role]):
                sys.exit(f"handoff_manifest: FAIL the {corner} views were built from {recorded['path']}, "
                         f"and the flow now names {expected[role]}; build them again")
            # The stage keys hold the content, so the size alone guards
            # against a file rewritten in place since the session read it.
            stat = Path(expected[role]).stat()
            if stat.st_size != recorded["size"]:
                sys.exit(f"handoff_manifest: FAIL {expected[role]} changed after the {corner} views were built; build them again")

    entries = {}
    for view, origin in VIEWS.items():
        path = handoff / view
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: FAIL the view {path} is missing or empty")
        corner = origin if origin in sessions else "slow"
        expected = expected_sources(args, corner)
        inputs = sessions[corner]
        sources = {}
        for role in SOURCES[view]:
            source_path = inputs["constraints"]["path"] if role == "constraints" else expected[role]
            sources[role] = source(role, source_path)
        entry = {
            "size": path.stat().st_size,
            "sha256": sha256(path),
            "corner": corner_name(view, path),
            "mode": inputs.get("mode", "flow") if view.endswith(".lib") or view == "rdoq_model.sdc" else "none",
            "sources": sources,
        }
        if view == "rdoq.gds" and entry["sha256"] != sources["gds"]["sha256"]:
            sys.exit(f"handoff_manifest: FAIL {view} is not a copy of {sources['gds']['path']}")
        entries[view] = entry
        notes = "".join(f", {note}" for note in (entry["corner"], f"mode {entry['mode']}") if "none" not in note)
        print(f"handoff_manifest: {view} {entry['size']} bytes{notes}")

    manifest.write_text(json.dumps({"design": "rdoq", "views": entries}, indent=2) + "\n")
    print(f"handoff_manifest: wrote {manifest}")


def check(args, manifest):
    handoff = Path(args.handoff)
    faults = []
    if not manifest.is_file():
        sys.exit(f"handoff_manifest: FAIL no manifest {manifest}")
    try:
        recorded = json.loads(manifest.read_text())["views"]
    except (ValueError, KeyError) as error:
        sys.exit(f"handoff_manifest: FAIL cannot read {manifest}: {error}")
    print(f"handoff_manifest: checking {len(VIEWS)} views against {manifest}")

    current = {}
    for view, origin in VIEWS.items():
        path = handoff / view
        if view not in recorded:
            faults.append(f"{view} is not in the manifest")
            continue
        entry = recorded[view]
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{view} is missing or empty")
            continue
        if path.stat().st_size != entry["size"] or sha256(path) != entry["sha256"]:
            faults.append(f"{view} differs from the file that the manifest records")
            continue
        expected = expected_sources(args, origin if origin in ("slow", "fast") else "slow")
        stale = []
        for role, source in entry["sources"].items():
            now = expected.get(role, source["path"])
            if not Path(now).is_file():
                stale.append(f"{role} {now} is missing")
                continue
            if now not in current:
                current[now] = sha256(now)
            if current[now] != source["sha256"]:
                stale.append(f"built from {role} sha256 {source['sha256'][:12]} ({source['path']}), "
                             f"and {now} has {current[now][:12]}")
        if stale:
            faults.append(f"{view} is stale: {'; '.join(stale)}")
        else:
            corner = "" if entry["corner"] == "none" else f", {entry['corner']}"
            print(f"pass {view}: {entry['size']} bytes{corner}, its {' and '.join(entry['sources'])} unchanged")

    if args.signoff_report:
        faults += check_signoff(args.signoff_report, recorded, args.stage)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"handoff_manifest: FAIL {len(faults)} faults")
    print("handoff_manifest: pass")


def check_signoff(report_path, recorded, stage):
    """Hold the views to the layout that the sign-off run read."""
    try:
        report = json.loads(Path(report_path).read_text())
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return [f"cannot read the sign-off report {report_path}: {error}"]
    faults = []
    for view, role, suffix in (("rdoq_pins.txt", "layout", f"{stage}.def"), ("rdoq.gds", "gds", f"{stage}.gds")):
        signed = [digest for name, digest in inputs.items() if name.endswith(suffix)]
        if len(signed) != 1:
            faults.append(f"the sign-off report names {len(signed)} files ending in {suffix}, not one")
            continue
        built = recorded.get(view, {}).get("sources", {}).get(role, {}).get("sha256")
        if built != signed[0]:
            faults.append(f"{view} was built from {role} sha256 {str(built)[:12]}, "
                          f"and the sign-off run read {signed[0][:12]}")
        else:
            print(f"pass {view}: built from the {suffix} that the sign-off run read (verdict {report.get('verdict')})")
    return faults


if __name__ == "__main__":
    main()
