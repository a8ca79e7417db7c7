import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
HANDOFF = ROOT / "build/handoff"
RELEASE_1_2 = ROOT / "tests/cases/release_1_2.lef"
WORK = ROOT / "build/views/test"
CORNER = "TT"


def run(*command, cwd=ROOT):
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check_lef(lef, layout_def):
    return run(sys.executable, ROOT / "scripts/check_lef.py", lef, layout_def)


def check_order(lef, earlier=RELEASE_1_2):
    return run(sys.executable, ROOT / "scripts/check_lef.py", lef, "-", "--order-against", earlier)


def check_liberty(flat_dir, liberty_dir):
    return run(sys.executable, ROOT / "scripts/check_liberty.py", flat_dir, liberty_dir, CORNER)


def layout_results():
    # the views' own log names the database they were written from
    log = HANDOFF / f"views_{CORNER}.log"
    assert log.is_file(), f"no {log}: make handoff first"
    found = re.search(r"^read (\S+)/6_final\.odb", log.read_text(), re.M)
    assert found, f"{log} names no 6_final.odb"
    return Path(found.group(1))


def make_value(expression):
    code, out = run("make", "-s", "-f", "flow/flow.mk", "FLOW_THREADS=4", "--eval",
                    f"views-value: ; @echo {expression}", "views-value")
    assert code == 0, out
    return out.strip()


@pytest.fixture(scope="module")
def layout_def():
    path = layout_results() / "6_final.def"
    assert path.is_file()
    return path


@pytest.fixture(scope="module")
def flat_dir():
    results = layout_results()
    WORK.mkdir(parents=True, exist_ok=True)
    router = make_value("'$(PNR_RUN)'").split()
    libraries = make_value(f"'$(call handoff_libs,{CORNER})'")
    environment = {"LIBERTY_CHECK_CORNER": CORNER, "LIBERTY_CHECK_LIBS": libraries,
                   "LIBERTY_CHECK_DB": str(results / "6_final.odb"), "LIBERTY_CHECK_SPEF": str(results / "6_final.spef"),
                   "LIBERTY_CHECK_SDC": str(HANDOFF / "views.sdc"), "LIBERTY_CHECK_OUT": str(WORK / f"flat_{CORNER}.tsv"),
                   "LIBERTY_CHECK_ASYNC": make_value("'$(VIEWS_ASYNC_INPUTS)'")}
    result = subprocess.run(router + ["-log", str(WORK / f"liberty_{CORNER}.log"), str(ROOT / "flow/check_liberty.tcl")],
                            cwd=WORK, capture_output=True, text=True,
                            env={**os.environ, **environment}, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return WORK


def mutated_lef(name, change, source=HANDOFF / "body_demod.lef"):
    text = source.read_text()
    changed = change(text)
    assert changed != text, f"{name}: the mutation found nothing to change"
    path = WORK / f"{name}.lef"
    WORK.mkdir(parents=True, exist_ok=True)
    path.write_text(changed)
    return path


def pin_moved(text):
    # one track up
    def move(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.192:g} {match.group(3)} {float(match.group(4)) + 0.192:g}"
    return re.sub(r"(PIN apb_paddr\[0\].*?RECT\s+\S+\s+)(\S+) (\S+) (\S+)", move, text, count=1, flags=re.S)


def pin_shrunk(text):
    # a LEF shape inside the DEF's is allowed
    return re.sub(r"(PIN apb_paddr\[0\].*?RECT\s+\S+\s+\S+\s+)(\S+)",
                  lambda m: m.group(1) + f"{float(m.group(2)) - 0.02:g}", text, count=1, flags=re.S)


def direction_flipped(text):
    return re.sub(r"(PIN apb_psel\s+DIRECTION )INPUT", r"\1OUTPUT", text, count=1)


def pin_dropped(text):
    return re.sub(r"  PIN smp_valid\n.*?  END smp_valid\n", "", text, count=1, flags=re.S)


def pin_layer(text):
    return re.sub(r"(PIN car_ready.*?LAYER )M\d", r"\1M5", text, count=1, flags=re.S)


def supply_layer(text):
    return re.sub(r"(PIN VSS.*?LAYER )M7", r"\1M6", text, count=1, flags=re.S)


def supply_use(text):
    return re.sub(r"(PIN VDD\s+DIRECTION INOUT ;\s+USE )POWER", r"\1SIGNAL", text, count=1)


def size_changed(text):
    return re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:g} BY", text, count=1)


def outline_shrunk(text):
    # 3.24 um narrower and 1.08 um lower, the west and east pins 1.5 um lower, the north and south pins
    # 2 um further west, and the east VDD strap dropped because it would stick out
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    narrower, lower = round(width - 3.24, 3), round(height - 1.08, 3)

    def slide(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        if x1 == 0 or x2 == width:
            y1, y2 = y1 - 1.5, y2 - 1.5
            if x2 == width:
                x1, x2 = x1 - 3.24, x2 - 3.24
        else:
            x1, x2 = x1 - 2.0, x2 - 2.0
            if y2 == height:
                y1, y2 = y1 - 1.08, y2 - 1.08
        return match.group(1) + " ".join(f"{round(value, 3):g}" for value in (x1, y1, x2, y2))

    def pin(match):
        if "USE SIGNAL ;" not in match.group(0):
            return match.group(0)
        return re.sub(r"(RECT\s+)(\S+ \S+ \S+ \S+)", slide, match.group(0))

    text = re.sub(r"  PIN (\S+)\n.*?  END \1\n", pin, text, flags=re.S)
    text = text.replace(f"SIZE {width:g} BY {height:g} ;", f"SIZE {narrower:g} BY {lower:g} ;")
    text = text.replace(f"RECT  0 0 {width:g} {height:g} ;", f"RECT  0 0 {narrower:g} {lower:g} ;")
    return re.sub(r"(PIN VDD.*?)        RECT  220\.052 [^\n]*\n", r"\1", text, count=1, flags=re.S)


def pins_swapped(text):
    # apb_paddr[0] and apb_paddr[1] trade places on the west edge
    first = re.search(r"PIN apb_paddr\[0\]\n.*?(RECT\s[^\n]*)", text, re.S)
    second = re.search(r"PIN apb_paddr\[1\]\n.*?(RECT\s[^\n]*)", text, re.S)
    (start, end), (later_start, later_end) = sorted([first.span(1), second.span(1)])
    earlier_rect, later_rect = text[start:end], text[later_start:later_end]
    return text[:start] + later_rect + text[end:later_start] + earlier_rect + text[later_end:]


def pin_to_east(text):
    return re.sub(r"(PIN smp_valid\n.*?RECT\s+)0 (\S+) 0\.084 (\S+)", r"\g<1>223.476 \2 223.56 \3", text,
                  count=1, flags=re.S)


def in_obstructions(change):
    def apply(text):
        head, tail = text.split("\n  OBS\n")
        return head + "\n  OBS\n" + change(tail)
    return apply


obstruction_dropped = in_obstructions(lambda text: re.sub(r"    LAYER M3 ;\n     RECT [^\n]*\n", "", text, count=1))
obstruction_cut = in_obstructions(lambda text: re.sub(r"(LAYER M6 ;\n     RECT  0 0 )\S+", r"\g<1>200", text, count=1))


def test_lef_real(layout_def):
    code, out = check_lef(HANDOFF / "body_demod.lef", layout_def)
    assert code == 0, out
    assert out.rstrip().endswith("\n0 faults")
    assert "918 equal and 0 inside" in out


def test_lef_inside_allowed(layout_def):
    code, out = check_lef(mutated_lef("lef_pin_shrunk", pin_shrunk), layout_def)
    assert code == 0, out
    assert "917 equal and 1 inside" in out


@pytest.mark.parametrize("name, change, wanted", [
    ("pin_moved", pin_moved, r"FAULT apb_paddr\[0\]: LEF shape M4 \([^)]*\) is outside"),
    ("direction_flipped", direction_flipped, r"FAULT apb_psel: DIRECTION OUTPUT in the LEF, INPUT in the DEF"),
    ("pin_dropped", pin_dropped, r"FAULT smp_valid: in the DEF, not in the LEF"),
    ("pin_layer", pin_layer, r"FAULT car_ready: layers M5 in the LEF, M4 in the DEF"),
    ("supply_layer", supply_layer, r"FAULT VSS: shapes on M6, not on M7 only"),
    ("supply_use", supply_use, r"FAULT VDD: USE SIGNAL in the LEF, not POWER"),
    ("size_changed", size_changed, r"FAULT SIZE [\d.]+ BY [\d.]+, DIEAREA [\d.]+ by [\d.]+"),
    ("obstruction_dropped", obstruction_dropped, r"FAULT M3: obstruction covers 0\.00% of the outline"),
    ("obstruction_cut", obstruction_cut, r"FAULT M6: obstruction covers \d+\.\d\d% of the outline"),
])
def test_lef_refused(layout_def, name, change, wanted):
    code, out = check_lef(mutated_lef(f"lef_{name}", change), layout_def)
    assert code == 1, out
    assert re.search(wanted, out), out


def test_lef_against_earlier(layout_def):
    code, out = run(sys.executable, ROOT / "scripts/check_lef.py", HANDOFF / "body_demod.lef", layout_def,
                    "--against", HANDOFF / "body_demod.lef")
    assert code == 0 and "outline and 920 pins, 0 faults" in out, out
    moved = mutated_lef("lef_against_moved", pin_moved)
    code, out = run(sys.executable, ROOT / "scripts/check_lef.py", HANDOFF / "body_demod.lef", layout_def,
                    "--against", moved)
    assert code == 1, out
    assert re.search(r"FAULT apb_paddr\[0\]: shapes differ from the earlier LEF", out), out


def test_lef_order_itself():
    code, out = check_order(RELEASE_1_2)
    assert code == 0, out
    assert f"order against {RELEASE_1_2}: 918 pins on 4 edges, 0 faults" in out, out
    assert "DEF: none given" in out and out.rstrip().endswith("\n0 faults"), out
    code, out = run(sys.executable, ROOT / "scripts/check_lef.py", RELEASE_1_2, "-", "--against", RELEASE_1_2)
    assert code == 2, out


def test_lef_order_shrunk():
    shrunk = mutated_lef("lef_order_shrunk", outline_shrunk, RELEASE_1_2)
    text = shrunk.read_text()
    assert "RECT  0 66.852 0.084 66.876 ;" in text and "RECT  220.236 68.196 220.32 68.22 ;" in text
    code, out = check_order(shrunk)
    assert code == 0, out
    assert "918 pins on 4 edges, 0 faults" in out, out
    assert "NOTE SIZE 220.32 BY 147.96, earlier 223.56 BY 149.04" in out, out
    assert "NOTE VDD: 20 shapes, earlier 21" in out, out


@pytest.mark.parametrize("name, change, wanted", [
    ("pins_swapped", pins_swapped, r"FAULT apb_paddr\[1\]: after apb_paddr\[0\] along the left edge \(pin \d+ of 225\), "
                                   r"earlier before it"),
    ("pin_to_east", pin_to_east, r"FAULT smp_valid: on the right edge, earlier on the left"),
    ("pin_layer", pin_layer, r"FAULT car_ready: layers M5, earlier M4"),
    ("pin_dropped", pin_dropped, r"FAULT smp_valid: in the earlier LEF only"),
    ("pin_shrunk", pin_shrunk, r"FAULT apb_paddr\[0\]: shapes M4 0\.024 by 0\.064 \(width by depth\), "
                               r"earlier M4 0\.024 by 0\.084"),
    ("supply_layer", supply_layer, r"FAULT VSS: layers M6, earlier M7"),
])
def test_lef_order_refused(name, change, wanted):
    code, out = check_order(mutated_lef(f"lef_order_{name}", change, RELEASE_1_2))
    assert code == 1, out
    assert re.search(wanted, out), out


def test_lef_unreadable(layout_def):
    cut = WORK / "lef_cut.lef"
    WORK.mkdir(parents=True, exist_ok=True)
    text = (HANDOFF / "body_demod.lef").read_text()
    cut.write_text(text[: len(text) // 2])
    code, out = check_lef(cut, layout_def)
    assert code == 2, out
    code, out = check_lef(HANDOFF / "body_demod.lef", WORK / "missing.def")
    assert code == 2, out


def liberty_copy(name, change=None):
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    text = (HANDOFF / f"body_demod_{CORNER}.lib").read_text()
    if change:
        changed = change(text)
        assert changed != text, f"{name}: the mutation found nothing to change"
        text = changed
    (folder / f"body_demod_{CORNER}.lib").write_text(text)
    return folder


def setup_shifted(text):
    # every entry of one setup table 50 ps later
    pattern = r'(pin\("thru_in_data\[7\]"\).*?timing_type : setup_rising;\s+rise_constraint\([^)]*\) \{\s+)(values\(.*?\);)'
    def shift(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 50:.2f}", match.group(2))
        return match.group(1) + values
    return re.sub(pattern, shift, text, count=1, flags=re.S)


def hold_dropped(text):
    return re.sub(r'(pin\("smp_valid"\).*?)timing\(\) \{\s+related_pin : "clk_core";\s+timing_type : hold_rising;'
                  r'.*?\n      \}\n', r"\1", text, count=1, flags=re.S)


def test_liberty_real(flat_dir):
    code, out = check_liberty(flat_dir, HANDOFF)
    assert code == 0, "\n".join(line for line in out.splitlines() if "FAULT" not in line)


def test_liberty_inputs_real(flat_dir):
    # setup and hold of every input group agree, whatever the outputs show
    code, out = check_liberty(flat_dir, HANDOFF)
    assert code in (0, 1), out
    lines = [line for line in out.splitlines() if "hold/setup:" in line]
    assert len(lines) >= 20, out
    assert all(line.endswith(" ok") for line in lines), "\n".join(lines)
    assert not re.search(r"FAULT \S+: (setup|hold) ", out)


def test_liberty_setup_shifted(flat_dir):
    code, out = check_liberty(flat_dir, liberty_copy("liberty_setup_shifted", setup_shifted))
    assert code == 1, out
    assert re.search(r"FAULT thru_in_data\[7\]: setup rise view \S+ ps, flat \S+ ps \(to \S+\), differs by \+50\.0 ps", out), out
    assert re.search(r"thru_in_data\[\*\] +clk_core 288 pins, hold/setup: worst difference \+50\.00 ps at thru_in_data\[7\] "
                     r"setup rise .* FAIL", out), out


def test_liberty_waiver_covers(flat_dir):
    code, out = run(sys.executable, ROOT / "scripts/check_liberty.py", flat_dir,
                    liberty_copy("liberty_setup_shifted", setup_shifted), CORNER, "--waive", "thru_in_data[7]:setup:rise:60")
    assert code == 0, out
    assert re.search(r"waived thru_in_data\[7\] setup rise: .* differs by \+50\.0 ps, within the waiver's 60 ps", out), out


def test_liberty_waiver_short(flat_dir):
    code, out = run(sys.executable, ROOT / "scripts/check_liberty.py", flat_dir,
                    liberty_copy("liberty_setup_shifted", setup_shifted), CORNER, "--waive", "thru_in_data[7]:setup:rise:40")
    assert code == 1, out
    assert "FAULT thru_in_data[7]: setup rise" in out and "waiver thru_in_data[7]:setup:rise is needed at no corner" in out, out


def test_liberty_waiver_unneeded(flat_dir):
    code, out = run(sys.executable, ROOT / "scripts/check_liberty.py", flat_dir, HANDOFF, CORNER,
                    "--waive", "smp_valid:hold:rise:5")
    assert code == 1, out
    assert "waiver smp_valid:hold:rise is needed at no corner" in out, out


def test_liberty_arc_dropped(flat_dir):
    code, out = check_liberty(flat_dir, liberty_copy("liberty_hold_dropped", hold_dropped))
    assert code == 1, out
    assert re.search(r"FAULT smp_valid: flat hold rise \S+ ps against clk_core to \S+, no arc in the view", out), out
    assert re.search(r"smp_valid +clk_core +1 pins, hold/setup: .* FAIL \(2 faults\)", out), out


def flat_copy(flat_dir, name, shift, arrival=0.0):
    # rst_core_n marked asynchronous, with its flat setup requirement moved by shift ps and the given clock
    # arrival at its first stage, or none
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    lines = (flat_dir / f"flat_{CORNER}.tsv").read_text().splitlines()
    changed = []
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["input", "rst_core_n"] and len(fields) == 7 and fields[3] == "setup":
            fields[5] = f"{float(fields[5]) + shift:.3f}"
            if arrival is not None:
                changed.append("\t".join(fields))
                fields = ["capture"] + fields[1:5] + [f"{arrival:.3f}", "first_stage/CLK"]
        changed.append("\t".join(fields))
    changed.insert(1, "asynchronous\trst_core_n")
    (folder / f"flat_{CORNER}.tsv").write_text("\n".join(changed) + "\n")
    return folder


def test_liberty_asynchronous_stricter(flat_dir):
    code, out = check_liberty(flat_copy(flat_dir, "flat_async_stricter", -100.0), HANDOFF)
    assert code == 1, out
    assert re.search(r"FAULT rst_core_n: setup rise view \S+ ps, flat \S+ ps \(to \S+\), differs by \+100\.0 ps", out), out


def test_liberty_asynchronous_arrival(flat_dir):
    code, out = check_liberty(flat_copy(flat_dir, "flat_async_arrival", 100.0, arrival=100.0), HANDOFF)
    assert code == 0, out
    assert re.search(r"rst_core_n +clk_core .* setup from its bound less the first stage's clock arrival of up to "
                     r"100\.0 ps, ok", out), out


def test_liberty_asynchronous_arrival_missing(flat_dir):
    code, out = check_liberty(flat_copy(flat_dir, "flat_async_no_arrival", 0.0, arrival=None), HANDOFF)
    assert code == 1, out
    assert "FAULT rst_core_n: setup rise against clk_core has no clock arrival at its first stage" in out, out


def test_liberty_asynchronous_looser(flat_dir):
    code, out = check_liberty(flat_copy(flat_dir, "flat_async_looser", 100.0), HANDOFF)
    assert code == 1, out
    assert re.search(r"FAULT rst_core_n: setup rise view \S+ ps, flat \S+ ps \(to \S+\), differs by -100\.0 ps", out), out


def test_liberty_unreadable(flat_dir):
    folder = liberty_copy("liberty_cut", lambda text: text[: len(text) // 2])
    code, out = check_liberty(flat_dir, folder)
    assert code == 2, out
    code, out = check_liberty(WORK / "missing", HANDOFF)
    assert code == 2, out
