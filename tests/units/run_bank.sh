#!/bin/sh
# run_bank.sh [BASE_WRAPPER [DERIVATIVE_WRAPPER]]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:-$root/rtl/sram_256x64.sv}
derivative=${2:-$root/rtl/derivative_128x64/sram_256x64.sv}
build=${UNITS_BUILD:-$root/build/periph/units}/bank
harness=$root/tests/units/bank_harness.sv
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds="1 2 3"
mkdir -p "$build"
rm -f "$build"/*.out
status=0

for file in "$base" "$derivative" "$root/rtl/clock_gate.sv" "$root/tb/fakeram7_128x64.sv" "$root/tb/fakeram_256x64.sv" \
  "$cells" "$harness"; do
  [ -f "$file" ] || { echo "FAIL no $file"; exit 1; }
done

# mutants, each with the wrapper it changes and the kind of failure that must refuse it
mutants="derivative:select_unheld:read derivative:enable_undecoded:enable derivative:gate_stuck:clock
  derivative:select_on_write:select base:base_gate_open:clock base:base_gate_scan:clock
  base:base_gate_on_writes:clock base:base_macro_on_clk:clock base:base_gate_from_clk:source"

wrapper_of() {
  if [ "$1" = derivative ]; then echo "$derivative"; else echo "$base"; fi
}

# shell functions share their variables with the caller, so these use names of their own
# A run takes milliseconds, so the C++ is compiled without optimization, which saves a third of the build.
build_one() {
  build_name=$1
  build_source=$2
  build_define=
  [ "$3" = derivative ] && build_define=-DBANK_DERIVATIVE
  printf '%s\n' "$root/rtl/clock_gate.sv" "$cells" "$root/tb/fakeram7_128x64.sv" "$root/tb/fakeram_256x64.sv" \
    "$build_source" "$harness" > "$build/$build_name.f"
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style $build_define \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-initial unique --x-assign unique --Mdir "$build/$build_name" --top bank_harness -o bank_harness \
    -f "$build/$build_name.f" > "$build/$build_name.log" 2>&1
}

# two-state runs give unknowns random values, so that an unknown read word is a mismatch
run_one() {
  "$build/$1/bank_harness" +seed=$2 +verilator+seed+$2 +verilator+rand+reset+2 > "$3" 2>&1
}

# the builds, side by side: each wrapper under test, then each mutant whose script changes one line
builds="base:base derivative:derivative"
for entry in $mutants; do
  layout=${entry%%:*}
  rest=${entry#*:}
  name=${rest%:*}
  wrapper=$(wrapper_of "$layout")
  script=$root/tests/cases/bank_$name.sed
  [ -f "$script" ] || { echo "FAIL no $script"; status=1; continue; }
  mkdir -p "$build/mutant_$name"
  rm -f "$build/mutant_$name/bank_harness"
  sed -f "$script" "$wrapper" > "$build/mutant_$name/sram_256x64.sv"
  added=$(diff "$wrapper" "$build/mutant_$name/sram_256x64.sv" | grep -c '^>' || true)
  if [ "$added" -ne 1 ]; then
    echo "FAIL bank_$name: tests/cases/bank_$name.sed changes $added lines of $wrapper, not 1"
    status=1
    continue
  fi
  builds="$builds mutant_$name:$layout"
done

jobs=
for entry in $builds; do
  name=${entry%:*}
  layout=${entry#*:}
  if [ "$name" = "$layout" ]; then source=$(wrapper_of "$layout"); else source=$build/$name/sram_256x64.sv; fi
  rm -f "$build/$name/bank_harness"
  build_one "$name" "$source" "$layout" &
  jobs="$jobs $!:$name"
done
for job in $jobs; do
  name=${job#*:}
  if ! wait "${job%%:*}"; then
    grep -m 10 '%Error' "$build/$name.log" || tail -30 "$build/$name.log"
    echo "FAIL cannot build the bank harness for $name"
    status=1
  fi
done
[ -x "$build/base/bank_harness" ] && [ -x "$build/derivative/bank_harness" ] || exit 1

# each wrapper under test, every seed
for layout in base derivative; do
  for seed in $seeds; do
    out=$build/$layout.$seed.out
    if run_one "$layout" "$seed" "$out" \
      && grep -q "^PASS bank $layout seed $seed\$" "$out" && ! grep -q '^FAIL' "$out"; then
      echo "pass bank_${layout}_seed$seed"
    else
      echo "FAIL bank_${layout}_seed$seed (see $out)"
      grep -m 5 '^FAIL\|Error' "$out" || true
      status=1
    fi
  done
done

# every mutant must fail, and by the check that it breaks
for entry in $mutants; do
  layout=${entry%%:*}
  rest=${entry#*:}
  name=${rest%:*}
  kind=${rest#*:}
  [ -x "$build/mutant_$name/bank_harness" ] || continue
  out=$build/mutant_$name.out
  run_one "mutant_$name" 1 "$out" || true
  if grep -q '^PASS' "$out" || ! grep -q "^FAIL bank $layout seed 1:" "$out"; then
    echo "FAIL bank_$name: the mutant passed (see $out)"
    status=1
  elif ! grep -q "^FAIL [0-9]*: $kind: " "$out"; then
    echo "FAIL bank_$name: the mutant fails, but not with a $kind failure (see $out)"
    status=1
  else
    first=$(grep -m 1 "^FAIL [0-9]*: $kind: " "$out" | cut -c 6-)
    echo "ok bank_$name refused ($(grep -c '^FAIL [0-9]*: ' "$out") failures shown, first $kind failure: $first)"
  fi
done
exit $status
