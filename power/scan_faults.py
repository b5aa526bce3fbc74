"""Faults planted into copies of a layout's DEF and chain file, each of which the scan rules must catch."""

import math
import os
import re
import subprocess
import sys
import tempfile

import check_floorplan as floorplan
import check_scan

HEAD_END = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan.py")


class DefCopy:
    """A DEF cut into its component and net statements, to be edited and written out again."""

    def __init__(self, text):
        self.parts = []
        self.sections = {}
        position = 0
        for section in ("COMPONENTS", "NETS"):
            start = re.compile(r"^%s\s+\d+\s*;" % section, re.M).search(text, position)
            end = re.compile(r"^END %s" % section, re.M).search(text, start.end())
            self.parts.append(text[position:start.start()])
            pieces = text[start.end():end.start()].split(";")
            statements = {}
            for number, piece in enumerate(pieces[:-1]):
                words = piece.split()
                if words and words[0] == "-":
                    statements[floorplan.unescape(words[1])] = number
            self.sections[section] = {"pieces": pieces, "index": statements}
            self.parts.append(section)
            position = end.start()
        self.parts.append(text[position:])

    def statement(self, section, name):
        found = self.sections[section]
        if name not in found["index"]:
            raise KeyError("%s %s not in the DEF" % (section.lower(), name))
        return found["index"][name]

    def remove_term(self, net, comp, pin):
        """Take a connection off a net and give back its text."""
        pieces = self.sections["NETS"]["pieces"]
        number = self.statement("NETS", net)
        piece = pieces[number]
        head = HEAD_END.search(piece)
        head_end = head.start() if head else len(piece)
        for match in TERM.finditer(piece, 0, head_end):
            if floorplan.unescape(match.group(1)) == comp and match.group(2) == pin:
                pieces[number] = piece[:match.start()] + piece[match.end():]
                return match.group(0)
        raise KeyError("(%s %s) not on net %s" % (comp, pin, net))

    def add_term(self, net, term):
        pieces = self.sections["NETS"]["pieces"]
        number = self.statement("NETS", net)
        piece = pieces[number]
        head = HEAD_END.search(piece)
        at = head.start() if head else len(piece.rstrip())
        pieces[number] = piece[:at].rstrip() + " " + term + " " + piece[at:]

    def add_net(self, name):
        found = self.sections["NETS"]
        found["pieces"].insert(-1, "\n    - %s + USE SIGNAL\n" % name)
        found["index"][name] = len(found["pieces"]) - 2

    def remove_component(self, name):
        found = self.sections["COMPONENTS"]
        found["pieces"][self.statement("COMPONENTS", name)] = None

    def add_component(self, name, template):
        found = self.sections["COMPONENTS"]
        piece = found["pieces"][self.statement("COMPONENTS", template)]
        words = piece.split()
        found["pieces"].insert(-1, piece.replace(" %s " % words[1], " %s " % name, 1))
        found["index"][name] = len(found["pieces"]) - 2

    def write(self, path):
        with open(path, "w") as handle:
            for part in self.parts:
                if part not in self.sections:
                    handle.write(part)
                    continue
                pieces = [piece for piece in self.sections[part]["pieces"] if piece is not None]
                handle.write("%s %d ;" % (part, len(pieces) - 1))
                handle.write(";".join(pieces))


class Planter:
    """Edits to one copy of the layout, with the chains kept in step."""

    def __init__(self, base, text):
        self.base = base
        self.netlist = base.netlist
        self.copy = DefCopy(text)
        self.chains = [list(chain) for chain in base.chains]
        self.nets = {}
        self.new_latches = {}

    def net(self, comp, pin):
        return self.nets.get((comp, pin), self.netlist.net_of.get((comp, pin)))

    def move(self, comp, pin, target):
        current = self.net(comp, pin)
        if current == target:
            return
        term = self.copy.remove_term(current, comp, pin) if current else "( %s %s )" % (comp, pin)
        self.copy.add_term(target, term)
        self.nets[(comp, pin)] = target

    def is_latch(self, comp):
        return comp in self.netlist.latches or comp in self.new_latches

    def output(self, comp):
        if comp in self.new_latches:
            return self.new_latches[comp]
        return self.netlist.scan_output(comp)

    def new_latch(self, index, template, clock_of):
        """A lockup latch on chain index, cloned from template and clocked like the register clock_of."""
        taken = [int(match.group(2)) for match in map(check_scan.LOCKUP_NAME.match,
                                                         list(self.netlist.latches) + list(self.new_latches))
                 if match and int(match.group(1)) == index]
        name = "scan_lockup_%d_%d" % (index, max(taken, default=-1) + 1)
        self.copy.add_component(name, template)
        self.copy.add_net(name + "_q")
        self.copy.add_term(name + "_q", "( %s Q )" % name)
        self.copy.add_term(self.net(clock_of, "CLK"), "( %s CLK )" % name)
        self.nets[(name, "CLK")] = self.net(clock_of, "CLK")
        self.new_latches[name] = name + "_q"
        return name

    def drop_latch(self, name):
        for pin in ("D", "CLK", "Q"):
            if self.net(name, pin):
                self.copy.remove_term(self.net(name, pin), name, pin)
        self.copy.remove_component(name)

    def restitch(self, index, order):
        """Wire chain index in a new order. Each scan input moves onto the output net of the stage before it."""
        old = self.chains[index]
        for position, stage in enumerate(order):
            source = self.netlist.pin_net["test_si[%d]" % index] if position == 0 else self.output(order[position - 1])
            self.move(stage, "D" if self.is_latch(stage) else "SI", source)
        if order[-1] != old[-1]:
            for comp, pin in self.base.out_links(index, old[-1]):
                self.move(comp, pin, self.output(order[-1]))
        self.chains[index] = order

    def write(self, folder, name):
        def_path = os.path.join(folder, name + ".def")
        chain_path = os.path.join(folder, name + "_chains.txt")
        self.copy.write(def_path)
        with open(chain_path, "w") as handle:
            handle.write(self.base.chain_comment)
            for index, chain in enumerate(self.chains):
                header = self.base.headers[index]
                flops = [comp for comp in chain if not self.is_latch(comp)]
                branches = []
                for flop in flops:
                    source = self.base.branch(flop).replace("PIN ", "", 1)
                    if not branches or branches[-1] != source:
                        branches.append(source)
                handle.write("chain %d %s %s %s %d\n" % (index, header["scan_in"], header["scan_out"],
                                                        ",".join(branches), len(flops)))
                for comp in chain:
                    handle.write("  %s%s\n" % (comp, " lockup" if self.is_latch(comp) else ""))
        return def_path, chain_path


class Base:
    """The clean layout: its chains, runs, early synchronizer stages and length band."""

    def __init__(self, args, masters, settings):
        self.design = floorplan.read_def(args.def_file)
        self.netlist = check_scan.Netlist(self.design, masters)
        self.count = int(settings["scan_chain_count"])
        self.cfg_index = int(settings["cfg_scan_chain"])
        scan_flops = [name for name, component in self.design["components"].items()
                      if component["master"].startswith("SDFH") and not (args.spares and name.startswith(args.spares))]
        self.chains, broken = self.netlist.trace(self.count, len(scan_flops) + len(self.netlist.latches))
        if broken:
            raise RuntimeError("the clean layout does not trace: " + "; ".join(broken[:4]))
        self.lengths = [len([comp for comp in chain if comp not in self.netlist.latches]) for chain in self.chains]
        mean = len(scan_flops) / self.count
        self.band = (math.ceil(mean * (1 - check_scan.BALANCE)), math.floor(mean * (1 + check_scan.BALANCE)))
        by_data, by_name, stages = self.netlist.early_stages()
        self.early = by_data | by_name
        self.first_stages = sorted(flop for found in stages.values() for ordinal, flop in found if ordinal == 0)
        with open(args.chains) as handle:
            self.chain_comment = "".join(line for line in handle if line.startswith("#"))
        self.headers = check_scan.read_chain_file(args.chains)
        if len(self.headers) != self.count:
            raise RuntimeError("%s lists %d chains, not %d" % (args.chains, len(self.headers), self.count))

    def branch(self, comp):
        return self.netlist.branch(comp)

    def out_links(self, index, last):
        """Loads on the scan output of a chain's last stage that lead on to its test_so."""
        out_net = self.netlist.pin_net["test_so[%d]" % index]
        links = []
        for comp, pin in self.netlist.loads[self.netlist.scan_output(last)]:
            if comp == "PIN" and pin == "test_so[%d]" % index:
                links.append((comp, pin))
            elif pin == "A" and check_scan.REPEATER.match(self.netlist.master(comp)):
                if out_net in self.netlist.reach(self.netlist.net_of.get((comp, "Y")))[0]:
                    links.append((comp, pin))
        if not links:
            raise RuntimeError("no path from %s to test_so[%d]" % (last, index))
        return links

    def latch_sites(self):
        """Lockup latches with their chain, position and the runs on either side, steps between fine gates first."""
        sites = []
        for index, chain in enumerate(self.chains):
            for position, comp in enumerate(chain):
                if comp not in self.netlist.latches:
                    continue
                before = []
                for flop in reversed(chain[:position]):
                    if flop in self.netlist.latches or self.branch(flop) != self.branch(chain[position - 1]):
                        break
                    before.insert(0, flop)
                after = []
                for flop in chain[position + 1:]:
                    if flop in self.netlist.latches or self.branch(flop) != self.branch(chain[position + 1]):
                        break
                    after.append(flop)
                if not before or not after:
                    continue
                kinds = tuple(self.netlist.branch_kind(self.branch(flop)) for flop in (before[-1], after[0]))
                sites.append({"chain": index, "position": position, "latch": comp, "before": before,
                              "after": after, "kinds": kinds})
        sites.sort(key=lambda site: (site["kinds"] != ("fine", "fine"), site["chain"], site["position"]))
        if not sites:
            raise RuntimeError("no lockup latch on the chains")
        return sites

    def describe(self, site):
        return "%s on chain %d, from %s (%s) to %s (%s)" % (
            site["latch"], site["chain"], self.branch(site["before"][-1]), site["kinds"][0],
            self.branch(site["after"][0]), site["kinds"][1])


# Faults
# Each one returns the rule that must fail and a line on where it was planted.

def missing_latch(base, planter):
    site = base.latch_sites()[0]
    index = site["chain"]
    order = [comp for comp in planter.chains[index] if comp != site["latch"]]
    planter.restitch(index, order)
    planter.drop_latch(site["latch"])
    return "lockup", "removed " + base.describe(site)


def latch_on_entered_branch(base, planter):
    site = base.latch_sites()[0]
    planter.move(site["latch"], "CLK", planter.net(site["after"][0], "CLK"))
    return "lockup", "reclocked " + base.describe(site)


def latch_inside_branch(base, planter):
    template = base.latch_sites()[0]["latch"]
    for index, chain in enumerate(planter.chains):
        for position in range(1, len(chain)):
            before, after = chain[position - 1], chain[position]
            if (before in base.netlist.latches or after in base.netlist.latches or before in base.early
                    or base.branch(before) != base.branch(after)):
                continue
            name = planter.new_latch(index, template, before)
            planter.restitch(index, chain[:position] + [name] + chain[position:])
            return "lockup", "added %s inside %s on chain %d, after %s" % (name, base.branch(before), index, before)
    raise RuntimeError("no two registers of one branch in a row")


def split_branch(base, planter):
    def cut(run):
        middle = len(run) // 2
        for size in sorted(range(1, len(run)), key=lambda size: abs(size - middle)):
            if run[size - 1] not in base.early:
                return size
        return None

    for site in base.latch_sites():
        before, after = site["before"], site["after"]
        if len(before) < 2 or len(after) < 2 or cut(before) is None or cut(after) is None:
            continue
        index = site["chain"]
        chain = planter.chains[index]
        start = site["position"] - len(before)
        end = site["position"] + 1 + len(after)
        head, tail = before[:cut(before)], before[cut(before):]
        first, second = after[:cut(after)], after[cut(after):]
        back = planter.new_latch(index, site["latch"], after[0])
        forth = planter.new_latch(index, site["latch"], before[0])
        order = chain[:start] + head + [site["latch"]] + first + [back] + tail + [forth] + second + chain[end:]
        planter.restitch(index, order)
        return "groups", "split both branches around %s, with new latches %s and %s" % (
            base.describe(site), back, forth)
    raise RuntimeError("no step with two registers or more on either side")


def end_on_first_stage(base, planter):
    """Close a chain on an early stage, behind a new latch where the chain ends on another branch."""
    netlist = base.netlist
    locations = {comp: (index, position) for index, chain in enumerate(base.chains)
                 for position, comp in enumerate(chain)}
    branches = [{base.branch(comp) for comp in chain if comp not in netlist.latches} for chain in base.chains]
    candidates = []
    for named in (True, False):
        if candidates:
            break
        for flop in base.first_stages if named else sorted(base.early):
            if flop not in locations:
                continue
            index, position = locations[flop]
            chain = base.chains[index]
            if not 0 < position < len(chain) - 1 or any(
                    comp in netlist.latches or base.branch(comp) != base.branch(flop)
                    for comp in (chain[position - 1], chain[position + 1])):
                continue
            for target in range(base.count):
                port = "cfg_clk" if target == base.cfg_index else "core_clk"
                joined = base.branch(base.chains[target][-1]) == base.branch(flop)
                if netlist.clock_port(flop) != port or not joined and base.branch(flop) in branches[target]:
                    continue
                if target != index and (base.lengths[index] - 1 < base.band[0] or
                                        base.lengths[target] + 1 > base.band[1]):
                    continue
                candidates.append((not joined, target != index, flop, index, target))
    if not candidates:
        raise RuntimeError("no early synchronizer stage that can close a chain of its clock")
    detour, _, flop, index, target = min(candidates)
    planter.restitch(index, [comp for comp in planter.chains[index] if comp != flop])
    order = [comp for comp in planter.chains[target] if comp != flop]
    if detour:
        order.append(planter.new_latch(target, base.latch_sites()[0]["latch"], order[-1]))
    planter.restitch(target, order + [flop])
    return "synchronizer", "moved %s from chain %d to the end of chain %d%s" % (
        flop, index, target, ", behind the new latch " + order[-1] if detour else "")


def unbalanced(base, planter):
    """Move registers from one chain into another, inside a run of their own branch where the other chain holds
    one, else at its start behind a new latch."""
    netlist = base.netlist
    runs = [check_scan.runs_of(netlist, chain) if index != base.cfg_index else []
            for index, chain in enumerate(base.chains)]
    branches = [{source for source, _ in chain_runs} for chain_runs in runs]

    def segment(run, size):
        for start in range(1, len(run) - size):
            if run[start + size - 1] not in base.early:
                return run[start:start + size]
        return None

    for shared in (True, False):
        for giver, chain_runs in enumerate(runs):
            for source, giver_run in chain_runs:
                for taker in range(base.count):
                    size = max(base.lengths[giver] - base.band[0] + 1, base.band[1] - base.lengths[taker] + 1)
                    if taker in (giver, base.cfg_index) or (source in branches[taker]) != shared:
                        continue
                    moved = segment(giver_run, size)
                    if not moved:
                        continue
                    planter.restitch(giver, [comp for comp in planter.chains[giver] if comp not in moved])
                    order = planter.chains[taker]
                    if shared:
                        at = order.index(next(flops for branch, flops in runs[taker] if branch == source)[0]) + 1
                        planter.restitch(taker, order[:at] + moved + order[at:])
                    else:
                        latch = planter.new_latch(taker, base.latch_sites()[0]["latch"], moved[0])
                        planter.restitch(taker, moved + [latch] + order)
                    return "chain length", "moved %d flops of %s from chain %d (%d) to chain %d (%d)%s" % (
                        size, source, giver, base.lengths[giver], taker, base.lengths[taker],
                        "" if shared else ", at its start behind a new latch")
    raise RuntimeError("no run long enough to move")


FAULTS = [
    ("missing latch", missing_latch),
    ("latch on entered branch", latch_on_entered_branch),
    ("latch inside branch", latch_inside_branch),
    ("split branch", split_branch),
    ("end on first stage", end_on_first_stage),
    ("unbalanced", unbalanced),
]


def check(args, def_path, chain_path):
    command = [sys.executable, CHECKER, "--scan-only", "--def", def_path, "--chains", chain_path,
               "--settings", args.settings, "--platform", args.platform, "--scan-vt", args.scan_vt]
    if args.spares:
        command += ["--spares", args.spares]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = {line[6:18].strip(): line[19:] for line in lines if line.startswith("FAIL  ")}
    finished = any(re.match(r"\d+ passed, \d+ failed$", line) for line in lines)
    return result.returncode, failed, finished, result.stderr.strip().splitlines()[-1:] or [""]


def run(args, masters, settings):
    base = Base(args, masters, settings)
    with open(args.def_file) as handle:
        text = handle.read()
    ok = True
    with tempfile.TemporaryDirectory(prefix="scan_faults_") as folder:
        print("copies in %s" % folder)

        # Clean copy
        # The untouched copy goes through the same writer, so that a catch below is due to the fault alone.
        def_path, chain_path = Planter(base, text).write(folder, "clean")
        code, failed, finished, error = check(args, def_path, chain_path)
        clean = code == 0 and finished and not failed
        ok &= clean
        print("%-6s %-24s %s" % ("pass" if clean else "FAIL", "clean copy",
                                 "passes every scan rule" if clean else "exit %d, failed %s %s" % (
                                     code, ", ".join(sorted(failed)) or "none", error[0])))
        os.remove(def_path)

        for name, plant in FAULTS:
            planter = Planter(base, text)
            try:
                rule, where = plant(base, planter)
            except Exception as problem:
                ok = False
                print("%-6s %-24s not planted: %s %s" % ("FAIL", name, type(problem).__name__, problem))
                continue
            def_path, chain_path = planter.write(folder, name.replace(" ", "_"))
            code, failed, finished, error = check(args, def_path, chain_path)
            caught = code == 1 and finished and rule in failed
            ok &= caught
            print("%-6s %-24s %s" % ("pass" if caught else "FAIL", name, where))
            if caught:
                print("%-6s %-24s caught by %s: %s" % ("", "", rule, failed[rule]))
            else:
                print("%-6s %-24s not caught by %s (exit %d) %s" % ("", "", rule, code, error[0]))
            others = sorted(set(failed) - {rule})
            if others:
                print("%-6s %-24s also failed: %s" % ("", "", ", ".join(others)))
            os.remove(def_path)
    print("self-test %s" % ("passed" if ok else "failed"))
    return 0 if ok else 1
