#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan rules.

Usage: check_floorplan.py PLACED.def flow/config.mk
Exits 1 on a violated rule and 2 on anything that cannot be read.
"""

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCKS = ("clk_core", "clk_apb")
WEST = ("smp_", "chv_", "apb_", "clk_", "rst_", "scan_", "test_mode")
EAST = ("car_", "si_")
# contents of a spare cluster by name, with the functions that each may have; LVT or RVT
SPARE_KINDS = {"flop0": "SDFH", "flop1": "SDFH", "nand": "NAND2", "nor": "NOR2", "and": "AND2", "inv0": "INV",
               "inv1": "INV", "buf": "BUF", "aoi": "AOI21", "oai": "OAI21", "mux": "AO22"}
SPARE_SHARE = (0.010, 0.020)


class Unreadable(Exception):
    pass


def read_exports(path, settings, seen=()):
    path = Path(path).resolve()
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    for line in path.read_text().splitlines():
        included = re.match(r"\s*[-s]?include\s+(.+?)\s*$", line)
        if included:
            # the derivative's settings include the base's from their own folder
            name = included.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", "")
            if "$" in name:
                raise Unreadable(f"{path}: cannot resolve the include {included.group(1)}")
            read_exports(path.parent / name, settings, seen + (path,))
            continue
        found = re.match(r"\s*export\s+(\w+)\s*(\??):?=\s*(.*?)\s*$", line)
        if found and not (found.group(2) and found.group(1) in settings):
            settings[found.group(1)] = found.group(3)
    return settings


def read_settings(path):
    settings = read_exports(path, {})
    settings.setdefault("SRAM_STACK", "1")
    needed = ["FLOOR_UTILIZATION", "FLOOR_ASPECT", "FLOOR_MARGIN", "FLOOR_MAX_UTILIZATION", "SRAM_MASTER",
              "SRAM_CHANNEL", "SRAM_HALO", "SCAN_CHAINS", "SCAN_APB_CHAINS", "SCAN_ASYNC_INPUTS",
              "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SPARE_PITCH_X", "SPARE_PITCH_Y", "SPARE_CLUSTER_WIDTH",
              "SPARE_APB_DELAY_CELLS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no setting {', '.join(missing)}")
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(found.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, flags=re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS"):
        words = entry.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else None,
            "layers": set(re.findall(r"\+ LAYER (\w+)", entry)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": "+ SPECIAL" in entry,
        }

    for entry in section("BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            design["blockages"].append({
                "placement": "PLACEMENT" in entry,
                "soft": "+ SOFT" in entry,
                "rect": [int(value) / scale for value in rect.groups()],
            })

    for entry in section("SPECIALNETS"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)", entry))

    for entry in section("NETS"):
        words = entry.split(None, 2)
        members = re.findall(r"\( (\S+) (\S+) \)", words[2] if len(words) > 2 else "")
        design["nets"][unescape(words[1])] = [(unescape(owner), unescape(pin)) for owner, pin in members]
    return design


class Checker:
    def __init__(self, design, settings, cells):
        self.design = design
        self.settings = settings
        self.cells = cells
        self.faults = []
        self.notes = []
        self.pin_net = {}
        self.net_driver = {}
        for net, members in design["nets"].items():
            for owner, pin in members:
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.net_driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(owner, pin)] = net
                master = design["components"].get(owner, {}).get("master")
                if self.cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    self.net_driver[net] = (owner, pin)

    def fault(self, text):
        self.faults.append(text)

    def master(self, name):
        return self.design["components"][name]["master"]

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise Unreadable("the DEF has no rows")
        return [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[3] for r in rows) + 0.27]

    def outline(self):
        llx, lly, urx, ury = self.design["die"]
        width, height = urx - llx, ury - lly
        aspect = float(self.settings["FLOOR_ASPECT"])
        if abs(width / height - aspect) > 0.005 * aspect:
            self.fault(f"die {width:.3f} x {height:.3f} um is not {aspect}:1")
        margin = float(self.settings["FLOOR_MARGIN"])
        core = self.core()
        for side, gap in zip(("west", "south", "east", "north"),
                             (core[0] - llx, core[1] - lly, urx - core[2], ury - core[3])):
            if abs(gap - margin) > 0.06:
                self.fault(f"core is {gap:.3f} um from the die on the {side}, not {margin}")

        core_area = (core[2] - core[0]) * (core[3] - core[1])
        logic = macros = spares = 0.0
        for name, component in self.design["components"].items():
            cell = self.cells.get(component["master"])
            if cell is None or cell["size"] is None:
                raise Unreadable(f"no LEF size for {component['master']}")
            area = cell["size"][0] * cell["size"][1]
            if cell["class"].startswith("BLOCK"):
                macros += area
            elif "WELLTAP" not in cell["class"] and "SPACER" not in cell["class"] and not cell["class"].startswith("CORE ENDCAP"):
                logic += area
                if name.startswith("spare_"):
                    spares += area
        utilization = (logic + macros) / core_area
        least = float(self.settings["FLOOR_UTILIZATION"]) - 0.01
        most = float(self.settings["FLOOR_MAX_UTILIZATION"])
        self.notes.append(f"die {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}% "
                          f"({logic:.0f} um2 of cells, {macros:.0f} um2 of SRAM), "
                          f"{100 * (logic + macros - spares) / core_area:.1f}% without the {spares:.0f} um2 of spare cells")
        if not least <= utilization <= most:
            self.fault(f"utilization {100 * utilization:.1f}% lies outside {100 * least:.0f} to {100 * most:.0f}%")

    def macros(self):
        master = self.settings["SRAM_MASTER"]
        stack = int(self.settings["SRAM_STACK"])
        if stack < 1:
            raise Unreadable(f"SRAM_STACK is {stack}")
        srams = {name: c for name, c in self.design["components"].items() if c["master"] == master}
        if len(srams) != 8 * stack:
            self.fault(f"{len(srams)} instances of {master}, not {8 * stack}")
            return
        width, height = self.cells[master]["size"]
        stack_gap = float(self.settings.get("SRAM_STACK_GAP", "0"))
        site_height = stack * height + (stack - 1) * stack_gap
        core = self.core()
        channel = float(self.settings["SRAM_CHANNEL"])
        halo = float(self.settings["SRAM_HALO"])
        if channel < 15.0:
            self.fault(f"the SRAM channel of {channel} um is under 15 um")

        # each bank a stack of macros, half[0] at the bottom
        banks = defaultdict(dict)
        for name, sram in srams.items():
            if sram["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fault(f"SRAM {name} is not fixed")
            bank = re.search(r"g_bank\[(\d+)\]", name)
            half = re.search(r"\.half\[(\d+)\]", name)
            if not bank or (stack > 1) != bool(half):
                self.fault(f"SRAM {name} names no bank{' and half' if stack > 1 else ''}")
                continue
            banks[int(bank.group(1))][int(half.group(1)) if half else 0] = (name, sram)
        if sorted(banks) != list(range(8)) or any(sorted(macros) != list(range(stack)) for macros in banks.values()):
            self.fault(f"the SRAMs do not form banks 0 to 7 of {stack} macros each")
            return

        sites = {}
        misplaced = False
        corner = lambda west, north: ("north" if north else "south") + ("-west" if west else "-east")
        middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
        for bank, macros in sorted(banks.items()):
            label = macros[0][0] if stack == 1 else f"bank {bank}"
            x, y = macros[0][1]["at"]
            for level in range(1, stack):
                (name, sram), (below, lower) = macros[level], macros[level - 1]
                step = height + stack_gap
                if abs(sram["at"][0] - lower["at"][0]) > 0.001 or abs(sram["at"][1] - lower["at"][1] - step) > 0.001:
                    self.fault(f"SRAM {name} at ({sram['at'][0]:.3f}, {sram['at'][1]:.3f}) does not stand {stack_gap:g} um "
                               f"above {below}, at ({lower['at'][0]:.3f}, {lower['at'][1] + step:.3f})")
            west = x + width / 2 < middle_x
            north = y + site_height / 2 > middle_y
            if north and abs(y + site_height - core[3]) > 0.001 or not north and abs(y - core[1]) > 0.001:
                self.fault(f"SRAM {label} is not flush with the {'north' if north else 'south'} core edge")
            # banks 0 and 1 north-west, 2 and 3 north-east, 4 and 5 south-west, 6 and 7 south-east
            wanted = (bank // 2 % 2 == 0, bank < 4)
            if (west, north) != wanted:
                misplaced = True
                self.fault(f"SRAM {label} stands in the {corner(west, north)} corner, not the {corner(*wanted)}")
            sites[bank] = (x, y, label, [macros[level][1]["orient"] for level in range(stack)])
        if misplaced:
            return

        # the left stack of a pair is mirrored, and the macros of a stack keep one orientation
        orients = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
        wanted_left = ["FN"] * stack
        wanted_right = ["N"] * stack
        for pair in range(4):
            left_x, y, left_name, left_orients = sites[2 * pair]
            right_x, _, right_name, right_orients = sites[2 * pair + 1]
            west, north = pair % 2 == 0, pair < 2
            if left_orients != wanted_left or right_orients != wanted_right:
                self.fault(f"pair {left_name}, {right_name} has orientations {' '.join(left_orients)} and "
                           f"{' '.join(right_orients)}, not {' '.join(orients[o] for o in wanted_left)} "
                           f"({' '.join(wanted_left)}) and {' '.join(orients[o] for o in wanted_right)} "
                           f"({' '.join(wanted_right)}) with the pins toward the channel")
            gap = right_x - (left_x + width)
            if gap < 15.0 - 1e-6 or abs(gap - channel) > 0.001:
                self.fault(f"channel between {left_name} and {right_name} is {gap:.3f} um, not {channel}")
            edge = left_x if west else right_x + width
            if abs(edge - (core[0] if west else core[2])) > 0.001:
                self.fault(f"pair {left_name}, {right_name} is not flush with the {'west' if west else 'east'} core edge")
            # a soft blockage covers the channel over the height of the stacks
            low, high = (left_x + width + halo, right_x - halo)
            covered = any(b["placement"] and b["soft"] and b["rect"][0] <= low + 0.001 and b["rect"][2] >= high - 0.001
                          and b["rect"][1] <= y + 0.001 and b["rect"][3] >= y + site_height - 0.001
                          for b in self.design["blockages"])
            if not covered:
                self.fault(f"no soft placement blockage over the channel of {left_name}, {right_name}")

        # halos: no cell within the SRAM halo
        boxes = []
        for name, sram in srams.items():
            x, y = sram["at"]
            boxes.append((x - halo + 0.001, y - halo + 0.001, x + width + halo - 0.001, y + height + halo - 0.001))
        for name, component in self.design["components"].items():
            cell = self.cells[component["master"]]
            if cell["class"].startswith("BLOCK") or component["at"] is None:
                continue
            x, y = component["at"]
            w, h = cell["size"]
            for box in boxes:
                if x < box[2] and x + w > box[0] and y < box[3] and y + h > box[1]:
                    self.fault(f"cell {name} lies within an SRAM halo")
                    break

    def pins(self):
        llx, lly, urx, ury = self.design["die"]
        pins = {name: pin for name, pin in self.design["pins"].items() if not pin["special"]}
        unplaced = [name for name, pin in pins.items() if pin["at"] is None]
        if unplaced:
            self.fault(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
            return
        for name, pin in pins.items():
            x, y = pin["at"]
            side = ("west" if abs(x - llx) < 0.2 else "east" if abs(x - urx) < 0.2 else
                    "south" if abs(y - lly) < 0.2 else "north" if abs(y - ury) < 0.2 else "inside")
            if name.startswith("thru_in_"):
                wanted, layer = "north", "M5"
            elif name.startswith("thru_out_"):
                wanted, layer = "south", "M5"
            elif name.startswith(WEST):
                wanted, layer = "west", "M4"
            elif name.startswith(EAST):
                wanted, layer = "east", "M4"
            else:
                self.fault(f"pin {name} belongs to no interface")
                continue
            if side != wanted:
                self.fault(f"pin {name} is on the {side} edge, not the {wanted}")
            if pin["layer"] != layer:
                self.fault(f"pin {name} is on {pin['layer']}, not {layer}")
            if name.startswith("thru_out_"):
                twin = pins.get("thru_in_" + name[len("thru_out_"):])
                if twin is None or abs(twin["at"][0] - x) > 0.001:
                    self.fault(f"pin {name} is not at the x position of its input")
        # the through bus stands in the middle of its edges
        xs = [pin["at"][0] for name, pin in pins.items() if name.startswith("thru_in_")]
        if xs and abs((min(xs) + max(xs)) / 2 - (llx + urx) / 2) > 1.0:
            self.fault("the through bus is not centred on the north edge")

    def layers(self):
        low, high = self.settings["MIN_ROUTING_LAYER"], self.settings["MAX_ROUTING_LAYER"]
        if high != "M7":
            self.fault(f"MAX_ROUTING_LAYER is {high}, not M7")
        if low not in LAYERS or LAYERS.index(low) > LAYERS.index(high):
            self.fault(f"MIN_ROUTING_LAYER {low} lies above {high}")
        top = LAYERS.index("M7")
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                if layer not in LAYERS or LAYERS.index(layer) > top:
                    self.fault(f"pin {name} has a shape on {layer}, above M7")
        above = [layer for layer in self.design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > top]
        if above:
            self.fault(f"supply wires on {', '.join(sorted(above))}, above M7")

    def trace(self, net, through, limit=64):
        """The driver of a net past the cells that through() names, and the inverters passed."""
        inversions = 0
        for _ in range(limit):
            driver = self.net_driver.get(net)
            if driver is None:
                return None, inversions
            owner, pin = driver
            if owner == "PIN":
                return driver, inversions
            master = self.master(owner)
            onward = through(master, owner)
            if onward is None:
                return driver, inversions
            inversions += bool(re.match(r"(INV|CKINV)", master))
            net = self.pin_net.get((owner, onward))
        return None, inversions

    def clock_of(self, flop):
        def through(master, owner):
            if master.startswith("ICG"):
                return "CLK"
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                return "A"
            return None
        driver, _ = self.trace(self.pin_net.get((flop, "CLK")), through)
        return driver[1] if driver and driver[0] == "PIN" else None

    def scan(self):
        components = self.design["components"]
        flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
        plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
        if plain:
            self.fault(f"{len(plain)} registers are not scan flops, such as {plain[0]}")
        if not flops:
            self.fault("no scan flops")
            return
        domain = {flop: self.clock_of(flop) for flop in flops}
        stray = [flop for flop, clock in domain.items() if clock not in CLOCKS]
        if stray:
            self.fault(f"{len(stray)} scan flops on no clock port, such as {stray[0]}")

        buffers = lambda master, owner: "A" if re.match(r"(BUF|HB|INV|CKINV)", master) else None
        for name, component in components.items():
            if component["master"].startswith(("SDF", "ICG")):
                driver, inversions = self.trace(self.pin_net.get((name, "SE")), buffers)
                if driver != ("PIN", "scan_en") or inversions % 2:
                    self.fault(f"the test enable of {name} is not on scan_en")

        asynchronous = set(self.settings["SCAN_ASYNC_INPUTS"].split())

        def first_stage(flop):
            def through(master, owner):
                return "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else None
            driver, _ = self.trace(self.pin_net.get((flop, "D")), through, limit=8)
            if driver is None:
                return False
            owner, pin = driver
            if owner == "PIN":
                return pin in asynchronous
            return self.master(owner).startswith("SDF") and domain.get(owner) != domain[flop]

        # scan data gated by scan_en passes in shift mode
        scan_gates = set()
        for name, component in components.items():
            if re.match(r"AND2x", component["master"]):
                driver, inversions = self.trace(self.pin_net.get((name, "B")), buffers)
                if driver == ("PIN", "scan_en") and inversions % 2 == 0:
                    scan_gates.add(name)
        chain_cells = lambda master, owner: "A" if owner in scan_gates or re.match(r"(BUF|HB|INV|CKINV)", master) else None

        chains = int(self.settings["SCAN_CHAINS"])
        apb_chains = int(self.settings["SCAN_APB_CHAINS"])
        si_loads = defaultdict(list)
        repeaters = defaultdict(list)
        for net, members in self.design["nets"].items():
            for owner, pin in members:
                if owner == "PIN":
                    continue
                if pin == "SI" and owner in flops:
                    si_loads[net].append(owner)
                elif pin == "A" and (owner in scan_gates or re.match(r"(BUF|HB|INV|CKINV)", self.master(owner))):
                    repeaters[net].append(owner)

        def next_flops(net):
            """Scan inputs that a net reaches through buffers and inverters."""
            found, pending, visited = [], [net], set()
            while pending:
                current = pending.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                found.extend(si_loads.get(current, []))
                pending.extend(self.pin_net.get((cell, "Y")) for cell in repeaters.get(current, []))
            return found

        seen = set()
        for chain in range(chains):
            head = f"scan_in[{chain}]"
            if head not in self.design["pins"]:
                self.fault(f"no port {head}")
                continue
            net = self.design["pins"][head]["net"]
            order = []
            while True:
                loads = next_flops(net)
                if not loads:
                    break
                if len(loads) != 1:
                    self.fault(f"net {net} of chain {chain} feeds {len(loads)} scan inputs")
                    break
                flop = loads[0]
                if flop in seen:
                    self.fault(f"chain {chain} loops at {flop}")
                    break
                seen.add(flop)
                order.append(flop)
                net = self.pin_net.get((flop, "QN"))
            tail = self.design["pins"].get(f"scan_out[{chain}]")
            if not order:
                self.fault(f"chain {chain} is empty")
                continue
            out_driver, inversions = self.trace(tail["net"], chain_cells) if tail else (None, 0)
            if out_driver != (order[-1], "QN") or inversions % 2:
                self.fault(f"chain {chain} does not end at scan_out[{chain}]")
            clocks = {domain[flop] for flop in order}
            wanted = "clk_apb" if chain >= chains - apb_chains else "clk_core"
            if clocks != {wanted}:
                self.fault(f"chain {chain} holds flops of {', '.join(sorted(map(str, clocks)))}, not only {wanted}")
            if first_stage(order[-1]):
                self.fault(f"chain {chain} ends on the synchronizer stage {order[-1]}")
            self.notes.append(f"chain {chain}: {len(order)} flops on {wanted}")
        missing = flops - seen
        if missing:
            self.fault(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    def spares(self):
        components = self.design["components"]
        clusters = defaultdict(dict)
        for name, component in components.items():
            found = re.match(r"spare_(\d+)_(\d+)_(\w+)$", name)
            if found:
                clusters[(int(found.group(1)), int(found.group(2)))][found.group(3)] = name
        if not clusters:
            self.fault("no spare cells")
            return
        pitch_x, pitch_y = float(self.settings["SPARE_PITCH_X"]), float(self.settings["SPARE_PITCH_Y"])
        reach = float(self.settings["SPARE_CLUSTER_WIDTH"])
        delays = int(self.settings["SPARE_APB_DELAY_CELLS"])
        core = self.core()
        ties = {net for net, driver in self.net_driver.items()
                if driver[0] != "PIN" and self.master(driver[0]).startswith("TIELO")}
        places = []
        count = 0
        for (column, line), members in sorted(clusters.items()):
            label = f"spare cluster {column} {line}"
            count += len(members)
            for kind, function in SPARE_KINDS.items():
                master = components[members[kind]]["master"] if kind in members else None
                if master is None:
                    self.fault(f"{label} has no {kind}")
                elif not re.match(rf"{function}x\w*_ASAP7_75t_[LR]$", master):
                    self.fault(f"{label}: {kind} is {master}, not an LVT or RVT {function}")
            grid_x = core[0] + pitch_x / 2 + column * pitch_x
            grid_y = core[1] + pitch_y / 2 + line * pitch_y
            for kind, name in members.items():
                component = components[name]
                if component["status"] not in ("FIRM", "FIXED"):
                    self.fault(f"spare {name} is {component['status']}, not fixed in place")
                x, y = component["at"]
                if not (grid_x - 0.3 <= x <= grid_x + reach and grid_y - 0.3 <= y <= grid_y + 4 * 0.27):
                    self.fault(f"spare {name} at ({x:.2f}, {y:.2f}) is off its grid point ({grid_x:.2f}, {grid_y:.2f})")
                if kind.startswith(("flop", "tie")):
                    continue
                cell = self.cells[component["master"]]
                for pin, direction in cell["pins"].items():
                    if direction == "INPUT" and self.pin_net.get((name, pin)) not in ties:
                        self.fault(f"input {pin} of spare {name} is not tied off")
            clock = None
            for kind in ("flop0", "flop1"):
                if kind in members:
                    flop = members[kind]
                    clock = self.clock_of(flop)
                    if self.pin_net.get((flop, "D")) not in ties:
                        self.fault(f"input D of spare {flop} is not tied off")
            if clock == "clk_apb":
                held = sum(1 for kind in members if kind.startswith("delay")
                           and components[members[kind]]["master"].startswith("HB"))
                if held < 2 * delays:
                    self.fault(f"{label} on clk_apb has {held} delay cells, not {2 * delays}")
            elif clock != "clk_core":
                self.fault(f"{label} has its flops on {clock}")
            places.append((grid_x, grid_y))

        # every grid point outside the SRAM halos has its cluster
        master = self.settings["SRAM_MASTER"]
        width, height = self.cells[master]["size"]
        halo = float(self.settings["SRAM_HALO"])
        blocked = [(c["at"][0] - halo, c["at"][1] - halo, c["at"][0] + width + halo, c["at"][1] + height + halo)
                   for c in components.values() if c["master"] == master]
        columns = int((core[2] - core[0]) // pitch_x)
        lines = int((core[3] - core[1]) // pitch_y)
        for column in range(columns):
            for line in range(lines):
                x = core[0] + pitch_x / 2 + column * pitch_x
                y = core[1] + pitch_y / 2 + line * pitch_y
                free = not any(b[0] <= x + reach and x <= b[2] and b[1] <= y + 3 * 0.27 and y <= b[3] for b in blocked)
                if free and (column, line) not in clusters:
                    self.fault(f"grid point ({x:.2f}, {y:.2f}) has no spare cluster")

        # every cell of the design has a cluster nearby
        logic = 0
        farthest = (0.0, None)
        limit = pitch_x + pitch_y
        for name, component in components.items():
            cell = self.cells[component["master"]]
            if (cell["class"].startswith("BLOCK") or "WELLTAP" in cell["class"] or "SPACER" in cell["class"]
                    or cell["class"].startswith("CORE ENDCAP") or component["at"] is None):
                continue
            logic += 1
            x, y = component["at"]
            nearest = min(abs(x - px) + abs(y - py) for px, py in places)
            if nearest > farthest[0]:
                farthest = (nearest, name)
        if farthest[0] > limit:
            self.fault(f"cell {farthest[1]} is {farthest[0]:.1f} um from the nearest spare cluster, over {limit:.0f}")
        share = count / logic
        self.notes.append(f"spare cells: {count} in {len(clusters)} clusters, {100 * share:.2f}% of {logic} cells; "
                          f"farthest cell {farthest[0]:.1f} um from a cluster")
        if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
            self.fault(f"spare cells are {100 * share:.2f}% of the cells, outside {100 * SPARE_SHARE[0]:.0f} to "
                       f"{100 * SPARE_SHARE[1]:.0f}%")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        settings = read_settings(sys.argv[2])
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / f"{settings['SRAM_MASTER']}.lef"]
        cells = read_lef(lefs)
        design = read_def(sys.argv[1])
        unknown = {c["master"] for c in design["components"].values()} - set(cells)
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(sorted(unknown))}")
        checker = Checker(design, settings, cells)
        for step in (checker.outline, checker.macros, checker.pins, checker.layers, checker.scan, checker.spares):
            step()
    except (OSError, Unreadable, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_floorplan: cannot read: {error}", file=sys.stderr)
        return 2
    for note in checker.notes:
        print(note)
    for fault in checker.faults[:40]:
        print(f"FAIL {fault}")
    if len(checker.faults) > 40:
        print(f"FAIL and {len(checker.faults) - 40} more")
    print(f"{len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
