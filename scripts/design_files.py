#!/usr/bin/env python3
"""Print the RTL or bench file list of design.json, one path a line."""

import json
import pathlib
import sys


def rtl_from_folder():
    files = sorted(path for path in pathlib.Path("rtl").glob("*.sv"))
    packages = [path for path in files if path.stem.endswith("_pkg")]
    return [path.as_posix() for path in packages + [path for path in files if path not in packages]]


def main():
    what = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    design = pathlib.Path("design.json")
    data = json.loads(design.read_text()) if design.is_file() else {}
    if what == "rtl":
        files = data.get("files") or rtl_from_folder()
    elif what == "bench":
        bench = data.get("bench") or {}
        files = bench.get("files") or []
    else:
        sys.exit(f"design_files: unknown list {what}")
    print("\n".join(files))


if __name__ == "__main__":
    main()
