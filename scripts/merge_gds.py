#!/usr/bin/env python3
"""Stream the finished DEF to GDS with the cell layouts merged in."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = [19] + [10 * n for n in range(2, 10)]
MACROS = ("fakeram7_256x256", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--top", default="rab")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    lefdef.lef_files = [str(path) for path in lefs]
    lefdef.read_lef_with_def = False

    # Standard cells come from the kit's GDS. The memories have none and stay empty
    # boxes, which sign-off treats as black boxes.
    cell_layouts = []
    for vt in ("R", "L", "SL"):
        cells = db.Layout()
        cells.read(str(PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
        cell_layouts.append(cells)
    lefdef.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: no cell {args.top} in {args.def_file}")
        return 1

    for name in MACROS:
        macro = layout.cell(name)
        if macro is not None:
            macro.clear_shapes()

    # Pin shapes of the top
    # The DEF reader puts port shapes on the pin purpose only. They are copied to the
    # drawn metal, so each port is metal that the layout checks can trace.
    copied = 0
    for number in METAL_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    missing = [c.name for c in layout.each_cell()
               if c.is_empty() and c.name not in MACROS and c.cell_index() != top.cell_index()]
    layout.write(str(args.gds_file))
    print(f"{args.gds_file}: {layout.cells()} cells, {copied} pin shapes copied to drawn metal")
    if missing:
        print(f"FAIL: cells without layout: {', '.join(sorted(missing)[:10])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
