#!/usr/bin/env python3
"""Drive the row and column engines of the two-lane array through passes in every order, resets and
vector streams at the least and at irregular spacing, and compare every output exactly with
model/kernels.py."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

import kernels  # noqa: E402
from run_kernels import extreme_dft_vectors  # noqa: E402

RTL_FILES = ["lane_pkg.sv", "clock_gate.sv", "dft3_kernel.sv", "dft4_kernel.sv", "dft5_kernel.sv",
             "dft7_kernel.sv", "dft9_kernel.sv", "twiddle_mult.sv", "round_shift_sat.sv",
             "rounded_product.sv"]
ENGINE_FILES = ["row_engine.sv", "column_engine.sv"]
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIMING = ["ROW4_LATENCY", "ROW9_LATENCY", "ROW7_LATENCY", "ROW9_INTERVAL", "ROW7_INTERVAL",
          "COLUMN27_LATENCY", "COLUMN5_LATENCY", "COLUMN_INTERVAL"]

IN_WIDTH = 16
ROW_WIDTH = 20
FOUR_WIDTH = 18
RESULT_WIDTH = 23
ROW_POINTS = {1: 4, 2: 9, 3: 7}


def limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def package_constants(path):
    """Integer localparams of the lane package, evaluated in order."""
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        if re.fullmatch(r"[\w\s()+\-*<>]+", expression):
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError, TypeError):
                pass
    missing = [name for name in TIMING if name not in values]
    if missing:
        raise SystemExit("FAIL %s has no %s" % (path, ", ".join(missing)))
    return values


def find_cells():
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELLS
    if not cells.exists():
        raise SystemExit("FAIL no cell models at %s" % cells)
    return cells


# input vectors

def random_vector(points, width, rng, heavy=False):
    low, high = limits(width)
    if heavy:
        return [(rng.choice((low, high, low + 1, high - 1, 0, -1, 1)),
                 rng.choice((low, high, low + 1, high - 1, 0, -1, 1))) for _ in range(points)]
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(points)]


def alternating_vectors(points, width):
    low, high = limits(width)
    return [[(high, high) if n % 2 == 0 else (low, low) for n in range(points)],
            [(low, low) if n % 2 == 0 else (high, high) for n in range(points)],
            [(high, low) if n % 2 == 0 else (low, high) for n in range(points)],
            [(low, high) if n % 2 == 0 else (high, low) for n in range(points)]]


def extreme_vectors(points, width, rng, corners=400):
    """Constant and alternating full-scale vectors, the sign patterns that drive each output component
    to its limits, and a sample of the all-limits corners."""
    vectors = extreme_dft_vectors(points, width)
    patterns = 4 + 4 * points
    head, tail = vectors[:patterns], vectors[patterns:]
    if len(tail) > corners:
        tail = rng.sample(tail, corners)
    return head + alternating_vectors(points, width) + tail


def sign_patterns(points, width):
    """The four vectors that push output k's real and imaginary parts up and down, by k."""
    vectors = extreme_dft_vectors(points, width)
    return {k: vectors[4 + 4 * k: 8 + 4 * k] for k in range(points)}


class Columns:
    """Column inputs made of real row outputs of the model: the 9-point rows of pass 2 and the 7-point
    rows of pass 3, each from a 16-bit row vector."""

    def __init__(self, rng, pool=1000):
        self.rng = rng
        low, high = limits(IN_WIDTH)
        self.nine = [kernels.dft9(random_vector(9, IN_WIDTH, rng, heavy=i % 4 == 3)) for i in range(pool)]
        self.seven = [kernels.dft7(random_vector(7, IN_WIDTH, rng, heavy=i % 4 == 3)) for i in range(pool)]
        constant = [[(high, high)] * 9, [(low, low)] * 9] + alternating_vectors(9, IN_WIDTH)
        self.nine_extreme = {k: [kernels.dft9(v) for v in vectors + constant]
                             for k, vectors in sign_patterns(9, IN_WIDTH).items()}
        constant = [[(high, high)] * 7, [(low, low)] * 7] + alternating_vectors(7, IN_WIDTH)
        self.seven_extreme = {k: [kernels.dft7(v) for v in vectors + constant]
                              for k, vectors in sign_patterns(7, IN_WIDTH).items()}

    def pass2_random(self, column):
        return [self.rng.choice(self.nine)[column] for _ in range(6)]

    def pass3_random(self):
        k = self.rng.randrange(7)
        return [self.rng.choice(self.seven)[k] for _ in range(5)]

    def pass2_extreme(self):
        """For each column c: all six rows the same extreme row, then random mixes of them."""
        columns = []
        for c in range(9):
            rows = self.nine_extreme[c]
            for row in rows[:4]:
                columns.append((c, [row[c]] * 6))
            for _ in range(8):
                columns.append((c, [self.rng.choice(rows)[c] for _ in range(6)]))
        return columns

    def pass3_extreme(self):
        columns = []
        for k in range(7):
            rows = self.seven_extreme[k]
            for row in rows[:4]:
                columns.append([row[k]] * 5)
            for _ in range(8):
                columns.append([self.rng.choice(rows)[k] for _ in range(5)])
        return columns


# expected outputs

def fits(values, width):
    low, high = limits(width)
    return all(low <= re_ <= high and low <= im <= high for re_, im in values)


def flatten(values):
    return [re_ for re_, _ in values] + [im for _, im in values]


def row_expected(which, xs):
    if which == 1:
        out, width = kernels.dft4(xs), FOUR_WIDTH
    elif which == 2:
        out, width = kernels.dft9(xs), ROW_WIDTH
    else:
        out, width = kernels.dft7(xs), ROW_WIDTH
    if not fits(out, width):
        raise SystemExit("FAIL generator: pass %d row %s does not fit %d bits" % (which, xs, width))
    return flatten(out)


def column_expected(which, column, values):
    if which == 2:
        out = []
        for d in range(2):
            twiddled = [kernels.twiddle(values[b + 3 * d], kernels.CC27[b * column], kernels.SS27[b * column])
                        for b in range(3)]
            out += kernels.dft_odd(twiddled)
    else:
        out = kernels.dft5(values)
    if not fits(out, RESULT_WIDTH):
        raise SystemExit("FAIL generator: pass %d column %s does not fit %d bits" % (which, values, RESULT_WIDTH))
    return flatten(out)


# cycle schedule

class Schedule:
    """One stimulus line a cycle, with the vectors and columns to check by tag."""

    def __init__(self, timing, rng):
        self.timing = timing
        self.rng = rng
        self.lines = []
        self.rows = []
        self.columns = []
        self.vector = [(0, 0)] * 9
        self.pass_value = 0
        self.active = 0

    def row_latency(self, which):
        return self.timing[{1: "ROW4_LATENCY", 2: "ROW9_LATENCY", 3: "ROW7_LATENCY"}[which]]

    def row_interval(self, which):
        return {1: 1, 2: self.timing["ROW9_INTERVAL"], 3: self.timing["ROW7_INTERVAL"]}[which]

    def column_latency(self, which):
        return self.timing["COLUMN27_LATENCY" if which == 2 else "COLUMN5_LATENCY"]

    def junk_column(self):
        low, high = limits(ROW_WIDTH)
        return [(self.rng.randint(low, high), self.rng.randint(low, high)) for _ in range(6)]

    def emit(self, rst=0, start=0, vector=None, row_tag=-1, column=None, column_tag=-1):
        """column is (valid, index, six complex values)."""
        valid = 0
        if vector is not None:
            self.vector = vector
            valid = 1
        column_valid, index, values = column if column else (0, self.rng.randrange(9), self.junk_column())
        line = [rst, self.active, self.pass_value, start, valid, row_tag]
        line += [re_ for re_, _ in self.vector] + [im for _, im in self.vector]
        line += [column_valid, column_tag, index]
        line += [re_ for re_, _ in values] + [im for _, im in values]
        self.lines.append(line)

    def idle(self, count, active=None):
        if active is not None:
            self.active = active
            if not active:
                self.pass_value = 0
        for _ in range(count):
            self.emit()

    def reset(self, count):
        # the first reset cycle still has the pass of the interrupted run, as the sequencer's registers do
        self.emit(rst=1)
        self.active = 0
        self.pass_value = 0
        for _ in range(count - 1):
            self.emit(rst=1)


    def spacing(self, least, irregular):
        if not irregular:
            return least
        return least + self.rng.choice((0, 0, 1, 1, 2, 3, 5, 9))

    def run_pass(self, which, rows=(), columns=(), group="", irregular=False, first_row=1, first_column=1,
                 cut=None, reset=False):
        """One pass from its start strobe until its last output, or cut short while rows and columns
        are in flight and followed by a reset if asked. columns are (index, values) in pass 2."""
        low, high = limits(IN_WIDTH)
        points = ROW_POINTS[which]
        start = len(self.lines)
        plan = {}

        cycle = first_row
        for xs in rows:
            plan.setdefault(cycle, {})["row"] = xs
            cycle += self.spacing(self.row_interval(which), irregular)
        cycle = first_column
        for item in columns if which != 1 else ():
            plan.setdefault(cycle, {})["column"] = item
            cycle += self.spacing(self.timing["COLUMN_INTERVAL"], irregular)

        end = 0
        for offset, events in plan.items():
            if "row" in events:
                end = max(end, offset + self.row_latency(which) + 1)
            if "column" in events:
                end = max(end, offset + self.column_latency(which) + 1)
        if cut is not None:
            # the first row and column are out, later ones are in flight, and the last row is one or two
            # cycles before the cut, which leaves its first phase flags set
            first_due = 0
            if rows:
                first_due = first_row + self.row_latency(which)
            if columns and which != 1:
                first_due = max(first_due, first_column + self.column_latency(which))
            kind = "row" if rows else "column"
            end = min(offset for offset, events in plan.items() if kind in events and offset > first_due)
            end += self.rng.choice((1, 1, 2))

        self.pass_value = which
        self.active = 1
        hold = None
        for offset in range(end):
            cycle = start + offset
            events = plan.get(offset, {})
            vector = None
            row_tag = -1
            if "row" in events:
                xs = events["row"]
                # slots beyond the pass's points carry noise
                vector = list(xs) + [(self.rng.randint(low, high), self.rng.randint(low, high))
                                     for _ in range(9 - points)]
                if offset + self.row_latency(which) < end:
                    row_tag = len(self.rows)
                    self.rows.append({"pass": which, "cycle": cycle, "due": cycle + self.row_latency(which),
                                      "inputs": xs, "expected": row_expected(which, xs), "group": group})
            column = None
            column_tag = -1
            if "column" in events:
                if which == 2:
                    index, used = events["column"]
                    values = used
                else:
                    index, used = self.rng.randrange(16), events["column"]
                    values = list(used) + self.junk_column()[:1]
                if offset + self.column_latency(which) < end:
                    column_tag = len(self.columns)
                    self.columns.append({"pass": which, "cycle": cycle, "due": cycle + self.column_latency(which),
                                         "index": index, "inputs": used,
                                         "expected": column_expected(which, index, used), "group": group})
                column = (1, index, values)
                hold = values
            elif hold is not None:
                # inputs stay for the cycle after the firing, the index does not
                column = (0, self.rng.randrange(16), hold)
                hold = None
            self.emit(start=int(offset == 0), vector=vector, row_tag=row_tag, column=column,
                      column_tag=column_tag)

        if reset:
            self.reset(self.rng.randint(1, 4))

    def between(self):
        """Gap to the next pass: none, idle cycles of the same pass, or idle cycles with active low."""
        kind = self.rng.choice(("none", "none", "same", "inactive"))
        if kind == "same":
            self.idle(self.rng.randint(1, 3))
        elif kind == "inactive":
            self.idle(self.rng.randint(1, 3), active=0)

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write(" ".join(str(v) for v in line) + "\n")


def build_schedule(timing, rng, scale):
    columns = Columns(rng)
    schedule = Schedule(timing, rng)

    def rows(which, count):
        return [random_vector(ROW_POINTS[which], IN_WIDTH, rng, heavy=index % 4 == 3) for index in range(count)]

    def pass2_columns(count, order="random"):
        items = []
        lane_order = [0, 3, 6, 1, 4, 7, 2, 5, 8]
        for index in range(count):
            column = lane_order[index % 9] if order == "lanes" else rng.randrange(9)
            items.append((column, columns.pass2_random(column)))
        return items

    def pass3_columns(count):
        return [columns.pass3_random() for _ in range(count)]

    def both(which, row_count, column_count, order="random"):
        if which == 1:
            return rows(1, row_count), []
        if which == 2:
            return rows(2, row_count), pass2_columns(column_count, order)
        return rows(3, row_count), pass3_columns(column_count)

    # power-up reset from an unknown state
    schedule.idle(2)
    schedule.reset(4)
    schedule.idle(2)

    # every ordered pair of passes back to back, the first vector and column one cycle after the start
    order = [1, 1, 2, 2, 3, 3, 1, 3, 2, 1]
    for position, which in enumerate(order):
        previous = order[position - 1] if position else 0
        group = "order %s->%d" % (previous or "reset", which)
        row_list, column_list = both(which, 12, 12)
        schedule.run_pass(which, row_list, column_list, group, irregular=position % 2 == 1)

    # extremes, each pass at the least spacing
    for which in (1, 2, 3):
        extremes = extreme_vectors(ROW_POINTS[which], IN_WIDTH, rng)
        if which == 1:
            column_list = []
        elif which == 2:
            column_list = columns.pass2_extreme()
        else:
            column_list = columns.pass3_extreme()
        schedule.run_pass(which, extremes, column_list, "extremes pass %d" % which)
        schedule.between()

    # pass-3 columns over the whole 20-bit input range
    full = [random_vector(5, ROW_WIDTH, rng, heavy=i % 4 == 3) for i in range(600 * scale)]
    full += extreme_vectors(5, ROW_WIDTH, rng, corners=1024)
    schedule.run_pass(3, [], full, "pass 3 columns at 20 bits")
    schedule.between()

    # random streams at the least and at irregular spacing
    for which, row_count, column_count in ((1, 3000, 0), (2, 600, 1200), (3, 1200, 1200)):
        row_list, column_list = both(which, row_count * scale, column_count * scale, order="lanes")
        schedule.run_pass(which, row_list, column_list, "random pass %d, least spacing" % which)
        schedule.between()
        row_list, column_list = both(which, row_count * scale // 4, column_count * scale // 4)
        schedule.run_pass(which, row_list, column_list, "random pass %d, irregular spacing" % which,
                          irregular=True)
        schedule.between()

    # resets with vectors in flight, then a new pass
    for which, following in ((1, 2), (2, 3), (3, 1), (1, 1), (2, 2), (3, 3), (2, 1), (3, 2)):
        row_list, column_list = both(which, 40, 40)
        schedule.run_pass(which, row_list, column_list, "reset in pass %d" % which, cut=True,
                          reset=True)
        schedule.idle(rng.randrange(3))
        row_list, column_list = both(following, 12, 12)
        schedule.run_pass(following, row_list, column_list, "pass %d after reset in pass %d" % (following, which))
        schedule.between()

    # a pass cut short by the next start strobe, rows and columns still in flight
    order = [2, 3, 1, 2, 2, 1, 1, 3, 3, 2, 1, 3, 2]
    for position, which in enumerate(order[:-1]):
        row_list, column_list = both(which, 40, 40)
        group = "pass %d after cut pass %d" % (which, order[position - 1]) if position else "cut pass %d" % which
        schedule.run_pass(which, row_list, column_list, group, cut=True)
    row_list, column_list = both(order[-1], 12, 12)
    schedule.run_pass(order[-1], row_list, column_list, "pass %d after cut pass %d" % (order[-1], order[-2]))

    schedule.idle(4, active=0)
    return schedule


# simulation and comparison

def simulate(rtl, work, stimulus, responses, threads):
    cells = find_cells()
    sources = [rtl / name for name in RTL_FILES + ENGINE_FILES] + [cells, HERE / "engines_tb.sv"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise SystemExit("FAIL missing sources: %s" % " ".join(missing))
    files = work / "files.f"
    files.write_text("".join("%s\n" % path for path in sources))
    log = work / "simulation.log"
    responses.unlink(missing_ok=True)
    command = [str(ROOT / "tools" / "simulate.sh"), "--threads", str(threads), "--timeout", "600",
               "engines_tb", str(files), str(log), "+stimulus=%s" % stimulus, "+responses=%s" % responses]
    result = subprocess.run(command)
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode == 0 and "engines_tb: " in text:
        return True
    errors = [line for line in text.splitlines() if re.search(r"error|fatal|stopped", line, re.I)]
    sys.stdout.write("".join(line + "\n" for line in (errors[:10] or text.splitlines()[-20:])))
    print("FAIL simulation (exit %d), see %s" % (result.returncode, log))
    return False


def read_responses(path):
    got = {"row": {}, "column": {}}
    if not path.exists():
        print("FAIL no responses in %s" % path)
        return got, []
    duplicates = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 3 or words[0] not in got:
            raise SystemExit("FAIL cannot read response line '%s'" % line)
        kind, tag, cycle = words[0], int(words[1]), int(words[2])
        if tag in got[kind]:
            duplicates.append((kind, tag))
        values = [int(word) if re.fullmatch(r"-?\d+", word) else word for word in words[3:]]
        got[kind][tag] = (cycle, values)
    return got, duplicates


def describe(kind, item, tag, got):
    cycle, values = got if got else (None, None)
    text = "%s %d (%s): pass %d, valid in cycle %d, due %d" % (kind, tag, item["group"], item["pass"],
                                                                item["cycle"], item["due"])
    if kind == "column" and item["pass"] == 2:
        text += ", column index %d" % item["index"]
    text += "\n    inputs   %s" % item["inputs"]
    text += "\n    expected %s" % item["expected"]
    text += "\n    got      %s" % (values if got else "nothing")
    if got and cycle != item["due"]:
        text += " (sampled in cycle %d)" % cycle
    return text


def compare(schedule, got, duplicates, shown):
    failures = {}
    counts = {}
    for kind, items in (("row", schedule.rows), ("column", schedule.columns)):
        for tag, item in enumerate(items):
            key = (kind, item["group"])
            counts[key] = counts.get(key, 0) + 1
            response = got[kind].pop(tag, None)
            if response is None or response[0] != item["due"] or response[1] != item["expected"]:
                failures.setdefault(key, []).append(describe(kind, item, tag, response))
    extra = [(kind, tag) for kind in got for tag in got[kind]]

    failed = False
    for key in sorted(counts, key=lambda k: (k[0], k[1])):
        bad = failures.get(key, [])
        if bad:
            failed = True
            print("FAIL %s %s: %d of %d differ" % (key[1], key[0] + "s", len(bad), counts[key]))
            for text in bad[:shown]:
                print("  " + text)
        else:
            print("pass %s %s: %d" % (key[1], key[0] + "s", counts[key]))
    if extra or duplicates:
        failed = True
        print("FAIL responses for no checked vector: %s, duplicates: %s" % (extra[:10], duplicates[:10]))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1, help="multiplies the random stream lengths")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "engines" / "test")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=3, help="failing vectors listed a group")
    args = parser.parse_args()

    begin = time.time()
    rng = random.Random(args.seed)
    rtl = args.rtl.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    timing = package_constants(rtl / "lane_pkg.sv")
    schedule = build_schedule(timing, rng, args.scale)
    stimulus = work / "stimulus.txt"
    responses = work / "responses.txt"
    schedule.write(stimulus)
    print("%d cycles, %d rows, %d columns" % (len(schedule.lines), len(schedule.rows), len(schedule.columns)))

    finished = simulate(rtl, work, stimulus, responses, args.threads)
    got, duplicates = read_responses(responses)
    failed = compare(schedule, got, duplicates, args.show) or not finished
    print("%s in %.0f s" % ("FAIL" if failed else "pass", time.time() - begin))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
