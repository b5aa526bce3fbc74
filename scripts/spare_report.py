#!/usr/bin/env python3
"""Report the spare cell clusters of a placed or final DEF, and which spares the 1.1 change would take."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
READ_DATA = re.compile(r"^u_regs\.read_data\[\d+\]")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
REACH = 25.0
SHARE = (0.8, 1.5)
ECO_RADIUS = 20.0

# Gates of the 1.1 change (read path of the outstanding count), by name and function
ECO_GATES = [("address_low", "AND5"), ("address_high", "AND5"), ("address_zero", "AND2"),
             ("access_open", "AND3"), ("access_word", "NOR3"), ("select_n", "NAND3")]
ECO_GATES += [(f"value_{bit}", "NOR2") for bit in range(8)]
ECO_GATES += [(f"data_{bit}", "OR2") for bit in range(8)]

# Spare cells for each function, in order of preference. The AO21 has B tied low and
# serves as an AND2, the OA21 has B tied high and serves as an OR2.
#   AND5  = AO21(NOR2(NAND2(a, b), NAND2(c, d)), e), or INV(NAND2(that NOR2, e))
#   AND3  = NOR2(NAND2(a, b), INV(c)), or AO21(AO21(a, b), c)
#   NOR3  = NOR2(INV(NOR2(a, b)), c), or NOR2(OA21(a, b), c)
#   NAND3 = NAND2(INV(NAND2(a, b)), c), or NAND2(AO21(a, b), c)
#   OR2   = OA21, INV(NOR2(a, b)), or NAND2(INV(a), INV(b))
#   NOR2  = NOR2, or INV(OA21(a, b))
#   AND2  = AO21, or INV(NAND2(a, b))
MAPPINGS = {
    "AND5": [["NAND2", "NAND2", "NOR2", "AO21"], ["NAND2", "NAND2", "NOR2", "NAND2", "INV"]],
    "AND3": [["NAND2", "INV", "NOR2"], ["AO21", "AO21"]],
    "NOR3": [["NOR2", "INV", "NOR2"], ["OA21", "NOR2"]],
    "NAND3": [["NAND2", "INV", "NAND2"], ["AO21", "NAND2"]],
    "OR2": [["OA21"], ["NOR2", "INV"], ["INV", "INV", "NAND2"]],
    "NOR2": [["NOR2"], ["OA21", "INV"]],
    "AND2": [["AO21"], ["NAND2", "INV"]],
}


def fail(message):
    print(f"spare_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_masters(paths):
    """Size of every LEF macro, and the names of the blocks."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    blocks.add(name)
    return sizes, blocks


def read_def(path, sizes):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} is no DEF with a COMPONENTS section")
    units = float(units.group(1))
    cells = []
    for statement in section.group(2).split(";"):
        if not statement.strip().startswith("-"):
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        cells.append((name.replace("\\", ""), master, centre))
    if not cells:
        fail(f"{path} has no placed components")
    return cells


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def spare_kind(master):
    return re.match(r"[A-Z]+\d*", master).group(0)


def take(stock, cells, radius):
    """Nearest free spare of each listed kind, or None if one is missing within radius."""
    taken = []
    for kind in cells:
        found = next((spare for spare in stock if spare[1] == kind and spare not in taken
                      and spare[3] <= radius), None)
        if found is None:
            return None
        taken.append(found)
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="LEF for cell sizes (default: the ASAP7 cell and SRAM LEFs of the platform)")
    parser.add_argument("--taken", action="append", default=[],
                        help="report of a metal-only change whose second column names the spares it took (repeatable)")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
            glob.glob(os.path.join(lef_dir, "fakeram7_*.lef"))
    if not lefs:
        fail("no LEF found for the cell sizes")
    sizes, blocks = read_masters(lefs)
    cells = read_def(args.def_file, sizes)
    placed = [cell for cell in cells if not cell[1].startswith(("TAPCELL", "FILLER"))]

    # Clusters
    clusters = defaultdict(list)
    for cell in placed:
        match = SPARE.match(cell[0])
        if match:
            clusters[int(match.group(1))].append(cell)
    if not clusters:
        fail(f"{args.def_file} has no spare_* instances")
    centres = {}
    print(f"{'cluster':>7} {'x um':>8} {'y um':>8} {'cells':>5} {'spread um':>9}")
    for index in sorted(clusters):
        members = clusters[index]
        centre = (sum(cell[2][0] for cell in members) / len(members),
                  sum(cell[2][1] for cell in members) / len(members))
        centres[index] = centre
        spread = max(distance(cell[2], centre) for cell in members)
        print(f"{index:>7} {centre[0]:>8.2f} {centre[1]:>8.2f} {len(members):>5} {spread:>9.2f}")
    spares = [cell for members in clusters.values() for cell in members]
    if args.taken:
        taken_names = set()
        for path in args.taken:
            with open(path) as report:
                taken_names |= {line.split()[1] for line in report if line.strip() and not line.startswith("#")}
        unknown = taken_names - {cell[0] for cell in spares}
        if unknown:
            fail(f"taken spares not in the DEF: {', '.join(sorted(unknown))}")
        taken_kinds = defaultdict(int)
        for cell in spares:
            if cell[0] in taken_names:
                taken_kinds[spare_kind(cell[1])] += 1
        spares = [cell for cell in spares if cell[0] not in taken_names]
        print(f"\ntaken by a change: {len(taken_names)} (" +
              ", ".join(f"{kind} {count}" for kind, count in sorted(taken_kinds.items())) + "); the rest is free")
    kinds = defaultdict(int)
    for cell in spares:
        kinds[spare_kind(cell[1])] += 1
    print(f"\n{'free spares' if args.taken else 'spares'}: {len(spares)} in {len(clusters)} clusters, {100 * len(spares) / len(placed):.2f}% "
          f"of {len(placed)} placed cells (without tap and fill cells)")
    print("by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Reach of the clusters
    reach = []
    for name, master, centre in placed:
        if not SPARE.match(name) and master not in blocks:
            reach.append((min(distance(centre, point) for point in centres.values()), name))
    worst = max(reach)
    far = [name for gap, name in reach if gap > REACH]
    print(f"largest distance from a standard cell to its nearest cluster centre: {worst[0]:.2f} um ({worst[1]})")
    print(f"standard cells farther than {REACH:.0f} um: {len(far)} of {len(reach)}")

    # The 1.1 change on the spares
    registers = [cell[2] for cell in placed if READ_DATA.match(cell[0])]
    if not registers:
        fail("no u_regs.read_data registers in the DEF")
    anchor = (sum(point[0] for point in registers) / len(registers),
              sum(point[1] for point in registers) / len(registers))
    stock = sorted(((name, spare_kind(master), centre, distance(centre, anchor))
                    for name, master, centre in spares), key=lambda spare: spare[3])
    near = defaultdict(int)
    for spare in stock:
        if spare[3] <= ECO_RADIUS:
            near[spare[1]] += 1
    print(f"\n1.1 change: read-data register centroid at {anchor[0]:.2f} {anchor[1]:.2f} um "
          f"({len(registers)} registers)")
    print(f"spares within {ECO_RADIUS:.0f} um: " + ", ".join(f"{kind} {count}" for kind, count in sorted(near.items())))
    print("gate, function, spares taken (AO21 as AND2 with B low, OA21 as OR2 with B high), um from the centroid")
    beyond = 0
    needed = 0
    for gate, function in ECO_GATES:
        choices = MAPPINGS[function]
        taken = next((found for found in (take(stock, cells, ECO_RADIUS) for cells in choices) if found), None)
        if taken is None:
            taken = take(stock, choices[0], math.inf)
        if taken is None:
            fail(f"the spares run out at {gate} ({function})")
        for spare in taken:
            stock.remove(spare)
        needed += len(taken)
        beyond += sum(1 for spare in taken if spare[3] > ECO_RADIUS)
        used = " + ".join(spare[1] for spare in taken)
        print(f"  {gate:<13} {function:<5} = {used:<32} " +
              ", ".join(f"{spare[0]} {spare[3]:.1f}" for spare in taken))
    if beyond:
        print(f"within {ECO_RADIUS:.0f} um: no, {beyond} of {needed} spares lie farther out")
    else:
        print(f"within {ECO_RADIUS:.0f} um: yes, all {needed} spares")

    # Targets of the base: about 1% of placed cells, every standard cell in reach of a cluster, and the 1.1
    # change within reach of the read-data register
    misses = []
    share = 100 * len(spares) / len(placed)
    if not SHARE[0] <= share <= SHARE[1]:
        misses.append(f"spares are {share:.2f}% of placed cells, outside {SHARE[0]} to {SHARE[1]}%")
    if far:
        misses.append(f"{len(far)} standard cells lie farther than {REACH:.0f} um from a cluster")
    # After a change has taken spares, the 1.1 change is a measure of what is left, not a target of the base
    if beyond and not args.taken:
        misses.append(f"{beyond} spares of the 1.1 change lie farther than {ECO_RADIUS:.0f} um")
    elif beyond:
        print(f"spare_report: on the free spares, {beyond} spares of the 1.1 change would lie farther than "
              f"{ECO_RADIUS:.0f} um (not a target after a change)")
    for miss in misses:
        print(f"spare_report: {miss}")
    print(f"spare_report: {'fail' if misses else 'pass'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
