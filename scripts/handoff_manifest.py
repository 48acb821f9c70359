#!/usr/bin/env python3
"""Manifest of the hand-off package: what each file is, its SHA-256 checksum, the git commit
of the tree that built it and the inputs it was built from.

Check a copy of the package with:  grep -v '^#' manifest.txt | sha256sum -c
The manifest is rewritten only when its content changes.
"""
import argparse
import hashlib
import os
import subprocess
import sys

DESCRIPTIONS = {
    "bjp.gds": "layout: the final DEF merged with the kit's cell layouts, fill and taps included; "
               "the SRAM macros are black boxes (the kit has no layout of them)",
    "bjp.lef": "abstract of the block (CLASS BLOCK, pins and blockages), written from the final database",
    "bjp.v": "final netlist with the scan chains stitched (functional cells, without fill and taps)",
    "scan_chains.txt": "the eight scan chains: ports, length, lockup latch and the order of the registers",
    "liberty_check.txt": "the Liberty models against the routed database's timing, port by port, "
                         "under the functional constraints of the grade the layout is closed at",
}


def describe(name):
    if name in DESCRIPTIONS:
        return DESCRIPTIONS[name]
    stem, extension = os.path.splitext(name)
    parts = stem.split("_")
    if stem.startswith("power_") and extension == ".txt":
        return (f"power at idle, quarter rate and full load at the {parts[1]} grade's core period, "
                f"by component and group, and the two ratios")
    if extension == ".lib":
        return f"timing model at {parts[1]}, functional mode, from the extracted routed database"
    if extension == ".spef":
        return f"parasitics of the routed database for {parts[1]} (the kit has one set of RC rules)"
    if extension == ".sdc":
        return (f"{parts[1]} mode constraints of the {parts[2]} grade as the timer read them at {parts[3]}, "
                f"standing alone (port budgets as numbers against that corner's reference register)")
    return ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the package folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--input", action="append", default=[], metavar="LABEL=PATH",
                        help="a file the package was built from, recorded by its checksum")
    parser.add_argument("files", nargs="+", help="the package's files, by name in --dir")
    arguments = parser.parse_args()

    names = sorted(set(arguments.files))
    present = set(os.listdir(arguments.dir)) - {os.path.basename(arguments.out)}
    extra = sorted(present - set(names))
    missing = sorted(set(names) - present)
    if extra or missing:
        sys.exit(f"{arguments.dir}: files not in the package: {' '.join(extra) or 'none'}; "
                 f"files missing: {' '.join(missing) or 'none'}")

    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").split("\n") if line]
    lines = ["# Dentex-BJP hand-off package (bjp)", f"# commit {commit} ({git('log', '-1', '--format=%cd %s', '--date=iso')})"]
    if changes:
        lines.append(f"# the working tree differed from that commit in {len(changes)} files when the package was made:")
        lines.extend(f"#   {line}" for line in changes)
    else:
        lines.append("# the working tree was that commit, unchanged")
    if arguments.input:
        lines.append("# built from:")
        for item in arguments.input:
            label, path = item.split("=", 1)
            lines.append(f"#   {label}: {os.path.basename(path)} sha256 {sha256(path)}")
    lines.append("#")
    lines.append("# files:")
    width = max(len(name) for name in names)
    for name in names:
        lines.append(f"#   {name:<{width}}  {describe(name)}")
    lines.append("#")
    lines.append("# check with: grep -v '^#' manifest.txt | sha256sum -c")
    for name in names:
        lines.append(f"{sha256(os.path.join(arguments.dir, name))}  {name}")
    text = "\n".join(lines) + "\n"

    if os.path.exists(arguments.out) and open(arguments.out).read() == text:
        print(f"{arguments.out} is up to date")
        return
    with open(arguments.out + ".new", "w") as out:
        out.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"wrote {arguments.out}: {len(names)} files, commit {commit[:12]}"
          + (f", {len(changes)} files changed in the working tree" if changes else ""))


if __name__ == "__main__":
    main()
