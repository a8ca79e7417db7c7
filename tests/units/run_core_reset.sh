#!/bin/sh
# run_core_reset.sh [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
[ -d "$rtl" ] || { echo "FAIL no RTL folder $rtl"; exit 1; }
rtl=$(cd "$rtl" && pwd)
build=${UNITS_BUILD:-$root/build/periph/units}/core_reset
harness=$root/tests/units/core_reset_harness.sv
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds="1 2 3 4"
offsets="0 3217 7561"
mkdir -p "$build"
rm -f "$build"/*.out
status=0

crossing=$rtl/cdc_core_to_apb.sv
for file in "$crossing" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$cells"; do
  [ -f "$file" ] || { echo "FAIL no $file"; exit 1; }
done

# mutants, each with the number of lines its script must add
mutants="held_in_reset:1 held_cleared:3 no_quiet:1"

# shell functions share their variables with the caller, so these use names of their own
build_one() {
  build_name=$1
  build_source=$2
  printf '%s\n' "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$build_source" "$cells" "$harness" > "$build/$build_name.f"
  verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --Mdir "$build/$build_name" --top core_reset_harness -o core_reset_harness \
    -f "$build/$build_name.f" > "$build/$build_name.log" 2>&1 || {
    tail -30 "$build/$build_name.log"
    echo "FAIL cannot build the harness for $build_name"
    exit 1
  }
}

# two-state runs start from random flop values
run_one() {
  "$build/$1/core_reset_harness" +seed=$2 +core_offset=$3 \
    +verilator+seed+$2 +verilator+rand+reset+2 > "$build/$1.$2.$3.out" 2>&1 || true
}

count() {
  sed -n "s/^KIND $2 //p" "$1" | head -1
}

build_one under_test "$crossing"
for entry in $mutants; do
  name=${entry%:*}
  lines=${entry#*:}
  mkdir -p "$build/mutant_$name"
  rm -f "$build/mutant_$name/core_reset_harness"
  sed -f "$root/tests/cases/core_reset_$name.sed" "$crossing" > "$build/mutant_$name/cdc_core_to_apb.sv"
  added=$(diff "$crossing" "$build/mutant_$name/cdc_core_to_apb.sv" | grep -c '^>' || true)
  if [ "$added" -ne "$lines" ]; then
    echo "FAIL core_reset_$name: tests/cases/core_reset_$name.sed changes $added lines of $crossing, not $lines"
    status=1
    continue
  fi
  build_one "mutant_$name" "$build/mutant_$name/cdc_core_to_apb.sv"
done

# the crossing under test, every seed at every offset of clk_core against clk_apb
for offset in $offsets; do
  for seed in $seeds; do
    run_one under_test "$seed" "$offset"
    out=$build/under_test.$seed.$offset.out
    if grep -q '^PASS core_reset' "$out" && ! grep -q '^FAIL' "$out"; then
      echo "PASS core_reset seed $seed, clk_core from $offset ps ($(grep ' core resets$' "$out"))"
    else
      echo "FAIL core_reset seed $seed, clk_core from $offset ps (see $out)"
      grep -m 5 '^FAIL' "$out" || true
      status=1
    fi
  done
done

# every mutant must fail at every offset, and by the checks that it breaks
for entry in $mutants; do
  name=${entry%:*}
  [ -x "$build/mutant_$name/core_reset_harness" ] || continue
  case $name in
    held_in_reset) wanted="held capture" ;;
    held_cleared) wanted="held capture" ;;
    no_quiet) wanted="held recovery" ;;
  esac
  for offset in $offsets; do
    run_one "mutant_$name" 1 "$offset"
    out=$build/mutant_$name.1.$offset.out
    missing=
    for kind in $wanted; do
      found=$(count "$out" "$kind")
      [ "${found:-0}" -gt 0 ] || missing="$missing $kind"
    done
    if grep -q '^PASS core_reset' "$out"; then
      echo "FAIL core_reset_$name, clk_core from $offset ps: the mutant passed (see $out)"
      status=1
    elif [ -n "$missing" ]; then
      echo "FAIL core_reset_$name, clk_core from $offset ps: no failure of kind$missing (see $out)"
      status=1
    else
      summary=
      for kind in held capture recovery handshake; do
        summary="$summary, $kind $(count "$out" "$kind")"
      done
      echo "PASS core_reset_$name, clk_core from $offset ps: the mutant fails (failures ${summary#, })"
    fi
  done
done
exit $status
