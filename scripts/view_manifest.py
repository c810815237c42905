#!/usr/bin/env python3
"""Writes, checks and compares the manifest of the hand-off views: file name, size in bytes and SHA-256."""

import argparse
import hashlib
import os
import sys

HEADER = "# file, size in bytes, SHA-256\n"


def describe(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return os.path.getsize(path), digest.hexdigest()


def read(path):
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read manifest {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or len(words[2]) != 64:
            sys.exit(f"{path}:{number}: not a line of file, size and SHA-256: {line}")
        if words[0] in entries:
            sys.exit(f"{path}:{number}: {words[0]} again")
        entries[words[0]] = (int(words[1]), words[2])
    return entries


def write(manifest):
    folder = os.path.dirname(manifest) or "."
    names = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and name != os.path.basename(manifest))
    if not names:
        sys.exit(f"{folder} holds no views")
    with open(manifest, "w") as out:
        out.write(HEADER)
        for name in names:
            size, digest = describe(os.path.join(folder, name))
            out.write(f"{name} {size} {digest}\n")


def check(manifest, expected, report):
    folder = os.path.dirname(manifest) or "."
    entries = read(manifest)
    present = {name for name in os.listdir(folder)
               if os.path.isfile(os.path.join(folder, name)) and name != os.path.basename(manifest)}
    findings = []
    for name in sorted(set(expected) - set(entries)):
        findings.append(f"{name} is a view and not in the manifest")
    for name in sorted(present - set(entries)):
        findings.append(f"{name} is in the folder and not in the manifest")
    for name, (size, digest) in sorted(entries.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            findings.append(f"{name} is in the manifest and missing")
        elif describe(path) != (size, digest):
            findings.append(f"{name} has changed since the manifest was written")
    for text in findings:
        print(f"FAIL: {text}", file=sys.stderr)
    if findings:
        sys.exit(f"manifest {manifest}: {len(findings)} findings")
    total = sum(size for size, _digest in entries.values())
    line = f"manifest: {len(entries)} files, {total} bytes, every size and SHA-256 read back"
    print(line)
    if report:
        with open(report, "a") as out:
            out.write(line + "\n")


def compare(ours, theirs):
    mine, other = read(ours), read(theirs)
    differ = 0
    for name in sorted(set(mine) | set(other)):
        if name not in other or name not in mine:
            state = f"only in {ours if name in mine else theirs}"
        elif mine[name] == other[name]:
            state = "same"
        else:
            state = f"differs, {mine[name][0]} and {other[name][0]} bytes"
        differ += state != "same"
        print(f"{name}: {state}")
    sys.exit(1 if differ else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="list every other file of the manifest's folder")
    command.add_argument("manifest")
    command = commands.add_parser("check", help="fail unless every view is listed and unchanged")
    command.add_argument("manifest")
    command.add_argument("views", nargs="*", help="names of the views that must be listed")
    command.add_argument("--report", help="file to which a summary line is added")
    command = commands.add_parser("compare", help="list the files that differ between two manifests")
    command.add_argument("ours")
    command.add_argument("theirs")
    args = parser.parse_args()

    if args.command == "write":
        write(args.manifest)
    elif args.command == "check":
        check(args.manifest, [os.path.basename(name) for name in args.views], args.report)
    else:
        compare(args.ours, args.theirs)


if __name__ == "__main__":
    main()
