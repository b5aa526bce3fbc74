#!/usr/bin/env python3
"""Write the scan chain hand-off view: each chain's order, length and output parity.

The order and the lockup latches come from the chain list that the layout flow writes when it stitches the
chains. The length and the output parity come from the scan shift simulation of the routed netlist, which shifts
a pattern through every chain and passes only when each chain returns it exactly its length later.
"""

import argparse
import pathlib
import re
import sys

SHIFT_LINE = re.compile(r"^chain (\d+): length (\d+), (inverted|as sent)$")


class ViewError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if line.startswith("chain "):
            if len(words) < 5 or not words[1].isdigit() or not words[-1].isdigit():
                raise ViewError(f"{path}:{number}: unreadable chain line: {line}")
            index = int(words[1])
            if index in chains:
                raise ViewError(f"{path}:{number}: chain {index} given twice")
            current = {"scan_in": words[2], "scan_out": words[3], "length": int(words[-1]), "entries": []}
            chains[index] = current
        elif line.startswith(" ") and current is not None and len(words) in (1, 2):
            if len(words) == 2 and words[1] != "lockup":
                raise ViewError(f"{path}:{number}: unreadable entry: {line}")
            current["entries"].append((words[0], len(words) == 2))
        else:
            raise ViewError(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise ViewError(f"{path}: no chain")
    for index, chain in chains.items():
        registers = sum(1 for _, latch in chain["entries"] if not latch)
        if registers != chain["length"]:
            raise ViewError(f"{path}: chain {index} lists {registers} registers but gives length {chain['length']}")
        if chain["scan_in"] != f"test_si[{index}]" or chain["scan_out"] != f"test_so[{index}]":
            raise ViewError(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    return chains


def read_shift_log(path):
    measured = {}
    passed = False
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        found = SHIFT_LINE.match(line)
        if found:
            index = int(found.group(1))
            if index in measured:
                raise ViewError(f"{path}: chain {index} reported twice")
            measured[index] = (int(found.group(2)), found.group(3))
        elif line == "SCAN SHIFT PASS":
            passed = True
    if not passed:
        raise ViewError(f"{path}: the scan shift simulation did not pass")
    return measured


def build_view(chains, measured, release):
    if sorted(chains) != list(range(len(chains))):
        raise ViewError(f"the chain list numbers its chains {sorted(chains)}")
    if sorted(measured) != sorted(chains):
        raise ViewError(f"the scan shift reports chains {sorted(measured)}, the chain list {sorted(chains)}")
    for index, chain in chains.items():
        if measured[index][0] != chain["length"]:
            raise ViewError(f"chain {index}: the scan shift ran {measured[index][0]} cycles, "
                            f"the chain list holds {chain['length']} registers")

    lines = [
        f"# Scan chains of Aquila-RAB release {release}, written by timeout/chain_view.py from the layout's chain list",
        "# and the scan shift simulation of the routed netlist.",
        "# Shift with test_mode and test_se high on scan_clk. A bit shifted into test_si[i] leaves test_so[i] after",
        "# as many scan_clk cycles as the chain has registers, as sent or inverted as given. A lockup latch passes",
        "# the bit in the same cycle and takes no position.",
        "#",
        "# chain  scan_in      scan_out     registers  lockup_latches  output",
    ]
    for index in sorted(chains):
        chain = chains[index]
        latches = sum(1 for _, latch in chain["entries"] if latch)
        lines.append(f"chain  {index:<5}  {chain['scan_in']:<11}  {chain['scan_out']:<11}  {chain['length']:<9}  "
                     f"{latches:<14}  {measured[index][1]}")
    lines += ["#", "# Order from scan_in to scan_out: chain, position (0 next to scan_in), instance of the routed netlist"]
    for index in sorted(chains):
        position = 0
        for name, latch in chains[index]["entries"]:
            if latch:
                lines.append(f"{index} - {name} lockup")
            else:
                lines.append(f"{index} {position} {name}")
                position += 1
    return "\n".join(lines) + "\n"


def make_view(chain_path, log_path, release):
    return build_view(read_chains(chain_path), read_shift_log(log_path), release)


# Planted faults: each copy of the inputs must be refused
def self_test(chain_path, log_path, release, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    chain_text = pathlib.Path(chain_path).read_text()
    log_text = pathlib.Path(log_path).read_text()
    make_view(chain_path, log_path, release)

    first_register = next(line for line in chain_text.splitlines() if line.startswith(" ") and "lockup" not in line)
    length_line = next(line for line in log_text.splitlines() if SHIFT_LINE.match(line.strip()))
    index, length, parity = SHIFT_LINE.match(length_line.strip()).groups()
    faults = {
        "a register dropped from the chain list": (chain_text.replace(first_register + "\n", "", 1), log_text),
        "a chain length off by one in the shift log": (
            chain_text, log_text.replace(length_line, length_line.replace(f"length {length},", f"length {int(length) + 1},"), 1)),
        "a chain missing from the shift log": (chain_text, log_text.replace(length_line + "\n", "", 1)),
        "a shift that did not pass": (chain_text, log_text.replace("SCAN SHIFT PASS", "SCAN SHIFT FAIL: 1 bits wrong")),
        "an unreadable line in the chain list": (chain_text + "stray words here\n", log_text),
        "a chain reported twice in the shift log": (chain_text, log_text + length_line + "\n"),
    }
    failures = 0
    for number, (name, (chains_copy, log_copy)) in enumerate(faults.items()):
        chain_file = folder / f"fault{number}_chains.txt"
        log_file = folder / f"fault{number}_shift.log"
        chain_file.write_text(chains_copy)
        log_file.write_text(log_copy)
        try:
            make_view(chain_file, log_file, release)
        except ViewError as error:
            print(f"refused as it must be, {name}: {error}")
        else:
            print(f"NOT REFUSED: {name}")
            failures += 1
    if failures:
        sys.exit(f"chain_view self-test: {failures} planted faults passed")
    print(f"chain_view self-test: {len(faults)} of {len(faults)} planted faults refused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--shift-log", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out")
    parser.add_argument("--self-test", metavar="FOLDER")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            self_test(arguments.chains, arguments.shift_log, arguments.release, arguments.self_test)
            return
        if not arguments.out:
            sys.exit("chain_view: --out or --self-test is needed")
        view = make_view(arguments.chains, arguments.shift_log, arguments.release)
    except ViewError as error:
        sys.exit(f"chain_view: {error}")
    pathlib.Path(arguments.out).write_text(view)
    summary = [line for line in view.splitlines() if line.startswith("chain ")]
    print("\n".join(summary))


if __name__ == "__main__":
    main()
