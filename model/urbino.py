import pathlib
import re
from dataclasses import dataclass

import fparith

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "fpu_pkg.sv"


def package_constants(path=PACKAGE):
    """Integer localparams of fpu_pkg."""
    constants = {}
    text = path.read_text()
    for name, value in re.findall(r"localparam\s+(?:logic\s*\[[^\]]*\]|int)\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip().replace("_", "")
        sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F]+)", value)
        if sized:
            constants[name] = int(sized.group(2), {"h": 16, "d": 10, "b": 2}[sized.group(1)])
        else:
            constants[name] = int(value, 0)
    return constants


PKG = package_constants()

OP_FADD = PKG["OP_FADD"]
OP_FSUB = PKG["OP_FSUB"]
OP_FMUL = PKG["OP_FMUL"]
OP_FMADD = PKG["OP_FMADD"]
OP_FMSUB = PKG["OP_FMSUB"]
OP_FNMSUB = PKG["OP_FNMSUB"]
OP_FNMADD = PKG["OP_FNMADD"]
OP_FEQ = PKG["OP_FEQ"]
OP_FLT = PKG["OP_FLT"]
OP_FLE = PKG["OP_FLE"]
OP_FCVTF = PKG["OP_FCVTF"]
OP_FCVTIF = PKG["OP_FCVTIF"]
OP_FCVTFI = PKG["OP_FCVTFI"]
OP_FDIV = PKG["OP_FDIV"]
OP_FSQRT = PKG["OP_FSQRT"]
OP_CFGW = PKG["OP_CFGW"]
OP_CFGR = PKG["OP_CFGR"]

FMA_LATENCY = PKG["FMA_LATENCY"]
DIV64_ITER = PKG["DIV64_ITER"]
DIV32_ITER = PKG["DIV32_ITER"]
CFG_W = PKG["CFG_W"]

HOLD_ENTRIES = 8
HOLD_SLOTS = HOLD_ENTRIES + 11
DIVIDES_OUTSTANDING = 2
SLOT_LEAD = 9                    # R is cleared at the end of D - 9, so nothing issues in D - 8

CFG_INJECT = (1 << 9) - 1
CFG_CHECK_EN = 1 << 9
CFG_GATE_EN = 1 << 10

# OPERAND USE
READS_AB = {OP_FADD, OP_FSUB, OP_FMUL, OP_FEQ, OP_FLT, OP_FLE, OP_FDIV}
READS_ABC = {OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD}
READS_A = {OP_FCVTF, OP_FCVTIF, OP_FCVTFI, OP_FSQRT}
WRITES_RD = {OP_FADD, OP_FSUB, OP_FMUL, OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD,
             OP_FCVTF, OP_FCVTIF, OP_FDIV, OP_FSQRT}
DIVIDE_CLASS = {OP_FDIV, OP_FSQRT}


def sources(op):
    """Operand positions (0 a, 1 b, 2 c) that an opcode reads."""
    if op in READS_ABC:
        return (0, 1, 2)
    if op in READS_AB:
        return (0, 1)
    if op in READS_A:
        return (0,)
    return ()


def issue_word(op, fmt=0, rm=0, thread=0, ra=0, rb=0, rc=0, rd=0, tag=0, cfg=0):
    return ((op << 43) | (fmt << 42) | (rm << 39) | (thread << 38) | (ra << 33) | (rb << 28)
            | (rc << 23) | (rd << 18) | (tag << 12) | cfg)


def decode(word):
    return dict(op=(word >> 43) & 31, fmt=(word >> 42) & 1, rm=(word >> 39) & 7,
                thread=(word >> 38) & 1, ra=(word >> 33) & 31, rb=(word >> 28) & 31,
                rc=(word >> 23) & 31, rd=(word >> 18) & 31, tag=(word >> 12) & 63,
                cfg=word & ((1 << CFG_W) - 1))


class AmbiguousStimulus(Exception):
    """The stimulus reaches a case whose outcome the interface leaves open."""


class ModelError(Exception):
    pass


@dataclass
class Inputs:
    rst_n: int = 1
    issue_valid: int = 0
    issue_data: int = 0
    load_valid: int = 0
    load_thread: int = 0
    load_reg: int = 0
    load_data: int = 0
    complete_valid: int = 0
    complete_thread: int = 0
    flush_valid: int = 0
    flush_thread: int = 0


OUTPUTS = ("issue_ready", "result_valid", "result_tag", "result_data", "result_flags",
           "residue_error", "residue_error_tag", "scan_out")


class Operation:
    def __init__(self, word, cycle, sequence):
        fields = decode(word)
        self.word = word
        self.sequence = sequence
        self.issue_cycle = cycle
        self.op = fields["op"]
        self.fmt = fields["fmt"]
        self.rm = fields["rm"]
        self.thread = fields["thread"]
        self.ra = fields["ra"]
        self.rb = fields["rb"]
        self.rc = fields["rc"]
        self.rd = fields["rd"]
        self.tag = fields["tag"]
        self.cfg = fields["cfg"]
        self.writes = self.op in WRITES_RD
        self.divide = self.op in DIVIDE_CLASS
        self.registers = tuple((self.ra, self.rb, self.rc)[i] for i in sources(self.op))
        self.operands = (0, 0, 0)
        self.result_cycle = None if self.divide else cycle + FMA_LATENCY
        self.start_cycle = None
        self.data = None
        self.flags = None
        self.config = None
        self.reports = None          # residue error expected, None when unknown
        self.completed = None        # cycle of completion
        self.discarded = None        # cycle of the discarding flush
        self.appeared = False        # the result was on the bus
        self.dropped = False         # emptied by a reset

    def __repr__(self):
        return f"Operation(tag={self.tag} op={self.op:#x} thread={self.thread} issue={self.issue_cycle})"


class Urbino:
    def __init__(self):
        self.cycle = 0
        self.known = False
        self.in_reset = False
        self.sequence = 0
        self.regs = [[None] * 32 for _ in range(2)]
        self.bank0 = [[None] * 32 for _ in range(2)]
        self.history = []
        self._clear()
        self.ready = None
        self.config = None

    def _clear(self):
        self.hold = []               # allocated operations, oldest first
        self.divides = []            # outstanding divides
        self.fma_pipe = {}           # issue cycle -> FMA-class operation
        self.divide_pipe = {}        # issue cycle -> divide not yet in the engine or the wait register
        self.engine = None
        self.wait = None
        self.bus = None              # operation on the bus in this cycle
        self.bus_previous = None
        self.report = None           # operation whose residue error is due in this cycle
        self.events = {}

    # OUTPUTS
    def outputs(self, rst_n):
        out = dict.fromkeys(OUTPUTS)
        out["issue_ready"] = 0 if not rst_n else self.ready
        if not self.known or (not rst_n and not self.in_reset):
            return out

        bus = self.bus
        out["result_valid"] = int(bus is not None)
        if bus is not None:
            out["result_tag"] = bus.tag
            out["result_data"] = bus.data
            out["result_flags"] = bus.flags

        report = self.report
        if report is None:
            out["residue_error"] = 0
        elif report.reports is None:
            out["residue_error"] = None
        else:
            out["residue_error"] = int(report.reports)
            if report.reports:
                out["residue_error_tag"] = report.tag
        return out

    # RESET
    def _reset(self):
        for op in self.hold:
            if op.op == OP_CFGW and op.issue_cycle == self.cycle - 1:
                raise AmbiguousStimulus(f"cycle {self.cycle}: reset in the cycle in which a CFGW writes")
        for op in self.hold:
            op.dropped = True
        self._clear()
        self.known = True
        self.in_reset = True
        self.ready = 1
        self.config = 0
        for thread in range(2):
            self.regs[thread] = list(self.bank0[thread])

    # ONE CYCLE
    def step(self, inputs):
        c = self.cycle
        events = {}
        if not inputs.rst_n:
            self._reset()
            self.events = {"reset": True}
            self.cycle += 1
            return
        if not self.known:
            raise ModelError(f"cycle {c}: rst_n high before the first reset")
        self.in_reset = False

        # completion
        if inputs.complete_valid:
            oldest = self.oldest(inputs.complete_thread)
            if oldest is not None and oldest.result_cycle is not None and oldest.result_cycle < c:
                oldest.completed = c
                self.hold.remove(oldest)
                if oldest.writes:
                    self.regs[oldest.thread][oldest.rd] = oldest.data
                events["completed"] = oldest
            else:
                events["ignored_completion"] = oldest

        # flush
        idle = self.engine is None
        wait_flushed = False
        if inputs.flush_valid:
            flushed = [op for op in self.hold if op.thread == inputs.flush_thread]
            for op in flushed:
                self._discard(op, c)
            events["flushed"] = flushed
            if self.engine is not None and self.engine.discarded is not None:
                self.engine = None
            if self.wait is not None and self.wait.discarded is not None:
                self.wait = None
                wait_flushed = True

        # load
        if inputs.load_valid:
            self.regs[inputs.load_thread][inputs.load_reg] = inputs.load_data
            self.bank0[inputs.load_thread][inputs.load_reg] = inputs.load_data

        # issue
        accepted = bool(inputs.issue_valid) and self.ready == 1
        if accepted:
            op = Operation(inputs.issue_data, c, self.sequence)
            self.sequence += 1
            self.history.append(op)
            events["issued"] = op
            if inputs.flush_valid and inputs.flush_thread == op.thread:
                op.discarded = c
            else:
                self._accept(op, c)

        # divide engine
        candidate = self.divide_pipe.pop(c - 2, None)
        if candidate is not None and candidate.discarded is not None:
            candidate = None
        if idle:
            ready = [op for op in (self.wait, candidate) if op is not None]
            if ready:
                self._start(ready[0], c + 1)
                self.wait = ready[1] if len(ready) > 1 else None
        elif candidate is not None:
            if self.wait is not None:
                raise ModelError(f"cycle {c}: three divides outstanding")
            self.wait = candidate

        # result for the next cycle
        upcoming = []
        fma = self.fma_pipe.pop(c + 1 - FMA_LATENCY, None)
        if fma is not None and fma.discarded is None:
            upcoming.append(fma)
        if self.engine is not None and self.engine.result_cycle == c + 1:
            upcoming.append(self.engine)
            self.engine = None
        if len(upcoming) > 1:
            raise ModelError(f"cycle {c + 1}: two results on the bus")
        self.divides = [op for op in self.divides
                        if op.discarded is None and (op.result_cycle is None or op.result_cycle > c + 1)]

        # residue report two cycles after the result
        previous = self.bus_previous
        self.report = previous if previous is not None and previous.reports is not False else None
        self.bus_previous = self.bus
        self.bus = upcoming[0] if upcoming else None
        if self.bus is not None:
            self.bus.appeared = True

        # ready for the next cycle
        blocked = self.engine is not None and self.engine.result_cycle == c + SLOT_LEAD
        self.ready = int(len(self.hold) < HOLD_SLOTS and len(self.divides) < DIVIDES_OUTSTANDING and not blocked)

        self.events = events
        self.cycle += 1

    def _discard(self, op, c):
        op.discarded = c
        self.hold.remove(op)
        if op.op == OP_CFGW and op.issue_cycle == c - 1:
            raise AmbiguousStimulus(f"cycle {c}: flush of a CFGW in its cycle 1")

    def _accept(self, op, c):
        values = []
        for position, reg in zip(sources(op.op), op.registers):
            values.append((position, self.read(op.thread, reg, c)))
        operands = [0, 0, 0]
        known = True
        for position, value in values:
            if value is None:
                known = False
            else:
                operands[position] = value
        op.operands = tuple(operands)
        op.config = self.config

        if known:
            op.data, op.flags = fparith.execute(op.op, op.fmt, op.rm, *op.operands, cfg=self.config)
            checked = fparith.checked(op.op, op.fmt, *op.operands, op.flags) and bool(self.config & CFG_CHECK_EN)
            if checked:
                points = fparith.point_mask(fparith.passed_points(op.op, op.fmt, *op.operands))
                op.reports = bool(points & self.config & CFG_INJECT)
            else:
                op.reports = False

        if op.op == OP_CFGW:
            self.config = op.cfg
        self.hold.append(op)
        if op.divide:
            self.divides.append(op)
            self.divide_pipe[c] = op
        else:
            self.fma_pipe[c] = op

    def _start(self, op, start):
        op.start_cycle = start
        op.result_cycle = start + (DIV32_ITER if op.fmt else DIV64_ITER)
        self.engine = op

    # QUERIES
    def oldest(self, thread):
        for op in self.hold:
            if op.thread == thread:
                return op
        return None

    def read(self, thread, reg, c):
        """Value read in cycle c, after this cycle's completion and load."""
        for op in reversed(self.hold):
            if (op.thread == thread and op.writes and op.rd == reg
                    and op.result_cycle is not None and op.result_cycle <= c + 1):
                return op.data
        return self.regs[thread][reg]

    def producer(self, thread, reg):
        """Youngest allocated operation of the thread that writes reg."""
        for op in reversed(self.hold):
            if op.thread == thread and op.writes and op.rd == reg:
                return op
        return None

    def awaiting(self, c=None):
        """Allocated operations whose result has been on the bus."""
        c = self.cycle if c is None else c
        return [op for op in self.hold if op.result_cycle is not None and op.result_cycle <= c]
