#!/usr/bin/env python3
"""Hold a placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PAYLOAD = "fakeram7_256x256"
HEADER = "fakeram7_256x32"
SOUTH_PORTS = ("reg_", "test_", "core_clk", "cfg_clk", "scan_clk", "core_rst_n", "cfg_rst_n")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
ASPECT = (1.25, 1.55)
UTILIZATION_MAX = 0.70
CHANNEL = (8.0, 14.0)
# Flipped macros sit up to one M4 track below the core top to keep their pins on track
M4_PITCH = 0.048


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                    masters[name][kind].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s*LAYER\s+(\w+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "net": unescape(net.group(1)) if net else None,
        }

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", statement)[0]
        nets[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    for statement in statements(text, "SPECIALNETS"):
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append([float(value) / units for value in box])

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "blockages": blockages}


def read_chain_file(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"scan_in": words[2], "scan_out": words[3], "flops": []})
            else:
                chains[-1]["flops"].append(unescape(words[0]))
    return chains


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail):
        print("%-4s  %-12s %s" % ("pass" if ok else "FAIL", label, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def bbox(component, masters):
    x, y = component["origin"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/rab/3_place.def")
    parser.add_argument("--chains", default="build/rab/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spares", help="name prefix of spare cells, whose flops stay off the chains")
    parser.add_argument("--scan-vt", default="L", help="thresholds allowed for scan flops, comma-separated (L, R, SL)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    masters = read_lefs([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", PAYLOAD + ".lef", HEADER + ".lef")])
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    components = design["components"]
    checker = Checker()

    # Outline
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    checker.check(ASPECT[0] <= aspect <= ASPECT[1], "outline",
                  "core %.2f x %.2f um, aspect %.2f (%.2f to %.2f)" % (core_width, core_height, aspect, *ASPECT))

    # Utilization
    unplaced = [name for name, component in components.items() if component["origin"] is None]
    checker.check(not unplaced, "placed", "%d unplaced instances%s" % (
        len(unplaced), (", first " + unplaced[0]) if unplaced else ""))
    used = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
               for component in components.values()
               if not masters[component["master"]]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")))
    utilization = used / (core_width * core_height)
    checker.check(utilization <= UTILIZATION_MAX, "utilization",
                  "%.1f%% of the core (at most %.0f%%)" % (100 * utilization, 100 * UTILIZATION_MAX))

    # Macro row
    payloads = sorted((name for name, component in components.items() if component["master"] == PAYLOAD))
    headers = sorted((name for name, component in components.items() if component["master"] == HEADER))
    checker.check(len(payloads) == 4 and len(headers) == 4, "macros",
                  "%d payload and %d header macros" % (len(payloads), len(headers)))
    boxes = {name: bbox(components[name], masters) for name in payloads + headers if components[name]["origin"]}
    problems = []
    for name in payloads:
        if components[name]["orient"] != "S":
            problems.append("%s is %s, not S (pins east, clock south)" % (name, components[name]["orient"]))
    for name in headers:
        if components[name]["orient"] != "FS":
            problems.append("%s is %s, not FS (pins west, clock south)" % (name, components[name]["orient"]))
    for name in payloads + headers:
        if name in boxes and not -0.001 < core[3] - boxes[name][3] < M4_PITCH:
            problems.append("%s top at %.3f, core top %.3f" % (name, boxes[name][3], core[3]))
        if components[name]["status"] not in ("FIXED", "FIRM"):
            problems.append("%s is %s" % (name, components[name]["status"]))
    checker.check(not problems, "orientation", "; ".join(problems) or "payload S, header FS, north edge, fixed")

    problems = []
    channels = []
    for bank, (payload, header) in enumerate(zip(payloads, headers)):
        if payload not in boxes or header not in boxes:
            continue
        channel = boxes[header][0] - boxes[payload][2]
        channels.append(channel)
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            problems.append("bank %d channel %.2f um" % (bank, channel))
        if bank + 1 < len(payloads) and boxes[header][2] > boxes[payloads[bank + 1]][0]:
            problems.append("bank %d header overlaps bank %d" % (bank, bank + 1))
    west = [boxes[name][0] for name in payloads if name in boxes]
    if west != sorted(west):
        problems.append("banks not west to east")
    checker.check(not problems and channels, "channels", "; ".join(problems) or
                  "bank 0 to 3 west to east, channels " + ", ".join("%.2f" % channel for channel in channels) + " um")

    # Keep-outs
    halo = float(settings["macro_halo"]) - 0.01
    intruders = []
    for name, component in components.items():
        if component["master"] in (PAYLOAD, HEADER) or component["origin"] is None:
            continue
        x0, y0, x1, y1 = bbox(component, masters)
        for box in boxes.values():
            if x0 < box[2] + halo and x1 > box[0] - halo and y0 < box[3] + halo and y1 > box[1] - halo:
                intruders.append(name)
                break
    checker.check(not intruders, "keep-out", "%d cells within %.2f um of a macro%s" % (
        len(intruders), halo + 0.01, (", first " + intruders[0]) if intruders else ""))

    slots = 0
    for bank, payload in enumerate(payloads):
        if payload not in boxes:
            continue
        box = boxes[payload]
        if any(blockage[0] >= box[2] and blockage[1] >= box[1] - 0.01 and blockage[3] <= box[3] + 0.01
               and blockage[0] - box[2] < 5.0 for blockage in design["blockages"]):
            slots += 1
    checker.check(slots == 4, "blockages", "%d of 4 channel slots carry a placement blockage" % slots)

    # Pins
    macro_bottom = min((box[1] for box in boxes.values()), default=core[3])
    problems = []
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            problems.append(name + " unplaced")
            continue
        x, y = pin["location"]
        if name.startswith(("ig_", "eg_")):
            edge_x = die[0] if name.startswith("ig_") else die[2]
            if abs(x - edge_x) > 1.0 or y > macro_bottom:
                problems.append("%s at (%.2f, %.2f)" % (name, x, y))
        elif name.startswith(SOUTH_PORTS):
            if abs(y - die[1]) > 1.0:
                problems.append("%s at (%.2f, %.2f)" % (name, x, y))
    clock = design["pins"].get("core_clk", {}).get("location")
    middle = (die[0] + die[2]) / 2
    if not clock or abs(clock[0] - middle) > 0.1 * (die[2] - die[0]):
        problems.append("core_clk not mid-south")
    checker.check(not problems, "pin sides", "; ".join(problems[:5]) or
                  "ig_ west and eg_ east below the macros, register port, clocks, resets and scan south")

    order = ["ig_valid"] + ["ig_hdr[%d]" % bit for bit in range(32)] + ["ig_data[%d]" % bit for bit in range(256)]
    heights = [design["pins"].get(name, {}).get("location") for name in order]
    ascending = all(heights) and all(a[1] < b[1] for a, b in zip(heights, heights[1:]))
    checker.check(ascending, "pin order", "ingress pins rise northwards in the synchronizer's order"
                  if ascending else "ingress pins out of order")

    # Layers
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    used_layers = design["routed_layers"] | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    above = sorted(layer for layer in used_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER))
    ok = not above and max(LAYER_ORDER.index(signal_top), LAYER_ORDER.index(clock_top)) <= LAYER_ORDER.index(TOP_LAYER)
    checker.check(ok, "layers", "signal %s, clock %s, wires and pins on %s" % (
        settings["signal_layers"], settings["clock_layers"], " ".join(sorted(used_layers)) or "none"))

    # Scan chains
    check_chains(design, masters, settings, args.chains, checker, args.spares, args.scan_vt.split(","))

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


def check_chains(design, masters, settings, chain_path, checker, spares=None, scan_vt=("L",)):
    components = design["components"]
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_of = {}
    driver = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net
            if comp != "PIN" and pin in masters[components[comp]["master"]]["outputs"]:
                driver[net] = comp
    for name, net in pin_net.items():
        if net and net not in driver:
            driver[net] = "PIN " + name

    def through_repeaters(net):
        while net in driver and not driver[net].startswith("PIN "):
            comp = driver[net]
            if not re.match(r"(BUF|INV|HB|CKINV)", components[comp]["master"]):
                return comp
            net = net_of.get((comp, "A"))
        return driver.get(net, "undriven")

    def domain(source):
        while source in components and components[source]["master"].startswith("ICG"):
            source = through_repeaters(net_of.get((source, "CLK")))
        return source

    def is_flop(comp):
        return comp in components and re.match(r"(DFF|SDF)", components[comp]["master"])

    def source_flops(net, depth):
        """Flops that drive a net, directly or through a few gates (a synchronous reset)."""
        source = driver.get(net, "")
        if is_flop(source):
            return [source]
        if depth == 0 or source not in components:
            return []
        inputs = masters[components[source]["master"]]["inputs"]
        return [flop for pin in inputs for flop in source_flops(net_of.get((source, pin)), depth - 1)]

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    if spares:
        spare_flops = {name for name in scan_flops if name.startswith(spares)}
        scan_flops -= spare_flops
        checker.check(bool(spare_flops), "spare flops", "%d spare flops (%s*) left off the chains" % (
            len(spare_flops), spares))
    loads = defaultdict(list)
    for (comp, pin), net in net_of.items():
        loads[net].append((comp, pin))
    count = int(settings["scan_chain_count"])
    enable_net = pin_net.get("test_se")

    def reach(net):
        """Nets and scan inputs that carry the same value as a net, through buffers and inverter pairs."""
        nets = [(net, 0)]
        scan_inputs = []
        for current, parity in nets:
            for comp, pin in loads[current]:
                if pin == "SI" and parity == 0:
                    scan_inputs.append(comp)
                elif pin == "A" and comp in components and re.match(r"(BUF|HB|INV|CKINV)", components[comp]["master"]):
                    inverts = "INV" in components[comp]["master"]
                    nets.append((net_of.get((comp, "Y")), parity ^ inverts))
        return {current for current, parity in nets if parity == 0}, scan_inputs

    chains = []
    problems = []
    for index in range(count):
        net = pin_net.get("test_si[%d]" % index)
        out_net = pin_net.get("test_so[%d]" % index)
        chain = []
        while net and len(chain) <= len(scan_flops):
            nets, scan_inputs = reach(net)
            if len(scan_inputs) != 1:
                break
            chain.append(scan_inputs[0])
            net = net_of.get((scan_inputs[0], "QN"))
        if not chain or not net or out_net not in reach(net)[0] or reach(net)[1]:
            problems.append("chain %d broken after %d flops" % (index, len(chain)))
        chains.append(chain)
    stitched = [flop for chain in chains for flop in chain]
    missing = scan_flops - set(stitched)
    if missing or len(stitched) != len(set(stitched)):
        problems.append("%d scan flops off the chains, %d twice" % (len(missing), len(stitched) - len(set(stitched))))
    lengths = [len(chain) for chain in chains]
    checker.check(not problems, "chains", "; ".join(problems[:4]) or "%d chains of %d to %d flops, %d flops" % (
        count, min(lengths), max(lengths), len(stitched)))

    problems = []
    for flop in sorted(scan_flops):
        if through_repeaters(net_of.get((flop, "SE"))) != "PIN test_se" and net_of.get((flop, "SE")) != enable_net:
            problems.append(flop)
    checker.check(not problems, "scan enable", "%d scan flops off test_se%s" % (
        len(problems), (", first " + problems[0]) if problems else ""))

    problems = []
    for index, chain in enumerate(chains):
        regions = {through_repeaters(net_of.get((flop, "CLK"))) for flop in chain}
        if len(regions) > 1:
            problems.append("chain %d mixes %s" % (index, ", ".join(sorted(regions))))
        if chain:
            last = chain[-1]
            own = domain(through_repeaters(net_of.get((last, "CLK"))))
            if any(domain(through_repeaters(net_of.get((source, "CLK")))) != own
                   for source in source_flops(net_of.get((last, "D")), 2)):
                problems.append("chain %d ends on synchronizer first stage %s" % (index, last))
    checker.check(not problems, "clock region", "; ".join(problems[:4]) or
                  "each chain in one clock region, none ends on a synchronizer first stage")

    cfg_index = int(settings["cfg_scan_chain"])
    cfg_clock = pin_net.get("cfg_clk")

    def on_cfg_clock(flop):
        source = domain(through_repeaters(net_of.get((flop, "CLK"))))
        if source == "PIN cfg_clk":
            return True
        if source not in components:
            return False
        inputs = masters[components[source]["master"]]["inputs"]
        return any(through_repeaters(net_of.get((source, pin))) == "PIN cfg_clk" or
                   net_of.get((source, pin)) == cfg_clock for pin in inputs)

    cfg_chains = [index for index, chain in enumerate(chains) if chain and on_cfg_clock(chain[0])]
    checker.check(cfg_chains == [cfg_index], "cfg chain", "cfg_clk registers on chain %d (expected %d only)" % (
        cfg_chains[0], cfg_index) if len(cfg_chains) == 1 else "cfg_clk registers on chains %s, expected %d only" % (
        cfg_chains or "none", cfg_index))

    allowed = {"_ASAP7_75t_" + vt for vt in scan_vt}
    names = "/".join(vt + "VT" for vt in scan_vt)
    other_vt = sorted(flop for flop in scan_flops
                      if not any(components[flop]["master"].endswith(suffix) for suffix in allowed))
    checker.check(not other_vt, "scan vt", "%d of %d scan flops not %s%s" % (
        len(other_vt), len(scan_flops), names,
        (", first %s (%s)" % (other_vt[0], components[other_vt[0]]["master"])) if other_vt else ""))

    listed = read_chain_file(chain_path) if os.path.exists(chain_path) else []
    same = [entry["flops"] for entry in listed] == chains
    checker.check(same, "chain list", "%s matches the layout" % chain_path if same else
                  "%s missing or differs from the layout" % chain_path)


if __name__ == "__main__":
    sys.exit(main())
