#!/usr/bin/env python3
"""Write the content stamp of a stage's inputs, touching the stamp file only when it changes."""

import argparse
import hashlib
import pathlib
import re
import sys

# Script names that a Tcl file mentions, so that a sourced helper counts as an input of its stage
MENTION = re.compile(r"([\w.-]+\.(?:tcl|sdc))\b")


def mentioned(path, search):
    found = []
    for name in MENTION.findall(path.read_text(errors="replace")):
        for folder in [path.parent, *search]:
            candidate = folder / name
            if candidate.is_file():
                found.append(candidate)
                break
    return found


def collect(files, search):
    seen = {}
    pending = [pathlib.Path(name) for name in files]
    while pending:
        path = pending.pop()
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        key = path.as_posix()
        if key in seen:
            continue
        seen[key] = path
        if path.suffix in (".tcl", ".sdc"):
            pending.extend(mentioned(path, search))
    return [seen[key] for key in sorted(seen)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count as inputs")
    parser.add_argument("--search", action="append", default=["flow", "constraints"],
                        help="folders where mentioned scripts are looked up")
    arguments = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in arguments.text]
    for path in collect(arguments.files, [pathlib.Path(folder) for folder in arguments.search]):
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.as_posix()}")
    content = "\n".join(lines) + "\n"

    stamp = arguments.stamp
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
