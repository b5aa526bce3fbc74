#!/usr/bin/env bash
# Release 1.4, diagnosis: the bench and the two stability assertions of 1.4 on the register port of 1.3.
#
# Usage: eco/metal2/diagnose_1_3.sh BUILD_1_3 BUILD_1_4 OUT
#   BUILD_1_3, BUILD_1_4  build folders whose src/ holds the patched copies of 1.3 and 1.4 (make metal1-source,
#                         make metal2-source), and whose scan_shift/cells holds the cell models (make metal2-scan-shift)
#   OUT                   folder for the copy, the Verilator build and the run logs
#
# The copy is the 1.4 RTL and bench with the two RTL files of the fix (rab_regs.sv, rab_cfg_if.sv) taken back
# to 1.3, and the model's REVISION value set to 1.3's, so that only the register port's crossing differs from
# 1.4. The four runs that hold the sweeps and the reset runs are run in Verilator with every error counted.
# The script fails unless each assertion fires and the read sweeps fail, as the fault predicts; it prints the
# counts that the run record quotes.
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 BUILD_1_3 BUILD_1_4 OUT"; exit 2; }
old=$1; new=$2; out=$3
for file in "$old/src/rtl/rab_regs.sv" "$old/src/rtl/rab_cfg_if.sv" "$new/src/rtl/rab.sv" "$new/src/tb/rab_tb.sv"; do
  [ -f "$file" ] || { echo "diagnose: $file is missing"; exit 1; }
done
ls "$new"/scan_shift/cells/*.v >/dev/null 2>&1 || { echo "diagnose: no cell models in $new/scan_shift/cells"; exit 1; }
command -v verilator >/dev/null || { echo "diagnose: verilator is not installed"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
cp -r "$new/src/rtl" "$new/src/tb" "$out/"
cp "$old/src/rtl/rab_regs.sv" "$old/src/rtl/rab_cfg_if.sv" "$out/rtl/"
sed -i "s/REVISION_VALUE = 32'h0001_0104/REVISION_VALUE = 32'h0001_0103/" "$out/tb/rab_ref_model.sv"
grep -q "REVISION_VALUE = 32'h0001_0103" "$out/tb/rab_ref_model.sv" || { echo "diagnose: the model's REVISION was not set"; exit 1; }

modules="rab_sync rab_reset_sync rab_clock_mux rab_clock_gate rab_sram_payload rab_sram_header rab_cfg_if rab_regs
         rab_ingress rab_state rab_arb rab_bank rab_egress rab"
sources=()
for module in $modules; do sources+=("$out/rtl/$module.sv"); done
sources+=("$out"/rtl/sim/*.sv)
models=()
for model in "$new"/scan_shift/cells/*.v; do models+=(-v "$model"); done
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module rab_tb \
    -I"$out/tb" -j 1 --Mdir "$out/obj" -o rab_tb "${sources[@]}" "${models[@]}" \
    "$out/tb/rab_ref_model.sv" "$out/tb/rab_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
for test in registers core_reset both_resets cfg_reset; do
  "$out/obj/rab_tb" +test=$test +verilator+error+limit+100000 +period_ns=0.842 > "$out/$test.log" 2>&1 || true
  read_fires=$(grep -c "Assertion failed in rab_tb.dut.read_data_stable" "$out/$test.log" || true)
  hold_fires=$(grep -c "Assertion failed in rab_tb.dut.hold_stable" "$out/$test.log" || true)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$test.log" | tail -1 || true)
  [ -n "$verdict" ] || { echo "diagnose: $test ended without a verdict"; status=1; }
  echo "diagnose: $test: read_data_stable fired $read_fires times, hold_stable $hold_fires times, bench: ${verdict:-none}"
  grep -E "^(reads of|writes held)" "$out/$test.log" | sed 's/^/diagnose:   /' || true
  case $test in
    registers|core_reset)
      [ "$read_fires" -gt 0 ] && [ "$verdict" = "BENCH FAIL" ] || { echo "diagnose: $test did not show the read fault"; status=1; } ;;
    both_resets|cfg_reset)
      [ "$hold_fires" -gt 0 ] || { echo "diagnose: $test did not show the hold fault"; status=1; } ;;
  esac
done
[ $status -eq 0 ] && echo "diagnose: the fault of 1.3 shows in every run" || echo "diagnose: FAILED"
exit $status
