#!/usr/bin/env python3
"""Write a testbench that shifts a random pattern through every scan chain of the layout netlist.

Usage: scan_shift_tb.py SCAN_CHAINS OUT.sv [SEED]

Each chain must return its pattern exactly its length later, either as sent or inverted throughout, because
each stage may store the complement. A chain that is cut, too long, too short or unknown at its output fails.
"""

import pathlib
import random
import sys

PATTERN_BITS = 64


def chains(path):
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            index, scan_in, scan_out, length = int(words[1]), words[2], words[3], int(words[-1])
            found.append((index, scan_in, scan_out, length))
    if not found:
        sys.exit(f"scan_shift_tb: no chain in {path}")
    return found


def main():
    chain_file, target = sys.argv[1:3]
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    random.seed(seed)
    found = chains(chain_file)
    width = max(index for index, *_ in found) + 1
    longest = max(length for *_, length in found)
    cycles = longest + PATTERN_BITS

    lines = [
        "// Scan shift through every chain, written by scripts/scan_shift_tb.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic scan_clk = 1'b0;",
        f"  logic [{width - 1}:0] test_si = '0;",
        f"  logic [{width - 1}:0] test_so;",
        f"  logic [{PATTERN_BITS - 1}:0] pattern [{width}];",
        f"  int length [{width}];",
        f"  int inverted [{width}];",
        "  int failures = 0;",
        "",
        "  always #5 scan_clk = ~scan_clk;",
        "",
        "  rab dut (",
        "    .core_clk (1'b0), .cfg_clk (1'b0), .scan_clk (scan_clk),",
        "    .core_rst_n (1'b1), .cfg_rst_n (1'b1),",
        "    .ig_valid (1'b0), .ig_hdr ('0), .ig_data ('0), .ig_xoff (),",
        "    .eg_valid (), .eg_hdr (), .eg_data (), .eg_credit (1'b0),",
        "    .reg_req (1'b0), .reg_we (1'b0), .reg_addr ('0), .reg_wdata ('0), .reg_ack (), .reg_rdata (),",
        "    .test_mode (1'b1), .test_se (1'b1), .test_si (test_si), .test_so (test_so)",
        "  );",
        "",
        "  initial begin",
    ]
    for index, scan_in, scan_out, length in found:
        bits = random.getrandbits(PATTERN_BITS)
        lines.append(f"    pattern[{index}] = {PATTERN_BITS}'h{bits:0{PATTERN_BITS // 4}x};"
                     f" length[{index}] = {length}; inverted[{index}] = -1;")
    lines += [
        "",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge scan_clk);",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        int sent;",
        "        sent = cycle - length[chain];",
        f"        if (sent >= 0 && sent < {PATTERN_BITS}) begin",
        "          if (test_so[chain] !== 1'b0 && test_so[chain] !== 1'b1) begin",
        "            if (failures < 20) $display(\"chain %0d: unknown output at bit %0d\", chain, sent);",
        "            failures++;",
        "          end else begin",
        "            if (inverted[chain] < 0) inverted[chain] = (test_so[chain] != pattern[chain][sent]);",
        "            if ((test_so[chain] ^ inverted[chain][0]) !== pattern[chain][sent]) begin",
        "              if (failures < 20) $display(\"chain %0d: bit %0d came out wrong\", chain, sent);",
        "              failures++;",
        "            end",
        "          end",
        "        end",
        f"        test_si[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "    end",
        "",
        f"    for (int chain = 0; chain < {width}; chain++)",
        "      $display(\"chain %0d: length %0d, %s\", chain, length[chain], inverted[chain] ? \"inverted\" : \"as sent\");",
        "    if (failures) $error(\"SCAN SHIFT FAIL: %0d bits wrong\", failures);",
        "    else $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
