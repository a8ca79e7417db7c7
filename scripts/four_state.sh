#!/usr/bin/env bash
# four_state.sh [--netlist [NETLIST.v]] [--rtl FILE.sv ...] [--design FILE.json] [--out DIR] [+resets=ORDER,...]
#   [+apb_reset_cycles=N] [+body=CASE|none] [+idle=CYCLES]
# Runs the top from an unknown start through both resets, idle cycles and one body, and fails when a control
# output is unknown after reset. The RTL is design.json's file list and the model tb/NAME.sv of each of its
# macros, unless --rtl names other files or --design another design file. Both reset orders run, apb_first and
# together, unless +resets names others of apb_first, together and core_first.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=$root/build/flow/results/asap7/body_demod/base/3_place.v
out=$root/build/checks/four_state
netlist=
rtl=()
design=$root/design.json
plusargs=()
orders=(apb_first together)
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      netlist=$placed
      if [ $# -gt 1 ] && [ "${2#-}" = "$2" ] && [ "${2#+}" = "$2" ]; then netlist=$(realpath "$2"); shift; fi ;;
    --rtl) rtl+=("$(realpath "$2")"); shift ;;
    --out) out=$(realpath -m "$2"); shift ;;
    --design) design=$(realpath -s "$2"); shift ;;
    +resets=*)
      IFS=, read -r -a orders <<< "${1#+resets=}"
      for order in "${orders[@]}"; do
        case $order in
          apb_first | together | core_first) ;;
          *) echo "four_state: unknown reset order $order" >&2; exit 1 ;;
        esac
      done ;;
    +*) plusargs+=("$1") ;;
    *) echo "four_state: unknown argument $1" >&2; exit 1 ;;
  esac
  shift
done

mkdir -p "$out"
list=$out/files.f
gates=()
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# the RTL instantiates the kit's clock gate and the reset bypass cells
cell_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "four_state: cannot read: no netlist $netlist"; exit 1; }
  python3 "$root/scripts/cell_models.py" "$netlist" "$out" > "$list" || { echo "four_state: cannot read the cell models"; exit 1; }
  echo "$netlist" >> "$list"
  gates=(--gates)
elif [ ${#rtl[@]} -gt 0 ]; then
  printf '%s\n' "${cell_models[@]}" "${rtl[@]}" > "$list"
else
  python3 - "$root" "$design" > "$list" <<'EOF' || { echo "four_state: cannot read $design"; exit 1; }
import json, sys
from pathlib import Path
root = Path(sys.argv[1])
design = json.loads(Path(sys.argv[2]).read_text())
for name in design["files"] + [f"tb/{macro}.sv" for macro in design["macros"]]:
    print(root / name)
EOF
  printf '%s\n' "${cell_models[@]}" >> "$list"
fi
echo "$root/tests/four_state/four_state_tb.sv" >> "$list"
while read -r file; do
  [ -f "$file" ] || { echo "four_state: cannot read: no file $file"; exit 1; }
done < "$list"

# one simulation a reset order, from the project's root so that the harness finds the test vectors
status=0
for order in "${orders[@]}"; do
  log=$out/$order/simulation.log
  echo "run $order"
  start=$(date +%s%N)
  set +e
  (cd "$root" && "$root/tools/simulate.sh" "${gates[@]}" --threads 4 --timeout 1800 four_state_tb "$list" "$log" \
    +resets="$order" "${plusargs[@]}")
  result=$?
  set -e
  tenths=$((($(date +%s%N) - start) / 100000000))

  grep '^UNKNOWN' "$log" || true
  grep '^FIGURE' "$log" | sed 's/^FIGURE //' || true
  echo "four_state_seconds $((tenths / 10)).$((tenths % 10))"
  if [ $result -ne 0 ] || ! grep -qx 'FOUR STATE PASS' "$log"; then
    grep -m 5 -i 'error\|fatal' "$log" || tail -n 5 "$log"
    echo "FAIL four-state simulation, resets $order (exit $result); see $log"
    status=1
  fi
done
exit $status
