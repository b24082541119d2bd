#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: every file with its size and sha256.

The files are given relative to the folder. A listed file that is missing or empty, or a file in the folder that
is not listed, fails the manifest, so that it describes the folder exactly. The source revision is written to
source.txt, which the manifest lists as well.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "source: not a git checkout, revision unknown\n"
    state = "no local changes" if not changes else f"{len(changes)} tracked files changed locally"
    return f"source: commit {commit}, {state}\n"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", default="", help="the source revision, where the folder is not a checkout")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    with open(os.path.join(args.root, "source.txt"), "w") as handle:
        handle.write(f"source: {args.revision}\n" if args.revision else revision())
    listed = sorted(set(args.files) | {"source.txt"})
    manifest = os.path.relpath(args.out, args.root)
    failures = []
    for name in listed:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name}: empty")
    present = set()
    for folder, _, names in os.walk(args.root):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), args.root))
    for name in sorted(present - set(listed) - {manifest}):
        failures.append(f"{name}: in the folder but not listed")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    rows = ["file\tbytes\tsha256"]
    total = 0
    for name in listed:
        path = os.path.join(args.root, name)
        size = os.path.getsize(path)
        total += size
        rows.append(f"{name}\t{size}\t{digest(path)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{args.out}: {len(listed)} files, {total / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
