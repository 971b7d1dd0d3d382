#!/usr/bin/env python3
# ==============================================================================
# eco_copy.py
# Patched copy of the sources for an ECO
# ==============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "tests", "design.json"]


def copy_sources(root, out):
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in SOURCES:
        source = os.path.join(root, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(out, name),
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, os.path.join(out, name))


def apply_patch(out, patch):
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", out],
                                stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco copy: {patch} does not apply\n{result.stdout}{result.stderr}")
    rejects = [name for name in os.listdir(out) if name.endswith(".rej")]
    if rejects:
        sys.exit(f"eco copy: {patch} left rejects {rejects}")


def generate_cases(out):
    result = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=out,
                            capture_output=True, text=True)
    with open(os.path.join(out, "gen_cases.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"eco copy: case generation failed\n{result.stderr}")


# Sign-off reads the paths of design.json from the repository root, and the
# testbench opens its cases there too, so both are pointed at the copy.
def rewrite_design(root, out):
    path = os.path.join(out, "design.json")
    with open(path) as source:
        design = json.load(source)
    prefix = os.path.relpath(out, root) + "/"

    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    cases = f"+cases={prefix}tests/cases/"
    bench["plusargs"] = [f"{run} {cases}" for run in bench["plusargs"]]

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(os.path.join(root, name)):
            sys.exit(f"eco copy: design.json names {name}, which the copy lacks")
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    copy_sources(root, out)
    for patch in args.patch:
        apply_patch(out, os.path.join(root, patch))
    generate_cases(out)
    rewrite_design(root, out)
    print(f"eco copy: {os.path.relpath(out, root)} with {', '.join(args.patch) or 'no patch'}")


if __name__ == "__main__":
    main()
