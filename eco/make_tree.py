#!/usr/bin/env python3
# ==============================================================================
# make_tree.py
# Copy of the checkout's design, model and bench with the release 3.1 patches
# ==============================================================================
# The checkout keeps the design of release 3.0. Release 3.1 is a copy of its
# RTL, model, bench and cases under the build folder, with the patches of
# eco/ applied in name order. Every path that the copy's file lists and design
# description name is moved into the copy, so that the synthesis, the
# simulator and sign-off read the patched files from the project's root.

import argparse
import json
import os
import shutil
import subprocess
import sys

# Folders and files of the checkout that the copy takes
SOURCES = ["rtl", "model", "tb", "tests", "design.json"]

# File lists whose lines name design files from the project's root
LISTS = ["rtl/files.f", "tests/xcheck/bench.f", "tests/power/access.f"]

# Files whose quoted default paths of the case folder move into the copy
CASE_READERS = ["tb/ibiza_gnn_tb.sv"]


def moved(path, tree):
    """A project path moved into the copy, where the copy holds it"""
    for source in SOURCES:
        if path == source or path.startswith(source.rstrip("/") + "/"):
            return os.path.join(tree, path)
    return path


def move_list(path, tree):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            stripped = text.strip()
            if stripped.startswith("-I "):
                text = "-I " + moved(stripped[3:].strip(), tree)
            elif stripped.startswith("-f "):
                text = "-f " + moved(stripped[3:].strip(), tree)
            elif stripped and not stripped.startswith("//") and not stripped.startswith("#") \
                    and not stripped.startswith("-"):
                text = moved(stripped, tree)
            lines.append(text)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def move_design(path, tree):
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [moved(name, tree) for name in design["files"]]
    design["inc"] = [moved(name, tree) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, tree) for name in bench.get(key, [])]
    design["model"] = moved(design["model"], tree)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the copy's folder, under the build folder")
    parser.add_argument("--patch", action="append", default=[], help="a patch for patch -p1, in order")
    args = parser.parse_args()

    tree = args.out.rstrip("/")
    if os.path.isabs(tree) or not tree.startswith("build/"):
        sys.exit("make_tree: the copy must lie under build/, given from the project's root")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, source))
        else:
            shutil.copy2(source, os.path.join(tree, source))

    for patch in args.patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-d", tree], stdin=handle, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or ".rej" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit("make_tree: %s does not apply to the checkout" % patch)

    for name in LISTS:
        path = os.path.join(tree, name)
        if os.path.exists(path):
            move_list(path, tree)
    move_design(os.path.join(tree, "design.json"), tree)
    for name in CASE_READERS:
        path = os.path.join(tree, name)
        with open(path) as handle:
            text = handle.read()
        if '"tests/cases/"' not in text:
            sys.exit("make_tree: %s names no case folder" % name)
        with open(path, "w") as handle:
            handle.write(text.replace('"tests/cases/"', '"%s/tests/cases/"' % tree))
    print("make_tree: %s holds the checkout with %d patches" % (tree, len(args.patch)))


if __name__ == "__main__":
    main()
