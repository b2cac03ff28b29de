#!/usr/bin/env python3
"""Writes the manifest of a hand-off folder, and fails on a missing or empty file.

usage: handoff_manifest.py --root FOLDER --out MANIFEST [--note LINE]... FILE...
"""
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="manifest of a hand-off folder")
    parser.add_argument("--root", required=True, help="hand-off folder; files are named relative to it")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--note", action="append", default=[], help="a line for the notes")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # a manifest left from an earlier run must not stand for this one
    if os.path.exists(args.out):
        os.remove(args.out)

    rows = []
    problems = []
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
        else:
            rows.append((name, os.path.getsize(path), sha256(path)))
    if problems:
        for problem in problems:
            print(f"MANIFEST FAIL: {problem}", file=sys.stderr)
        return 1

    commit = git("rev-parse", "HEAD")
    tree = "clean" if not git("status", "--porcelain") else "modified"
    width = max(len(name) for name, _, _ in rows)

    lines = [f"commit {commit}", f"working tree {tree}", "", f"{'file':<{width}}  {'bytes':>10}  sha256"]
    lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in rows]
    if args.note:
        lines += ["", "notes"] + args.note
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rows)} files, commit {commit[:12]}, working tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
