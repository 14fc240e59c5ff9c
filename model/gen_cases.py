#!/usr/bin/env python3
import argparse
import pathlib
import random
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fparith
import urbino
from urbino import (CFG_CHECK_EN, CFG_GATE_EN, CFG_INJECT, FMA_LATENCY, HOLD_ENTRIES, HOLD_SLOTS, OUTPUTS,
                    Inputs, issue_word, sources)
from urbino import (OP_CFGR, OP_CFGW, OP_FADD, OP_FCVTF, OP_FCVTFI, OP_FCVTIF, OP_FDIV, OP_FEQ,
                    OP_FLE, OP_FLT, OP_FMADD, OP_FMSUB, OP_FMUL, OP_FNMADD, OP_FNMSUB, OP_FSQRT,
                    OP_FSUB)

REPO = pathlib.Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

# MARKER BITS
MARK_WINDOW = 1                  # steady window of the workload
MARK_EARLY = 2                   # a dependent is issued before its producer's result, on purpose
MARK_IGNORED = 4                 # a completion may find no result, on purpose
MARK_END = 8
MARK_LOAD = 16                   # a load meets an older uncompleted operation that does not write its register

# POINTS FIELD
POINTS_UNKNOWN = 1 << 9          # the issued operation read an unknown register

CYCLE_LIMIT = 40000

FMA_OPS = (OP_FADD, OP_FSUB, OP_FMUL, OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD,
           OP_FEQ, OP_FLT, OP_FLE, OP_FCVTF, OP_FCVTIF, OP_FCVTFI)
ARITH_WEIGHTS = (3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 2, 2, 2)
RESERVED = tuple(op for op in range(32) if op not in fparith.OP_NAMES)
FUSED = (OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD)

ONE64 = 0x3FF0000000000000
ONE32 = 0x3F800000


def f64(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


class Row:
    __slots__ = ("inputs", "expected", "marker", "points")

    def __init__(self, inputs, expected, marker, points=0):
        self.inputs = inputs
        self.expected = expected
        self.marker = marker
        self.points = points


def issued_points(op):
    """Correction points that an accepted operation passes, whatever check_en and inject are."""
    if op is None or op.discarded is not None:
        return 0
    if op.data is None:
        return POINTS_UNKNOWN
    if not fparith.checked(op.op, op.fmt, *op.operands, op.flags):
        return 0
    return fparith.point_mask(fparith.passed_points(op.op, op.fmt, *op.operands))


# COMPLETION POLICIES
def completable(model, thread):
    op = model.oldest(thread)
    if op is not None and op.result_cycle is not None and op.result_cycle < model.cycle:
        return op
    return None


def eager(core):
    ready = [op for op in (completable(core.model, 0), completable(core.model, 1)) if op is not None]
    if not ready:
        return None
    return min(ready, key=lambda op: op.sequence).thread


def keep(count):
    """Completes only while more than count results that have been on the bus would wait."""
    def policy(core):
        model = core.model
        waiting = len(model.awaiting(model.cycle))
        if waiting <= count:
            return None
        return eager(core)
    return policy


def lazy(probability):
    def policy(core):
        ready = [op for op in (completable(core.model, 0), completable(core.model, 1)) if op is not None]
        if not ready or core.rng.random() > probability:
            return None
        return core.rng.choice(ready).thread
    return policy


def never(core):
    return None


class Core:
    """Drives the unit as the core would and records the expected ports cycle by cycle."""

    def __init__(self, name, seed, junk=True):
        self.name = name
        self.rng = random.Random(seed)
        self.shapes = fparith.Generator(random.Random(seed * 7919 + 1))
        self.model = urbino.Urbino()
        self.rows = []
        self.offered = None
        self.completer = eager
        self.window = False
        self.junk = junk
        self.tags = {}

    @property
    def cycle(self):
        return self.model.cycle

    # ONE CYCLE
    def tick(self, load=None, complete=None, flush=None, rst_n=1, early=False, may_ignore=False, loose_load=False):
        model = self.model
        if len(self.rows) > CYCLE_LIMIT:
            raise RuntimeError(f"{self.name}: over {CYCLE_LIMIT} cycles, the stimulus is stuck")
        inputs = Inputs(rst_n=rst_n)
        if self.junk and self.rng.random() < 0.5:
            inputs.issue_data = self.rng.getrandbits(48)
            inputs.load_reg = self.rng.getrandbits(5)
            inputs.load_data = self.rng.getrandbits(64)
            inputs.load_thread = self.rng.getrandbits(1)
            inputs.complete_thread = self.rng.getrandbits(1)
            inputs.flush_thread = self.rng.getrandbits(1)
        if self.offered is not None:
            inputs.issue_valid = 1
            inputs.issue_data = self.offered
        if load is not None:
            inputs.load_valid = 1
            inputs.load_thread, inputs.load_reg, inputs.load_data = load
        if complete is None and rst_n and self.completer is not None:
            complete = self.completer(self)
        if complete is not None:
            inputs.complete_valid = 1
            inputs.complete_thread = complete
        if flush is not None:
            inputs.flush_valid = 1
            inputs.flush_thread = flush

        expected = model.outputs(rst_n)
        model.step(inputs)
        marker = ((MARK_WINDOW if self.window else 0) | (MARK_EARLY if early else 0)
                  | (MARK_IGNORED if may_ignore else 0) | (MARK_LOAD if loose_load else 0))
        issued = model.events.get("issued")
        self.rows.append(Row(inputs, expected, marker, issued_points(issued)))
        if issued is not None:
            self.offered = None
            self.tags[issued.tag] = issued
            if issued.discarded is None and issued.data is None and not early:
                raise AssertionError(f"{self.name} cycle {issued.issue_cycle}: {issued} reads an unknown register")
        self._free_tags()
        return issued

    def _free_tags(self):
        c = self.model.cycle
        for tag, op in list(self.tags.items()):
            retired = op.completed is not None or op.discarded is not None or op.dropped
            if retired and (not op.appeared or c > op.result_cycle + 2):
                del self.tags[tag]

    def ticks(self, count, **kwargs):
        for _ in range(count):
            self.tick(**kwargs)

    # ISSUE
    def new_tag(self):
        busy = set(self.tags)
        if self.offered is not None:
            busy.add(urbino.decode(self.offered)["tag"])
        free = [tag for tag in range(64) if tag not in busy]
        return self.rng.choice(free)

    def offer(self, op, fmt=0, rm=0, thread=0, ra=0, rb=0, rc=0, rd=0, cfg=0, tag=None):
        if self.offered is not None:
            raise AssertionError(f"{self.name} cycle {self.cycle}: an operation is already offered")
        if tag is None:
            tag = self.new_tag()
        word = issue_word(op, fmt, rm, thread, ra, rb, rc, rd, tag, cfg)
        if self.junk and self.rng.random() < 0.5:
            word |= 1 << 11
            if op != OP_CFGW:
                word |= self.rng.getrandbits(11)
        self.offered = word
        return word

    def waiting_for(self, registers, thread, limit=200):
        for _ in range(limit):
            if all(self.readable(thread, reg) for reg in registers):
                return
            self.tick()
        raise AssertionError(f"{self.name} cycle {self.cycle}: sources never become readable")

    def issue_after(self, op, thread=0, **kwargs):
        """Issues once every source is readable, as a core would after wakeup."""
        registers = [(kwargs.get("ra", 0), kwargs.get("rb", 0), kwargs.get("rc", 0))[i] for i in sources(op)]
        self.waiting_for(registers, thread)
        return self.issue(op, thread=thread, **kwargs)

    def issue(self, *args, limit=400, **kwargs):
        """Offers an operation and ticks until it is accepted."""
        keys = ("load", "complete", "flush", "early", "may_ignore", "loose_load")
        tick_args = {key: kwargs.pop(key) for key in keys if key in kwargs}
        self.offer(*args, **kwargs)
        for _ in range(limit):
            op = self.tick(**tick_args)
            tick_args = {}
            if op is not None:
                return op
        raise AssertionError(f"{self.name} cycle {self.cycle}: issue not accepted")

    def configure(self, inject=0, check=True, gate=True, thread=0):
        cfg = inject | (CFG_CHECK_EN if check else 0) | (CFG_GATE_EN if gate else 0)
        return self.issue(OP_CFGW, thread=thread, cfg=cfg)

    # REGISTERS
    def readable(self, thread, reg):
        model = self.model
        producer = model.producer(thread, reg)
        if producer is not None:
            return (producer.result_cycle is not None and producer.result_cycle <= model.cycle + 1
                    and producer.data is not None)
        return model.regs[thread][reg] is not None

    def drained(self, thread):
        return self.model.oldest(thread) is None

    def load(self, thread, reg, value, **kwargs):
        return self.tick(load=(thread, reg, value & ((1 << 64) - 1)), **kwargs)

    def drain(self, threads=(0, 1), limit=2000):
        for _ in range(limit):
            if all(self.drained(t) for t in threads) and self.offered is None:
                return
            self.tick()
        raise AssertionError(f"{self.name} cycle {self.cycle}: drain did not finish")

    def settle(self):
        """Drains both threads and lets the last residue report go by."""
        saved = self.completer
        self.completer = eager
        self.drain()
        while self.model.divides or self.model.engine is not None or self.model.wait is not None:
            self.tick()
        self.ticks(4)
        self.completer = saved

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.tick(rst_n=0)

    def start(self, inject=0, check=True, gate=True):
        self.reset(3)
        self.configure(inject, check, gate)
        self.drain()

    def random_value(self, fmt=None):
        fmt = self.rng.getrandbits(1) if fmt is None else fmt
        value = self.shapes.operand(fparith.FORMATS[fmt])
        if fmt == 1:
            value |= self.rng.getrandbits(32) << 32 if self.rng.random() < 0.3 else 0
        return value

    def finish(self):
        self.settle()
        return self.rows


# LINE FORMAT
FIELDS = ("control issue_data load_reg load_data marker points expected result_tag result_data result_flags "
          "residue_error_tag mask cycle")


def control_bits(x):
    return ((x.rst_n << 7) | (x.issue_valid << 6) | (x.load_valid << 5) | (x.load_thread << 4)
            | (x.complete_valid << 3) | (x.complete_thread << 2) | (x.flush_valid << 1) | x.flush_thread)


def mask_bits(expected):
    return sum(1 << i for i, port in enumerate(OUTPUTS) if expected[port] is not None)


def encode_row(cycle, row, last=False):
    x = row.inputs
    e = row.expected

    def value(port):
        return e[port] or 0

    bits = (value("issue_ready") << 2) | (value("result_valid") << 1) | value("residue_error")
    marker = row.marker | (MARK_END if last else 0)
    return (f"{control_bits(x):02x}_{x.issue_data:012x}_{x.load_reg:02x}_{x.load_data:016x}_"
            f"{marker:02x}_{row.points:03x}_{bits:x}_{value('result_tag'):02x}_{value('result_data'):016x}_"
            f"{value('result_flags'):02x}_{value('residue_error_tag'):02x}_{mask_bits(e):02x}_{cycle:06x}")


def decode_line(line):
    fields = [int(field, 16) for field in line.split("_")]
    control, issue_data, load_reg, load_data, marker, points, bits, tag, data, flags, etag, mask, cycle = fields
    x = Inputs(rst_n=control >> 7 & 1, issue_valid=control >> 6 & 1, issue_data=issue_data,
               load_valid=control >> 5 & 1, load_thread=control >> 4 & 1, load_reg=load_reg, load_data=load_data,
               complete_valid=control >> 3 & 1, complete_thread=control >> 2 & 1,
               flush_valid=control >> 1 & 1, flush_thread=control & 1)
    values = {"issue_ready": bits >> 2 & 1, "result_valid": bits >> 1 & 1, "result_tag": tag,
              "result_data": data, "result_flags": flags, "residue_error": bits & 1,
              "residue_error_tag": etag, "scan_out": 0}
    expected = {port: (values[port] if mask >> i & 1 else None) for i, port in enumerate(OUTPUTS)}
    return cycle, Row(x, expected, marker & ~MARK_END, points), bool(marker & MARK_END)


def write_cases(name, seed, rows, directory=CASES):
    directory.mkdir(parents=True, exist_ok=True)
    path = directory / f"{name}.hex"
    lines = [f"// model/gen_cases.py --seed {seed} {name}", f"// {FIELDS}"]
    lines += [encode_row(c, row, c == len(rows) - 1) for c, row in enumerate(rows)]
    path.write_text("\n".join(lines) + "\n")
    return path


def read_cases(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("//"):
            continue
        cycle, row, last = decode_line(line)
        if cycle != len(rows):
            raise AssertionError(f"{path}: line for cycle {cycle} out of order")
        rows.append(row)
        if last:
            break
    return rows


def replay(rows):
    """Expected ports and issued points of a fresh model driven with the rows' inputs."""
    model = urbino.Urbino()
    expected = []
    for row in rows:
        outputs = model.outputs(row.inputs.rst_n)
        model.step(row.inputs)
        expected.append((outputs, issued_points(model.events.get("issued"))))
    return expected


def same_expectation(a, b):
    return all(a[port] == b[port] for port in OUTPUTS if port != "scan_out")


# CORE RULES ON THE STIMULUS
def check_rules(rows):
    """Checks from the rows alone that the stimulus behaves as the core may."""
    problems = []
    results = {}
    for c, row in enumerate(rows):
        e = row.expected
        if e["result_valid"] == 1:
            results.setdefault(e["result_tag"], []).append(c)
            if e["result_data"] is None:
                problems.append(f"cycle {c}: result data unknown")

    ops = []
    known = [[False] * 32 for _ in range(2)]
    loaded = [[False] * 32 for _ in range(2)]
    held = None
    for c, row in enumerate(rows):
        x = row.inputs
        e = row.expected
        if held is not None and x.rst_n:
            word, thread = held
            if not (x.issue_valid and x.issue_data == word):
                problems.append(f"cycle {c}: offered operation withdrawn before acceptance")
        held = None
        if not x.rst_n:
            ops = []
            known = [list(loaded[t]) for t in range(2)]
            continue
        allocated = [op for op in ops if op["done"] is None]

        # completion
        if x.complete_valid:
            mine = [op for op in allocated if op["thread"] == x.complete_thread]
            oldest = mine[0] if mine else None
            if oldest is not None and oldest["result"] is not None and oldest["result"] < c:
                oldest["done"] = c
                oldest["completed"] = True
                if oldest["writes"]:
                    known[oldest["thread"]][oldest["rd"]] = True
            elif not row.marker & MARK_IGNORED:
                problems.append(f"cycle {c}: completion of thread {x.complete_thread} finds no result")

        # flush
        if x.flush_valid:
            for op in allocated:
                if op["thread"] == x.flush_thread and op["done"] is None:
                    op["done"] = c

        # load
        if x.load_valid:
            for op in ops:
                if op["thread"] != x.load_thread or op["done"] is not None:
                    continue
                if op["writes"] and op["rd"] == x.load_reg:
                    problems.append(f"cycle {c}: load to f{x.load_reg} of thread {x.load_thread} under an uncompleted result")
                elif not row.marker & MARK_LOAD:
                    problems.append(f"cycle {c}: load to thread {x.load_thread} with an older operation uncompleted")
            known[x.load_thread][x.load_reg] = True
            loaded[x.load_thread][x.load_reg] = True

        # issue
        accepted = x.issue_valid and e["issue_ready"] == 1
        if x.issue_valid and not accepted:
            fields = urbino.decode(x.issue_data)
            if not (x.flush_valid and x.flush_thread == fields["thread"]):
                held = (x.issue_data, fields["thread"])
        if accepted:
            fields = urbino.decode(x.issue_data)
            thread = fields["thread"]
            tag = fields["tag"]
            for op in ops:
                if op["tag"] == tag and op["result"] is None and op["done"] is None:
                    problems.append(f"cycle {c}: tag {tag} reused while outstanding")
            later = [r for r in results.get(tag, []) if r > c]
            op = dict(thread=thread, tag=tag, rd=fields["rd"], writes=fields["op"] in urbino.WRITES_RD,
                      result=later[0] if later else None, done=None, completed=False, issue=c)
            registers = [(fields["ra"], fields["rb"], fields["rc"])[i] for i in sources(fields["op"])]
            for reg in registers:
                writers = [p for p in ops if p["thread"] == thread and p["writes"] and p["rd"] == reg
                           and not (p["done"] is not None and not p["completed"])]
                producer = writers[-1] if writers else None
                if producer is not None and not producer["completed"]:
                    if (producer["result"] is None or producer["result"] > c + 1) and not row.marker & MARK_EARLY:
                        problems.append(f"cycle {c}: f{reg} of thread {thread} read before its producer's result")
                elif not known[thread][reg]:
                    problems.append(f"cycle {c}: unknown f{reg} of thread {thread} read")
            if x.flush_valid and x.flush_thread == thread:
                op["done"] = c
            ops.append(op)
            ops = [p for p in ops if p["done"] is None or p["issue"] >= c - 64]
    return problems


def verify(name, seed, rows, path):
    problems = check_rules(rows)
    if problems:
        raise AssertionError(f"{name}: stimulus breaks the core rules:\n  " + "\n  ".join(problems[:20]))
    back = read_cases(path)
    if len(back) != len(rows):
        raise AssertionError(f"{name}: {len(back)} lines read back for {len(rows)} cycles")
    for c, (a, b) in enumerate(zip(rows, back)):
        if (a.inputs != b.inputs or a.marker != b.marker or a.points != b.points
                or not same_expectation(a.expected, b.expected)):
            raise AssertionError(f"{name}: cycle {c} does not read back")
    for c, (row, (expected, points)) in enumerate(zip(back, replay(back))):
        if not same_expectation(row.expected, expected) or row.points != points:
            raise AssertionError(f"{name}: cycle {c} differs on replay")


# SCHEDULING
def operation(core, thread, op, fmt=None, rm=None, pool=range(32), rd_pool=range(32)):
    """An operation of the thread whose sources are readable now, or None."""
    rng = core.rng
    readable = [reg for reg in pool if core.readable(thread, reg)]
    if sources(op) and not readable:
        return None
    regs = [rng.randrange(32) for _ in range(3)]
    for position in sources(op):
        regs[position] = rng.choice(readable)
    return dict(op=op, fmt=rng.getrandbits(1) if fmt is None else fmt, rm=rng.randrange(8) if rm is None else rm,
                thread=thread, ra=regs[0], rb=regs[1], rc=regs[2], rd=rng.choice(list(rd_pool)))


def spec_registers(spec):
    return [(spec["ra"], spec["rb"], spec["rc"])[i] for i in sources(spec["op"])]


def run_batches(core, make_batch, batches):
    """Each thread drains, loads a batch of operands and issues the batch, while the other thread works."""
    state = {0: "drain", 1: "drain"}
    loads = {0: [], 1: []}
    queue = {0: [], 1: []}
    left = {0: batches, 1: batches}
    turn = 0
    stalled = 0
    while True:
        offered_thread = urbino.decode(core.offered)["thread"] if core.offered is not None else None
        for t in (0, 1):
            if state[t] == "drain" and core.drained(t) and offered_thread != t:
                if left[t] == 0:
                    state[t] = "done"
                    continue
                left[t] -= 1
                batch_loads, queue[t] = make_batch(core, t)
                loads[t] = list(batch_loads.items())
                state[t] = "load" if loads[t] else "issue"
        if state[0] == "done" and state[1] == "done":
            return

        order = (turn, 1 - turn)
        load = None
        for t in order:
            if state[t] == "load":
                reg, value = loads[t].pop(0)
                load = (t, reg, value)
                if not loads[t]:
                    state[t] = "issue"
                break
        if core.offered is None:
            for t in order:
                if state[t] == "issue" and queue[t]:
                    spec = queue[t][0]
                    if all(core.readable(t, reg) for reg in spec_registers(spec)):
                        core.offer(**spec)
                        queue[t].pop(0)
                        break
        stalled = 0 if core.offered is not None or load is not None else stalled + 1
        if stalled > 300:
            raise AssertionError(f"{core.name} cycle {core.cycle}: batches stuck")
        core.tick(load=load)
        offered_thread = urbino.decode(core.offered)["thread"] if core.offered is not None else None
        for t in (0, 1):
            if state[t] == "issue" and not queue[t] and offered_thread != t:
                state[t] = "drain"
        turn ^= 1


def stream(core, cycles, threads=(0, 1), ops=FMA_OPS, pool=range(32), rd_pool=range(32), fmt=None, inserts=None):
    """Offers an operation in every cycle, as far as the sources allow."""
    inserts = inserts or {}
    for n in range(cycles):
        if core.offered is None:
            spec = inserts.pop(n, None)
            if spec is not None and not all(core.readable(spec["thread"], r) for r in spec_registers(spec)):
                inserts[n + 1] = spec
                spec = None
            if spec is None:
                thread = core.rng.choice(threads)
                spec = operation(core, thread, core.rng.choice(ops), fmt=fmt, pool=pool, rd_pool=rd_pool)
            if spec is not None:
                core.offer(**spec)
        core.tick()


def flush_safe(core, thread):
    """False where the interface leaves the outcome of a flush open."""
    model = core.model
    c = model.cycle
    for op in model.hold:
        if op.thread == thread and op.op == OP_CFGW and op.issue_cycle == c - 1:
            return False
    candidate = model.divide_pipe.get(c - 2)
    if (model.engine is None and model.wait is not None and model.wait.thread == thread
            and candidate is not None and candidate.thread != thread):
        return False
    return True


def fill_random(core, thread, registers=range(32), fmt=None, near_one=False):
    for reg in registers:
        f = core.rng.getrandbits(1) if fmt is None else fmt
        if near_one:
            value = core.shapes.normal(fparith.FORMATS[f], fparith.FORMATS[f].bias - 6, fparith.FORMATS[f].bias + 6)
        else:
            value = core.random_value(f)
        core.load(thread, reg, value)


# ARITHMETIC
def directed_arithmetic():
    cases = []
    inf64 = 0x7FF0000000000000
    inf32 = 0x7F800000
    qnan64 = 0x7FF8000000000123
    snan64 = 0x7FF0000000000456
    qnan32 = 0x7FC00123
    snan32 = 0x7F800456
    max64 = 0x7FEFFFFFFFFFFFFF
    max32 = 0x7F7FFFFF
    tiny64 = 0x0000000000000001
    tiny32 = 0x00000001
    for rm in range(8):
        cases += [
            (OP_FSUB, 0, rm, f64(1.0), f64(3.0), 0),
            (OP_FSUB, 1, rm, f32(1.0), f32(3.0), 0),
            (OP_FADD, 0, rm, f64(2.5), f64(-2.5), 0),
            (OP_FADD, 1, rm, f32(-0.0), f32(-0.0), 0),
            (OP_FMUL, 0, rm, f64(-0.0), f64(5.0), 0),
            (OP_FMUL, 0, rm, max64, f64(2.0), 0),
            (OP_FMUL, 1, rm, max32 | 0xDEAD000000000000, f32(-2.0), 0),
            (OP_FMUL, 0, rm, tiny64, f64(0.5), 0),
            (OP_FMUL, 1, rm, tiny32, f32(0.75), 0),
            (OP_FMADD, 0, rm, f64(1.0 + 2.0 ** -52), f64(1.0 - 2.0 ** -52), f64(-1.0)),
            (OP_FMSUB, 1, rm, f32(1.0 + 2.0 ** -23), f32(1.0 + 2.0 ** -23), f32(1.0 + 2.0 ** -22)),
            (OP_FMADD, 0, rm, f64(1.0), f64(2.0 ** -56), f64(1.0)),
            (OP_FMADD, 0, rm, f64(1.0), f64(2.0 ** -55), f64(1.0)),
            (OP_FNMSUB, 0, rm, f64(3.0), f64(2.0 ** -58), f64(-1.5)),
            (OP_FMADD, 1, rm, f32(1.0), f32(2.0 ** -27), f32(1.0)),
            (OP_FMADD, 1, rm, f32(1.0), f32(2.0 ** -26), f32(-1.0)),
            (OP_FMADD, 0, rm, f64(2.0 ** -60), f64(2.0 ** -60), f64(1.0)),
            (OP_FNMADD, 1, rm, f32(2.0 ** -70), f32(2.0 ** -70), f32(-1.0)),
            (OP_FMADD, 0, rm, 0, inf64, qnan64),
            (OP_FMADD, 1, rm, inf32, 0x80000000, snan32),
            (OP_FADD, 0, rm, snan64, qnan64, 0),
            (OP_FSUB, 0, rm, qnan64 | (1 << 63), snan64, 0),
            (OP_FSUB, 1, rm, inf32, inf32, 0),
            (OP_FMSUB, 0, rm, f64(2.0), qnan64, snan64),
            (OP_FMADD, 0, rm, qnan64, inf64 | (1 << 63), inf64),
            (OP_FNMSUB, 1, rm, inf32, qnan32, inf32),
            (OP_FNMADD, 1, rm, qnan32 | 0x80000000, f32(1.0), f32(2.0)),
            (OP_FCVTFI, 0, rm, f64(2.5), 0, 0),
            (OP_FCVTFI, 0, rm, f64(-2.5), 0, 0),
            (OP_FCVTFI, 1, rm, f32(-0.5), 0, 0),
            (OP_FCVTFI, 0, rm, f64(-2.0 ** 63), 0, 0),
            (OP_FCVTFI, 0, rm, f64(2.0 ** 63), 0, 0),
            (OP_FCVTFI, 1, rm, qnan32, 0, 0),
            (OP_FCVTIF, 0, rm, (1 << 53) + 1, 0, 0),
            (OP_FCVTIF, 1, rm, (-(1 << 24) - 1) & ((1 << 64) - 1), 0, 0),
            (OP_FCVTIF, 0, rm, 1 << 63, 0, 0),
            (OP_FCVTF, 1, rm, f64(1.0 + 2.0 ** -24), 0, 0),
            (OP_FCVTF, 1, rm, max64, 0, 0),
            (OP_FCVTF, 1, rm, snan64 | (1 << 63), 0, 0),
            (OP_FCVTF, 0, rm, snan32 | 0xFFFF00000000, 0, 0),
            (OP_FCVTF, 0, rm, tiny32, 0, 0),
            (OP_FCVTF, 1, rm, 0x3690000000000000, 0, 0),
        ]
    for fmt, nan, one in ((0, qnan64, ONE64), (1, qnan32, ONE32)):
        cases += [(OP_FEQ, fmt, 0, 0, 1 << (63 if fmt == 0 else 31), 0), (OP_FLT, fmt, 0, nan, one, 0),
                  (OP_FLE, fmt, 0, one, one, 0), (OP_FEQ, fmt, 0, nan | (0x100 if fmt else 0), nan, 0),
                  (OP_FLT, fmt, 0, one | (1 << (63 if fmt == 0 else 31)), one, 0)]
    cases += [(OP_FEQ, 0, 0, snan64, f64(1.0), 0), (OP_FLE, 1, 0, f32(1.0), snan32, 0)]

    # Exponent fields across 512 and 1536
    # With field bit 9 set in a alone, the exponent difference carries from bit 10 through bit 11, which operands
    # near 1.0 never do within the alignment range. Differences up to 53 reach the rounded result.
    pairs = ((0x200, 0x1FF), (0x600, 0x5FF), (0x21A, 0x1FF), (0x634, 0x5FF), (0x235, 0x1FF), (0x6C6, 0x5FF))
    for n, (a_field, b_field) in enumerate(pairs):
        a = (a_field << 52) | 0x8000000000001
        b = (b_field << 52) | 0x4000000000003
        for op in (OP_FADD, OP_FSUB):
            cases.append((op, 0, n % 2, a, b, 0))
            cases.append((op, 0, 2 + n % 3, b | (1 << 63), a, 0))

    # Rounding that carries into 2^64 and 2^960, far from the overflow threshold
    below64 = 0x5F7FFFFF
    below960 = 0x7BEFFFFFFFFFFFFF
    cases += [
        (OP_FADD, 1, 3, below64, f32(1.0), 0),
        (OP_FADD, 1, 0, below64, f32(2.0 ** 39), 0),
        (OP_FSUB, 1, 4, below64 | 0x80000000, f32(1.0), 0),
        (OP_FMADD, 1, 3, below64, f32(1.0), f32(1.0)),
        (OP_FADD, 0, 3, below960, f64(1.0), 0),
        (OP_FADD, 0, 1, below960, f64(2.0 ** 906), 0),
        (OP_FNMADD, 0, 4, below960, f64(1.0), f64(1.0)),
    ]
    cases += [(op, fmt, 0, 0x1234, 0x5678, 0x9ABC) for op in RESERVED[:6] for fmt in (0, 1)]
    return cases


def arith_batch(directed):
    def make(core, thread):
        rng = core.rng
        cases = []
        for _ in range(8):
            if directed:
                cases.append(directed.pop(0))
                continue
            op = rng.choices(FMA_OPS + (OP_CFGR, -1), ARITH_WEIGHTS + (1, 1))[0]
            if op == -1:
                op = rng.choice(RESERVED)
            fmt = rng.getrandbits(1)
            cases.append((op, fmt) + tuple(core.shapes.case(op, fmt)))
        loads = {}
        ops = []
        reg = 0
        for op, fmt, rm, a, b, c in cases:
            regs = [rng.randrange(32) for _ in range(3)]
            for position in sources(op):
                loads[reg] = (a, b, c)[position]
                regs[position] = reg
                reg += 1
            ops.append(dict(op=op, fmt=fmt, rm=rm, thread=thread, ra=regs[0], rb=regs[1], rc=regs[2],
                            rd=24 + rng.randrange(8)))
        for _ in range(12 if reg else 0):
            op = rng.choices(FMA_OPS, ARITH_WEIGHTS)[0]
            regs = [rng.randrange(reg) for _ in range(3)]
            rd = rng.randrange(32) if rng.random() < 0.3 else 24 + rng.randrange(8)
            ops.append(dict(op=op, fmt=rng.getrandbits(1), rm=rng.randrange(8), thread=thread,
                            ra=regs[0], rb=regs[1], rc=regs[2], rd=rd))
        return loads, ops
    return make


def run_arith(seed):
    core = Core("arith", seed)
    core.start(check=True, gate=False)
    directed = directed_arithmetic()
    run_batches(core, arith_batch(directed), 90)
    core.settle()
    core.configure(check=True, gate=True)
    run_batches(core, arith_batch(directed), 120)
    return core.finish()


# DIVIDE AND SQUARE ROOT
def divide_batch(core, thread):
    rng = core.rng
    loads = {}
    ops = []
    reg = 0
    for _ in range(6):
        op = rng.choice((OP_FDIV, OP_FDIV, OP_FSQRT))
        fmt = rng.getrandbits(1)
        rm, a, b, c = core.shapes.case(op, fmt)
        regs = [rng.randrange(32) for _ in range(3)]
        for position in sources(op):
            loads[reg] = (a, b, c)[position]
            regs[position] = reg
            reg += 1
        ops.append(dict(op=op, fmt=fmt, rm=rm, thread=thread, ra=regs[0], rb=regs[1], rc=regs[2],
                        rd=20 + rng.randrange(12)))
        for _ in range(rng.randrange(3)):
            spec = dict(op=rng.choice(FMA_OPS[:7]), fmt=rng.getrandbits(1), rm=rng.randrange(8), thread=thread,
                        ra=rng.randrange(max(reg, 1)), rb=rng.randrange(max(reg, 1)), rc=rng.randrange(max(reg, 1)),
                        rd=20 + rng.randrange(12))
            ops.append(spec)
    return loads, ops


def divide_spec(core, thread, op=OP_FDIV, fmt=0, ra=1, rb=2, rd=20):
    return dict(op=op, fmt=fmt, rm=core.rng.randrange(5), thread=thread, ra=ra, rb=rb, rc=core.rng.randrange(32), rd=rd)


def run_divsqrt(seed):
    core = Core("divsqrt", seed)
    core.start(check=True, gate=True)
    for thread in (0, 1):
        fill_random(core, thread, range(20), near_one=True)

    # latency with an idle engine
    for op, fmt in ((OP_FDIV, 0), (OP_FSQRT, 0), (OP_FDIV, 1), (OP_FSQRT, 1)):
        core.issue(**divide_spec(core, 0, op, fmt, ra=3, rb=4))
        core.settle()

    # second divide among FMAs: it waits, and issue stops while two are outstanding
    core.issue(**divide_spec(core, 0, OP_FDIV, 0, ra=5, rb=6, rd=21))
    for _ in range(9):
        core.issue(**operation(core, 1, OP_FMADD, fmt=0, pool=range(20), rd_pool=range(20, 32)))
    core.issue(**divide_spec(core, 0, OP_FSQRT, 0, ra=7, rd=22))
    stream(core, 60, threads=(1,), pool=range(20), rd_pool=range(20, 32))
    core.settle()

    # divides offered in three consecutive cycles with the engine idle
    for n, fmt in enumerate((0, 1, 0)):
        core.offer(**divide_spec(core, n & 1, OP_FDIV, fmt, ra=8 + n, rb=9 + n, rd=23 + n))
        core.tick()
    while core.offered is not None:
        core.tick()
    core.settle()

    # divides inside an unbroken FMA stream
    inserts = {}
    for n in range(8):
        inserts[10 + 45 * n] = divide_spec(core, n & 1, (OP_FDIV, OP_FSQRT)[n >> 1 & 1], n >> 2 & 1, ra=10 + n, rb=11 + n, rd=26)
    stream(core, 380, pool=range(20), rd_pool=range(20, 26), inserts=inserts)
    core.settle()

    # dependents at D - 1 and later, and a divide on a divide
    div = core.issue(**divide_spec(core, 0, OP_FDIV, 0, ra=1, rb=2, rd=27))
    reader = core.issue_after(OP_FADD, thread=0, ra=27, rb=3, rd=28)
    assert reader.issue_cycle == div.result_cycle - 1, (reader.issue_cycle, div.result_cycle)
    core.issue(OP_FMUL, thread=0, ra=27, rb=27, rd=29)
    div = core.issue(**divide_spec(core, 1, OP_FSQRT, 1, ra=4, rd=27))
    chained = core.issue_after(OP_FDIV, thread=1, fmt=1, ra=27, rb=5, rd=28)
    assert chained.issue_cycle == div.result_cycle - 1
    core.issue_after(OP_FSUB, thread=1, fmt=1, ra=28, rb=27, rd=29)
    core.settle()

    # flush of the divide in the engine: the waiting one starts in the second cycle after
    first = core.issue(**divide_spec(core, 0, OP_FDIV, 0, ra=6, rb=7, rd=30))
    second = core.issue(**divide_spec(core, 1, OP_FDIV, 0, ra=6, rb=7, rd=30))
    core.ticks(6)
    core.tick(flush=0)
    core.ticks(3)
    assert second.start_cycle == first.discarded + 2, (second.start_cycle, first.discarded)
    core.settle()

    # flush of the waiting divide
    first = core.issue(**divide_spec(core, 0, OP_FSQRT, 0, ra=8, rd=30))
    second = core.issue(**divide_spec(core, 1, OP_FDIV, 1, ra=8, rb=9, rd=30))
    core.ticks(5)
    core.tick(flush=1)
    core.settle()

    # flush in cycles 0, 1 and 2 of a divide, and in D - 1 and D
    for offset in (0, 1, 2):
        core.offer(**divide_spec(core, 0, OP_FDIV, 0, ra=9, rb=10, rd=31))
        for n in range(offset + 1):
            core.tick(flush=0 if n == offset else None)
        core.ticks(2)
        div = core.issue(**divide_spec(core, 0, OP_FDIV, 1, ra=9, rb=10, rd=31))
        assert div.start_cycle is None or div.start_cycle == div.issue_cycle + 3
        core.settle()
    for late in (1, 0, -1):
        core.completer = never
        div = core.issue(**divide_spec(core, 0, OP_FDIV, 0, ra=11, rb=12, rd=31))
        core.ticks(3)
        while core.cycle < div.result_cycle - late:
            core.tick()
        core.tick(flush=0)
        core.completer = eager
        core.settle()

    # flushed divide gives its bus slot back to an FMA stream of the other thread
    core.issue(**divide_spec(core, 0, OP_FDIV, 0, ra=13, rb=14, rd=31))
    stream(core, 12, threads=(1,), pool=range(20), rd_pool=range(20, 32))
    core.tick(flush=0)
    stream(core, 40, threads=(1,), pool=range(20), rd_pool=range(20, 32))
    core.settle()

    # arithmetic of divides and square roots
    run_batches(core, divide_batch, 36)
    return core.finish()


# FORWARDING AND THE REGISTER FILE
def run_forward(seed):
    core = Core("forward", seed)
    core.start(check=True, gate=True)
    for thread in (0, 1):
        fill_random(core, thread, fmt=0, near_one=True)
    rng = core.rng

    # single operations between bubbles of 1 to 4 cycles
    for gap in (1, 2, 3, 4, 1, 1, 2):
        core.issue(OP_FADD, thread=gap & 1, ra=1, rb=2, rd=3 + gap)
        core.ticks(gap)
    core.settle()

    # dependents at distances 7 and 8 and from the register file
    for distance in (7, 8, 9, 10, 11, 12, 16, 24):
        for lag in (eager, never):
            core.completer = lag
            thread = rng.getrandbits(1)
            producer = core.issue(OP_FMUL, thread=thread, fmt=0, ra=1, rb=2, rd=5)
            core.ticks(distance - 1)
            reader = core.issue(OP_FADD, thread=thread, fmt=0, ra=5, rb=5, rd=6)
            assert reader.issue_cycle == producer.issue_cycle + distance
            core.completer = eager
            core.settle()

    # chains at distance 7 and 8 in both threads, with lazy completion
    core.completer = lazy(0.5)
    for thread in (0, 1, 0):
        reg = 10
        for n in range(12):
            op = rng.choice((OP_FADD, OP_FMUL, OP_FMADD, OP_FSUB))
            core.issue_after(op, thread=thread, fmt=0, rm=rng.randrange(5), ra=reg, rb=rng.randrange(4), rc=reg, rd=reg + 1)
            if rng.random() < 0.5:
                core.tick()
            reg += 1
    core.settle()

    # two writers of one register: the youngest that is on the bus wins
    core.completer = never
    core.issue(OP_FADD, thread=0, ra=1, rb=2, rd=7)
    core.issue(OP_FMUL, thread=0, ra=1, rb=2, rd=7)
    core.ticks(6)
    core.issue(OP_FSUB, thread=0, ra=7, rb=0, rd=8, early=True)
    core.issue(OP_FSUB, thread=0, ra=7, rb=0, rd=8)
    core.ticks(20)
    core.issue(OP_FMADD, thread=0, ra=7, rb=7, rc=7, rd=9)
    core.tick(complete=0)
    core.issue(OP_FSUB, thread=0, ra=7, rb=0, rd=8)
    core.completer = eager
    core.settle()

    # one register number in both threads
    core.issue(OP_FADD, thread=0, ra=1, rb=2, rd=12)
    core.issue(OP_FMUL, thread=1, ra=1, rb=2, rd=12)
    core.ticks(5)
    core.issue(OP_FADD, thread=0, ra=12, rb=12, rd=13)
    core.issue(OP_FADD, thread=1, ra=12, rb=12, rd=13)
    core.settle()

    # load pairs and trains with reads at distances 0 to 3
    for thread in (0, 1):
        for length in (2, 3, 4, 4):
            base = rng.choice((16, 20, 24))
            regs = [base + n for n in range(length)]
            for reg in regs[:-1]:
                core.load(thread, reg, core.random_value(0))
            picks = (regs[::-1] * 3)[:3]
            core.offer(OP_FMADD, fmt=0, thread=thread, ra=picks[0], rb=picks[1], rc=picks[2], rd=30)
            core.load(thread, regs[-1], core.random_value(0))
            for k in range(3):
                picks = picks[1:] + picks[:1]
                core.issue(rng.choice(FUSED), fmt=0, thread=thread, ra=picks[0], rb=picks[1], rc=picks[2], rd=31 - k)
            core.settle()
    # a load in the cycle of the last load's reader, and a pair whose first register is read in the second cycle
    core.load(0, 3, f64(10.0))
    core.offer(OP_FADD, thread=0, ra=3, rb=3, rd=4)
    core.load(0, 5, f64(20.0))
    core.settle()
    core.offer(OP_FADD, thread=0, ra=3, rb=5, rd=4)
    core.load(0, 3, f64(30.0))
    core.issue(OP_FADD, thread=0, ra=3, rb=5, rd=4)
    core.issue(OP_FADD, thread=0, ra=5, rb=3, rd=6)
    core.settle()

    # a read one cycle before a load returns the older value
    core.issue(OP_FMUL, thread=1, ra=3, rb=3, rd=4)
    core.load(1, 3, f64(-7.0), loose_load=True)
    core.issue(OP_FMUL, thread=1, ra=3, rb=3, rd=6)
    core.settle()

    # completions in t and t + 1 for f5 and f6, readers of f5 in t, t + 1 and t + 2
    for thread, wait in ((0, 7), (1, 7), (0, 12), (1, 12)):
        core.completer = never
        first = core.issue(OP_FMUL, thread=thread, ra=1, rb=2, rd=5)
        core.issue(OP_FADD, thread=thread, ra=1, rb=2, rd=6)
        core.ticks(wait)
        core.issue(OP_FADD, thread=thread, ra=5, rb=0, rd=7, complete=thread)
        core.issue(OP_FSUB, thread=thread, ra=5, rb=6, rd=8, complete=thread)
        core.issue(OP_FMADD, thread=thread, ra=5, rb=6, rc=5, rd=9)
        core.issue(OP_FMUL, thread=thread, ra=6, rb=5, rd=10)
        assert first.completed is not None
        core.completer = eager
        core.settle()

    # load and completion to one register in one cycle
    for thread in (0, 1):
        core.completer = never
        core.issue(OP_FMUL, thread=thread, ra=1, rb=2, rd=14)
        core.ticks(10)
        core.issue(OP_FADD, thread=thread, ra=14, rb=14, rd=15)
        core.settle()
        core.completer = never
        producer = core.issue(OP_FMUL, thread=thread, ra=2, rb=2, rd=14)
        core.ticks(10)
        core.offer(OP_FADD, thread=thread, ra=14, rb=14, rd=15)
        core.load(thread, 14, f64(123.5), complete=thread)
        assert producer.completed is not None
        core.issue(OP_FADD, thread=thread, ra=14, rb=14, rd=16)
        core.completer = eager
        core.settle()

    # uncompleted results stand over load data
    for thread in (0, 1):
        core.load(thread, 9, f64(5.0))
        core.completer = never
        core.issue(OP_FMUL, thread=thread, ra=1, rb=2, rd=9)
        for n in range(1, 7):
            core.issue(OP_FADD, thread=thread, ra=9, rb=9, rd=20 + n, early=True)
        core.issue(OP_FADD, thread=thread, ra=9, rb=9, rd=27)
        core.ticks(5)
        core.issue(OP_FMUL, thread=thread, ra=9, rb=0, rd=28)
        core.completer = eager
        core.drain((thread,))
        core.issue(OP_FMUL, thread=thread, ra=9, rb=0, rd=28)
        core.settle()
        core.load(thread, 9, f64(6.0))
        core.issue(OP_FMUL, thread=thread, ra=9, rb=9, rd=28)
        core.settle()

    # too early: distances 1 to 6 after an FMA, and D - 2 after a divide
    for thread in (0, 1):
        core.completer = never
        core.issue(OP_FMUL, thread=thread, ra=1, rb=1, rd=11)
        for n in range(1, 7):
            core.issue(OP_FADD, thread=thread, ra=11, rb=2, rd=20 + n, early=True)
        core.issue(OP_FADD, thread=thread, ra=11, rb=2, rd=27)
        core.completer = eager
        core.settle()
        div = core.issue(OP_FDIV, thread=thread, ra=1, rb=2, rd=12)
        core.ticks(3)
        while core.cycle < div.result_cycle - 2:
            core.tick()
        core.issue(OP_FADD, thread=thread, ra=12, rb=2, rd=20, early=True)
        core.issue(OP_FADD, thread=thread, ra=12, rb=2, rd=21)
        core.settle()

    # random dependent traffic with lazy completion
    core.completer = lazy(0.4)
    for _ in range(2000):
        if core.offered is None and rng.random() < 0.8:
            spec = operation(core, rng.getrandbits(1), rng.choice(FMA_OPS[:7]), fmt=0, pool=range(12, 24), rd_pool=range(12, 24))
            if spec is not None:
                core.offer(**spec)
        core.tick()
    return core.finish()


# FLUSH
def run_flush(seed):
    core = Core("flush", seed)
    core.start(inject=1 << 6, check=True, gate=True)
    for thread in (0, 1):
        fill_random(core, thread, fmt=0, near_one=True)
    rng = core.rng

    # flush in every cycle from the issue cycle to three cycles after the residue report
    for thread in (0, 1):
        for offset in range(14):
            core.completer = never
            core.offer(OP_FMADD, thread=thread, ra=1, rb=2, rc=3, rd=10)
            core.tick(flush=thread if offset == 0 else None)
            core.offer(OP_FMUL, thread=1 - thread, ra=1, rb=2, rd=10)
            for n in range(1, max(offset, 1) + 1):
                core.tick(flush=thread if n == offset else None)
            core.completer = eager
            core.settle()

    # flush in the result cycle and the two cycles after, with the residue report still due
    for thread in (0, 1):
        for late in (0, 1, 2):
            core.completer = never
            victim = core.issue(OP_FMADD, thread=thread, ra=1, rb=2, rc=3, rd=10)
            while core.cycle < victim.result_cycle + late:
                core.tick()
            core.tick(flush=thread)
            core.completer = eager
            core.settle()

    # completion and flush of one thread in one cycle
    core.completer = never
    first = core.issue(OP_FADD, thread=0, ra=1, rb=2, rd=13)
    core.issue(OP_FMUL, thread=0, ra=1, rb=2, rd=14)
    core.issue(OP_FMUL, thread=1, ra=1, rb=2, rd=14)
    core.ticks(10)
    core.tick(complete=0, flush=0)
    assert first.completed is not None
    core.completer = eager
    core.issue(OP_FADD, thread=0, ra=13, rb=14, rd=15)
    core.settle()

    # a discarded result is never forwarded nor written
    core.completer = never
    core.issue(OP_FMUL, thread=1, ra=4, rb=5, rd=6)
    core.ticks(9)
    core.issue(OP_FADD, thread=1, ra=6, rb=6, rd=7)
    core.tick(flush=1)
    core.completer = eager
    core.issue(OP_FADD, thread=1, ra=6, rb=6, rd=7)
    core.settle()
    core.issue(OP_FADD, thread=1, ra=6, rb=7, rd=8)
    core.settle()

    # issue and flush of the same thread allocate nothing, next to a full hold queue
    core.completer = never
    stream(core, HOLD_SLOTS - 1, threads=(1,), ops=(OP_FADD, OP_FMUL), pool=range(8), rd_pool=range(16, 24))
    while core.offered is not None:
        core.tick()
    core.offer(OP_FADD, thread=0, ra=1, rb=2, rd=9)
    core.tick(flush=0)
    for _ in range(4):
        core.offer(OP_FADD, thread=0, ra=1, rb=2, rd=9)
        core.tick()
        if core.offered is not None:
            break
    core.completer = eager
    core.settle()

    # flush of a CFGW in its issue cycle writes nothing, in its cycle 2 it has written
    core.offer(OP_CFGW, thread=1, cfg=0x5A5)
    core.tick(flush=1)
    core.issue(OP_CFGR, thread=0)
    core.issue(OP_CFGW, thread=1, cfg=0x6A3)
    core.tick()
    core.tick(flush=1)
    core.issue(OP_CFGR, thread=0)
    core.configure(inject=1 << 6)
    core.settle()

    # flushes against random traffic of both threads
    core.completer = lazy(0.5)
    for _ in range(2500):
        if core.offered is None and rng.random() < 0.85:
            thread = rng.getrandbits(1)
            op = rng.choice(FMA_OPS[:7] * 6 + (OP_FDIV, OP_FSQRT))
            spec = operation(core, thread, op, fmt=rng.getrandbits(1) if op in (OP_FDIV, OP_FSQRT) else 0,
                             pool=range(12), rd_pool=range(12, 32))
            if spec is not None:
                core.offer(**spec)
        flush = None
        if rng.random() < 0.06:
            thread = rng.getrandbits(1)
            if flush_safe(core, thread):
                flush = thread
        core.tick(flush=flush)
    return core.finish()


# RESET
def run_reset(seed):
    core = Core("reset", seed)
    core.start(inject=0x7F, check=True, gate=True)
    rng = core.rng
    for thread in (0, 1):
        fill_random(core, thread, fmt=0, near_one=True)

    def traffic(cycles):
        core.completer = lazy(0.6)
        for _ in range(cycles):
            if core.offered is None:
                thread = rng.getrandbits(1)
                op = rng.choice(FMA_OPS[:7] * 4 + (OP_FDIV,))
                spec = operation(core, thread, op, fmt=0, pool=range(16), rd_pool=range(16, 32))
                if spec is not None:
                    core.offer(**spec)
            core.tick()

    for length in (1, 2, 5, 1):
        traffic(60)

        # reset with transfers offered in its first cycle
        core.completer = None
        if core.offered is None:
            core.offer(**operation(core, 0, OP_FMADD, fmt=0, pool=range(16), rd_pool=range(16, 32)))
        thread = rng.getrandbits(1)
        core.tick(rst_n=0, load=(1, 2, f64(-99.0)), complete=thread, flush=1 - thread)
        core.ticks(length - 1, rst_n=0)

        # an issue and a load in the first cycle after reset
        core.completer = eager
        offered = urbino.decode(core.offered)["thread"]
        core.load(1 - offered, 7, f64(3.25))
        core.settle()
        core.issue(OP_FADD, thread=1, ra=7, rb=2, rd=8)
        core.issue(OP_CFGR, thread=0)
        core.configure(inject=0x7F)
        core.settle()

        # completed registers read their last load after reset, the divide engine starts empty
        for reg in range(16, 32, 5):
            core.issue(OP_FADD, thread=rng.getrandbits(1), ra=reg, rb=reg, rd=reg + 1 if reg < 31 else 0)
        core.issue(OP_FDIV, thread=0, ra=1, rb=3, rd=20)
        core.settle()
        for thread in (0, 1):
            for reg in range(16, 32):
                if core.model.regs[thread][reg] is None:
                    core.load(thread, reg, core.random_value(0))

    # reset in the first cycle after reset
    traffic(30)
    core.completer = None
    core.tick(rst_n=0)
    core.offered = None
    core.offer(OP_FMUL, thread=0, ra=1, rb=2, rd=3)
    core.tick()
    core.tick(rst_n=0)
    core.completer = eager
    core.issue(OP_FMUL, thread=0, ra=1, rb=2, rd=3)
    core.settle()
    return core.finish()


# CONFIGURATION AND RESIDUE INJECTION
def injection_cases(core, fmt):
    """Operand sets that pass every correction point, some with operands of residue 0."""
    f = fparith.FORMATS[fmt]
    one = f.one
    enc = f64 if fmt == 0 else f32
    cases = [
        (OP_FMUL, enc(1.5), enc(1.875), 0),
        (OP_FADD, enc(1.5), enc(1.875), 0),
        (OP_FSUB, enc(1.0), enc(3.0), 0),
        (OP_FSUB, enc(1.875), enc(1.5), 0),
        (OP_FMADD, enc(1.5), enc(1.875), enc(-7.5)),
        (OP_FMSUB, enc(1.875), enc(1.875), enc(1.5)),
        (OP_FNMSUB, enc(3.0), enc(1.25), enc(2.0)),
        (OP_FNMADD, enc(1.5), enc(-1.5), enc(0.75)),
        (OP_FMADD, enc(1.5), enc(2.0 ** -40), enc(1.875)),
        (OP_FMSUB, enc(1.875), enc(2.0 ** -40), enc(1.0)),
        (OP_FADD, enc(2.0 ** -40), enc(-1.875), 0),
        (OP_FMADD, 0, one, enc(1.5)),
        (OP_FMUL, 1, one, 0),
        (OP_FDIV, enc(1.875), enc(1.5), 0),
        (OP_FDIV, enc(3.0), enc(7.0), 0),
        (OP_FSQRT, enc(2.25), 0, 0),
        (OP_FSQRT, enc(1.875), 0, 0),
        (OP_FADD, f.infinity, one, 0),
        (OP_FMUL, f.largest, enc(4.0), 0),
        (OP_FDIV, one, 0, 0),
        (OP_FSQRT, enc(-4.0), 0, 0),
        (OP_FEQ, one, one, 0),
        (OP_FCVTFI, enc(2.5), 0, 0),
    ]
    for _ in range(7):
        op = core.rng.choice(FMA_OPS[:7] + (OP_FDIV, OP_FSQRT))
        cases.append((op,) + tuple(core.shapes.case(op, fmt)[1:]))
    return cases


def run_cases(core, divides=True):
    """Thread 0 works through binary64 cases and thread 1 through binary32 ones, ten at a time."""
    chunks = {}
    for thread in (0, 1):
        cases = [case for case in injection_cases(core, thread) if divides or case[0] not in (OP_FDIV, OP_FSQRT)]
        chunks[thread] = [cases[n:n + 10] for n in range(0, len(cases), 10)]

    def make(core, thread):
        loads = {}
        ops = []
        for n, (op, a, b, c) in enumerate(chunks[thread].pop(0)):
            loads.update({3 * n: a, 3 * n + 1: b, 3 * n + 2: c})
            ops.append(dict(op=op, fmt=thread, rm=core.rng.randrange(5), thread=thread,
                            ra=3 * n, rb=3 * n + 1, rc=3 * n + 2, rd=30 + (n & 1)))
        return loads, ops

    run_batches(core, make, min(len(chunks[0]), len(chunks[1])))


def run_config(seed):
    core = Core("config", seed)
    core.start(check=True, gate=True)
    rng = core.rng

    # writes and reads
    for value in (0x000, 0x7FF, 0x555, 0x2AA, 0x400, 0x200, 0x001, 0x100):
        core.issue(OP_CFGW, thread=rng.getrandbits(1), cfg=value)
        core.issue(OP_CFGR, thread=rng.getrandbits(1))
    core.issue(OP_CFGW, thread=0, cfg=0x3C3)
    core.tick()
    core.issue(OP_CFGR, thread=1)
    core.settle()

    # no injection: nothing is reported, including effective subtractions and dominant addends
    core.configure(inject=0)
    core.settle()
    run_cases(core)
    core.settle()

    # each point alone, then all of them
    for point in list(range(9)) + [None]:
        inject = (1 << 9) - 1 if point is None else 1 << point
        core.configure(inject=inject)
        core.settle()
        run_cases(core, divides=point is None or point >= 7)
        core.settle()

    # injection with check_en low reports nothing
    core.configure(inject=(1 << 9) - 1, check=False)
    core.settle()
    run_cases(core)
    core.settle()

    # mask changed while operations are in flight
    for thread in (0, 1):
        fill_random(core, thread, range(8), fmt=0, near_one=True)
    for _ in range(6):
        stream(core, rng.randrange(2, 12), ops=FMA_OPS[:7], fmt=0, pool=range(8), rd_pool=range(8, 32))
        while core.offered is not None:
            core.tick()
        core.offer(OP_CFGW, thread=rng.getrandbits(1),
                   cfg=rng.getrandbits(9) | rng.choice((0, CFG_CHECK_EN, CFG_CHECK_EN)) | CFG_GATE_EN)
        core.tick()
    stream(core, 20, ops=FMA_OPS[:7], fmt=0, pool=range(8), rd_pool=range(8, 32))
    core.settle()

    # divide and FMA errors adjacent on the bus
    core.configure(inject=(1 << 7) | (1 << 8) | (1 << 0))
    core.settle()
    for thread in (0, 1):
        core.load(thread, 1, f64(1.875))
        core.load(thread, 2, f64(1.5))
    for op, fmt in ((OP_FDIV, 0), (OP_FSQRT, 1), (OP_FDIV, 1), (OP_FSQRT, 0)):
        div = core.issue(op, fmt=fmt, thread=0, ra=1, rb=2, rd=5)
        core.ticks(3)
        before = div.result_cycle - FMA_LATENCY - 1
        while core.cycle < before:
            core.tick()
        core.issue(OP_FMUL, thread=1, ra=1, rb=2, rd=6)
        core.offer(OP_FADD, thread=1, ra=1, rb=2, rd=7)
        while core.offered is not None:
            core.tick()
        core.settle()
    return core.finish()


# SUSTAINED WORKLOAD
POINT_REPORTS = 8                # fewest errors reported for each point injected alone


def run_workload(seed, window=3000, divide_phase=640, quiet=480):
    core = Core("workload", seed, junk=False)
    core.start(check=True, gate=True)
    rng = core.rng
    for thread in (0, 1):
        fill_random(core, thread, fmt=0, near_one=True)

    # Two sources near 2^-70 give fused products and FADD, FSUB first operands that a near-one addend
    # dominates, which the bypass point needs.
    binary64 = fparith.FORMATS[0]
    for thread in (0, 1):
        for reg in (10, 11):
            core.load(thread, reg, core.shapes.normal(binary64, binary64.bias - 72, binary64.bias - 68))

    # divides and square roots with an idle engine
    for op, fmt in ((OP_FDIV, 0), (OP_FSQRT, 0), (OP_FDIV, 1), (OP_FSQRT, 1)):
        core.issue(op, fmt=fmt, thread=rng.getrandbits(1), ra=1, rb=2, rd=20)
        core.settle()

    core.completer = keep(HOLD_ENTRIES)
    ops = FMA_OPS[:7] * 4 + FMA_OPS[7:]

    def offer_fma(threads=(0, 1)):
        for _ in range(8):
            thread = rng.choice(threads)
            pool = range(12) if rng.random() < 0.7 else range(32)
            spec = operation(core, thread, rng.choice(ops), fmt=0 if rng.random() < 0.8 else 1,
                             pool=pool, rd_pool=range(12, 32))
            if spec is not None:
                core.offer(**spec)
                return
        raise AssertionError("no readable source")

    # Square roots read only registers that are positive in their format, so that most of them are checked.
    # Registers 0 to 11 of thread 0 keep their loaded values, because every destination lies in 12 to 31.
    def offer_divide():
        op = rng.choice((OP_FDIV, OP_FSQRT))
        fmt = 0 if rng.random() < 0.8 else 1
        sign = 63 if fmt == 0 else 31
        pool = [reg for reg in range(12) if op == OP_FDIV or not core.model.regs[0][reg] >> sign & 1]
        core.offer(op, fmt=fmt, rm=rng.randrange(8), thread=0, ra=rng.choice(pool), rb=rng.randrange(12),
                   rc=rng.randrange(32), rd=rng.randrange(12, 32))

    # The next divide issues in D - 2 of the one in the engine, so that it starts in D + 1 and the engine never
    # idles. An earlier issue would hold two divides outstanding, which refuses every issue until D. Thread 1
    # offers FMAs in the other cycles. Thread 0 offers nothing else, because its results would wait behind a
    # divide for completion and fill the hold queue.
    def divide_due():
        model = core.model
        if model.engine is None:
            return not model.divides
        return len(model.divides) == 1 and core.cycle >= model.engine.result_cycle - 2

    def divide_traffic(cycles, inject=None):
        while core.offered is not None:
            core.tick()
        if inject is not None:
            core.offer(OP_CFGW, thread=1, cfg=inject | CFG_CHECK_EN | CFG_GATE_EN)
        for _ in range(cycles):
            if core.offered is None:
                if divide_due():
                    offer_divide()
                else:
                    offer_fma(threads=(1,))
            core.tick()
        while core.offered is not None:
            core.tick()

    def engine_idle():
        model = core.model
        return not model.divides and model.engine is None and model.wait is None

    # no injection, divides among FMAs
    divide_traffic(quiet)
    while not engine_idle():
        if core.offered is None:
            offer_fma()
        core.tick()

    # steady window with exactly HOLD_ENTRIES results awaiting completion
    masks = [0, 1 << 0, 1 << 1, 1 << 2, 1 << 3, 1 << 4, 1 << 5, 1 << 6, 0x7F, 0]
    phase = window // len(masks)

    def offer_next(n):
        if n % phase == 0 and n // phase < len(masks):
            mask = masks[n // phase]
            core.offer(OP_CFGW, thread=rng.getrandbits(1), cfg=mask | CFG_CHECK_EN | CFG_GATE_EN)
            return
        offer_fma()

    warm = 0
    while len(core.model.awaiting()) < HOLD_ENTRIES or warm < 40:
        if core.offered is None:
            offer_fma()
        core.tick()
        warm += 1
    core.window = True
    for n in range(window):
        if core.offered is not None:
            raise AssertionError(f"workload cycle {core.cycle}: issue refused in the steady window")
        offer_next(n)
        core.tick()
    core.window = False

    # divide and square-root points, all nine points, then no injection, among FMAs
    for inject in (1 << 7, 1 << 8, CFG_INJECT):
        divide_traffic(divide_phase, inject)
    divide_traffic(quiet, 0)
    rows = core.finish()

    # every point reported alone
    alone = [op.config & CFG_INJECT for op in core.model.history if op.appeared and op.reports]
    short = [point for point in range(9) if alone.count(1 << point) < POINT_REPORTS]
    if short:
        raise AssertionError(f"workload: points {short} report fewer than {POINT_REPORTS} errors injected alone")
    return rows


# HOLD-QUEUE CREDIT
def run_credit(seed):
    core = Core("credit", seed)
    core.start(check=True, gate=True)
    rng = core.rng
    for thread in (0, 1):
        fill_random(core, thread, range(12), fmt=0, near_one=True)

    for waiting in (HOLD_ENTRIES, HOLD_ENTRIES + 1, HOLD_ENTRIES + 2, HOLD_ENTRIES + 3, HOLD_ENTRIES + 4):
        core.completer = keep(waiting)
        stream(core, 150, pool=range(12), rd_pool=range(12, 32))
    core.settle()

    # divides in flight beside HOLD_ENTRIES waiting results
    core.completer = keep(HOLD_ENTRIES)
    stream(core, 300, ops=FMA_OPS[:7] * 5 + (OP_FDIV, OP_FSQRT), pool=range(12), rd_pool=range(12, 32))
    core.settle()

    # nothing completes until the queue is full, then completion resumes
    for thread_set in ((0, 1), (1,), (0,)):
        core.completer = never
        stream(core, HOLD_SLOTS + 15, threads=thread_set, pool=range(12), rd_pool=range(12, 32))
        assert core.offered is not None and len(core.model.hold) == HOLD_SLOTS
        core.completer = eager
        stream(core, 60, threads=thread_set, pool=range(12), rd_pool=range(12, 32))
        core.settle()

    # a full queue drained by a flush of one thread
    core.completer = never
    stream(core, HOLD_SLOTS + 10, pool=range(12), rd_pool=range(12, 32))
    core.tick(flush=rng.getrandbits(1))
    core.completer = keep(HOLD_ENTRIES)
    stream(core, 100, pool=range(12), rd_pool=range(12, 32))
    return core.finish()


# THREADS
def run_threads(seed):
    core = Core("threads", seed)
    core.start(check=True, gate=True)
    rng = core.rng
    for thread in (0, 1):
        fill_random(core, thread, fmt=0, near_one=True)

    # thread 1 completes while an older operation of thread 0 waits for its result
    for producer_op in (OP_FDIV, OP_FMADD):
        core.completer = never
        older = core.issue(producer_op, thread=0, ra=1, rb=2, rc=3, rd=20)
        younger = [core.issue(OP_FADD, thread=1, ra=n, rb=n + 1, rd=20 + n) for n in range(1, 5)]
        core.ticks(8)
        for op in younger:
            core.tick(complete=1)
        core.tick(complete=0, may_ignore=producer_op == OP_FDIV)
        assert all(op.completed is not None for op in younger)
        assert (older.completed is None) == (producer_op == OP_FDIV)
        core.completer = eager
        core.settle()

    # a flush of thread 0 leaves thread 1 alone
    for _ in range(4):
        core.completer = never
        for n in range(10):
            core.issue(rng.choice(FMA_OPS[:7]), thread=n & 1, ra=rng.randrange(16), rb=rng.randrange(16),
                       rc=rng.randrange(16), rd=16 + n)
        core.ticks(rng.randrange(12))
        core.tick(flush=0)
        core.completer = eager
        core.ticks(6)
        core.issue(OP_FADD, thread=1, ra=17, rb=19, rd=30)
        core.issue(OP_FADD, thread=0, ra=16, rb=18, rd=30)
        core.settle()

    # completion by thread out of global order
    core.completer = lazy(0.5)
    for _ in range(2000):
        if core.offered is None and rng.random() < 0.9:
            thread = rng.getrandbits(1) if rng.random() < 0.5 else int(core.cycle // 50 % 2)
            spec = operation(core, thread, rng.choice(FMA_OPS[:7] * 8 + (OP_FDIV, OP_FSQRT)), fmt=0,
                             pool=range(16), rd_pool=range(16, 32))
            if spec is not None:
                core.offer(**spec)
        ignored = rng.random() < 0.03
        core.tick(complete=rng.getrandbits(1) if ignored else None, may_ignore=ignored)
    return core.finish()


# CONSTRAINED RANDOM
def run_random(seed, cycles=15000):
    core = Core("random", seed)
    core.start(check=True, gate=True)
    rng = core.rng
    for thread in (0, 1):
        fill_random(core, thread)
    mode = {0: "run", 1: "run"}
    pending = {0: [], 1: []}
    core.completer = lazy(0.7)
    ops = FMA_OPS * 3 + FMA_OPS[:7] * 6 + (OP_FDIV, OP_FSQRT) * 2 + (OP_CFGW, OP_CFGR) + RESERVED[:3]
    for _ in range(cycles):
        for thread in (0, 1):
            if mode[thread] == "run" and rng.random() < 0.004:
                mode[thread] = "drain"
            if mode[thread] == "drain" and core.drained(thread):
                offered = core.offered is not None and urbino.decode(core.offered)["thread"] == thread
                if not offered:
                    mode[thread] = "load"
                    pending[thread] = [(reg, core.random_value()) for reg in rng.sample(range(32), rng.randrange(1, 12))]
        load = None
        for thread in rng.sample((0, 1), 2):
            if mode[thread] == "load" and pending[thread]:
                reg, value = pending[thread].pop()
                load = (thread, reg, value)
                if not pending[thread]:
                    mode[thread] = "run"
                break
        if core.offered is None and rng.random() < 0.75:
            runnable = [t for t in (0, 1) if mode[t] == "run"]
            if runnable:
                thread = rng.choice(runnable)
                op = rng.choice(ops)
                if op == OP_CFGW:
                    core.offer(OP_CFGW, thread=thread, cfg=rng.getrandbits(9) | CFG_CHECK_EN | rng.choice((0, CFG_GATE_EN)))
                else:
                    spec = operation(core, thread, op)
                    if spec is not None:
                        core.offer(**spec)
        flush = None
        if rng.random() < 0.01:
            thread = rng.getrandbits(1)
            if flush_safe(core, thread):
                flush = thread
        core.tick(load=load, flush=flush)
    return core.finish()


RUNS = {
    "arith": (run_arith, 11),
    "divsqrt": (run_divsqrt, 12),
    "forward": (run_forward, 13),
    "flush": (run_flush, 14),
    "reset": (run_reset, 15),
    "config": (run_config, 16),
    "workload": (run_workload, 17),
    "credit": (run_credit, 18),
    "threads": (run_threads, 19),
    "random": (run_random, 20),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the testbench vector files.")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--seed", type=int, default=None, help="seed for every named run instead of its own")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args(argv)
    for name in args.runs:
        function, seed = RUNS[name]
        seed = seed if args.seed is None else args.seed
        rows = function(seed)
        path = write_cases(name, seed, rows, args.out)
        verify(name, seed, rows, path)
        issued = sum(1 for row in rows if row.inputs.issue_valid and row.expected["issue_ready"] == 1)
        reports = sum(1 for row in rows if row.expected["residue_error"])
        print(f"{name}: {len(rows)} cycles, {issued} issued, {reports} residue errors expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
