#!/bin/sh
# run_bank.sh [BANK_WRAPPER]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
wrapper=${1:-$root/rtl/derivative_128x64/sram_256x64.sv}
build=${UNITS_BUILD:-$root/build/periph/units}/bank
harness=$root/tests/units/bank_harness.sv
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds="1 2 3"
mkdir -p "$build"
rm -f "$build"/*.out
status=0

for file in "$wrapper" "$root/rtl/clock_gate.sv" "$root/tb/fakeram7_128x64.sv" "$root/tb/fakeram_256x64.sv" "$cells" "$harness"; do
  [ -f "$file" ] || { echo "FAIL no $file"; exit 1; }
done

# mutants, each with the kind of failure that must refuse it
mutants="select_unheld:read enable_undecoded:enable gate_stuck:clock select_on_write:select"

build_one() {
  build_name=$1
  build_source=$2
  printf '%s\n' "$root/rtl/clock_gate.sv" "$cells" "$root/tb/fakeram7_128x64.sv" "$root/tb/fakeram_256x64.sv" \
    "$build_source" "$harness" > "$build/$build_name.f"
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --Mdir "$build/$build_name" --top bank_harness -o bank_harness -f "$build/$build_name.f" \
    > "$build/$build_name.log" 2>&1 || {
    tail -30 "$build/$build_name.log"
    echo "FAIL cannot build the bank harness for $build_name"
    exit 1
  }
}

# two-state runs give unknowns random values, so that an unknown read word is a mismatch
run_one() {
  "$build/$1/bank_harness" +seed=$2 +verilator+seed+$2 +verilator+rand+reset+2 > "$3" 2>&1
}

build_one under_test "$wrapper"
for entry in $mutants; do
  name=${entry%:*}
  mkdir -p "$build/mutant_$name"
  rm -f "$build/mutant_$name/bank_harness"
  sed -f "$root/tests/cases/bank_$name.sed" "$wrapper" > "$build/mutant_$name/sram_256x64.sv"
  added=$(diff "$wrapper" "$build/mutant_$name/sram_256x64.sv" | grep -c '^>' || true)
  if [ "$added" -ne 1 ]; then
    echo "FAIL bank_$name: tests/cases/bank_$name.sed changes $added lines of $wrapper, not 1"
    status=1
    continue
  fi
  build_one "mutant_$name" "$build/mutant_$name/sram_256x64.sv"
done

# the wrapper under test, every seed
for seed in $seeds; do
  out=$build/under_test.$seed.out
  if run_one under_test "$seed" "$out" \
    && grep -q "^PASS bank seed $seed\$" "$out" && ! grep -q '^FAIL' "$out"; then
    echo "pass bank_seed$seed"
  else
    echo "FAIL bank_seed$seed (see $out)"
    grep -m 5 '^FAIL\|Error' "$out" || true
    status=1
  fi
done

# every mutant must fail, and by the check that it breaks
for entry in $mutants; do
  name=${entry%:*}
  kind=${entry#*:}
  [ -x "$build/mutant_$name/bank_harness" ] || continue
  out=$build/mutant_$name.out
  run_one "mutant_$name" 1 "$out" || true
  if grep -q '^PASS' "$out" || ! grep -q '^FAIL bank seed 1:' "$out"; then
    echo "FAIL bank_$name: the mutant passed (see $out)"
    status=1
  elif ! grep -q "^FAIL [0-9]*: $kind: " "$out"; then
    echo "FAIL bank_$name: the mutant fails, but not with a $kind failure (see $out)"
    status=1
  else
    echo "ok bank_$name refused ($(grep -c '^FAIL [0-9]*: ' "$out") failures shown, first: $(grep -m 1 '^FAIL [0-9]*: ' "$out" | cut -c 6-))"
  fi
done
exit $status
