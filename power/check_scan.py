#!/usr/bin/env python3
"""Hold a placed layout to the floorplan targets and to the scan rules of release 2.1, whose chains run group by
group behind the fine clock gates, with a lockup latch at every step from one clock branch to the next.

Takes the options of scripts/check_floorplan.py. --scan-only leaves out its floorplan rules, and --self-test plants
faults into copies of the inputs and expects the scan rules to catch each of them.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
LATCH = re.compile(r"(DLL|DHL)")
TRANSPARENT_LOW = re.compile(r"DLL")
LOCKUP_NAME = re.compile(r"scan_lockup_(\d+)_(\d+)$")
SYNCHRONIZER_STAGE = re.compile(r"(.*_sync)\.(first|second|third|fourth)_stage")
ORDINALS = ["first", "second", "third", "fourth"]
BALANCE = 0.01


def read_chain_file(path):
    """Chains of the chain file: header fields, then flops and lockup latches in shift order."""
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "regions": words[4].split(","), "length": int(words[5]), "entries": []})
            else:
                kind = "lockup" if words[1:] == ["lockup"] else "flop"
                chains[-1]["entries"].append((floorplan.unescape(words[0]), kind))
    return chains


class Netlist:
    """Connectivity of a DEF with the clock and scan tracing that the rules share."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                self.net_of[(comp, pin)] = net
                self.loads[net].append((comp, pin))
                if comp != "PIN" and pin in masters[self.components[comp]["master"]]["outputs"]:
                    self.driver[net] = comp
        for name, net in self.pin_net.items():
            if net and net not in self.driver:
                self.driver[net] = "PIN " + name
        self.latches = {name for name in self.components if self.is_latch(name)}

    def master(self, comp):
        return self.components[comp]["master"] if comp in self.components else ""

    def is_flop(self, comp):
        return re.match(r"(DFF|SDF)", self.master(comp))

    def is_latch(self, comp):
        return LATCH.match(self.master(comp))

    def through_repeaters(self, net):
        while net in self.driver and not self.driver[net].startswith("PIN "):
            comp = self.driver[net]
            if not REPEATER.match(self.master(comp)):
                return comp
            net = self.net_of.get((comp, "A"))
        return self.driver.get(net, "undriven")

    def branch(self, comp):
        return self.through_repeaters(self.net_of.get((comp, "CLK")))

    def domain(self, comp):
        source = self.branch(comp)
        while self.master(source).startswith("ICG"):
            source = self.through_repeaters(self.net_of.get((source, "CLK")))
        return source

    def branch_kind(self, source):
        """A fine gate sits under another gate, a regional gate under a clock mux or a port."""
        if not self.master(source).startswith("ICG"):
            return "ungated"
        return "fine" if self.master(self.branch(source)).startswith("ICG") else "regional"

    def clock_port(self, comp):
        """The clock port whose functional edge reaches a register: the port itself, or a port on its mux."""
        source = self.domain(comp)
        if source.startswith("PIN "):
            return source[4:]
        if source not in self.components:
            return "unknown"
        ports = {self.through_repeaters(self.net_of.get((source, pin)))
                 for pin in self.masters[self.master(source)]["inputs"]}
        ports = sorted(port[4:] for port in ports if port in ("PIN core_clk", "PIN cfg_clk"))
        return ports[0] if len(ports) == 1 else "unknown"

    def source_flops(self, net, depth):
        """Flops that drive a net, through repeaters and a few gates (a synchronous reset)."""
        source = self.driver.get(net, "")
        if self.is_flop(source):
            return [source]
        if REPEATER.match(self.master(source)):
            return self.source_flops(self.net_of.get((source, "A")), depth)
        if depth == 0 or source not in self.components:
            return []
        inputs = self.masters[self.master(source)]["inputs"]
        return [flop for pin in inputs for flop in self.source_flops(self.net_of.get((source, pin)), depth - 1)]

    # A scan bit passes buffers and inverter pairs to the SI pin of a scan flop, which gives it back inverted on
    # QN, or to the D pin of a lockup latch, which gives it back as it is on Q.
    def reach(self, net):
        nets = [(net, 0)]
        next_stages = []
        for current, parity in nets:
            for comp, pin in self.loads[current]:
                if parity == 0 and ((pin == "SI" and self.is_flop(comp)) or (pin == "D" and comp in self.latches)):
                    next_stages.append(comp)
                elif pin == "A" and REPEATER.match(self.master(comp)):
                    nets.append((self.net_of.get((comp, "Y")), parity ^ ("INV" in self.master(comp))))
        return {current for current, parity in nets if parity == 0}, next_stages

    def scan_output(self, comp):
        return self.net_of.get((comp, "Q" if comp in self.latches else "QN"))

    def trace(self, count, limit):
        chains = []
        broken = []
        for index in range(count):
            net = self.pin_net.get("test_si[%d]" % index)
            out_net = self.pin_net.get("test_so[%d]" % index)
            chain = []
            while net and len(chain) <= limit:
                nets, next_stages = self.reach(net)
                if len(next_stages) != 1:
                    break
                chain.append(next_stages[0])
                net = self.scan_output(next_stages[0])
            if not chain or not net or out_net not in self.reach(net)[0] or self.reach(net)[1]:
                broken.append("chain %d broken after %d stages" % (index, len(chain)))
            chains.append(chain)
        return chains, broken

    # Sign-off lets a synchronizer stage other than the last feed only the next stage. Such stages are flops whose
    # data comes from a flop of the other domain, directly or through a synchronous reset, and the stages but the
    # last of each synchronizer instance.
    def early_stages(self):
        all_flops = [name for name in self.components if self.is_flop(name)]
        by_data = {flop for flop in all_flops if any(self.domain(source) != self.domain(flop) for source in
                                                     self.source_flops(self.net_of.get((flop, "D")), 2))}
        stages = defaultdict(list)
        for flop in all_flops:
            match = SYNCHRONIZER_STAGE.match(flop)
            if match:
                stages[match.group(1)].append((ORDINALS.index(match.group(2)), flop))
        by_name = {flop for found in stages.values() for ordinal, flop in found
                   if ordinal < max(ordinal for ordinal, _ in found)}
        return by_data, by_name, stages


def runs_of(netlist, chain):
    """Runs of flops on one branch, in chain order, as (branch, flops)."""
    runs = []
    for comp in chain:
        if comp in netlist.latches:
            continue
        source = netlist.branch(comp)
        if runs and runs[-1][0] == source:
            runs[-1][1].append(comp)
        else:
            runs.append((source, [comp]))
    return runs


def check_chains(design, masters, settings, chain_path, checker, spares=None, scan_vt=("L",)):
    netlist = Netlist(design, masters)
    components = netlist.components
    latches = netlist.latches
    branch = netlist.branch
    master = netlist.master

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    if spares:
        spare_flops = {name for name in scan_flops if name.startswith(spares)}
        scan_flops -= spare_flops
        checker.check(bool(spare_flops), "spare flops", "%d spare flops (%s*) left off the chains" % (
            len(spare_flops), spares))
    count = int(settings["scan_chain_count"])
    cfg_index = int(settings["cfg_scan_chain"])

    # Tracing
    chains, problems = netlist.trace(count, len(scan_flops) + len(latches))
    stitched = [comp for chain in chains for comp in chain if comp not in latches]
    on_chains = [comp for chain in chains for comp in chain if comp in latches]
    missing = scan_flops - set(stitched)
    if missing or len(stitched) != len(set(stitched)):
        problems.append("%d scan flops off the chains, %d twice" % (len(missing), len(stitched) - len(set(stitched))))
    foreign = set(stitched) - scan_flops
    if foreign:
        problems.append("%d other flops on the chains, first %s" % (len(foreign), sorted(foreign)[0]))
    lengths = [len([comp for comp in chain if comp not in latches]) for chain in chains]
    checker.check(not problems, "chains", "; ".join(problems[:4]) or
                  "%d chains traced through %d lockup latches, %d flops" % (count, len(on_chains), len(stitched)))

    # Balance
    mean = len(scan_flops) / count
    shortest = math.ceil(mean * (1 - BALANCE))
    longest = math.floor(mean * (1 + BALANCE))
    off = ["chain %d has %d" % (index, length) for index, length in enumerate(lengths)
           if not shortest <= length <= longest]
    checker.check(not off, "chain length", "%s (%d to %d flops, within %.0f%% of %.1f)" % (
        "; ".join(off[:4]) or "%d to %d flops" % (min(lengths), max(lengths)),
        shortest, longest, 100 * BALANCE, mean))

    enable_net = netlist.pin_net.get("test_se")
    problems = [flop for flop in sorted(scan_flops)
                if netlist.through_repeaters(netlist.net_of.get((flop, "SE"))) != "PIN test_se"
                and netlist.net_of.get((flop, "SE")) != enable_net]
    checker.check(not problems, "scan enable", "%d scan flops off test_se%s" % (
        len(problems), (", first " + problems[0]) if problems else ""))

    # Lockup latches
    # A branch is the nearest gate above a clock pin, fine or regional. Every step from one branch to the next
    # passes exactly one latch, transparent low, named for its chain and clocked by the branch that it leaves, and
    # no latch stands anywhere else.
    problems = []
    steps = 0
    for index, chain in enumerate(chains):
        for position, comp in enumerate(chain):
            if comp in latches:
                before = chain[position - 1] if position > 0 else None
                after = chain[position + 1] if position + 1 < len(chain) else None
                if before is None or after is None or before in latches or after in latches:
                    problems.append("chain %d: %s not between two flops" % (index, comp))
                    continue
                steps += 1
                if branch(before) == branch(after):
                    problems.append("chain %d: %s inside branch %s" % (index, comp, branch(before)))
                if branch(comp) != branch(before):
                    problems.append("chain %d: %s clocked by %s, leaving %s" % (
                        index, comp, branch(comp), branch(before)))
                if not TRANSPARENT_LOW.match(master(comp)):
                    problems.append("chain %d: %s is %s, not transparent low" % (index, comp, master(comp)))
                name = LOCKUP_NAME.match(comp)
                if not name or int(name.group(1)) != index:
                    problems.append("chain %d: %s not named scan_lockup_%d_<n>" % (index, comp, index))
            elif position > 0 and chain[position - 1] not in latches and branch(chain[position - 1]) != branch(comp):
                problems.append("chain %d steps from %s to %s with no lockup latch after %s" % (
                    index, branch(chain[position - 1]), branch(comp), chain[position - 1]))
    loose = sorted(latches - set(on_chains))
    if loose:
        problems.append("%d latches off the chains, first %s" % (len(loose), loose[0]))
    checker.check(not problems, "lockup", "; ".join(problems[:4]) or
                  "%d branch steps, each through a transparent-low latch clocked by the branch it leaves" % steps)

    # Groups
    # The registers of one branch form one unbroken run inside a chain. A branch may continue on another chain.
    problems = []
    runs = [runs_of(netlist, chain) for chain in chains]
    for index, chain_runs in enumerate(runs):
        seen = defaultdict(list)
        for source, flops in chain_runs:
            seen[source].append(flops)
        for source, parts in seen.items():
            if len(parts) > 1:
                problems.append("chain %d holds branch %s in %d runs (%s)" % (
                    index, source, len(parts), ", ".join("%s .. %s" % (part[0], part[-1]) for part in parts[:3])))
    checker.check(not problems, "groups", "; ".join(problems[:4]) or
                  "every branch in one run per chain, %d runs on %d branches" % (
                      sum(len(chain_runs) for chain_runs in runs),
                      len({source for chain_runs in runs for source, _ in chain_runs})))

    # Scan outputs
    # test_so of the register port's chain is timed on cfg_clk and every other one on core_clk, and the register
    # port's registers close that chain.
    problems = []
    for index, chain in enumerate(chains):
        flops = [comp for comp in chain if comp not in latches]
        if not flops:
            continue
        expected = "cfg_clk" if index == cfg_index else "core_clk"
        port = netlist.clock_port(flops[-1])
        if port != expected:
            problems.append("chain %d ends on %s (%s), not on %s" % (index, flops[-1], port, expected))
    cfg_flops = {flop for flop in scan_flops if netlist.clock_port(flop) == "cfg_clk"}
    cfg_chain = [comp for comp in chains[cfg_index] if comp not in latches] if cfg_index < len(chains) else []
    tail = cfg_chain[len(cfg_chain) - len(cfg_flops):] if cfg_flops else []
    if set(tail) != cfg_flops:
        problems.append("the %d cfg_clk registers are not the last of chain %d" % (len(cfg_flops), cfg_index))
    checker.check(not problems, "chain ends", "; ".join(problems[:4]) or
                  "chains end on core_clk but chain %d, whose last %d flops are the cfg_clk registers" % (
                      cfg_index, len(cfg_flops)))

    # Synchronizers
    by_data, by_name, stages = netlist.early_stages()
    early = by_data | by_name
    problems = []
    for index, chain in enumerate(chains):
        if chain and chain[-1] in early:
            problems.append("chain %d ends on %s" % (index, chain[-1]))
        for position, comp in enumerate(chain):
            if comp in latches and position > 0 and chain[position - 1] in early:
                problems.append("chain %d: %s follows %s" % (index, comp, chain[position - 1]))
    checker.check(not problems, "synchronizer", "; ".join(problems[:4]) or
                  "no chain end and no lockup latch after an early stage (%d by data, %d by name in %d "
                  "synchronizers)" % (len(by_data), len(by_name), len(stages)))

    allowed = {"_ASAP7_75t_" + vt for vt in scan_vt}
    names = "/".join(vt + "VT" for vt in scan_vt)
    other_vt = sorted(flop for flop in scan_flops
                      if not any(components[flop]["master"].endswith(suffix) for suffix in allowed))
    checker.check(not other_vt, "scan vt", "%d of %d scan flops not %s%s" % (
        len(other_vt), len(scan_flops), names,
        (", first %s (%s)" % (other_vt[0], components[other_vt[0]]["master"])) if other_vt else ""))

    # Chain file
    problems = []
    listed = read_chain_file(chain_path) if os.path.exists(chain_path) else []
    if len(listed) != count:
        problems.append("%d chains listed" % len(listed))
    for index, (entry, chain) in enumerate(zip(listed, chains)):
        expected = [(comp, "lockup" if comp in latches else "flop") for comp in chain]
        if entry["entries"] != expected:
            problems.append("chain %d differs" % index)
        elif (entry["index"], entry["scan_in"], entry["scan_out"], entry["length"]) != (
                index, "test_si[%d]" % index, "test_so[%d]" % index, lengths[index]):
            problems.append("chain %d header differs" % index)
        elif entry["regions"] != [source.replace("PIN ", "", 1) for source, _ in runs[index]]:
            problems.append("chain %d header lists %d branches from %s, the layout %d from %s" % (
                index, len(entry["regions"]), entry["regions"][0], len(runs[index]),
                runs[index][0][0] if runs[index] else "none"))
    checker.check(os.path.exists(chain_path) and not problems, "chain list", "%s: %s" % (
        chain_path, "; ".join(problems[:4]) if problems else "matches the layout")
        if os.path.exists(chain_path) else "%s missing" % chain_path)

    # Summary
    kinds = defaultdict(set)
    for chain_runs in runs:
        for source, _ in chain_runs:
            kinds[netlist.branch_kind(source)].add(source)
    print("      %-12s %d fine gates, %d regional gates, %d ungated branches on the chains" % (
        "branches", len(kinds["fine"]), len(kinds["regional"]), len(kinds["ungated"])))
    print("      %-12s %5s %5s %8s %5s %7s" % ("", "chain", "flops", "branches", "steps", "latches"))
    for index, chain in enumerate(chains):
        print("      %-12s %5d %5d %8d %5d %7d" % (
            "", index, lengths[index], len({source for source, _ in runs[index]}), max(len(runs[index]) - 1, 0),
            len([comp for comp in chain if comp in latches])))
    print("      %-12s %5s %5d %8s %5d %7d" % (
        "", "all", sum(lengths), "", sum(max(len(chain_runs) - 1, 0) for chain_runs in runs), len(on_chains)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, add_help=False)
    parser.add_argument("--scan-only", action="store_true", help="run the scan rules alone")
    parser.add_argument("--self-test", action="store_true", help="plant faults into copies and expect each to fail")
    options, rest = parser.parse_known_args()
    floorplan.check_chains = check_chains
    if not options.scan_only and not options.self_test:
        sys.argv = [sys.argv[0]] + rest
        return floorplan.main()

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spares", help="name prefix of spare cells, whose flops stay off the chains")
    parser.add_argument("--scan-vt", default="L", help="thresholds allowed for scan flops, comma-separated (L, R, SL)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args(rest)
    lef_dir = os.path.join(args.platform, "lef")
    masters = floorplan.read_lefs([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", floorplan.PAYLOAD + ".lef", floorplan.HEADER + ".lef")])
    settings = floorplan.read_settings(args.settings)
    if options.self_test:
        import scan_faults
        return scan_faults.run(args, masters, settings)

    checker = floorplan.Checker()
    check_chains(floorplan.read_def(args.def_file), masters, settings, args.chains, checker, args.spares,
                 args.scan_vt.split(","))
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
