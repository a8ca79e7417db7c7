#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL, in two proofs that chain: the synthesized netlist against the
# RTL with the synthesis stages as hints, then the layout netlist against the synthesized one, register by
# register.  equivalence.sh SYNTHESIZED LAYOUT FOLDER
# settings: EQUIV_TOP, EQUIV_FILES (RTL), EQUIV_PARAMETERS (of the top), EQUIV_LIBS and EQUIV_MACRO_LIBS
# (Liberty), EQUIV_STAGES (synthesis stages)
set -euo pipefail

synthesized=$(realpath "$1")
layout=$(realpath "$2")
# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

options=()
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do options+=(--lib "$lib"); done
for setting in $EQUIV_PARAMETERS; do options+=(-G "$setting"); done
liberty=$(printf "'%s', " $EQUIV_LIBS $EQUIV_MACRO_LIBS)

# the scan outputs exist only once the chains are stitched: a netlist keeps them as inner wires
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
EOF
}

# reference from the RTL, and the black boxes of the SRAMs
gatesyn ref --top "$EQUIV_TOP" "${options[@]}" --remove-port scan_out \
  -o "$work/rtl/in/reference.v" --findings "$work/rtl/in/reference.found" $EQUIV_FILES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
cp "$work/rtl/in/reference.v.boxes" "$work/layout/in/boxes.v"
without_scan_out "$synthesized" "$work/rtl/in/synthesized.v"
cp "$work/rtl/in/synthesized.v" "$work/layout/in/synthesized.v"
without_scan_out "$layout" "$work/layout/layout_ports.v"

# Spare cells have no partner in the synthesized netlist. Their flops feed only the scan inputs of the next
# chain links, which scan_en = 0 leaves unread, so the copy drops them and ties what they drove low.
python3 - "$work/layout/layout_ports.v" "$work/layout/in/layout.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cell = re.compile(r"^\s*\w+\s+(\\?spare_\S+)\s*\((.*?)\);\n", re.M | re.S)
driven = set()
for name, body in cell.findall(text):
    driven.update(net.strip() for pin, net in re.findall(r"\.(QN|Q|Y|L|H)\(([^()]*)\)", body))
text, count = cell.subn("", text)
if not count:
    sys.exit("equivalence: no spare cells in " + sys.argv[1])
driven.discard("")
for net in driven:
    text = re.sub(r"\.(\w+)\(" + re.escape(net) + r"\s*\)", r".\1(1'b0)", text)
open(sys.argv[2], "w").write(text)
print(f"equivalence: {count} spare cells left out of the layout netlist")
EOF
cp -r "$EQUIV_STAGES" "$work/rtl/in/stages"

# an x in the reference may take any value only where the RTL leaves one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/reference.found"; then golden_x=dont_care; fi

cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_apb']
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/synthesized.v', 'in/boxes.v']
  - ['in/layout.v', 'in/boxes.v']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
registers: paired
clock: ['clk_core', 'clk_apb']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

result=0
for proof in rtl layout; do
  cd "$work/$proof"
  set +e
  eqcheck --config job.yaml > run.log 2>&1
  status=$?
  set -e
  grep -h "Verdict" run.log | cut -c1-400 || tail -3 run.log
  case $status in
    0) echo "equivalence ($proof): proved" ;;
    1) echo "equivalence ($proof): not equivalent" ;;
    2) echo "equivalence ($proof): no answer" ;;
    *) echo "equivalence ($proof): not run (exit $status)" ;;
  esac
  if [ $status -ne 0 ] && [ $result -eq 0 ]; then result=$status; fi
done
exit $result
