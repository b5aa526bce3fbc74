#!/usr/bin/env python3
"""Tabulate a sign-off power run by cell class, register group, macro and clock gate."""

import argparse
import hashlib
import json
import re
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path
from textwrap import wrap

ROOT = Path(__file__).resolve().parent.parent
CORE_CLOCK = "core_clk"
TOLERANCE_MW = 0.05
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGIONAL_GATES = re.compile(r"(u_arb_gate|u_egress_gate|g_bank\[\d+\]\.u_gate)\.u_icg\S*")

CLASSES = (
    ("registers", "Registers"),
    ("latches", "Lockup latches"),
    ("logic", "Logic"),
    ("clock_tree", "Clock tree"),
    ("regional_gates", "Regional clock gates"),
    ("fine_gates", "Fine clock gates"),
    ("physical", "Physical cells"),
    ("macro_clock", "Macro clock pins"),
    ("macro_leakage", "Macro leakage"),
    ("stated", "Stated macro powers"),
)
STANDARD_CELLS = ("registers", "latches", "logic", "clock_tree", "regional_gates", "fine_gates", "physical")
MACRO_VIEWS = ("macro_clock", "macro_leakage")

# Register groups by module path and register name; None takes every register of the module
GROUPS = (
    ("Write-queue entries", "g_bank.u_bank", ("entry_address", "entry_header", "entry_payload")),
    ("Valid bitmap", "u_state", ("valid_bitmap",)),
    ("Per-source state", "u_state", ("expected", "synchronized", "settling", "settle_timer", "span",
                                     "drop_run", "head_timer", "occupancy", "xoff")),
    ("Precedence and age matrices", "u_arb", ("precedence", "age_order")),
    ("Read pipes", "g_bank.u_bank", ("pipe_header", "pipe_payload")),
    ("Counters", "u_regs", ("counter", "counter_increment")),
    ("Configuration and register port", "u_regs", None),
    ("Configuration and register port", "u_cfg_if", None),
    ("Ingress capture and lookup", "u_ingress", None),
    ("Egress", "u_egress", None),
)
OTHER = "Other"
GROUP_NAMES = list(dict.fromkeys(name for name, _, _ in GROUPS)) + [OTHER]


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def shown(path):
    path = Path(path).resolve()
    for prefix, base in (("build", ROOT / "build"), ("", ROOT)):
        try:
            return str(Path(prefix) / path.relative_to(base.resolve()))
        except ValueError:
            pass
    return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Inputs

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Unreadable(f"{path}: the run has no power check")
    if check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({check.get('status')})")
    try:
        power_mw = float(check["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{path}: the power check holds no power_mw")
    return report, power_mw


def read_macro_figures(root, name):
    path = root / "signoff" / f"{name}.toml"
    seen = set()
    while path not in seen:
        seen.add(path)
        try:
            configuration = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"{path}: {error}")
        figures = configuration.get("power", {}).get("macro_mw")
        if figures:
            return {cell: float(mw) for cell, mw in figures.items()}
        if "include" not in configuration:
            break
        path = root / configuration["include"]
    raise Unreadable(f"signoff/{name}.toml states no macro powers (power.macro_mw)")


def read_instances(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise Unreadable(f"{path}: expected the columns {' '.join(COLUMNS)}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise Unreadable(f"{path}:{number}: the line is cut short")
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: a power is not a number")
                if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                    raise Unreadable(f"{path}:{number}: the parts do not add up to the total")
                name = unescape(fields[0])
                if name in rows:
                    raise Unreadable(f"{path}:{number}: {name} is listed twice")
                rows[name] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    except OSError as error:
        raise Unreadable(str(error))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


SETTING = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    finished = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                match = SETTING.match(line.rstrip("\n"))
                if match:
                    try:
                        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: an activity is not a number")
                    continue
                # The settings are followed by the loop that applies them, so a file without it was cut short.
                if line.startswith("foreach"):
                    finished = True
                    break
                if line.strip():
                    raise Unreadable(f"{path}:{number}: unparsed line")
    except OSError as error:
        raise Unreadable(str(error))
    if not finished:
        raise Unreadable(f"{path}: ends before the loop that applies the activity")
    if activity.get(CORE_CLOCK, (0, 0))[0] <= 0:
        raise Unreadable(f"{path}: no transitions on {CORE_CLOCK}")
    return activity


def read_def(path):
    components, ports, nets = {}, {}, {}
    declared = {}
    section = None
    net = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    components[unescape(tokens[1])] = tokens[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    port = unescape(tokens[1])
                    ports[port] = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
            else:
                if net is None:
                    if not stripped.startswith("- "):
                        continue
                    tokens = stripped.split()
                    net = [[], "SIGNAL"]
                    nets[unescape(tokens[1])] = net
                    tokens = tokens[2:]
                    connecting = True
                elif connecting:
                    tokens = stripped.split()
                else:
                    tokens = None
                    if "+ USE " in stripped:
                        tokens = stripped.split()
                if tokens:
                    index = 0
                    while index < len(tokens):
                        token = tokens[index]
                        if connecting and token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                            net[0].append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                            index += 4
                            continue
                        if token == "+":
                            connecting = False
                            if index + 2 < len(tokens) and tokens[index + 1] == "USE":
                                net[1] = tokens[index + 2]
                        index += 1
                if stripped.endswith(";"):
                    net = None
    for section, name in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in declared or declared[section] != len(name):
            raise Unreadable(f"{path}: {section} declares {declared.get(section)} and holds {len(name)}")
    return components, ports, nets


# Classification

def cell_kind(cell, macro_cells):
    if cell in macro_cells:
        return "macro"
    base, separator, _ = cell.partition("_ASAP7_")
    if not separator:
        return None
    match = re.match(r"(.+?)x(p?\d)", base)
    root = match.group(1) if match else base
    if root.startswith(("DFF", "SDF")):
        return "register"
    if root in ("DHL", "DLL"):
        return "latch"
    if root == "ICG":
        return "icg"
    if root in ("BUF", "INV", "CKINVDC") or root.startswith("HB"):
        return "repeater"
    if root.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "logic"


def is_output(kind, pin):
    return pin in OUTPUT_PINS or (kind == "macro" and pin.startswith("rd_out"))


def is_clock_pin(kind, pin):
    return (kind in ("register", "latch", "icg") and pin == "CLK") or (kind == "macro" and pin == "clk")


def register_name(instance):
    return instance.replace("/", ".").split("$")[0]


def register_group(instance):
    name = re.sub(r"\[\d+\]", "", register_name(instance))
    path, _, register = name.rpartition(".")
    for group, module, registers in GROUPS:
        if registers is None and (path == module or path.startswith(module + ".")):
            return group
        if registers is not None and path == module and register in registers:
            return group
    return OTHER


def listed_name(instance):
    name = re.sub(r"\[\d+\]", "[*]", register_name(instance))
    name = re.sub(r"(\[\*\])+$", "", name)
    return re.sub(r"_\d+(?=_|$)", "_*", name)


def analyse(signoff, def_path, root=ROOT):
    signoff = Path(signoff)
    problems = []

    report, power_mw = read_report(signoff / "report.json")
    macro_figures = read_macro_figures(root, report.get("name", ""))
    layout = signoff / "layout" / "final.def"
    if not layout.exists():
        raise Unreadable(f"{layout}: missing, so the layout of the run is unknown")
    if sha256(def_path) != sha256(layout):
        raise Unreadable(f"{def_path} is not the layout of {signoff} (compare {layout})")
    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    components, ports, nets = read_def(def_path)

    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        parts = [f"{len(names)} {label}, such as {', '.join(names[:3])}"
                 for names, label in ((missing, "placed cells have no power"), (extra, "powered cells are not placed"))
                 if names]
        raise Unreadable(f"the instance table and the DEF disagree: {' and '.join(parts)}")

    kinds = {}
    for name, cell in components.items():
        kinds[name] = cell_kind(cell, macro_figures)
        if kinds[name] is None:
            problems.append(f"{name}: cell {cell} is neither a kit cell nor a stated macro")
        elif kinds[name] == "latch" and not name.startswith("scan_lockup"):
            problems.append(f"{name}: latch {cell} is not a scan lockup latch")

    # Net topology
    driver, sinks, output_net, input_nets = {}, defaultdict(list), {}, defaultdict(dict)
    for net, (pins, use) in nets.items():
        sources = []
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    sources.append((instance, pin))
                continue
            if instance not in kinds:
                raise Unreadable(f"{def_path}: net {net} names the unplaced instance {instance}")
            if is_output(kinds[instance], pin):
                sources.append((instance, pin))
                output_net[instance, pin] = net
            else:
                sinks[net].append((instance, pin))
                input_nets[instance][pin] = net
        if len(sources) > 1:
            problems.append(f"net {net} has {len(sources)} drivers")
        if sources:
            driver[net] = sources[0]

    # Clock tree repeaters, grown from the clock pins back
    repeater_out = {instance: net for (instance, pin), net in output_net.items() if kinds[instance] == "repeater"}
    tree = set()
    grown = True
    while grown:
        grown = False
        for instance, net in repeater_out.items():
            if instance in tree:
                continue
            loads = sinks.get(net, [])
            clocked = loads and all(is_clock_pin(kinds[i], p) or i in tree for i, p in loads)
            if nets[net][1] == "CLOCK" or clocked:
                tree.add(instance)
                grown = True
    clock_nets = {net for net, (_, use) in nets.items() if use == "CLOCK"}
    clock_nets |= {repeater_out[instance] for instance in tree}

    # A logic cell that passes a clock onto the tree is a clock mux.
    muxes = set()
    for (instance, pin), net in output_net.items():
        if kinds[instance] != "logic":
            continue
        loads = sinks.get(net, [])
        onto_tree = net in clock_nets or (loads and all(is_clock_pin(kinds[i], p) or i in tree for i, p in loads))
        if onto_tree and any(n in clock_nets for n in input_nets[instance].values()):
            muxes.add(instance)

    # Regional gates go by name, and each must be fed from a clock mux through repeaters alone.
    gate_kind, fed_from = {}, {}
    for instance, kind in kinds.items():
        if kind != "icg":
            continue
        source = driver.get(input_nets[instance].get("CLK"))
        while source and source[0] != "PIN" and kinds[source[0]] == "repeater":
            source = driver.get(input_nets[source[0]].get("A"))
        if source is None:
            fed_from[instance] = "nothing"
        elif source[0] == "PIN":
            fed_from[instance] = f"port {source[1]}"
        elif source[0] in muxes:
            fed_from[instance] = "clock mux"
        else:
            fed_from[instance] = source[0] if kinds[source[0]] == "icg" else components[source[0]]
        gate_kind[instance] = "regional_gates" if REGIONAL_GATES.fullmatch(instance) else "fine_gates"
        if gate_kind[instance] == "regional_gates" and fed_from[instance] != "clock mux":
            problems.append(f"{instance}: a regional gate fed from {fed_from[instance]}, not from a clock mux "
                            "through repeaters")

    # Classes
    classes = {key: [0, 0.0, 0.0] for key, _ in CLASSES}
    registers = {}
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        kind = kinds[instance]
        if kind is None:
            continue
        if kind == "macro":
            for key, mw, part in (("macro_clock", internal + switching, 0.0), ("macro_leakage", leakage, leakage)):
                classes[key][0] += 1
                classes[key][1] += mw
                classes[key][2] += part
            continue
        if kind == "register":
            key = "registers"
            registers[instance] = total
        elif kind == "latch":
            key = "latches"
        elif kind == "icg":
            key = gate_kind[instance]
        elif kind == "repeater":
            key = "clock_tree" if instance in tree else "logic"
        elif kind == "physical":
            key = "physical"
        else:
            key = "clock_tree" if instance in muxes else "logic"
        classes[key][0] += 1
        classes[key][1] += total
        classes[key][2] += leakage

    instance_mw = sum(row[4] for row in instances.values())
    stated_expected = sum(macro_figures[cell] for cell in components.values() if cell in macro_figures)
    stated = power_mw - instance_mw
    classes["stated"] = [sum(1 for kind in kinds.values() if kind == "macro"), stated, 0.0]
    if abs(stated - stated_expected) > TOLERANCE_MW:
        problems.append(f"power_mw less the instances leaves {stated:.3f} mW for the macros' stated powers, "
                        f"and the configuration states {stated_expected:.3f} mW")
    total = sum(mw for _, mw, _ in classes.values())
    if abs(total - power_mw) > TOLERANCE_MW:
        problems.append(f"the classes add up to {total:.3f} mW and the run reports {power_mw:.3f} mW")

    # Register groups
    groups = {name: [0, 0.0] for name in GROUP_NAMES}
    others = defaultdict(lambda: [0, 0.0])
    group_of = {}
    for instance, mw in registers.items():
        group = group_of[instance] = register_group(instance)
        groups[group][0] += 1
        groups[group][1] += mw
        if group == OTHER:
            others[listed_name(instance)][0] += 1
            others[listed_name(instance)][1] += mw
    if sum(count for count, _ in groups.values()) != classes["registers"][0]:
        problems.append("the register groups do not hold every register")

    # Macros
    core_rate = activity[CORE_CLOCK][0]
    macros = []
    for instance in sorted(name for name, kind in kinds.items() if kind == "macro"):
        clock, enable = activity.get(f"{instance}.clk"), activity.get(f"{instance}.ce_in")
        if clock is None or enable is None:
            problems.append(f"{instance}: the activity has no entry for clk or ce_in")
            continue
        _, internal, switching, leakage, mw = instances[instance]
        macros.append({"name": instance, "cell": components[instance], "clock": clock[0] / core_rate,
                       "access": enable[1], "internal": internal, "switching": switching,
                       "leakage": leakage, "mw": mw})

    # Clock gates and what each one clocks
    gates = []
    for instance in sorted(gate_kind):
        net = output_net.get((instance, "GCLK"))
        pins = [f"{instance}.GCLK"] + [f"{i}.{p}" for i, p in sinks.get(net, [])]
        found = next((pin for pin in pins if pin in activity), None)
        if found is None:
            problems.append(f"{instance}: the activity has no entry for its clock output or the pins on it")
        behind = defaultdict(int)
        register_mw = 0.0
        per_group = defaultdict(int)
        queue, visited = [net] if net else [], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for load, pin in sinks.get(current, []):
                kind = kinds[load]
                if kind == "repeater":
                    queue.append(repeater_out.get(load))
                elif is_clock_pin(kind, pin):
                    behind[kind] += 1
                    if kind == "register":
                        register_mw += registers[load]
                        per_group[group_of[load]] += 1
                else:
                    behind["other"] += 1
        main = max(per_group, key=per_group.get) if per_group else ""
        if main and per_group[main] < behind["register"]:
            main = f"{main} ({100 * per_group[main] / behind['register']:.0f} %)"
        gates.append({"name": instance, "kind": gate_kind[instance], "fed_from": fed_from[instance],
                      "edges": activity[found][0] / core_rate if found else None,
                      "source": found[len(instance) + 1:] if found and found.startswith(instance + ".") else found,
                      "registers": behind["register"], "register_mw": register_mw, "macros": behind["macro"],
                      "gates": behind["icg"], "latches": behind["latch"], "other": behind["other"],
                      "group": main})

    return {"signoff": signoff, "def": Path(def_path), "name": report.get("name", ""), "power_mw": power_mw,
            "instance_mw": instance_mw, "stated_expected": stated_expected, "classes": classes,
            "groups": groups, "others": dict(others), "macros": macros, "gates": gates,
            "core_rate": core_rate, "muxes": sorted(muxes), "problems": problems}


# Tables

def table(rows, caption):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * w for w in widths)
    lines = [f".. table:: {caption}", "", rule,
             "   " + "  ".join(str(c).ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def paragraph(text):
    return "\n".join(wrap(text, width=100))


def figure(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def signed(value, digits=3):
    if value is None:
        return ""
    return f"{value if abs(value) >= 0.5 * 10 ** -digits else 0.0:+.{digits}f}"


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def class_rows(result, reference):
    head = ["Class", "Cells", "mW", "Leakage mW"]
    if reference:
        head += ["Reference mW", "Difference mW"]
    rows = [head]

    def add(label, count, mw, leakage, reference_mw):
        row = [label, count, figure(mw), figure(leakage)]
        if reference:
            row += [figure(reference_mw), signed(mw - reference_mw)]
        rows.append(row)

    # The macros have two rows each, and the subtotal counts them once.
    def subtotal(result, keys):
        count, mw, leakage = (sum(result["classes"][key][i] for key in keys) for i in range(3))
        return [result["classes"][keys[0]][0] if keys == MACRO_VIEWS else count, mw, leakage]

    labels = dict(CLASSES)
    blocks = ((STANDARD_CELLS, "Standard cells"), (MACRO_VIEWS, "Macros' own views"), (("stated",), None))
    for block, label in blocks:
        for key in block:
            count, mw, leakage = result["classes"][key]
            if key == "physical" and count == 0:
                continue
            add(labels[key], f"{count:,}", mw, leakage if key != "stated" else None,
                reference["classes"][key][1] if reference else None)
        if label:
            count, mw, leakage = subtotal(result, block)
            add(f"**{label}**", f"{count:,}", mw, leakage, subtotal(reference, block)[1] if reference else None)
    total = sum(mw for _, mw, _ in result["classes"].values())
    add("**Total**", "", total, None, reference["power_mw"] if reference else None)
    return rows


def group_rows(result, reference):
    head = ["Group", "Registers", "mW"]
    if reference:
        head += ["Reference registers", "Reference mW", "Difference mW"]
    rows = [head]
    for name in GROUP_NAMES + ["**Registers**"]:
        if name == "**Registers**":
            count, mw = result["classes"]["registers"][:2]
            other = reference["classes"]["registers"][:2] if reference else None
        else:
            count, mw = result["groups"][name]
            other = reference["groups"][name] if reference else None
        row = [name, f"{count:,}", figure(mw)]
        if reference:
            row += [f"{other[0]:,}", figure(other[1]), signed(mw - other[1])]
        rows.append(row)
    return rows


def other_rows(result):
    rows = [["Register", "Count", "mW"]]
    for name, (count, mw) in sorted(result["others"].items(), key=lambda item: -item[1][1]):
        rows.append([f"``{name}``", count, figure(mw, 4)])
    return rows


def macro_rows(result, reference):
    head = ["Macro", "Cell", "Clock %", "Access %", "Internal mW", "Switching mW", "Leakage mW", "mW"]
    if reference:
        head += ["Reference clock %", "Reference access %", "Reference mW", "Difference mW"]
    rows = [head]
    known = {macro["name"]: macro for macro in reference["macros"]} if reference else {}
    entries = result["macros"] + [mean_macro(result["macros"])]
    references = [known.get(m["name"]) for m in result["macros"]]
    references.append(mean_macro(reference["macros"]) if reference else None)
    for macro, other in zip(entries, references):
        row = [macro["name"] if macro["name"].startswith("**") else f"``{macro['name']}``", macro["cell"],
               percent(macro["clock"]), percent(macro["access"]), figure(macro["internal"]),
               figure(macro["switching"]), figure(macro["leakage"]), figure(macro["mw"])]
        if reference:
            row += [percent(other and other["clock"]), percent(other and other["access"]),
                    figure(other and other["mw"]), signed(other and macro["mw"] - other["mw"])]
        rows.append(row)
    return rows


def mean_macro(macros):
    count = max(len(macros), 1)
    mean = {key: sum(m[key] for m in macros) / count for key in ("clock", "access")}
    mean.update({key: sum(m[key] for m in macros) for key in ("internal", "switching", "leakage", "mw")})
    return {"name": "**All macros**", "cell": f"{len(macros)} macros", **mean}


def gate_rows(result, reference):
    head = ["Clock gate", "Kind", "Fed from", "Edges %", "Activity of", "Registers", "Register mW", "Macros",
            "Gates", "Main group"]
    if reference:
        head += ["Reference edges %", "Reference registers"]
    rows = [head]
    known = {gate["name"]: gate for gate in reference["gates"]} if reference else {}
    for gate in result["gates"]:
        fed_from = gate["fed_from"] if " " in gate["fed_from"] else f"``{gate['fed_from']}``"
        row = [f"``{gate['name']}``", "regional" if gate["kind"] == "regional_gates" else "fine", fed_from,
               percent(gate["edges"]), gate["source"] or "none", f"{gate['registers']:,}",
               figure(gate["register_mw"]), gate["macros"], gate["gates"], gate["group"]]
        if reference:
            other = known.get(gate["name"])
            row += [percent(other and other["edges"]), f"{other['registers']:,}" if other else ""]
        rows.append(row)
    return rows


def document(result, reference):
    title = f"Power of {result['name']} by class, register group, macro and clock gate"
    lines = [title, "=" * len(title), ""]
    text = (f"The sign-off run ``{shown(result['signoff'])}`` reports {result['power_mw']:.2f} mW on the layout "
            f"``{shown(result['def'])}``. Every figure is in mW at TT on the run's workload.")
    if reference:
        text += (f" The reference is ``{shown(reference['signoff'])}`` at {reference['power_mw']:.2f} mW "
                 f"(``{shown(reference['def'])}``).")
    lines += [paragraph(text), ""]
    text = ("Leakage is included in each class. The clock tree holds the repeaters on clock nets and the clock "
            f"muxes ({', '.join(result['muxes']) or 'none'}). The stated macro powers are the run's total less "
            "the sum of its instances.")
    lines += [paragraph(text), ""]
    lines.append(table(class_rows(result, reference), "Power by class"))
    lines.append(table(group_rows(result, reference), "Registers' own power by group"))
    if result["others"]:
        lines.append(table(other_rows(result), f"Registers in the group {OTHER}"))
    text = ("The clock rate is the share of core cycles in which the macro's clock has an edge, and the access "
            "rate is the duty of its chip enable.")
    lines += [paragraph(text), ""]
    lines.append(table(macro_rows(result, reference), "Macros"))
    text = ("A gate's edges are the share of core cycles in which it passes a clock edge. The registers, macros "
            "and gates behind it are reached from its clock output through repeaters.")
    lines += [paragraph(text), ""]
    lines.append(table(gate_rows(result, reference), "Clock gates"))
    return "\n".join(lines)


def summary(result, reference):
    lines = [f"{result['name']} in {shown(result['signoff'])}: {result['power_mw']:.2f} mW"
             + (f", reference {shown(reference['signoff'])}: {reference['power_mw']:.2f} mW" if reference else "")]
    for row in class_rows(result, reference)[1:]:
        label = row[0].strip("*")
        values = f"{row[2]:>8}" + (f" {row[4]:>8} {row[5]:>8}" if reference else "")
        lines.append(f"  {label:<24}{row[1]:>8}{values}")
    groups = [f"{name.split(' ')[0].lower()} {count:,}/{mw:.2f}" for name, (count, mw) in result["groups"].items()]
    lines.append("  groups (registers/mW): " + ", ".join(groups[:5]))
    lines.append("    " + ", ".join(groups[5:]))
    mean = mean_macro(result["macros"])
    lines.append(f"  macros: clock {100 * mean['clock']:.1f} %, access {100 * mean['access']:.1f} %, "
                 f"{mean['mw']:.2f} mW for {len(result['macros'])}")
    regional = [g for g in result["gates"] if g["kind"] == "regional_gates"]
    fine = [g for g in result["gates"] if g["kind"] == "fine_gates"]
    for label, gates in (("regional", regional), ("fine", fine)):
        edges = [g["edges"] for g in gates if g["edges"] is not None]
        if edges:
            lines.append(f"  {len(gates)} {label} gates, edges {100 * min(edges):.1f} to {100 * max(edges):.1f} %, "
                         f"{sum(g['registers'] for g in gates):,} registers behind")
    lines.append(f"  stated macro powers {result['classes']['stated'][1]:.3f} mW, configuration "
                 f"{result['stated_expected']:.3f} mW")
    return "\n".join(lines)


# Self-test: a small layout that must pass, and broken copies of it that must fail

TEST_CELLS = (
    ("u_core_clock_mux.u_select", "AO22x2_ASAP7_75t_L", 2e-6),
    ("clk_trunk_driver", "BUFx12f_ASAP7_75t_L", 30e-6),
    ("u_arb_gate.u_icg", "ICGx8DC_ASAP7_75t_L", 10e-6),
    ("clk_leaf", "BUFx4_ASAP7_75t_R", 8e-6),
    ("u_state.u_bitmap_gate.u_icg", "ICGx2_ASAP7_75t_L", 3e-6),
    ("u_state.valid_bitmap\\[0\\]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_L", 1e-6),
    ("u_state.expected\\[1\\]\\[3\\]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_L", 1e-6),
    ("u_arb.waiting\\[2\\]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_L", 1e-6),
    ("scan_lockup_0_0", "DLLx1_ASAP7_75t_R", 0.5e-6),
    ("g_bank\\[0\\].u_bank.u_header_sram.u_macro", "fakeram7_256x32", 1.7e-3),
    ("_100_", "NAND2xp33_ASAP7_75t_R", 0.2e-6),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0),
)
TEST_NETS = (
    ("core_clk", "( PIN core_clk ) ( u_core_clock_mux.u_select A1 )", "CLOCK"),
    ("clk_mux", "( u_core_clock_mux.u_select Y ) ( clk_trunk_driver A )", "SIGNAL"),
    ("clk_trunk", "( clk_trunk_driver Y ) ( u_arb_gate.u_icg CLK )", "SIGNAL"),
    ("arb_clock", "( u_arb_gate.u_icg GCLK ) ( clk_leaf A )", "CLOCK"),
    ("arb_leaf", "( clk_leaf Y ) ( u_state.u_bitmap_gate.u_icg CLK )\n"
     "      ( u_state.expected\\[1\\]\\[3\\]$_SDFFE_PP0P_ CLK ) ( u_arb.waiting\\[2\\]$_SDFF_PP0_ CLK )\n"
     "      ( scan_lockup_0_0 CLK ) ( g_bank\\[0\\].u_bank.u_header_sram.u_macro clk )", "CLOCK"),
    ("bitmap_clock", "( u_state.u_bitmap_gate.u_icg GCLK ) ( u_state.valid_bitmap\\[0\\]$_SDFFE_PP0P_ CLK )",
     "CLOCK"),
    ("data", "( _100_ Y ) ( u_state.valid_bitmap\\[0\\]$_SDFFE_PP0P_ D )", "SIGNAL"),
)


def write_test_run(folder, cells=TEST_CELLS):
    run = folder / "signoff" / "test_run"
    for part in ("power", "activity", "layout"):
        (run / part).mkdir(parents=True, exist_ok=True)
    (folder / "signoff" / "test_run.toml").write_text('[power]\nmacro_mw = { fakeram7_256x32 = 1.5 }\n')

    components = "".join(f"    - {name} {cell} + PLACED ( 0 0 ) N ;\n" for name, cell, _ in cells)
    nets = "".join(f"    - {name} {pins} + USE {use}\n      + ROUTED M2 ( 0 0 ) ( 100 * ) ;\n"
                   for name, pins, use in TEST_NETS)
    (run / "layout" / "final.def").write_text(
        'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN rab ;\nUNITS DISTANCE MICRONS 1000 ;\n'
        f"COMPONENTS {len(cells)} ;\n{components}END COMPONENTS\n"
        "PINS 1 ;\n    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;\nEND PINS\n"
        f"NETS {len(TEST_NETS)} ;\n{nets}END NETS\nEND DESIGN\n")

    rows = ["\t".join(COLUMNS)]
    for name, cell, watts in cells:
        rows.append(f"{unescape(name)}\t{cell}\t{0.7 * watts}\t{0.2 * watts}\t{0.1 * watts}\t{watts}")
    (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

    power_mw = sum(watts for _, _, watts in cells) * 1e3 + 1.5
    (run / "report.json").write_text(json.dumps({"name": "test_run", "checks": {"power": {
        "status": "pass", "figures": {"power_mw": {"value": power_mw}}}}}))

    macro = "g_bank\\[0\\].u_bank.u_header_sram.u_macro"
    activity = {CORE_CLOCK: (2.4e9, 0.5), "u_arb_gate.u_icg.GCLK": (1.2e9, 0.25),
                "u_state.u_bitmap_gate.u_icg.GCLK": (0.6e9, 0.125),
                f"{macro}.clk": (1.2e9, 0.25), f"{macro}.ce_in": (4e8, 0.34)}
    settings = "".join(f'set "::so::activity({pin})" {{{rate:g} {duty:g}}}\n'
                       for pin, (rate, duty) in activity.items())
    (run / "activity" / "activity.tcl").write_text(settings + "foreach {objects setter} {} {}\n")
    return run


def self_test():
    def attempt(run, def_path, root, expected=None):
        try:
            result = analyse(run, def_path, root)
        except Unreadable as error:
            return str(error)
        if expected:
            found = ({key: count for key, (count, _, _) in result["classes"].items() if count},
                     {gate["name"]: (gate["fed_from"], gate["registers"], gate["edges"]) for gate in result["gates"]})
            if found != expected:
                result["problems"].append(f"classified as {found}")
        return "; ".join(result["problems"])

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        base = Path(scratch)
        cases = []

        good = base / "good"
        run = write_test_run(good)
        expected = ({"registers": 3, "latches": 1, "logic": 1, "clock_tree": 3, "regional_gates": 1,
                     "fine_gates": 1, "physical": 1, "macro_clock": 1, "macro_leakage": 1, "stated": 1},
                    {"u_arb_gate.u_icg": ("clock mux", 2, 0.5),
                     "u_state.u_bitmap_gate.u_icg": ("u_arb_gate.u_icg", 1, 0.25)})
        problem = attempt(run, run / "layout" / "final.def", good, expected)
        print(f"good run: {'FAIL, ' + problem if problem else 'passes'}")
        failures += bool(problem)

        folder = base / "truncated"
        run = write_test_run(folder)
        table_path = run / "power" / "instances.tsv"
        text = table_path.read_text()
        table_path.write_text(text[: len(text) * 2 // 3])
        cases.append(("instances.tsv cut within a line", run, run / "layout" / "final.def", folder))

        folder = base / "short"
        run = write_test_run(folder)
        table_path = run / "power" / "instances.tsv"
        table_path.write_text("".join(table_path.read_text().splitlines(keepends=True)[:-3]))
        cases.append(("instances.tsv cut at a line end", run, run / "layout" / "final.def", folder))

        folder = base / "other_build"
        run = write_test_run(folder)
        other = write_test_run(base / "other", TEST_CELLS[:-1] + (("FILLER_0_2", "FILLER_ASAP7_75t_R", 0.0),))
        cases.append(("DEF of another build", run, other / "layout" / "final.def", folder))

        folder = base / "no_gate_activity"
        run = write_test_run(folder)
        text = (run / "activity" / "activity.tcl").read_text()
        (run / "activity" / "activity.tcl").write_text(
            "\n".join(line for line in text.splitlines() if "u_icg.GCLK" not in line) + "\n")
        cases.append(("clock gate without activity", run, run / "layout" / "final.def", folder))

        folder = base / "unknown_cell"
        run = write_test_run(folder, TEST_CELLS[:-1] + (("FILLER_0_1", "MYSTERY_CELL", 0.0),))
        cases.append(("cell of no known kind", run, run / "layout" / "final.def", folder))

        folder = base / "stated"
        run = write_test_run(folder)
        report = json.loads((run / "report.json").read_text())
        report["checks"]["power"]["figures"]["power_mw"]["value"] += 0.2
        (run / "report.json").write_text(json.dumps(report))
        cases.append(("total off the stated macro powers", run, run / "layout" / "final.def", folder))

        for label, run, def_path, root in cases:
            problem = attempt(run, def_path, root)
            print(f"{label}: {'fails as expected: ' + problem if problem else 'FAIL, passes'}")
            failures += not problem
    print(f"self-test {'passed' if not failures else 'failed'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, help="sign-off run folder with a power check")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF of that run")
    parser.add_argument("--reference", type=Path, help="sign-off run folder to compare with")
    parser.add_argument("--reference-def", type=Path, help="routed DEF of the reference run")
    parser.add_argument("--out", type=Path, help="reStructuredText file to write")
    parser.add_argument("--self-test", action="store_true", help="check that broken inputs fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not (args.signoff and args.def_path and args.out):
        parser.error("--signoff, --def and --out are needed")
    if bool(args.reference) != bool(args.reference_def):
        parser.error("--reference and --reference-def go together")

    try:
        result = analyse(args.signoff, args.def_path)
        reference = analyse(args.reference, args.reference_def) if args.reference else None
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1

    problems = result["problems"] + [f"reference: {p}" for p in (reference["problems"] if reference else [])]
    print(summary(result, reference))
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if len(problems) > 20:
        print(f"FAIL: and {len(problems) - 20} more")
    if problems:
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(document(result, reference))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
