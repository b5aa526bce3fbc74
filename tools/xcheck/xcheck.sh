#!/bin/sh
# Four-state testbench runs in Poppy: no control output may be unknown once reset has acted, and each run passes
# Usage: tools/xcheck/xcheck.sh [OUTPUT_DIR [RTL_DIR [TB_DIR]]], from the project root
set -u
out=${1:-build/xcheck}
rtl=${2:-rtl}
tb=${3:-tb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/kit"

# The RTL names LVT cells and the kit has RVT models only, so a renamed copy is made for the run
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/asap7sc7p5t_$model.v" > "$out/kit/$model.v" || exit 1
done

{
  ls "$rtl"/*_pkg.sv 2>/dev/null
  ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
  ls "$rtl"/sim/*.sv
  for model in "$out"/kit/*.v; do echo "-v $model"; done
  echo "+incdir+$tb"
  sed "s#^tb/#$tb/#" tools/xcheck/bench.f
} > "$out/files.f"

# Both resets from an unknown start, then a core reset alone in traffic
status=0
for run in both_resets core_reset; do
  log=$out/$run.log
  poppy sim -f "$out/files.f" --top rab_tb --timescale 1ns/1ps --threads 4 --seed 1 +test=$run +period_ns=0.941 > "$log" 2>&1
  unknown=$(grep -c -E "unknown|ProcAssertFail" "$log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  # An unknown start state mostly takes the else branch of an if, so it shows as an ordinary mismatch that
  # only the verdict reports
  if [ "$unknown" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "xcheck $run: FAIL, $unknown unknown output(s) or failed assertion(s)${verdict:+, }${verdict:-, run did not finish} ($log)"
    grep -m 5 -E "unknown|ProcAssertFail|^ERROR" "$log"
    status=1
  else
    echo "xcheck $run: pass, no unknown output after reset and $verdict"
  fi
done
exit $status
