#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/periph/units
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

core=$(ls "$root"/rtl/*_pkg.sv; ls "$root"/rtl/*.sv | grep -v '_pkg.sv$'; echo "$root/tb/fakeram_256x64.sv")

python3 "$root/tests/units/make_vectors.py" "$build/vectors"

build_one() {
  top=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$top" --top "$top" -o "$top" "$@" "$cells" > "$build/$top.log" 2>&1 || {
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

build_one top_harness "$root/tests/units/top_harness.sv" $core
build_one cdc_harness "$root/tests/units/cdc_harness.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/cdc_core_to_apb.sv" "$root/rtl/cdc_apb_to_core.sv"
build_one si_harness "$root/tests/units/si_harness.sv" "$root/rtl/clock_gate.sv" "$root/rtl/si_decoder.sv"

cases=$root/tests/cases
run_one apb "$build/top_harness/top_harness" +test=apb +case="$cases/body0" +vectors="$build/vectors/body0.full"
run_one body0 "$build/top_harness/top_harness" +test=body +case="$cases/body0" +vectors="$build/vectors/body0.full"
run_one overflow0_stalls "$build/top_harness/top_harness" +test=body +stall=1 +case="$cases/overflow0" +vectors="$build/vectors/overflow0.full"
run_one framing "$build/top_harness/top_harness" +test=framing +case="$cases/body1" +vectors="$build/vectors/body1.full"
run_one resets "$build/top_harness/top_harness" +test=reset +case="$cases/body2" +vectors="$build/vectors/body2.full"
run_one crossings "$build/cdc_harness/cdc_harness" +seed=1
run_one si_decode "$build/si_harness/si_harness" +vectors="$build/vectors/si.vec"
exit $status
