#!/usr/bin/env python3
# Patched design copy

import argparse
import filecmp
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "model", "tests/cases/workload"]


def say(text):
    print(f"eco_source: {text}", flush=True)


def moved(path, out):
    # Point a path of the frozen design at its copy, where the copy holds it
    for folder in COPIED:
        if path == folder or path.startswith(folder + "/"):
            return str(out / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    # Build the copy beside the output folder and move it there only if it differs, so that a second call, or a
    # run that reads the copy, never sees it half written
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    stage = pathlib.Path(tempfile.mkdtemp(prefix=out.name + ".", dir=out.parent))
    try:
        status = build(args, stage, out)
        if status == 0:
            status = replace(stage, out)
    finally:
        shutil.rmtree(stage, ignore_errors=True)
    return status


def same_tree(first, second):
    # Compare two folders by content, file by file
    compare = filecmp.dircmp(first, second)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(first / name, second / name) for name in compare.common_dirs)


def replace(stage, out):
    # Keep an equal copy in place, and swap in a changed one
    if out.exists() and same_tree(stage, out):
        say(f"{out} is up to date")
        return 0
    if out.exists():
        shutil.rmtree(out)
    stage.rename(out)
    say(f"{out} written")
    return 0


def build(args, stage, out):

    # Copy the frozen sources and design description
    for folder in COPIED:
        shutil.copytree(folder, stage / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy(args.design, stage / "design.json")

    # Apply each patch, which must apply exactly
    for patch in args.patches:
        say(f"applying {patch}")
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-d", str(stage)],
                                    stdin=stream, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            say(f"FAIL {patch} does not apply exactly to the frozen design")
            return 1

    # Write the design description of the copy
    design = json.loads((stage / "design.json").read_text())
    design["files"] = [moved(path, out) for path in design["files"]]
    design["inc"] = [moved(path, out) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path, out) for path in bench["files"]]
    bench["inc"] = [moved(path, out) for path in bench.get("inc") or []]
    bench["data"] = [moved(path, out) for path in bench.get("data") or []]
    design["model"] = moved(design["model"], out)
    (stage / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    say(f"{len(design['files'])} RTL files and {len(bench['files'])} bench files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
