import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests/cases"


def run(*command):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def python(script, *arguments):
    return run(sys.executable, SCRIPTS / script, *arguments)


def small_def(path, die, components, rows=((0, 0, 100, 1),)):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for number, (x, y, sites, _) in enumerate(rows):
        lines.append(f"ROW ROW_{number} asap7sc7p5t {x} {y} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - cell{number} {master} + PLACED ( 0 0 ) N ;" for number, master in enumerate(components)]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def small_netlist(path, masters):
    lines = ["module small (a, y);", " input a;", " output y;"]
    lines += [f" {master} cell{number} (.A(a), .Y(y));" for number, master in enumerate(masters)]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


# SLVT share

def test_slvt_share_over_limit(tmp_path):
    layout = small_def(tmp_path / "slvt.def", (10000, 10000),
                       ["INVx1_ASAP7_75t_SL"] * 2 + ["INVx1_ASAP7_75t_R"] * 3 + ["TAPCELL_ASAP7_75t_L"] * 4)
    code, output = python("slvt_share.py", layout)
    assert code == 1, output
    assert "slvt_share_pct 40.00" in output
    assert "4 TAPCELL" in output


def test_slvt_share_at_limit(tmp_path):
    layout = small_netlist(tmp_path / "slvt.v", ["INVx1_ASAP7_75t_SL"] * 8 + ["BUFx2_ASAP7_75t_L"] * 17)
    code, output = python("slvt_share.py", layout)
    assert code == 0, output
    assert "slvt_share_pct 32.00" in output


def test_slvt_share_unreadable(tmp_path):
    layout = small_def(tmp_path / "slvt.def", (10000, 10000), ["INVx1_ASAP7_75t_R"] * 3)
    layout.write_text(layout.read_text().replace("COMPONENTS 3 ;", "COMPONENTS 4 ;"))
    assert python("slvt_share.py", layout)[0] == 1
    assert python("slvt_share.py", tmp_path / "missing.def")[0] == 1
    unknown = small_netlist(tmp_path / "unknown.v", ["INVx1_ASAP7_75t_R", "MYSTERY_CELL"])
    code, output = python("slvt_share.py", unknown)
    assert code == 1 and "MYSTERY_CELL" in output


# outline

FLOP = "DFFHQNx1_ASAP7_75t_R"  # 1.08 x 0.27 um, 0.2916 um2
SRAM = "fakeram_256x64"  # 16.72 x 42 um, 702.24 um2


def outline_case(tmp_path, sites, rows, masters, *arguments, config=ROOT / "flow/config.mk"):
    # the core sits inside the die by the 2.16 um margin of flow/config.mk
    margin = 2160
    row_list = tuple((margin, margin + 270 * row, sites, 1) for row in range(rows))
    die = (sites * 54 + 2 * margin, rows * 270 + 2 * margin)
    layout = small_def(tmp_path / "outline.def", die, ["INVx1_ASAP7_75t_R"], row_list)
    netlist = small_netlist(tmp_path / "outline.v", masters)
    return python("outline.py", layout, "--netlist", netlist, "--config", config, *arguments)


def test_outline_passes(tmp_path):
    # 1,331 flops are 388.12 um2; at 3:2 and 52% the rule tries 72, 80 and 88 rows, the die 1.5 times its
    # height: 80 rows of 640 sites are 21.6 x 34.56 um and 51.99% full, 72 rows 63.75% and 88 rows 43.21%
    code, output = outline_case(tmp_path, 640, 80, [FLOP] * 1331)
    assert code == 0, output
    assert "aspect target 3:2" in output
    assert "starting_utilization_pct 51.99" in output
    assert "rule 72 rows of 580 sites: 63.75%\nrule 80 rows of 640 sites: 51.99% picked\n" \
           "rule 88 rows of 700 sites: 43.21%\n" in output, output


def test_outline_square(tmp_path):
    # the square that --aspect 1.0 passes (test_outline_square_aspect) misses the specification's 3:2
    code, output = outline_case(tmp_path, 400, 80, [FLOP] * 832)
    assert code == 1, output
    assert "aspect target 3:2" in output and "off 3:2" in output
    assert "the core is 80 rows of 400 sites" in output


def test_outline_square_aspect(tmp_path):
    # 832 flops are 242.61 um2; at 1:1 the rule's 80 rows of 400 sites are 21.6 x 21.6 um and 52.00% full,
    # 72 rows 64.20% and 88 rows 42.98%
    code, output = outline_case(tmp_path, 400, 80, [FLOP] * 832, "--aspect", "1.0")
    assert code == 0, output
    assert "aspect target 1:1" in output
    assert "rule 80 rows of 400 sites: 52.00% picked" in output


def test_outline_aspect_argument(tmp_path):
    # the 3:2 die of test_outline_passes misses 1:1
    code, output = outline_case(tmp_path, 640, 80, [FLOP] * 1331, "--aspect", "1.0")
    assert code == 1, output
    assert "aspect target 1:1" in output and "off 1:1" in output
    assert "the core is 80 rows of 640 sites" in output


def test_outline_settings_aspect(tmp_path):
    # settings changed to 1:1 leave the target at 3:2
    settings = tmp_path / "square.mk"
    settings.write_text(f"include {ROOT}/flow/config.mk\nexport FLOOR_ASPECT = 1.0\n")
    code, output = outline_case(tmp_path, 640, 80, [FLOP] * 1331, config=settings)
    assert code == 0 and "aspect target 3:2" in output, output
    code, output = outline_case(tmp_path, 400, 80, [FLOP] * 832, config=settings)
    assert code == 1 and "off 3:2" in output, output


def test_outline_row_group(tmp_path):
    # 81 SRAMs and 973 flops are 57,165.2 um2; at 3:2 and 52% the rule picks 1,000 rows of 7,540 sites
    # (52.00%) over 992 rows of 7,480 (52.84%) and 1,008 of 7,600 (51.18%), each a die of 3:2 within a point
    masters = [SRAM] * 81 + [FLOP] * 973
    code, output = outline_case(tmp_path, 7540, 1000, masters)
    assert code == 0, output
    assert "rule 1000 rows of 7540 sites: 52.00% picked" in output
    for sites, rows, share in ((7480, 992, "52.84"), (7600, 1008, "51.18")):
        code, output = outline_case(tmp_path, sites, rows, masters)
        assert code == 1, output
        assert "off 3:2" not in output
        assert f"the core is {rows} rows of {sites} sites at {share}%, the rule picks 1000 rows of 7540 sites" \
            in output, output


def test_outline_utilization(tmp_path):
    # 3:2, but 700 flops fill 27% of the core; the rule picks 56 rows of 460 sites
    code, output = outline_case(tmp_path, 640, 80, [FLOP] * 700)
    assert code == 1, output
    assert "the rule picks 56 rows of 460 sites" in output


def test_outline_unreadable(tmp_path):
    outline_case(tmp_path, 640, 80, [FLOP] * 1331)
    layout = tmp_path / "outline.def"
    for aspect in ("0", "-1.5", "wide", "nan", "inf"):
        code, output = python("outline.py", layout, "--netlist", tmp_path / "outline.v", "--aspect", aspect)
        assert code == 1 and "cannot read" in output, output
    layout.write_text(re.sub(r"^DIEAREA.*$", "", layout.read_text(), flags=re.M))
    code, output = python("outline.py", layout, "--netlist", tmp_path / "outline.v")
    assert code == 1 and "cannot read" in output


def test_outline_included_settings(tmp_path):
    # a derivative's settings hold the utilization and margin through an include of the base's, from their own
    # folder
    outline_case(tmp_path, 640, 80, [FLOP] * 1331)
    (tmp_path / "base.mk").write_text("export FLOOR_UTILIZATION = 0.52\nexport FLOOR_MARGIN = 2.16\n")
    derivative = tmp_path / "derivative.mk"
    derivative.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))base.mk\nexport SRAM_STACK = 2\n")
    arguments = (tmp_path / "outline.def", "--netlist", tmp_path / "outline.v", "--config", derivative)
    code, output = python("outline.py", *arguments)
    assert code == 0 and "set from 52," in output, output
    derivative.write_text(derivative.read_text() + "export FLOOR_UTILIZATION = 0.40\n")
    code, output = python("outline.py", *arguments)
    assert code == 1 and "set from 40," in output, output
    (tmp_path / "base.mk").write_text("export FLOOR_UTILIZATION = 0.52\n")
    code, output = python("outline.py", *arguments)
    assert code == 1 and "cannot read" in output and "FLOOR_MARGIN" in output, output
    derivative.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))missing.mk\n")
    code, output = python("outline.py", *arguments)
    assert code == 1 and "cannot read" in output and "missing.mk" in output, output


# SRAM power

def test_sram_power_case():
    code, output = python("sram_power.py", CASES / "sram_power", "--config", CASES / "sram_power.toml")
    assert code == 0, output
    assert output.count("sram_power_mw ") == 8


def copy_case(tmp_path, change):
    table = tmp_path / "run/power/instances.tsv"
    table.parent.mkdir(parents=True)
    table.write_text(change((CASES / "sram_power/power/instances.tsv").read_text()))
    return tmp_path / "run"


def test_sram_power_off(tmp_path):
    report = copy_case(tmp_path, lambda text: text.replace("1.17e-05\t0\t2e-07\t1.19e-05", "1.17e-05\t0\t2e-07\t1.19e-03"))
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml")
    assert code == 1, output
    assert "g_bank[7].sram.macro carries 4.1790 mW, more than 5% over" in output
    report = copy_case(tmp_path / "low", lambda text: text.replace("1.17e-05\t0\t2e-07\t1.19e-05", "0\t0\t0\t0"))
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml")
    assert code == 1, output
    assert "g_bank[7].sram.macro carries 2.9890 mW, below 3 mW" in output


def test_sram_power_faster_clock(tmp_path):
    # 3.39 mW is 13% over 3 mW: over the band at 1,088.64 MHz, within it at 1,209.6 MHz
    report = copy_case(tmp_path, lambda text: text.replace("1.17e-05\t0\t2e-07\t1.19e-05", "1.17e-05\t0\t2e-07\t4.1e-04"))
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml")
    assert code == 1 and "more than 5% over 3.000 mW" in output, output
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml",
                          "--design", ROOT / "design_fast_grade.json")
    assert code == 0, output
    broken = tmp_path / "design.json"
    broken.write_text('{"clocks": []}')
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml", "--design", broken)
    assert code == 1 and "no single clk_core period" in output


def test_sram_power_unreadable(tmp_path):
    report = copy_case(tmp_path, lambda text: text.replace("\t1.19e-05", " 1.19e-05"))
    code, output = python("sram_power.py", report, "--config", CASES / "sram_power.toml")
    assert code == 1 and "cannot read" in output
    code, output = python("sram_power.py", tmp_path / "nothing", "--config", CASES / "sram_power.toml")
    assert code == 1 and "no power run" in output
    unset = tmp_path / "unset.toml"
    unset.write_text("[power]\n")
    code, output = python("sram_power.py", CASES / "sram_power", "--config", unset)
    assert code == 1 and "nothing is added" in output and "below 3 mW" in output


def gated_case(tmp_path, macro_mw, name="run"):
    # sixteen 128 x 64 SRAMs whose own power rises from 0.3 to 1.8 mW with their accesses, 16.8 mW in all
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
             "output875\tBUFx2_ASAP7_75t_R\t2.2e-07\t4.05e-07\t1.1e-09\t6.261e-07"]
    for index in range(16):
        total = (0.3 + 0.1 * index) * 1e-3
        lines.append(f"core.memory.g_bank[{index // 2}].sram.half[{index % 2}].macro\tfakeram7_128x64\t"
                     f"{total - 1e-4:.6e}\t0\t1e-04\t{total:.6e}")
    table = tmp_path / name / "power/instances.tsv"
    table.parent.mkdir(parents=True)
    table.write_text("\n".join(lines) + "\n")
    config = tmp_path / f"{name}.toml"
    config.write_text(f"[power]\nmacro_mw.fakeram_256x64 = 2.989\nmacro_mw.fakeram7_128x64 = {macro_mw}\n")
    return table.parent.parent, config


def gated_power(report, config, *arguments):
    return python("sram_power.py", report, "--config", config, "--macro", "fakeram7_128x64", "--count", "16",
                  *arguments)


def test_sram_power_least(tmp_path):
    report, config = gated_case(tmp_path, 2.75)
    code, output = gated_power(report, config, "--band", "least")
    assert code == 0, output
    assert output.count("sram_power_mw ") == 16
    assert "sram_macro_mw 2.75 (configured for each fakeram7_128x64)" in output
    assert "sram_least_mw core.memory.g_bank[0].sram.half[0].macro 3.0500" in output
    assert "sram_greatest_mw core.memory.g_bank[7].sram.half[1].macro 4.5500" in output
    assert "sram_workload_power_mw 16.8000" in output
    assert "sram_total_power_mw 60.8000" in output
    # the busiest SRAMs lie far over the band that each one is held to without clock gating
    code, output = gated_power(report, config)
    assert code == 1 and "half[1].macro carries 4.5500 mW, more than 5% over" in output, output


def test_sram_power_least_off(tmp_path):
    report, config = gated_case(tmp_path, 2.65, "low")
    code, output = gated_power(report, config, "--band", "least")
    assert code == 1, output
    assert "g_bank[0].sram.half[0].macro carries 2.9500 mW, below 3 mW" in output
    assert "g_bank[0].sram.half[1].macro carries 3.0500 mW" not in output
    report, config = gated_case(tmp_path, 2.9, "high")
    code, output = gated_power(report, config, "--band", "least")
    assert code == 1, output
    assert "the least loaded core.memory.g_bank[0].sram.half[0].macro carries 3.2000 mW, more than 5% over 3 mW" in output
    assert "below 3 mW" not in output


def test_sram_power_least_count_and_macro(tmp_path):
    report, config = gated_case(tmp_path, 2.75)
    code, output = python("sram_power.py", report, "--config", config, "--macro", "fakeram7_128x64", "--band", "least")
    assert code == 1 and "16 instances of fakeram7_128x64, not 8" in output, output
    # the default macro has no instance in the run
    code, output = python("sram_power.py", report, "--config", config, "--band", "least")
    assert code == 1 and "has no instance of fakeram_256x64" in output, output
    unset = tmp_path / "unset.toml"
    unset.write_text("[power]\nmacro_mw.fakeram_256x64 = 2.989\n")
    code, output = gated_power(report, unset, "--band", "least")
    assert code == 1 and "sets no power.macro_mw for fakeram7_128x64" in output and "below 3 mW" in output, output
    code, output = gated_power(report, config, "--band", "most")
    assert code == 2 and "invalid choice" in output, output


# four-state simulation

def four_state(tmp_path, source, *plusargs):
    return run(SCRIPTS / "four_state.sh", "--rtl", source, "--out", tmp_path / "run", "+body=none", "+idle=100",
               *plusargs)


def four_state_runs(output):
    sections = re.split(r"^run (\w+)$", output, flags=re.M)
    return dict(zip(sections[1::2], sections[2::2]))


def test_four_state_stub(tmp_path):
    code, output = four_state(tmp_path, CASES / "four_state_stub.sv")
    assert code == 0, output
    runs = four_state_runs(output)
    assert sorted(runs) == ["apb_first", "together"], output
    for lines in runs.values():
        assert "four_state_unknown_total 0" in lines


def test_four_state_unreset_output(tmp_path):
    stub = tmp_path / "stub.sv"
    stub.write_text((CASES / "four_state_stub.sv").read_text().replace("      car_valid <= 1'b0;\n", "", 1))
    code, output = four_state(tmp_path, stub)
    assert code == 1, output
    for lines in four_state_runs(output).values():
        assert "UNKNOWN car_valid from core cycle 1 after reset" in lines


def test_four_state_together(tmp_path):
    # a core that takes its reset only once rst_apb_n is high, which a release in one instant never gives it
    stub = tmp_path / "stub.sv"
    text = (CASES / "four_state_stub.sv").read_text()
    stub.write_text(text.replace("    if (!rst_core_n) begin\n", "    if (!rst_core_n && rst_apb_n) begin\n", 1))
    code, output = four_state(tmp_path, stub)
    assert code == 1, output
    runs = four_state_runs(output)
    assert "four_state_unknown_total 0" in runs["apb_first"], output
    assert "FAIL" not in runs["apb_first"], output
    assert "UNKNOWN car_valid from core cycle 1 after reset" in runs["together"], output
    assert "FAIL four-state simulation, resets together" in runs["together"], output
    code, output = four_state(tmp_path / "alone", stub, "+resets=together")
    assert code == 1 and list(four_state_runs(output)) == ["together"], output


def test_four_state_orders_listed(tmp_path):
    code, output = four_state(tmp_path, CASES / "four_state_stub.sv", "+resets=apb_first,together,core_first")
    assert code == 0, output
    assert list(four_state_runs(output)) == ["apb_first", "together", "core_first"], output


def test_four_state_design_missing(tmp_path):
    code, output = run(SCRIPTS / "four_state.sh", "--design", tmp_path / "none.json", "--out", tmp_path / "run")
    assert code == 1, output
    assert "cannot read" in output


def test_four_state_design_macros(tmp_path):
    # the SRAM models follow the design file's macros
    design = json.loads((ROOT / "design_128x64.json").read_text())
    design.pop("macros")
    (tmp_path / "none.json").write_text(json.dumps(design))
    code, output = run(SCRIPTS / "four_state.sh", "--design", tmp_path / "none.json", "--out", tmp_path / "none")
    assert code == 1 and "cannot read" in output, output
    design["macros"] = ["fakeram_512x8"]
    (tmp_path / "other.json").write_text(json.dumps(design))
    code, output = run(SCRIPTS / "four_state.sh", "--design", tmp_path / "other.json", "--out", tmp_path / "other")
    assert code == 1 and "no file" in output and "tb/fakeram_512x8.sv" in output, output
    files = (tmp_path / "other/files.f").read_text().splitlines()
    assert str(ROOT / "rtl/derivative_128x64/sram_256x64.sv") in files


def test_cell_models_sram(tmp_path):
    netlist = tmp_path / "sram.v"
    netlist.write_text("module small (clk);\n input clk;\n"
                       " INVx1_ASAP7_75t_SL inverter (.A(clk), .Y(n1));\n"
                       " fakeram7_128x64 \\core.memory.g_bank[0].sram.half[0].macro  (.clk(clk));\n"
                       "endmodule\n")
    code, output = python("cell_models.py", netlist, tmp_path / "models")
    assert code == 0, output
    assert str(ROOT / "tb/fakeram7_128x64.sv") in output.splitlines()
    assert "fakeram_256x64" not in output
    assert "module INVx1_ASAP7_75t_SL" in (tmp_path / "models/cell_flavours.v").read_text()
    netlist.write_text(netlist.read_text().replace("fakeram7_128x64", "fakeram_512x8"))
    code, output = python("cell_models.py", netlist, tmp_path / "models")
    assert code == 1 and "no model" in output and "fakeram_512x8" in output, output


def test_four_state_unknown_order(tmp_path):
    code, output = four_state(tmp_path, CASES / "four_state_stub.sv", "+resets=apb_first,backwards")
    assert code == 1, output
    assert "unknown reset order backwards" in output


# scan shift

def scan_shift(tmp_path, netlist, chains, *arguments):
    return python("scan_shift.py", "--netlist", netlist, "--chains", chains, "--top", "scan_stub",
                  "--out", tmp_path / "run", "--threads", "1", "--macros", "1", *arguments)


def test_scan_shift_stub(tmp_path):
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", CASES / "scan_stub_chains.txt")
    assert code == 0, output
    assert "scan_shift_chain_0 3 cycles, true, clk_core" in output
    assert "scan_shift_chain_1 2 cycles, true, clk_apb" in output
    assert "scan_shift_macros 1 found (fakeram_256x64), 1 expected" in output
    assert "scan_shift_macro_clocks 1 of 1 running" in output


def test_scan_shift_enable_tied_low(tmp_path):
    netlist = tmp_path / "stuck.v"
    text = (CASES / "scan_stub.v").read_text()
    netlist.write_text(text.replace(".SE(scan_en),\n    .SI(link1));", ".SE(1'b0),\n    .SI(link1));"))
    code, output = scan_shift(tmp_path, netlist, CASES / "scan_stub_chains.txt")
    assert code == 1, output
    assert "chain 0: scan_out[0] never repeats scan_in[0]" in output


def test_scan_shift_gate_off_enable(tmp_path):
    netlist = tmp_path / "gate.v"
    text = (CASES / "scan_stub.v").read_text()
    netlist.write_text(text.replace(".B(enable_true),", ".B(data_in),"))
    code, output = scan_shift(tmp_path, netlist, CASES / "scan_stub_chains.txt")
    assert code == 1, output
    assert "chain 1: net link4 reaches neither a scan input nor scan_out[1]" in output


def test_scan_shift_gate_on_inverted_enable(tmp_path):
    netlist = tmp_path / "gate.v"
    text = (CASES / "scan_stub.v").read_text()
    netlist.write_text(text.replace(".B(enable_true),", ".B(enable_bar),"))
    code, output = scan_shift(tmp_path, netlist, CASES / "scan_stub_chains.txt")
    assert code == 1, output
    assert "chain 1: net link4 reaches neither a scan input nor scan_out[1]" in output


def test_scan_shift_length_differs(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text((CASES / "scan_stub_chains.txt").read_text().replace("\tclk_core\t3\t", "\tclk_core\t4\t"))
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", chains)
    assert code == 1, output
    assert "chain 0: 3 flops in the netlist, 4 in the list" in output


def test_scan_shift_unreadable(tmp_path):
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", tmp_path / "missing.txt")
    assert code == 1 and "cannot read" in output


def test_scan_shift_macro_gate_tied_low(tmp_path):
    netlist = tmp_path / "macro_gate.v"
    text = (CASES / "scan_stub.v").read_text()
    netlist.write_text(text.replace(".SE(scan_en),\n    .GCLK", ".SE(1'b0),\n    .GCLK"))
    code, output = scan_shift(tmp_path, netlist, CASES / "scan_stub_chains.txt")
    assert code == 1, output
    assert "scan_shift_chains_passed 2 of 2" in output
    assert "FAIL macro memory.g_bank[0].sram.macro: clk rose once in 0 of 67 shift cycles" in output
    assert "scan_shift_macro_clocks 0 of 1 running" in output


def test_scan_shift_macro_count_short(tmp_path):
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", CASES / "scan_stub_chains.txt", "--macros", "2")
    assert code == 1, output
    assert "FAIL SRAM macros: 1 in the netlist, 2 expected" in output


def test_scan_shift_macro_master_not_listed(tmp_path):
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", CASES / "scan_stub_chains.txt",
                              "--design", ROOT / "design_128x64.json")
    assert code == 1, output
    assert "scan_shift_macros 0 found (none), 1 expected" in output
    assert "FAIL SRAM macros: 0 in the netlist, 1 expected" in output


def test_scan_shift_macros_not_expected(tmp_path):
    code, output = scan_shift(tmp_path, CASES / "scan_stub.v", CASES / "scan_stub_chains.txt", "--macros", "0")
    assert code == 1 and "cannot read" in output


@pytest.mark.parametrize("master", ["fakeram_512x32", "sram_512x32"])
def test_scan_shift_macro_model_missing(tmp_path, master):
    netlist = tmp_path / "macro.v"
    netlist.write_text((CASES / "scan_stub.v").read_text().replace("fakeram_256x64", master))
    design = json.loads((ROOT / "design.json").read_text())
    design["macros"] = [master]
    design_file = tmp_path / "design.json"
    design_file.write_text(json.dumps(design))
    code, output = scan_shift(tmp_path, netlist, CASES / "scan_stub_chains.txt", "--design", design_file)
    assert code == 1, output
    assert "cannot read: no model" in output and master in output


# setup slack by design group
GROUP_ROWS = [
    "-12.5\tcore.lanes.g_row_engine.stage_a.seven.operand_im[0][2]$_DFF_P_/QN\tcore.lanes.g_row_engine.stage_a.seven.term_im[0][8]$_DFF_P_/D",
    "4.0\tchv_seq[3]\tsi.g_burst_group[0].burst_gate.gate/ENA",
    "30.0\tcore.sequencer.kernel_state[1]$_DFFE_PP_/QN\tcore.operands.address[1][0][5]$_DFFE_PP_/D",
]


def group_file(path, rows, declared=None):
    count = len(rows) if declared is None else declared
    path.write_text("# setup at SS, endpoints below 100 ps\n" + "\n".join(rows) + f"\n# endpoints {count}\n")
    return path


def test_group_summary_passes(tmp_path):
    code, out = python("group_summary.py", group_file(tmp_path / "ends.tsv", GROUP_ROWS), "--against", "918.58")
    assert code == 0, out
    assert re.search(r"-12\.5\s+1\s+0\s+row engine", out)
    assert re.search(r"4\.0\s+0\s+0\s+clock-gate enables, RTL gates", out)
    assert re.search(r"30\.0\s+0\s+0\s+sequencer", out)


def test_group_summary_unmatched(tmp_path):
    rows = GROUP_ROWS + ["-1.0\tsomewhere\tnowhere.reg/D"]
    code, out = python("group_summary.py", group_file(tmp_path / "ends.tsv", rows))
    assert code == 1 and "in no group" in out


def test_group_summary_count(tmp_path):
    code, out = python("group_summary.py", group_file(tmp_path / "ends.tsv", GROUP_ROWS, declared=4))
    assert code == 1 and "unequal" in out


def test_group_summary_unparsed(tmp_path):
    code, out = python("group_summary.py", group_file(tmp_path / "ends.tsv", GROUP_ROWS + ["garbage"]))
    assert code == 1 and "does not parse" in out


def test_grade_design_stale(tmp_path):
    target = tmp_path / "design_fast_grade.json"
    target.write_text((ROOT / "design.json").read_text())
    code, out = python("grade_design.py", "--check", "--target", target)
    assert code == 1 and "not design.json" in out
