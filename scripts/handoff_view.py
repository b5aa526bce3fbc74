#!/usr/bin/env python3
"""Copy a text view into the hand-off folder under a header that says how it was made."""

import argparse
import sys
from pathlib import Path

HEADER = "Aquila-RAB hand-off view {name}, generated from the routed block by 'make handoff'. Do not edit."
COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".sdc": ("# ", ""), ".txt": ("# ", "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    if args.target.suffix not in COMMENTS:
        sys.exit(f"handoff_view: no comment form for {args.target.suffix} files")
    opening, closing = COMMENTS[args.target.suffix]
    lines = args.source.read_text().splitlines(keepends=True)
    if not lines:
        sys.exit(f"handoff_view: {args.source} is empty")

    # The writer's own stamp names the tool and a hash of its build, so the header replaces it.
    if "generated-by:" in lines[0]:
        lines = lines[1:]
    header = opening + HEADER.format(name=args.target.name) + closing + "\n"
    args.target.write_text(header + "".join(lines))


if __name__ == "__main__":
    main()
