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
import tempfile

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


# Under a later rule the model writes only the cases that the rule changes,
# each under a new name, and every one must equal the file committed at the
# root. A case that a bench run names by +case= must be one of them.
def check_cases(root, out, rule):
    cases = os.path.join(root, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, "model/gen_cases.py", "--rule", rule,
                                 "--out", folder, "--locked", cases],
                                cwd=out, capture_output=True, text=True)
        with open(os.path.join(out, "gen_cases.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.exit(f"eco copy: case generation under rule {rule} failed\n{result.stderr}")
        written = sorted(os.listdir(folder))
        for name in written:
            committed = os.path.join(cases, name)
            if not os.path.exists(committed):
                sys.exit(f"eco copy: tests/cases/{name} is not committed")
            with open(os.path.join(folder, name)) as new, open(committed) as old:
                if new.read() != old.read():
                    sys.exit(f"eco copy: tests/cases/{name} differs from the model's")
    return written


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


# The locked testbench opens tests/cases from the root, where the cases of a
# later rule stand beside the locked ones, so only the RTL is the copy's.
def rewrite_design_rtl(root, out, written):
    path = os.path.join(out, "design.json")
    with open(path) as source:
        design = json.load(source)
    prefix = os.path.relpath(out, root) + "/"

    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for run in bench["plusargs"]:
        for word in run.split():
            if word.startswith("+case=") and f"{word[6:]}.stim" not in written:
                sys.exit(f"eco copy: the run '{run}' names a case that the model does not write")

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(os.path.join(root, name)):
            sys.exit(f"eco copy: design.json names {name}, which is missing")
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--bench-at-root", metavar="RULE",
                        help="keep the testbench and cases at the root and check the cases "
                             "of the model's rule RULE there")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    copy_sources(root, out)
    for patch in args.patch:
        apply_patch(out, os.path.join(root, patch))
    if args.bench_at_root:
        rewrite_design_rtl(root, out, check_cases(root, out, args.bench_at_root))
    else:
        generate_cases(out)
        rewrite_design(root, out)
    print(f"eco copy: {os.path.relpath(out, root)} with {', '.join(args.patch) or 'no patch'}")


if __name__ == "__main__":
    main()
