import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kernels
import reference

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BODY_SIZE = 3780
WORDS = 1890
BANKS = 8
ADDRESSES = 256
# words of one SRAM macro in the 128 x 64 derivative, where address bit 7 picks a bank's macro
MACRO_WORDS = 128
OPERAND_ENTRIES = 48
SHARED = 17
PASS_SHIFTS = (1, 2, 3)

# bank rotation masks, bit i of a mask belongs to x = i, m = i or m >> 1 = i
BANK_MASK_X2 = 0b100000000001011111111111110
BANK_MASK_X1 = 0b100000001010100000001011110
BANK_MASK_M1 = 0b000110000100100110
BANK_MASK_M2 = 0b011000000

# pipeline offsets in cycles, mirrored by the RTL
READ_TO_OPERAND = 4
OPERAND_TO_ENGINE = 2
FIFO_TO_ISSUE = 3
LOADED_TO_ISSUE = 2
WRITE_TO_DONE = 2

TRANSPOSE_COLUMNS = 9
TRANSPOSE_ROWS = 6

# early entries of each transpose column, for the rows of the next group that arrive before the
# column is read (lane_array.sv keeps the same table for L = 2 and 4)
TRANSPOSE_EARLY = {
    2: (0, 0, 1, 1, 2, 2, 2, 3, 3),
    4: (0, 1, 1, 2, 2, 2, 3, 3, 4),
    6: (0, 1, 2, 2, 3, 4, 4, 5, 6),
}

# cycles that each pass waits beyond the first cycle at which its kernel stream could start; at
# L = 4 pass 2 waits four cycles, which moves its writes off the banks it reads and halves the queues
KERNEL_DELAY = {2: (0, 0, 0), 4: (0, 4, 0), 6: (0, 0, 0)}

# words a bank write queue holds (body_memory.sv QUEUE_DEPTH)
QUEUE_DEPTH = {2: 1, 4: 2, 6: 6}
PAIRING_RESULTS = 8

# release 1.0 sizes at L = 2, for the whole-row engines that the model can still run there
WHOLE_EARLY_L2 = (0, 0, 0, 0, 1, 1, 1, 1, 2)
WHOLE_QUEUE_L2 = 3

# pass 2 reads its 27 words as x = 9 (i mod 3) + 3 ((i div 3) mod 3) + i div 9
PASS2_X_ORDER = [9 * (i % 3) + 3 * ((i // 3) % 3) + i // 9 for i in range(27)]
PASS2_COLUMN_ORDER = [0, 3, 6, 1, 4, 7, 2, 5, 8]
PASS3_COLUMN_ORDER = list(range(7))


def transpose_bank(number, column):
    # banks follow the stage-B order, and pass 3 takes the last seven
    if number == 2:
        return PASS2_COLUMN_ORDER.index(column)
    return column + 2


class ScheduleError(Exception):
    pass


# lane_pkg.sv timing of each engine kind
WHOLE_NAMES = ("DFT3_LATENCY", "DFT4_LATENCY", "DFT5_LATENCY", "DFT7_LATENCY", "DFT9_LATENCY",
               "TWIDDLE_LATENCY", "ROUND_LATENCY")
FOLDED_NAMES = ("ROW4_LATENCY", "ROW9_LATENCY", "ROW7_LATENCY", "ROW9_INTERVAL", "ROW7_INTERVAL",
                "COLUMN27_LATENCY", "COLUMN5_LATENCY", "COLUMN_INTERVAL", "ROUND_LATENCY")


def lane_engines(lanes):
    return "folded" if lanes == 2 else "whole"


def lane_latencies(lanes, path=None, engines=None):
    path = path or os.path.join(ROOT, "rtl", "lane_pkg.sv")
    engines = engines or lane_engines(lanes)
    text = open(path).read()
    values = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+_(?:LATENCY|INTERVAL))\s*=\s*([^;]+);", text):
        values[name] = eval(expr, {"__builtins__": {}}, dict(values))
    needed = FOLDED_NAMES if engines == "folded" else WHOLE_NAMES
    missing = [name for name in needed if name not in values]
    if missing:
        raise ScheduleError("%s has no %s for the %s engines at L = %d" % (path, ", ".join(missing), engines, lanes))
    if engines == "folded":
        return {
            "engines": engines,
            "dft4": values["ROW4_LATENCY"],
            "dft9": values["ROW9_LATENCY"],
            "dft7": values["ROW7_LATENCY"],
            "row_interval": {"dft9": values["ROW9_INTERVAL"], "dft7": values["ROW7_INTERVAL"]},
            "column2": values["COLUMN27_LATENCY"],
            "column3": values["COLUMN5_LATENCY"],
            "column_interval": values["COLUMN_INTERVAL"],
            "round": values["ROUND_LATENCY"],
        }
    return {
        "engines": engines,
        "dft4": values["DFT4_LATENCY"],
        "dft9": values["DFT9_LATENCY"],
        "dft7": values["DFT7_LATENCY"],
        "row_interval": {},
        "column2": values["TWIDDLE_LATENCY"] + values["DFT3_LATENCY"],
        "column3": values["DFT5_LATENCY"],
        "column_interval": 1,
        "round": values["ROUND_LATENCY"],
    }


def lane_sizes(lanes, engines):
    if lanes == 2 and engines == "whole":
        return WHOLE_EARLY_L2, WHOLE_QUEUE_L2
    return TRANSPOSE_EARLY[lanes], QUEUE_DEPTH[lanes]


# keys, banks and addresses

def sample_key(p1, p2, p3):
    if p3 == 34:
        return (p1 >> 1, p2, SHARED)
    if p3 % 2 == 0:
        return (p1 >> 1, p2, p3 >> 1)
    return (2 + (p1 >> 1), (p2 - 1) % 27, p3 >> 1)


def store_key(p1, p2, p3):
    if p3 == 34:
        return (p1 >> 1, p2, SHARED), p1 & 1
    return (p1, p2, p3 >> 1), p3 & 1


def bank(key, masks=None):
    x2, x1, m1, m2 = masks or (BANK_MASK_X2, BANK_MASK_X1, BANK_MASK_M1, BANK_MASK_M2)
    q, x, m = key
    high = (m & 1) ^ ((m2 >> (m >> 1)) & 1) ^ ((x2 >> x) & 1)
    middle = (q >> 1) ^ ((m1 >> m) & 1) ^ ((x1 >> x) & 1)
    return (high << 2) | (middle << 1) | (q & 1)


def address(key):
    q, x, m = key
    return 9 * x + (m >> 1)


def all_keys():
    keys = [(q, x, m) for q in range(4) for x in range(27) for m in range(17)]
    return keys + [(h, x, SHARED) for h in range(2) for x in range(27)]


def carrier_position(k):
    return (k % 4, (11 * k) % 27, (12 * k) % 35)


# read orders of pass 3, first need in the kernel order

def pass3_point(n1, n2):
    return (7 * n1 + 5 * n2) % 35


def pass3_word(p3):
    return (SHARED, 0) if p3 == 34 else (p3 >> 1, p3 & 1)


def pass3_read_order(with_shared):
    order = []
    for n1 in range(5):
        for n2 in range(7):
            m, _ = pass3_word(pass3_point(n1, n2))
            if m == SHARED and not with_shared:
                continue
            if m not in order:
                order.append(m)
    return order


PASS3_ORDER_A = pass3_read_order(True)
PASS3_ORDER_B = pass3_read_order(False)


# pass plans: read stream, kernel vectors and stage-B groups

class Vector:
    def __init__(self, kind, points, group, row, tag):
        self.kind = kind
        self.points = points
        self.group = group
        self.row = row
        self.tag = tag


class PassPlan:
    def __init__(self, number):
        self.number = number
        self.read_keys = []
        self.vectors = []
        self.groups = []


def pass1_plan(skip_prologue=False):
    plan = PassPlan(1)
    dfts = [(j % 27, j % 35) for j in range(945)]

    def words_of(x, z):
        return sample_key(0, x, z), sample_key(2, x, z)

    if not skip_prologue:
        plan.read_keys += list(words_of(*dfts[944]))
    base = len(plan.read_keys)
    for j, (x, z) in enumerate(dfts):
        plan.read_keys += list(words_of(x, z))
    for j, (x, z) in enumerate(dfts):
        own = base + 2 * j
        before = own - 2 if j > 0 or not skip_prologue else own
        points = [(own, 0), (before, 1), (own + 1, 0), (before + 1, 1)]
        if z == 34:
            role = ("single", x)
        elif z % 2 == 0:
            role = ("first", x, z >> 1)
        else:
            role = ("second", (x - 1) % 27, z >> 1)
        plan.vectors.append(Vector("dft4", points, j, 0, role))
    return plan


def pass2_groups():
    groups = [(q, m) for m in range(17) for q in range(4)]
    return groups + [(0, SHARED), (1, SHARED)]


def pass2_plan():
    plan = PassPlan(2)
    position = {x: i for i, x in enumerate(PASS2_X_ORDER)}
    for g, (q, m) in enumerate(pass2_groups()):
        base = len(plan.read_keys)
        plan.read_keys += [(q, x, m) for x in PASS2_X_ORDER]
        for batch in range(3):
            first = [(base + position[3 * a + batch], 0) for a in range(9)]
            plan.vectors.append(Vector("dft9", first, g, batch, ("row", batch, 0)))
            if m == SHARED:
                row = batch
                second = [(base + position[3 * a + row], 1) for a in range(9)]
            else:
                row = (batch + 1) % 3
                second = [(base + position[(3 * a + row - 1) % 27], 1) for a in range(9)]
            plan.vectors.append(Vector("dft9", second, g, row + 3, ("row", row, 1)))
        plan.groups.append({"rows": 6, "columns": PASS2_COLUMN_ORDER, "key": (q, m)})
    return plan


def pass3_dfts():
    dfts = []
    for x in range(27):
        for h in range(2):
            dfts.append((2 * h, x))
            dfts.append((2 * h + 1, x))
    return dfts


def pass3_plan(lanes=4, masks=None):
    plan = PassPlan(3)
    bounds = []
    for q, x in pass3_dfts():
        base = len(plan.read_keys)
        if q % 2 == 0:
            plan.read_keys += [(q >> 1, x, SHARED) if m == SHARED else (q, x, m) for m in PASS3_ORDER_A]
        else:
            plan.read_keys += [(q, x, m) for m in PASS3_ORDER_B]
        bounds.append((base, len(plan.read_keys)))
    repair_read_order(plan.read_keys, bounds, lanes // 2, masks)
    position = {key: i for i, key in enumerate(plan.read_keys)}
    for g, (q, x) in enumerate(pass3_dfts()):
        for n1 in range(5):
            points = []
            for n2 in range(7):
                m, half = pass3_word(pass3_point(n1, n2))
                if m == SHARED:
                    points.append((position[(q >> 1, x, SHARED)], q & 1))
                else:
                    points.append((position[(q, x, m)], half))
            plan.vectors.append(Vector("dft7", points, g, n1, ("row", n1)))
        plan.groups.append({"rows": 5, "columns": PASS3_COLUMN_ORDER, "key": (q, x)})
    return plan


def repair_read_order(keys, bounds, ports, masks=None):
    # where a read cycle would see one bank twice, a later word of this or the next DFT moves up
    end_of = {}
    for index, (begin, end) in enumerate(bounds):
        limit = bounds[index + 1][1] if index + 1 < len(bounds) else end
        for i in range(begin, end):
            end_of[i] = limit
    for i in range(len(keys)):
        window = range(i - i % ports, i)
        used = {bank(keys[j], masks) for j in window}
        if bank(keys[i], masks) not in used:
            continue
        for j in range(i + 1, end_of[i]):
            if bank(keys[j], masks) not in used:
                keys[i], keys[j] = keys[j], keys[i]
                break


def pass_plans(skip_prologue=False, lanes=4, masks=None):
    return [pass1_plan(skip_prologue), pass2_plan(), pass3_plan(lanes, masks)]


# cycle-level simulation of one body

class Options:
    def __init__(self, lanes=4, **kw):
        self.lanes = lanes
        self.masks = None
        self.operand_entries = OPERAND_ENTRIES
        self.transpose_early = None
        self.engines = lane_engines(lanes)
        self.package = None
        self.column_interval = None
        self.fifo_depth = None
        self.skip_prologue = False
        self.kernel_start = None
        self.pass2_x_order = None
        self.latencies = None
        self.replace_read = None
        for name, value in kw.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)


class Stats:
    def __init__(self):
        self.operand_live = 0
        self.operand_writes = 0
        self.operand_reads = 0
        self.transpose_live = 0
        self.transpose_early = [0] * TRANSPOSE_COLUMNS
        self.pairing_live = 0
        self.fifo_depth = 0
        self.words_out = 0
        self.engine_a = 0
        self.engine_b = 0
        self.vectors = 0
        self.columns = 0


def sat_width(value, width, what):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ScheduleError("%s value %d does not fit %d bits" % (what, value, width))


class PassSim:
    def __init__(self, plan, store, options, start, log=None):
        self.plan = plan
        self.store = store
        self.options = options
        self.start = start
        self.log = log
        self.lanes = options.lanes
        self.ports = options.lanes // 2
        self.latency = options.latencies or lane_latencies(self.lanes, options.package, options.engines)
        self.folded = self.latency["engines"] == "folded"
        self.column_interval = options.column_interval or self.latency["column_interval"]
        early, depth = lane_sizes(self.lanes, self.latency["engines"])
        self.transpose_early = early if options.transpose_early is None else options.transpose_early
        self.fifo_depth = depth if options.fifo_depth is None else options.fifo_depth
        self.shift = PASS_SHIFTS[plan.number - 1]
        self.words = WORDS
        self.stats = Stats()
        self.overflow = False
        self.engines_a = -(-self.lanes // len(plan.vectors[0].points))
        self.engines_b = 1
        if plan.groups:
            points = sum(len(v.points) for v in plan.vectors) // len(plan.groups)
            if len(plan.groups[0]["columns"]) * self.lanes > points:
                self.engines_b = 2
        self.queue_ports = 1 if self.lanes <= 4 else 2

    # stream timing

    def issue_cycle(self, word):
        return word // self.ports

    def kernel_start(self):
        if self.options.kernel_start is not None:
            return self.options.kernel_start[self.plan.number - 1]
        start = 0
        position = 0
        for vector in self.plan.vectors:
            for word, _ in vector.points:
                need = self.issue_cycle(word) + READ_TO_OPERAND - position // self.lanes
                start = max(start, need)
                position += 1
        return start + KERNEL_DELAY[self.lanes][self.plan.number - 1]

    def run(self):
        plan = self.plan
        lanes = self.lanes
        entries = self.options.operand_entries
        read_cycles = -(-len(plan.read_keys) // self.ports)
        kernel_start = self.kernel_start()
        self.kernel_start_cycle = kernel_start

        stream = []
        for index, vector in enumerate(plan.vectors):
            for slot, point in enumerate(vector.points):
                stream.append((index, slot, point))
        kernel_cycles = -(-len(stream) // lanes)
        self.kernel_cycles = kernel_cycles

        # last operand read of every point, for the live count
        last_read = {}
        for position, (_, _, point) in enumerate(stream):
            last_read[point] = kernel_start + position // lanes

        operand = [None] * entries
        pending_operand = {}
        vector_points = {}
        engine_out = {}
        main = {}
        early = {}
        owner = [0] * TRANSPOSE_COLUMNS
        turning = {}
        early_depth = self.transpose_early
        group_rows = [0] * len(plan.groups)
        group_ready = [None] * len(plan.groups)
        stage_b = {}
        results = {}
        fifo = [[] for _ in range(BANKS)]
        written = 0
        fire_group = 0
        fire_column = 0
        last_fire = None
        last_vector = None
        pairing = {"prev": None, "first": None, "shared": None, "deferred": None}
        read_seen = set()
        cycle = 0
        limit = read_cycles + kernel_cycles + 400
        while written < self.words:
            if cycle > limit:
                raise ScheduleError("pass %d did not finish" % plan.number)

            # sram reads of this cycle
            banks_read = set()
            if cycle < read_cycles:
                for port in range(self.ports):
                    word = cycle * self.ports + port
                    if word >= len(plan.read_keys):
                        continue
                    key = plan.read_keys[word]
                    b = bank(key, self.options.masks)
                    if b in banks_read:
                        raise ScheduleError("pass %d cycle %d: bank %d read twice" % (plan.number, cycle, b))
                    banks_read.add(b)
                    read_seen.add(key)
                    value = self.store[key]
                    if value is None:
                        raise ScheduleError("pass %d reads key %r before it is written" % (plan.number, key))
                    for half in range(2):
                        pending_operand.setdefault(cycle + READ_TO_OPERAND, []).append(((word, half), value[half]))
                    if self.log is not None:
                        self.log.append((self.start + cycle, "read", plan.number, key, b))

            # sram writes from the bank queues, where the bank is not read
            for b in range(BANKS):
                if b in banks_read or not fifo[b]:
                    continue
                ready, key, value = fifo[b][0]
                if ready > cycle:
                    continue
                fifo[b].pop(0)
                if key not in read_seen:
                    raise ScheduleError("pass %d writes key %r before reading it" % (plan.number, key))
                self.store[key] = value
                written += 1
                if self.log is not None:
                    self.log.append((self.start + cycle, "write", plan.number, key, b))
            self.last_write = cycle

            # operand file writes, one row of L entries
            arriving = pending_operand.pop(cycle, [])
            if len(arriving) > lanes:
                raise ScheduleError("operand file: %d writes in one cycle" % len(arriving))
            self.stats.operand_writes = max(self.stats.operand_writes, len(arriving))
            for point, value in arriving:
                entry = (2 * point[0] + point[1]) % entries
                old = operand[entry]
                if old is not None and last_read.get(old[0], -1) >= cycle:
                    raise ScheduleError("pass %d cycle %d: operand entry %d overwritten before its read" % (plan.number, cycle, entry))
                operand[entry] = (point, value)
            live = sum(1 for e in operand if e is not None and last_read.get(e[0], -1) >= cycle)
            self.stats.operand_live = max(self.stats.operand_live, live)

            # operand file reads into the lane registers
            position = (cycle - kernel_start) * lanes
            completed = []
            reads = 0
            if 0 <= position < len(stream):
                for lane in range(lanes):
                    if position + lane >= len(stream):
                        break
                    index, slot, point = stream[position + lane]
                    entry = (2 * point[0] + point[1]) % entries
                    held = operand[entry]
                    if held is None or held[0] != point:
                        raise ScheduleError("pass %d cycle %d: operand entry %d does not hold %r" % (plan.number, cycle, entry, point))
                    reads += 1
                    vector_points.setdefault(index, {})[slot] = held[1]
                    if len(vector_points[index]) == len(plan.vectors[index].points):
                        completed.append(index)
            self.stats.operand_reads = max(self.stats.operand_reads, reads)
            if len(completed) > self.engines_a:
                raise ScheduleError("pass %d: %d stage-A vectors in one cycle" % (plan.number, len(completed)))
            self.stats.engine_a = max(self.stats.engine_a, len(completed))

            # stage A
            for index in completed:
                vector = plan.vectors[index]
                interval = self.latency["row_interval"].get(vector.kind)
                if interval and last_vector is not None and cycle - last_vector < interval:
                    raise ScheduleError("pass %d cycle %d: stage-A vectors %d cycles apart, the row engine needs %d" % (plan.number, cycle, cycle - last_vector, interval))
                last_vector = cycle
                self.stats.vectors += 1
                if self.log is not None:
                    self.log.append((self.start + cycle, "vector", plan.number, vector.kind, vector.group, vector.row))
                gathered = vector_points.pop(index)
                values = [gathered[s] for s in range(len(vector.points))]
                if vector.kind == "dft4":
                    out = kernels.dft4(values)
                    done = cycle + OPERAND_TO_ENGINE + self.latency["dft4"]
                    results.setdefault(done + self.latency["round"], []).append(("pass1", vector, out))
                else:
                    if vector.kind == "dft9":
                        out = kernels.dft9(values)
                        width = 20
                    else:
                        out = kernels.dft_odd(values)
                        width = 20
                    for z in out:
                        sat_width(z[0], width, vector.kind)
                        sat_width(z[1], width, vector.kind)
                    done = cycle + OPERAND_TO_ENGINE + self.latency[vector.kind]
                    engine_out.setdefault(done + 1, []).append((vector, out))

            # a column read in the last cycle takes the early rows of its next group
            for column in turning.pop(cycle, []):
                owner[column] += 1
                for arrival in range(TRANSPOSE_ROWS):
                    entry = early.pop((column, arrival), None)
                    if entry is not None:
                        main[(column, arrival)] = entry

            # transpose writes, one row a vector, by arrival within the group
            for vector, out in engine_out.pop(cycle, []):
                arrival = group_rows[vector.group]
                for index, value in enumerate(out):
                    column = transpose_bank(plan.number, index)
                    entry = [vector.group, vector.row, value, False]
                    if owner[column] == vector.group:
                        old = main.get((column, arrival))
                        if old is not None and not old[3]:
                            raise ScheduleError("pass %d cycle %d: transpose entry overwritten before its read" % (plan.number, cycle))
                        main[(column, arrival)] = entry
                    elif owner[column] == vector.group - 1:
                        if arrival >= early_depth[column]:
                            raise ScheduleError("pass %d cycle %d: transpose column %d has no early entry for row %d" % (plan.number, cycle, column, arrival))
                        early[(column, arrival)] = entry
                        used = self.stats.transpose_early
                        used[column] = max(used[column], arrival + 1)
                    else:
                        raise ScheduleError("pass %d cycle %d: group %d reaches transpose column %d too early" % (plan.number, cycle, vector.group, column))
                group_rows[vector.group] += 1
                if group_rows[vector.group] == plan.groups[vector.group]["rows"]:
                    group_ready[vector.group] = cycle
            live = sum(1 for e in main.values() if not e[3]) + len(early)
            self.stats.transpose_live = max(self.stats.transpose_live, live)

            # stage B, one column a firing in the group order
            # the folded column engine counts COLUMN_INTERVAL cycles from its last firing, and the
            # whole engines keep fixed firing cycles
            fired = 0
            if self.folded:
                open_slot = last_fire is None or cycle - last_fire >= self.column_interval
            else:
                open_slot = cycle % self.column_interval == 0
            while fire_group < len(plan.groups) and fired < self.engines_b and open_slot:
                ready = group_ready[fire_group]
                if ready is None or ready > cycle - 1:
                    break
                group = plan.groups[fire_group]
                column = group["columns"][fire_column]
                bank_index = transpose_bank(plan.number, column)
                values = [None] * group["rows"]
                for arrival in range(group["rows"]):
                    entry = main.get((bank_index, arrival))
                    if entry is None or entry[0] != fire_group or entry[3]:
                        raise ScheduleError("pass %d: transpose entry of group %d lost" % (plan.number, fire_group))
                    entry[3] = True
                    values[entry[1]] = entry[2]
                turning.setdefault(cycle + 1, []).append(bank_index)
                self.stage_b(fire_group, column, values, cycle, results)
                if self.log is not None:
                    self.log.append((self.start + cycle, "column", plan.number, fire_group, column))
                last_fire = cycle
                fired += 1
                self.stats.columns += 1
                fire_column += 1
                if fire_column == len(group["columns"]):
                    fire_column = 0
                    fire_group += 1
            self.stats.engine_b = max(self.stats.engine_b, fired)

            # rounding, pairing and the bank queues
            # the pass-3 words closed by column 0 leave one cycle after column 6, from the
            # column-6 results and the two column-0 results still held
            words = []
            if pairing["deferred"] is not None:
                q, x = pairing["deferred"]
                for k in (20, 6):
                    words.append(((q, x, k >> 1), (pairing["prev"][k], pairing["first"][k + 1])))
                pairing["deferred"] = None
                pairing["first"] = None
                pairing["prev"] = None
            for item in results.pop(cycle, []):
                words += self.pair(item, pairing)
            held = 0
            for name in ("prev", "first"):
                if pairing[name] is not None:
                    held += len(pairing[name])
            if pairing["shared"] is not None:
                held += 1
            self.stats.pairing_live = max(self.stats.pairing_live, held)
            seen_banks = {}
            for key, value in words:
                b = bank(key, self.options.masks)
                fifo[b].append((cycle + 1, key, value))
                seen_banks[b] = seen_banks.get(b, 0) + 1
                if seen_banks[b] > self.queue_ports:
                    raise ScheduleError("pass %d cycle %d: %d words for bank queue %d" % (plan.number, cycle, seen_banks[b], b))
                if len(fifo[b]) > self.fifo_depth:
                    raise ScheduleError("pass %d cycle %d: bank queue %d overflows" % (plan.number, cycle, b))
                self.stats.fifo_depth = max(self.stats.fifo_depth, len(fifo[b]))
            self.stats.words_out = max(self.stats.words_out, len(words))
            cycle += 1

        pass_end_check(plan.number, main, early, turning, pairing, fifo, results, engine_out)
        self.read_cycles = read_cycles
        self.cycles = self.last_write + 1
        return self.cycles

    def finish(self, z):
        y, clamped = kernels.round_sat_complex(z, self.shift)
        for v in z:
            sat_width(v, 22, "round input")
        self.overflow = self.overflow or clamped
        return y

    def stage_b(self, group_index, column, values, cycle, results):
        group = self.plan.groups[group_index]
        if self.plan.number == 2:
            q, m = group["key"]
            out = []
            for d in range(2):
                column_values = []
                for b in range(3):
                    z = values[b + 3 * d]
                    z = kernels.twiddle(z, kernels.CC27[b * column], kernels.SS27[b * column])
                    sat_width(z[0], 20, "twiddle")
                    sat_width(z[1], 20, "twiddle")
                    column_values.append(z)
                out.append(kernels.dft_odd(column_values))
            done = cycle + 1 + self.latency["column2"] + self.latency["round"]
            results.setdefault(done, []).append(("pass2", (q, m, column), out))
        else:
            q, x = group["key"]
            out = kernels.dft_odd(values)
            done = cycle + 1 + self.latency["column3"] + self.latency["round"]
            results.setdefault(done, []).append(("pass3", (q, x, column), out))

    def pair(self, item, pairing):
        kind, tag, out = item
        words = []
        if kind == "pass1":
            y = [self.finish(z) for z in out]
            role = tag.tag
            if role[0] == "single":
                x = role[1]
                words.append(((0, x, SHARED), (y[0], y[1])))
                words.append(((1, x, SHARED), (y[2], y[3])))
            elif role[0] == "first":
                pairing["prev"] = y
            else:
                _, x, m = role
                prev = pairing["prev"]
                for q in range(4):
                    words.append(((q, x, m), (prev[q], y[q])))
                pairing["prev"] = None
        elif kind == "pass2":
            q, m, c = tag
            y = [[self.finish(z) for z in dft] for dft in out]
            for d in range(3):
                words.append(((q, c + 9 * d, m), (y[0][d], y[1][d])))
        else:
            q, x, k2 = tag
            y = [self.finish(z) for z in out]
            ks = [(21 * k1 + 15 * k2) % 35 for k1 in range(5)]
            current = dict(zip(ks, y))
            if k2 == 0:
                # only the partners of 6 and 20 wait for the last column
                pairing["first"] = {k: current[k] for k in (7, 21)}
            else:
                prev = pairing["prev"]
                for k, v in current.items():
                    if k % 2 == 1:
                        words.append(((q, x, k >> 1), (prev[k - 1], v)))
                if k2 == 6:
                    v = current[34]
                    if q % 2 == 0:
                        pairing["shared"] = v
                    else:
                        words.append(((q >> 1, x, SHARED), (pairing["shared"], v)))
                        pairing["shared"] = None
                    pairing["deferred"] = (q, x)
            pairing["prev"] = current
        return words


def pass_end_check(number, main, early, turning, pairing, fifo, results, engine_out):
    # the next pass starts with empty lanes, so nothing of this pass may be left
    left = []
    unread = sum(1 for entry in main.values() if not entry[3])
    if unread:
        left.append("%d transpose entries" % unread)
    if early:
        left.append("%d early transpose entries" % len(early))
    held = [name for name, value in pairing.items() if value is not None]
    if held:
        left.append("pairing %s" % ", ".join(held))
    if any(turning.values()):
        left.append("turning columns")
    queued = sum(len(queue) for queue in fifo)
    if queued:
        left.append("%d queued words" % queued)
    if any(results.values()) or any(engine_out.values()):
        left.append("results in flight")
    if left:
        raise ScheduleError("pass %d ends with %s" % (number, ", ".join(left)))


def run_body(samples, options=None, log=None):
    options = options or Options()
    store = {key: None for key in all_keys()}
    for beat in range(WORDS):
        n = 2 * beat
        p = reference.input_position(n)
        key = sample_key(*p)
        if store[key] is not None:
            raise ScheduleError("load writes key %r twice" % (key,))
        pair = []
        for s in (n, n + 1):
            re_value, im_value = samples[s]
            pair.append((re_value << 4, im_value << 4))
        store[key] = tuple(pair)
        if log is not None:
            log.append((beat + 1, "load", 0, key, bank(key, options.masks)))

    plans = pass_plans(options.skip_prologue, options.lanes, options.masks)
    if options.replace_read is not None:
        number, word, source = options.replace_read
        keys = plans[number - 1].read_keys
        keys[word] = keys[source]
    report = {"passes": [], "loaded": WORDS}
    cycle = WORDS + LOADED_TO_ISSUE
    overflow = False
    for plan in plans:
        sim = PassSim(plan, store, options, cycle, log)
        length = sim.run()
        report["passes"].append({
            "pass": plan.number,
            "start": cycle,
            "read_cycles": sim.read_cycles,
            "kernel_start": sim.kernel_start_cycle,
            "cycles": length,
            "kernel_cycles": sim.kernel_cycles,
            "stats": sim.stats,
            "engines": (sim.engines_a, sim.engines_b),
        })
        report["lane_engines"] = sim.latency["engines"]
        overflow = overflow or sim.overflow
        last_write = cycle + length - 1
        cycle = last_write + FIFO_TO_ISSUE
    report["passes_done"] = last_write + WRITE_TO_DONE
    carriers = []
    for k in range(BODY_SIZE):
        key, half = store_key(*carrier_position(k))
        carriers.append(store[key][half])
    return carriers, overflow, report


def unload_check(masks=None):
    for k in range(0, BODY_SIZE, 2):
        first, _ = store_key(*carrier_position(k))
        second, _ = store_key(*carrier_position(k + 1))
        if bank(first, masks) == bank(second, masks):
            raise ScheduleError("unload: carriers %d and %d share bank %d" % (k, k + 1, bank(first, masks)))


def address_check(masks=None, address_function=address):
    seen = {}
    for key in all_keys():
        slot = (bank(key, masks), address_function(key))
        if slot in seen:
            raise ScheduleError("keys %r and %r share bank %d address %d" % (seen[slot], key, slot[0], slot[1]))
        if not 0 <= slot[1] < ADDRESSES:
            raise ScheduleError("key %r has address %d" % (key, slot[1]))
        seen[slot] = key


def unload_stream(start, masks=None, log=None):
    for beat in range(WORDS):
        for k in (2 * beat, 2 * beat + 1):
            key, _ = store_key(*carrier_position(k))
            log.append((start + beat, "unload", 4, key, bank(key, masks)))


def bank_check(log):
    used = {}
    for entry in log:
        cycle, kind, number = entry[0], entry[1], entry[2]
        if kind not in ("load", "read", "write", "unload"):
            continue
        slot = (cycle, entry[4])
        if slot in used:
            raise ScheduleError("cycle %d: bank %d used by %s and %s" % (cycle, entry[4], used[slot], kind))
        used[slot] = kind
    return len(used)


def macro(key, masks=None):
    return bank(key, masks), address(key) // MACRO_WORDS


def macro_check(log, masks=None):
    used = {}
    for entry in log:
        cycle, kind = entry[0], entry[1]
        if kind not in ("load", "read", "write", "unload"):
            continue
        slot = (cycle,) + macro(entry[3], masks)
        if slot in used:
            raise ScheduleError("cycle %d: macro %d of bank %d used by %s and %s" % (cycle, slot[2], slot[1], used[slot], kind))
        used[slot] = kind
    return len(used)


def random_samples(seed, peak=2047):
    rng = random.Random(seed)
    return [(rng.randint(-peak - 1, peak), rng.randint(-peak - 1, peak)) for _ in range(BODY_SIZE)]


def check_body(samples, options=None, log=None):
    options = options or Options()
    address_check(options.masks)
    unload_check(options.masks)
    log = [] if log is None else log
    carriers, overflow, report = run_body(samples, options, log)
    unload_stream(report["passes_done"] + 2, options.masks, log)
    report["accesses"] = bank_check(log)
    report["macro_accesses"] = macro_check(log, options.masks)
    passes = report["passes_done"] - report["loaded"]
    if passes > 3 * BODY_SIZE // options.lanes + 320:
        raise ScheduleError("passes take %d cycles, over the bound" % passes)
    expected, pass_overflow = reference.transform(samples)
    for k in range(BODY_SIZE):
        if carriers[k] != expected[k]:
            raise ScheduleError("carrier %d is %r, reference %r" % (k, carriers[k], expected[k]))
    if overflow != any(pass_overflow):
        raise ScheduleError("overflow flag %r, reference %r" % (overflow, any(pass_overflow)))
    return report


def unload_latency_estimate(report, unload_latency):
    return report["passes_done"] + 2 + WORDS + unload_latency + 2


def print_report(lanes, report, unload_latency=3):
    print("lanes %d, %s engines" % (lanes, report["lane_engines"]))
    print("%-6s %7s %7s %7s %7s %8s %9s %8s %6s %7s" % (
        "pass", "start", "reads", "kernel", "cycles", "operand", "transpose", "pairing", "queue", "engines"))
    for p in report["passes"]:
        s = p["stats"]
        print("%-6d %7d %7d %7d %7d %8d %9d %8d %6d %7s" % (
            p["pass"], p["start"], p["read_cycles"], p["kernel_start"], p["cycles"],
            s.operand_live, s.transpose_live, s.pairing_live, s.fifo_depth, "%d/%d" % (s.engine_a, s.engine_b)))
    early = [max(p["stats"].transpose_early[b] for p in report["passes"]) for b in range(TRANSPOSE_COLUMNS)]
    print("transpose banks: %d entries by arrival and early entries %s, %d in all" % (
        TRANSPOSE_COLUMNS * TRANSPOSE_ROWS, " ".join(str(e) for e in early),
        TRANSPOSE_COLUMNS * TRANSPOSE_ROWS + sum(early)))
    passes = report["passes_done"] - report["loaded"]
    bound = 3 * BODY_SIZE // lanes
    print("passes_done at cycle %d, body loaded to passes done: %d cycles (bound %d)" % (
        report["passes_done"], passes, bound + 320))
    body = unload_latency_estimate(report, unload_latency)
    print("body cycles (estimate with unload latency %d): %d (bound %d)" % (unload_latency, body, bound + 4100))


# engine parts and the cycles each takes for one stage-A row or stage-B column, by pass
BUSY_PARTS = {
    "whole": [
        ("4-point engine", {1: ("rows", 1)}),
        ("9-point engine", {2: ("rows", 1)}),
        ("7-point engine", {3: ("rows", 1)}),
        ("pass-2 column engine", {2: ("columns", 1)}),
        ("5-point engine", {3: ("columns", 1)}),
    ],
    "folded": [
        ("row engine, 4-point", {1: ("rows", 1)}),
        ("row engine, 3-point kernels", {2: ("rows", 3)}),
        ("row engine, W9 products", {2: ("rows", 2)}),
        ("row engine, 7-point", {3: ("rows", 1)}),
        ("column engine", {2: ("columns", 2), 3: ("columns", 2)}),
    ],
}


def busy_table(report, engines):
    table = []
    for name, work in BUSY_PARTS[engines]:
        fractions = []
        for p in report["passes"]:
            count, cycles = work.get(p["pass"], ("rows", 0))
            done = p["stats"].vectors if count == "rows" else p["stats"].columns
            # the work of a pass spreads over its whole engines, at L = 6 two in passes 1 and 3
            copies = p["engines"][0 if count == "rows" else 1] if engines == "whole" else 1
            fractions.append(done * cycles / (p["kernel_cycles"] * max(copies, 1)))
        table.append((name, fractions))
    return table


def print_busy(lanes, report):
    print("busy at L = %d: cycles in which a part works / kernel cycles of the pass (stream points / L, %s)" % (
        lanes, " ".join(str(p["kernel_cycles"]) for p in report["passes"])))
    print("  a whole-row engine takes one row or one column a cycle, and two engines share the work at L = 6")
    print("  the folded row engine takes 3 cycles of its 3-point kernels and 2 cycles of its W9 products for a")
    print("  9-point row, and 1 cycle for a 4- or 7-point row")
    print("  the folded column engine takes 2 cycles a column for its 8 shared products, and over 1.000 a part")
    print("  cannot keep up")
    print("%-30s %7s %7s %7s" % ("part", "pass 1", "pass 2", "pass 3"))
    for engines, title in (("whole", "release 1.0 whole-row engines"), ("folded", "release 1.1 folded engines")):
        print(title)
        for name, fractions in busy_table(report, engines):
            print("%-30s %s" % (name, " ".join("%7.3f" % f for f in fractions)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 4, 6])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="a case of tests/cases instead of random samples")
    parser.add_argument("--trace", help="write the cycle-by-cycle streams of the last lane count here")
    parser.add_argument("--engines", choices=("whole", "folded"), help="lane engines, folded at L = 2 and whole otherwise")
    parser.add_argument("--package", help="lane_pkg.sv to take the engine timing from")
    parser.add_argument("--busy", action="store_true", help="print the share of each pass that every engine part works")
    args = parser.parse_args()
    if args.case:
        samples = read_case(args.case)
    else:
        samples = random_samples(args.seed, 1023)
    failed = False
    for lanes in args.lanes:
        log = []
        try:
            options = Options(lanes=lanes, engines=args.engines or lane_engines(lanes), package=args.package)
            report = check_body(samples, options, log)
            print_report(lanes, report)
            print("bank check: pass, %d accesses" % report["accesses"])
            print("data check: pass")
            if args.busy:
                print_busy(lanes, report)
        except ScheduleError as error:
            print("lanes %d: FAIL %s" % (lanes, error))
            failed = True
        if args.trace:
            with open(args.trace, "w") as out:
                for entry in sorted(log, key=lambda e: e[0]):
                    out.write(" ".join(str(v) for v in entry) + "\n")
    return 1 if failed else 0


def read_case(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".smp")
    samples = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        for shift in (0, 24):
            re_value = (word >> shift) & 0xFFF
            im_value = (word >> (shift + 12)) & 0xFFF
            samples.append((re_value - (re_value >> 11 << 12), im_value - (im_value >> 11 << 12)))
    return samples


if __name__ == "__main__":
    sys.exit(main())
