#!/bin/sh
# run_handshake.sh [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${UNITS_BUILD:-$root/build/periph/units}/handshake
harness=$root/tests/units/handshake_harness.sv
orders="apb_first core_first together"
seeds="1 2 3 4"
mkdir -p "$build"
rm -f "$build"/*.out "$build"/*.trace
status=0

# crossing under test, and the kit's models of the reset bypass cells
crossing=$rtl/cdc_apb_to_core.sv
[ -f "$crossing" ] || { echo "FAIL no $crossing"; exit 1; }
grep -q 'source_reset_n' "$crossing" || { echo "FAIL $crossing has no source_reset_n port"; exit 1; }
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for model in $cell_models; do
  [ -f "$model" ] || { echo "FAIL no cell model $model"; exit 1; }
done

# the mutant that drops the acknowledge while the apb pin is not seen released
mkdir -p "$build/force_low" "$build/base"
sed -f "$root/tests/cases/handshake_force_low.sed" "$crossing" > "$build/force_low/cdc_apb_to_core.sv"
mutated=$(diff "$crossing" "$build/force_low/cdc_apb_to_core.sv" | grep -c '^>' || true)

# the crossing without the wait for the apb reset pin, which the core-first order must fail
sed -f "$root/tests/cases/handshake_without_fix.sed" "$crossing" > "$build/base/cdc_apb_to_core.sv"

build_one() {
  name=$1
  source=$2
  shift 2
  printf '%s\n' "$@" $cell_models "$rtl/reset_select.sv" "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" "$source" \
    "$harness" > "$build/$name.f"
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --Mdir "$build/$name" --top handshake_harness -o handshake_harness \
    -f "$build/$name.f" > "$build/$name.log" 2>&1 || {
    tail -30 "$build/$name.log"
    echo "FAIL cannot build the harness for $name"
    exit 1
  }
}

# two-state runs start from random flop values, and every start must give the same transfers
two_state() {
  name=$1
  shift
  for seed in $seeds; do
    "$build/$name/handshake_harness" +verilator+seed+$seed +verilator+rand+reset+2 "$@" > "$build/$name.$seed.out" 2>&1 || true
    grep '^TAKEN\|^LOAD\|^PIN\|^ORDER\|^PASS\|^FAIL' "$build/$name.$seed.out" > "$build/$name.$seed.trace" || true
  done
}

agree() {
  for seed in $seeds; do
    cmp -s "$build/$1.1.trace" "$build/$1.$seed.trace" || return 1
  done
}

four_state() {
  name=$1
  list=$2
  shift 2
  "$root/tools/simulate.sh" handshake_harness "$list" "$build/$name.out" "$@" || true
  grep '^TAKEN\|^LOAD\|^PIN\|^ORDER\|^PASS\|^FAIL' "$build/$name.out" > "$build/$name.trace" || true
}

build_one under_test "$crossing"
build_one base "$build/base/cdc_apb_to_core.sv" +define+NO_SOURCE_RESET
if [ "$mutated" -eq 1 ]; then
  build_one force_low "$build/force_low/cdc_apb_to_core.sv"
fi

# every order from power-up, then core resets, the APB reset sweep and mixed rounds
for order in $orders; do
  case_name=handshake_$order
  two_state under_test +order=$order
  four_state "$case_name.four_state" "$build/under_test.f" +order=$order
  failed=
  for seed in $seeds; do
    grep -q '^PASS handshake' "$build/under_test.$seed.out" || failed="$failed, two-state start $seed"
  done
  grep -q '^PASS handshake' "$build/$case_name.four_state.out" || failed="$failed, four-state"
  agree under_test || failed="$failed, two-state starts disagree"
  cmp -s "$build/under_test.1.trace" "$build/$case_name.four_state.trace" || failed="$failed, four-state and two-state runs disagree"
  for seed in $seeds; do
    mv "$build/under_test.$seed.out" "$build/$case_name.$seed.out"
    mv "$build/under_test.$seed.trace" "$build/$case_name.$seed.trace"
  done
  if [ -z "$failed" ]; then
    echo "pass $case_name (four-state, and two-state from random starts $seeds)"
  else
    echo "FAIL $case_name: ${failed#, } (see $build/$case_name.*.out)"
    grep -h -m 5 '^FAIL' "$build/$case_name.four_state.out" "$build/$case_name.1.out" || true
    status=1
  fi
done

# the mutant must load a word twice after a short APB reset
if [ "$mutated" -ne 1 ]; then
  echo "FAIL handshake_force_low: tests/cases/handshake_force_low.sed changes $mutated lines of $crossing, not 1"
  status=1
elif "$build/force_low/handshake_harness" +test=apb_resets > "$build/force_low.out" 2>&1 \
  || ! grep -q '^FAIL .*loaded twice for one send' "$build/force_low.out"; then
  echo "FAIL handshake_force_low: the mutant that drops the acknowledge passed (see $build/force_low.out)"
  status=1
else
  echo "pass handshake_force_low (the mutant fails)"
fi

# the crossing without the fix must show an unknown load when the core leaves reset first
if grep -q 'source_re' "$build/base/cdc_apb_to_core.sv"; then
  echo "FAIL handshake_base_core_first: tests/cases/handshake_without_fix.sed leaves part of the fix in place"
  status=1
else
  four_state base_core_first "$build/base.f" +order=core_first +test=power_up
  two_state base +order=core_first +test=power_up
  if grep -q '^PASS' "$build/base_core_first.out" \
    || ! grep -q '^FAIL .*target_\(load\|data\).* unknown' "$build/base_core_first.out"; then
    echo "FAIL handshake_base_core_first: no unknown load in the four-state run (see $build/base_core_first.out)"
    status=1
  elif agree base; then
    echo "FAIL handshake_base_core_first: the two-state starts agree (see $build/base.*.out)"
    status=1
  else
    echo "pass handshake_base_core_first (the base RTL fails: unknown load, and the two-state starts disagree)"
  fi
fi
exit $status
