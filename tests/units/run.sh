#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNITS_BUILD:-$root/build/periph/units}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# the RTL instantiates the kit's clock gate and the reset bypass cells
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$build"

core=$(ls "$root"/rtl/*_pkg.sv; ls "$root"/rtl/*.sv | grep -v '_pkg.sv$'; echo "$root/tb/fakeram_256x64.sv")

python3 "$root/tests/units/make_vectors.py" "$build/vectors"

build_one() {
  top=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$top" --top "$top" -o "$top" "$@" $cell_models > "$build/$top.log" 2>&1 || {
    tail -30 "$build/$top.log"
    exit 1
  }
}

status=0
run_one() {
  name=$1
  shift
  if "$@" > "$build/$name.out" 2>&1 && grep -q '^PASS' "$build/$name.out"; then
    echo "pass $name"
  else
    echo "FAIL $name (see $build/$name.out)"
    grep -m 5 'FAIL\|Error' "$build/$name.out" || true
    status=1
  fi
}

# the body store with its clock request stuck on, which the gate harness must refuse
mutant=$build/mutant/body_memory.sv
mkdir -p "$build/mutant"
sed -f "$root/tests/cases/memory_gate_stuck.sed" "$root/rtl/body_memory.sv" > "$mutant"
if [ "$(diff "$root/rtl/body_memory.sv" "$mutant" | grep -c '^>')" -ne 1 ]; then
  echo "FAIL the memory gate mutation does not change exactly one line of rtl/body_memory.sv"
  exit 1
fi
mutant_core=$(echo "$core" | sed "s#^$root/rtl/body_memory.sv\$#$mutant#")

# the row engine's 9-point part clocked in every pass, which the gate harness must refuse
row_mutant=$build/row_mutant/row_engine.sv
mkdir -p "$build/row_mutant"
sed -f "$root/tests/cases/row_gate_stuck.sed" "$root/rtl/row_engine.sv" > "$row_mutant"
if [ "$(diff "$root/rtl/row_engine.sv" "$row_mutant" | grep -c '^>')" -ne 1 ]; then
  echo "FAIL the row gate mutation does not change exactly one line of rtl/row_engine.sv"
  exit 1
fi
row_mutant_core=$(echo "$core" | sed "s#^$root/rtl/row_engine.sv\$#$row_mutant#")

# apb ready from the reset synchronizer's first stage alone, which the reset edge test must refuse
ready_mutant=$build/ready_mutant/apb_registers.sv
mkdir -p "$build/ready_mutant"
sed -f "$root/tests/cases/apb_ready_first_stage.sed" "$root/rtl/apb_registers.sv" > "$ready_mutant"
if [ "$(diff "$root/rtl/apb_registers.sv" "$ready_mutant" | grep -c '^>')" -ne 1 ]; then
  echo "FAIL the apb ready mutation does not change exactly one line of rtl/apb_registers.sv"
  exit 1
fi
ready_mutant_core=$(echo "$core" | sed "s#^$root/rtl/apb_registers.sv\$#$ready_mutant#")

# apb response cleared by the synchronized reset while a transfer waits through it, which the reset edge test
# must refuse
response_mutant=$build/response_mutant/apb_registers.sv
mkdir -p "$build/response_mutant"
sed -f "$root/tests/cases/apb_response_reset_first.sed" "$root/rtl/apb_registers.sv" > "$response_mutant"
if [ "$(diff "$root/rtl/apb_registers.sv" "$response_mutant" | grep -c '^>')" -ne 1 ]; then
  echo "FAIL the apb response mutation does not change exactly one line of rtl/apb_registers.sv"
  exit 1
fi
response_mutant_core=$(echo "$core" | sed "s#^$root/rtl/apb_registers.sv\$#$response_mutant#")

build_one top_harness "$root/tests/units/top_harness.sv" $core
build_one gate_harness "$root/tests/units/gate_harness.sv" $core
(build="$build/mutant"; build_one gate_harness "$root/tests/units/gate_harness.sv" $mutant_core)
(build="$build/row_mutant"; build_one gate_harness "$root/tests/units/gate_harness.sv" $row_mutant_core)
(build="$build/ready_mutant"; build_one top_harness "$root/tests/units/top_harness.sv" $ready_mutant_core)
(build="$build/response_mutant"; build_one top_harness "$root/tests/units/top_harness.sv" $response_mutant_core)
build_one cdc_harness "$root/tests/units/cdc_harness.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/cdc_core_to_apb.sv" "$root/rtl/cdc_apb_to_core.sv"
build_one si_harness "$root/tests/units/si_harness.sv" "$root/rtl/clock_gate.sv" "$root/rtl/si_decoder.sv"

cases=$root/tests/cases
run_one apb "$build/top_harness/top_harness" +test=apb +case="$cases/body0" +vectors="$build/vectors/body0.full"
run_one body0 "$build/top_harness/top_harness" +test=body +case="$cases/body0" +vectors="$build/vectors/body0.full"
run_one overflow0_stalls "$build/top_harness/top_harness" +test=body +stall=1 +case="$cases/overflow0" +vectors="$build/vectors/overflow0.full"
run_one framing "$build/top_harness/top_harness" +test=framing +case="$cases/body1" +vectors="$build/vectors/body1.full"
run_one resets "$build/top_harness/top_harness" +test=reset +case="$cases/body2" +vectors="$build/vectors/body2.full"
run_one reset_edge "$build/top_harness/top_harness" +test=reset_edge +case="$cases/body0" +vectors="$build/vectors/body0.full"
run_one crossings "$build/cdc_harness/cdc_harness" +seed=1
run_one gates "$build/gate_harness/gate_harness" +case="$cases/body1"

if "$build/mutant/gate_harness/gate_harness" +case="$cases/body1" > "$build/gates_mutant.out" 2>&1 \
  || ! grep -q '^FAIL .*memory clock has a rising edge while the unit is idle' "$build/gates_mutant.out"; then
  echo "FAIL gates_mutant: the stuck memory clock request passed (see $build/gates_mutant.out)"
  status=1
else
  echo "pass gates_mutant (the stuck memory clock request fails)"
fi
if "$build/row_mutant/gate_harness/gate_harness" +case="$cases/body1" > "$build/gates_row_mutant.out" 2>&1 \
  || ! grep -q '^FAIL .*row_nine clock has a rising edge in pass' "$build/gates_row_mutant.out"; then
  echo "FAIL gates_row_mutant: the row engine's 9-point clock in every pass passed (see $build/gates_row_mutant.out)"
  status=1
else
  echo "pass gates_row_mutant (the 9-point clock in every pass fails)"
fi
if "$build/ready_mutant/top_harness/top_harness" +test=reset_edge +case="$cases/body0" +vectors="$build/vectors/body0.full" \
  > "$build/reset_edge_mutant.out" 2>&1 \
  || ! grep -q '^FAIL .*ID read: pready 0 in the cycle that ends where the reset takes effect' "$build/reset_edge_mutant.out"; then
  echo "FAIL reset_edge_mutant: the apb ready from the first reset stage passed (see $build/reset_edge_mutant.out)"
  status=1
else
  echo "pass reset_edge_mutant (the apb ready from the first reset stage fails)"
fi
if "$build/response_mutant/top_harness/top_harness" +test=reset_edge +case="$cases/body0" +vectors="$build/vectors/body0.full" \
  > "$build/reset_edge_response_mutant.out" 2>&1 \
  || ! grep -q '^FAIL .*ID read held through the reset, 2 cycles low: prdata 00000000' "$build/reset_edge_response_mutant.out" \
  || ! grep -q '^FAIL .*ID read held through the reset, 2 cycles low, test mode: prdata 00000000' \
    "$build/reset_edge_response_mutant.out"; then
  echo "FAIL reset_edge_response_mutant: the response cleared while a transfer waits through the reset passed" \
    "(see $build/reset_edge_response_mutant.out)"
  status=1
else
  echo "pass reset_edge_response_mutant (the response cleared while a transfer waits through the reset fails)"
fi
run_one si_decode "$build/si_harness/si_harness" +vectors="$build/vectors/si.vec"
exit $status
