#!/usr/bin/env python3
"""Mutations of a placed DEF and of the flow settings that the floorplan check must refuse.

Usage: check_floorplan_test.py PLACED.def flow/config.mk
"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
CHECK = SCRIPTS / "check_floorplan.py"
sys.path.insert(0, str(SCRIPTS))
import check_floorplan  # noqa: E402

# the SRAM master and the macros of a bank's stack, from the settings under test
MASTER = "fakeram_256x64"
STACK = 1


def sram_mirrored(text):
    return re.sub(rf"({MASTER} \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def pin_on_east(text):
    die_width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)
    def move(match):
        return f"{match.group(1)}( {die_width} {match.group(2)} )"
    return re.sub(r"(- smp_valid \+ NET smp_valid[^;]*?\+ (?:PLACED|FIXED) )\( \d+ (\d+) \)", move, text, count=1)


def chain_broken(text):
    # the first scan input loses its link, so one flop falls off its chain
    return re.sub(r"\( ([^()]+\$_\w+) SI \)", "", text, count=1)


def scan_gate_open(text):
    # one of the APB chain's scan gates loses its enable, so the chain stops there
    return re.sub(r"\( scan_gate_15_3 B \)", "", text, count=1)


def sram_moved(text):
    return re.sub(rf"({MASTER} \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 2000), text, count=1)


def stack_broken(text):
    # the top macro of bank 4, in the south-west, stands 2 um higher; with one macro a bank it leaves the
    # south core edge
    top = r"half\\\[{}\\\]\.".format(STACK - 1) if STACK > 1 else ""
    pattern = rf"(- \S*g_bank\\\[4\\\]\.sram\.{top}macro {MASTER} \+ FIXED \( \d+ )(\d+)"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 2000), text, count=1)


def banks_swapped(text):
    # banks 0 and 1 change places, so bank 1 stands left of the channel
    def swap(match):
        return re.sub(r"g_bank\\\[([01])\\\]", lambda m: rf"g_bank\[{1 - int(m.group(1))}\]", match.group(0))
    return re.sub(rf"^    - \S*g_bank\\\[[01]\\\]\S* {MASTER} .*$", swap, text, flags=re.M)


def channel_open(text):
    return re.sub(r"    - PLACEMENT \+ SOFT RECT[^;]*;\n", "", text, count=1)


def channel_short(text):
    # the first soft blockage ends 2 um below the top of its stacks
    def lower(match):
        return f"{match.group(1)}{int(match.group(2)) - 2000} )"
    return re.sub(r"(    - PLACEMENT \+ SOFT RECT \( \d+ \d+ \) \( \d+ )(\d+) \)", lower, text, count=1)


def def_cut(text):
    return text[: len(text) // 2]


def setting(text, name, value):
    # a setting that an included file holds is overridden after the include
    line = f"export {name} = {value}"
    changed = re.sub(rf"^export {name} = .*$", line, text, count=1, flags=re.M)
    return changed if changed != text or line in text else text + line + "\n"


def settings_layer(text):
    return setting(text, "MAX_ROUTING_LAYER", "M8")


def settings_aspect(text):
    return setting(text, "FLOOR_ASPECT", "1.3")


def settings_chains(text):
    return setting(text, "SCAN_APB_CHAINS", "2")


def settings_stack(text):
    return setting(text, "SRAM_STACK", STACK + 1)


def settings_include_gone(text):
    return "include no_such_config.mk\n" + text


def spare_moved(text):
    # a spare cluster's mux stands 20 um east of its grid point
    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + 20000}"
    return re.sub(r"(- spare_\d+_\d+_mux \S+ \+ FIXED \( )(\d+)", move, text, count=1)


def spare_untied(text):
    # a spare NAND's input leaves its tie cell
    return re.sub(r" \( spare_\d+_\d+_nand A \)", "", text, count=1)


def spare_gone(text):
    # a cluster loses its inverter, and the nets their pin on it
    name = re.search(r"    - (spare_\d+_\d+_inv1) ", text).group(1)
    text = re.sub(rf"    - {name} [^;]*;\n", "", text)
    return re.sub(rf" \( {name} \w+ \)", "", text)


def spare_delays_gone(text):
    # the APB clusters lose their hold delay cells
    text = re.sub(r"    - spare_\d+_\d+_delay\d+ [^;]*;\n", "", text)
    return re.sub(r" \( spare_\d+_\d+_delay\d+ \w+ \)", "", text)


def settings_spare_pitch(text):
    return setting(text, "SPARE_PITCH_X", "32.0")


CASES = [
    ("sram_mirrored", sram_mirrored, None, 1, "orientations"),
    ("pin_on_east", pin_on_east, None, 1, "pin smp_valid is on the east edge"),
    ("chain_broken", chain_broken, None, 1, "chain"),
    ("scan_gate_open", scan_gate_open, None, 1, "scan flops on no chain"),
    ("sram_moved", sram_moved, None, 1, "flush"),
    ("stack_broken", stack_broken, None, 1, lambda: "does not stand" if STACK > 1 else "flush"),
    ("banks_swapped", banks_swapped, None, 1, "channel between"),
    ("channel_open", channel_open, None, 1, "soft placement blockage"),
    ("channel_short", channel_short, None, 1, "soft placement blockage"),
    ("def_cut", def_cut, None, 2, "cannot read"),
    ("settings_layer", None, settings_layer, 1, "MAX_ROUTING_LAYER is M8"),
    ("settings_aspect", None, settings_aspect, 1, "is not 1.3:1"),
    ("settings_chains", None, settings_chains, 1, "not only clk_apb"),
    ("settings_stack", None, settings_stack, 1, "instances of"),
    ("settings_include_gone", None, settings_include_gone, 2, "cannot read"),
    ("spare_moved", spare_moved, None, 1, "off its grid point"),
    ("spare_untied", spare_untied, None, 1, "is not tied off"),
    ("spare_gone", spare_gone, None, 1, "has no inv1"),
    ("spare_delays_gone", spare_delays_gone, None, 1, "delay cells"),
    ("settings_spare_pitch", None, settings_spare_pitch, 1, "off its grid point"),
]


def run(def_path, config_path):
    result = subprocess.run([sys.executable, str(CHECK), str(def_path), str(config_path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    placed, config = Path(sys.argv[1]), Path(sys.argv[2])
    global MASTER, STACK
    try:
        settings = check_floorplan.read_settings(config)
        MASTER, STACK = settings["SRAM_MASTER"], int(settings["SRAM_STACK"])
    except (OSError, ValueError, check_floorplan.Unreadable) as error:
        sys.exit(f"check_floorplan_test: cannot read {config}: {error}")
    passed = failed = 0

    code, output = run(placed, config)
    if code == 0:
        passed += 1
        print("ok   unchanged design passes")
    else:
        failed += 1
        print(f"FAIL unchanged design gives {code}:\n{output}")

    # the mutated settings stand in another folder, so an include names the original's folder
    original_def = placed.read_text()
    original_config = config.read_text().replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{config.resolve().parent}/")
    with tempfile.TemporaryDirectory() as folder:
        for name, change_def, change_config, wanted_code, wanted_text in CASES:
            if callable(wanted_text):
                wanted_text = wanted_text()
            def_path, config_path = Path(folder) / f"{name}.def", Path(folder) / f"{name}.mk"
            def_text = change_def(original_def) if change_def else original_def
            config_text = change_config(original_config) if change_config else original_config
            if def_text == original_def and config_text == original_config:
                failed += 1
                print(f"FAIL {name}: the mutation changed nothing")
                continue
            def_path.write_text(def_text)
            config_path.write_text(config_text)
            code, output = run(def_path, config_path)
            if code == wanted_code and wanted_text in output:
                passed += 1
                print(f"ok   {name} refused with {code}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {code}, wanted {wanted_code} with '{wanted_text}':\n{output[-2000:]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
