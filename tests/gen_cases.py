#!/usr/bin/env python3
# Testbench stimulus and expected reports

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

try:
    from tpmi.block import Block, unpack_report
    from tpmi.codebook import CANDIDATES, scale_code, subset
    from tpmi.engine import candidate_score
    from tpmi.est import estimate_run
    from tpmi.fixed import to_signed
    from tpmi.gram import gram, unpack_word
    from tpmi.proj import project
except ImportError as error:
    print(f"gen_cases: cannot import the reference model from model/: {error}", file=sys.stderr)
    sys.exit(1)

HEADER = "// made by tests/gen_cases.py"

# command words of tb/tpmi_tb.sv
OP_INFO = 0x0
OP_SRS = 0x1
OP_IDLE = 0x2
OP_ALIGN = 0x3
OP_WAIT_REPORTS = 0x4
OP_WAIT_AXI = 0x5
OP_WRITE = 0x6
OP_READ = 0x7
OP_WRITE_READ = 0x8
OP_SET = 0x9
OP_UPSTREAM = 0xA
OP_ORDER = 0xB
OP_FIGURE = 0xC
OP_PRINT = 0xD
OP_END = 0xF
INFO_MAGIC = 0x7B5

SET_CORE_RESET = 0
SET_AXI_RESET = 1
SET_RPT_READY = 2
SET_BREADY = 3
SET_RREADY = 4
SET_QUIET = 5

FIGURE_GROUP_CYCLES = 0
FIGURE_USER_CYCLES = 1
FIGURE_LATENCY = 2
FIGURE_LOAD_START = 3
FIGURE_LOAD_END = 4
FIGURE_IDLE_START = 5
FIGURE_IDLE_END = 6

# register map
ID = 0x000
CTRL = 0x004
USER_EN = 0x008
CLEAR = 0x00C
RUN_DROPS = 0x010
OCC_DROPS = 0x014
REPORTS = 0x018
STATUS = 0x01C
ID_VALUE = 0x54504D49


def zc_reg(user):
    return 0x100 + 0x20 * user


def recip_reg(user):
    return 0x104 + 0x20 * user


def shape_reg(user):
    return 0x108 + 0x20 * user


def noise_reg(user):
    return 0x10C + 0x20 * user


def mode_reg(user):
    return 0x110 + 0x20 * user


# scoring takes about 200 cycles a group; the waits allow far more
CYCLES_PER_GROUP = 1000
FAR = float("inf")

# Throughput limits of the plan. A 16-group user is held near the plan's estimate of 16 x 200 + 70 cycles
# instead, so that a loss of a few cycles a group shows up long before the limit is reached.
GROUP_CYCLES_LIMIT = 320
USER_CYCLES_LIMIT = 3400
LATENCY_LIMIT = 5120


def is_prime(value):
    if value < 2:
        return False
    return all(value % divisor for divisor in range(2, math.isqrt(value) + 1))


def zc_length(count):
    # 3GPP TS 38.211, clause 5.2.2.1: the largest prime below the sequence length
    length = count - 1
    while length >= 11 and not is_prime(length):
        length -= 1
    return length if length >= 11 else 11


def zc_root(group, n_zc, v=0):
    # 3GPP TS 38.211, clause 5.2.2.1, sequences of 72 or more
    qbar = n_zc * (group + 1) / 31
    q = math.floor(qbar + 0.5) + v * (-1) ** math.floor(2 * qbar)
    return min(max(q % n_zc, 1), n_zc - 1)


def zc_recip(n_zc):
    return (2 * (1 << 24) + n_zc) // (2 * n_zc)


class Shape:
    def __init__(self, groups, res_per_group, comb4, n_cs, q, n_zc, noise, coherence):
        self.groups = groups
        self.res_per_group = res_per_group
        self.comb4 = comb4
        self.n_cs = n_cs
        self.q = q
        self.n_zc = n_zc
        self.recip = zc_recip(n_zc)
        self.noise = noise
        self.coherence = coherence

    @property
    def length(self):
        return self.groups * self.res_per_group

    def registers(self, user):
        shape = self.n_cs | int(self.comb4) << 8 | (self.groups - 1) << 16 | self.res_per_group << 24
        return [
            (zc_reg(user), self.q | self.n_zc << 16),
            (recip_reg(user), self.recip),
            (shape_reg(user), shape),
            (noise_reg(user), self.noise),
            (mode_reg(user), self.coherence),
        ]


def port_reference(length, q, n_zc, n_cs, comb4, port):
    # 3GPP TS 38.211, clause 6.4.1.4.2, four antenna ports
    n_cs_max = 12 if comb4 else 8
    shift = (n_cs + n_cs_max * port // 4) % n_cs_max
    n = np.arange(length)
    m = n % n_zc
    base = np.exp(-1j * np.pi * q * m * (m + 1) / n_zc)
    return np.exp(2j * np.pi * shift * n / n_cs_max) * base


def to_re32(values):
    real = np.clip(np.rint(values.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(values.imag), -32768, 32767).astype(np.int64)
    return [int(i & 0xFFFF) | int(q & 0xFFFF) << 16 for i, q in zip(real, imag)]


def received(h, shape, noise_var, rng):
    references = np.array([port_reference(shape.length, shape.q, shape.n_zc, shape.n_cs, shape.comb4, p)
                           for p in range(4)])
    # a list holds one channel for each group
    if isinstance(h, list):
        y = np.hstack([h[g] @ references[:, g * shape.res_per_group:(g + 1) * shape.res_per_group]
                       for g in range(shape.groups)])
    else:
        y = h @ references
    if noise_var > 0:
        scale = math.sqrt(noise_var / 2)
        y = y + scale * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    return [to_re32(y[r]) for r in range(4)]


PRECODERS = {index: (rank, tpmi, s, np.array([[complex(*entry) for entry in row] for row in v]))
             for index, rank, tpmi, s, v in CANDIDATES}


def float_scores(h, noise_var, coherence):
    # sum of log2(1 + SINR) after MMSE for each candidate, with the true channel
    gram = h.conj().T @ h
    scores = {}
    for index in subset(coherence):
        rank, _, s, v = PRECODERS[index]
        matrix = np.eye(rank) + v.conj().T @ gram @ v / (s * noise_var)
        scores[index] = float(np.log2(max(np.linalg.det(matrix).real, 1e-300)))
    return scores


def random_channel(rng, rms=3000.0):
    return rms * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / math.sqrt(2)


class Case:
    def __init__(self, name, seed, carrier):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.carrier = carrier
        self.words = []
        self.model = Block()
        self.position = 0
        self.cycles = 0
        self.wait_budget = 0
        self.reports = 0
        self.completed = []
        self.runs_dropped = 0
        self.occasions_dropped = 0
        self.reports_counted = 0
        self.shapes = {}
        self.channels = []
        self.reset_e = None
        self.reset_r = None
        self.shapes_at_completion = []
        self.writes_on_the_way = set()
        self.reads_on_the_way = set()

    # command words

    def emit(self, word):
        self.words.append(word & (1 << 64) - 1)

    def say(self, text):
        print(f"  {self.name}: {text}")
        data = text.encode("ascii")[:80]
        chunks = [data[i:i + 8].ljust(8, b"\0") for i in range(0, len(data), 8)]
        self.emit(OP_PRINT << 60 | len(chunks))
        for chunk in chunks:
            self.emit(int.from_bytes(chunk, "big"))

    def setting(self, item, value):
        self.emit(OP_SET << 60 | item << 56 | value)

    def figure(self, figure, first=0, count=0, limit=0):
        self.emit(OP_FIGURE << 60 | limit << 40 | count << 24 | first << 8 | figure)

    def _feeding(self, index):
        if self.reset_e is None:
            return True
        # the word at edge E only reaches state that the reset clears
        last = FAR if self.reset_r is None else self.reset_r + 2
        return not (self.reset_e <= index <= last)

    def _in_window(self):
        return self.reset_e is not None and (self.reset_r is None or self.position <= self.reset_r + 2)

    def srs(self, sop, eop, carrier, user, rxport, re32, mark=False):
        word = 1 | sop << 1 | eop << 2 | carrier << 3 | user << 6 | rxport << 10 | re32 << 12
        self.emit(OP_SRS << 60 | int(mark) << 59 | word)
        if self._feeding(self.position):
            self.model.sample(1, sop, eop, carrier, user, rxport, re32)
        self.position += 1
        self.cycles += 1

    def idle(self, count):
        if count <= 0:
            return
        self.emit(OP_IDLE << 60 | count)
        self.position += count
        self.cycles += count

    def align(self, parity):
        if self._in_window():
            raise RuntimeError(f"{self.name}: align inside a core reset window")
        self.emit(OP_ALIGN << 60 | parity)
        self.position += 2
        self.cycles += 2

    def quiet_pins(self, on):
        self.setting(SET_QUIET, int(on))

    # AXI

    # a read and a write of one register may pass each other on the way
    @staticmethod
    def _touched(addr):
        return {addr, RUN_DROPS, OCC_DROPS, REPORTS} if addr == CLEAR else {addr}

    def write(self, addr, data, strobe=0xF, order=0, delay=0, first=False):
        if self._touched(addr) & self.reads_on_the_way:
            self.wait_axi()
        self.writes_on_the_way |= self._touched(addr)
        self.emit(OP_WRITE << 60 | int(first) << 54 | delay << 50 | order << 48 | strobe << 44 | addr << 32 | data)
        self._apply(addr, data, strobe)

    def _apply(self, addr, data, strobe):
        self.model.write(addr, data, strobe)
        if addr == CLEAR and strobe & 1 and data & 1:
            self.runs_dropped = 0
            self.occasions_dropped = 0
            self.reports_counted = 0

    def read(self, addr, expect=None, mask=0xFFFFFFFF, first=False):
        if addr in self.writes_on_the_way:
            self.wait_axi()
        self.reads_on_the_way.add(addr)
        if expect is None:
            expect = self.model.read(addr)
        self.emit(OP_READ << 60 | int(first) << 54 | addr << 32 | expect)
        self.emit(mask)
        return expect

    def write_read(self, addr, data, strobe=0xF):
        old = self.model.read(addr)
        self._apply(addr, data, strobe)
        new = self.model.read(addr)
        self.writes_on_the_way = set()
        self.reads_on_the_way = set()
        self.emit(OP_WRITE_READ << 60 | strobe << 44 | addr << 32 | data)
        self.emit(new << 32 | old)

    def wait_axi(self, timeout=4000):
        if self._in_window():
            raise RuntimeError(f"{self.name}: wait inside a core reset window")
        self.emit(OP_WAIT_AXI << 60 | timeout)
        self.wait_budget += timeout
        self.writes_on_the_way = set()
        self.reads_on_the_way = set()

    def configure(self, user, shape):
        self.shapes[user] = shape
        for addr, value in shape.registers(user):
            self.write(addr, value)

    def enable(self, mask):
        self.write(USER_EN, mask)

    def settle(self):
        self.wait_axi()
        self.idle(8)

    # reports and counters

    def wait_reports(self, drain=False, timeout=None):
        if self._in_window():
            raise RuntimeError(f"{self.name}: wait inside a core reset window")
        groups = sum(self.shapes_at_completion)
        words = self.model.complete()
        if len(words) != len(self.completed):
            raise RuntimeError(f"{self.name}: the model scored {len(words)} users, the case completed {len(self.completed)}")
        for word, (user, h, noise_var, coherence) in zip(words, self.completed):
            if word >> 3 & 15 != user:
                raise RuntimeError(f"{self.name}: the model scored user {word >> 3 & 15} where the case completed user {user}")
            self.channels.append((word, h, noise_var, coherence))
        self.reports += len(words)
        self.reports_counted += len(words)
        self.completed = []
        self.shapes_at_completion = []
        self.model.finish_all()
        if timeout is None:
            timeout = 4000 + CYCLES_PER_GROUP * groups
        self.emit(OP_WAIT_REPORTS << 60 | int(drain) << 48 | timeout << 16 | self.reports)
        self.wait_budget += timeout
        return words

    def order(self, first, users):
        nibbles = 0
        for place, user in enumerate(users):
            nibbles |= user << 4 * place
        self.emit(OP_ORDER << 60 | len(users) << 16 | first)
        self.emit(nibbles)

    def counters(self, status=True):
        # read the counters once the stream has settled
        if self.completed:
            raise RuntimeError(f"{self.name}: counters read with reports outstanding")
        self.idle(24)
        run_drops = self.model.read(RUN_DROPS)
        occ_drops = self.model.read(OCC_DROPS)
        reports = self.model.read(REPORTS)
        own = (self.runs_dropped & 0xFFFF, self.occasions_dropped & 0xFFFF, self.reports_counted & 0xFFFF)
        if (run_drops, occ_drops, reports) != own:
            raise RuntimeError(f"{self.name}: model counters {(run_drops, occ_drops, reports)} differ from the case's {own}")
        self.read(RUN_DROPS)
        self.read(OCC_DROPS)
        self.read(REPORTS)
        if status:
            self.read(STATUS)
        self.wait_axi()

    def dropped(self, runs=0, occasions=0):
        self.runs_dropped += runs
        self.occasions_dropped += occasions

    # resets

    def core_reset_low(self):
        if self.reset_e is not None and self.reset_r is None:
            raise RuntimeError(f"{self.name}: core reset already low")
        self.setting(SET_CORE_RESET, 0)
        self.reset_e = self.position
        self.reset_r = None
        self.model.reset_core()
        self.completed = []
        self.shapes_at_completion = []
        self.runs_dropped = 0
        self.occasions_dropped = 0
        self.reports_counted = 0

    def core_reset_high(self):
        if self.position < self.reset_e + 4:
            raise RuntimeError(f"{self.name}: core reset held for fewer than 4 edges")
        self.setting(SET_CORE_RESET, 1)
        self.reset_r = self.position

    def axi_reset(self, edges=6, traffic=None):
        self.align(0)
        self.setting(SET_AXI_RESET, 0)
        self.model.reset_axi()
        if traffic:
            traffic(2 * edges)
        else:
            self.idle(2 * edges)
        self.setting(SET_AXI_RESET, 1)

    # SRS

    def other_word(self):
        carrier = int(self.rng.choice([c for c in range(8) if c != self.carrier]))
        fields = self.rng.integers(0, 1 << 16, size=4)
        self.srs(int(fields[0] & 1), int(fields[0] >> 1 & 1), carrier, int(fields[1] & 15), int(fields[1] >> 4 & 3),
                 int(fields[2]) | int(fields[3]) << 16)

    def run(self, user, port, res, sop=True, eop=True, others=0.0, mark=False):
        last = len(res) - 1
        for n, value in enumerate(res):
            while others and self.rng.random() < others:
                self.other_word()
            self.srs(int(sop and n == 0), int(eop and n == last), self.carrier, user, port, value,
                     mark=mark and n == last)

    def channel_runs(self, user, h=None, snr_db=None, shape=None, noise_var=None):
        shape = shape or self.shapes[user]
        if h is None:
            h = random_channel(self.rng)
        if noise_var is None:
            if snr_db is None:
                snr_db = float(self.rng.uniform(5.0, 30.0))
            power = float(np.mean(np.sum(np.abs(h) ** 2, axis=1)))
            noise_var = power / 10 ** (snr_db / 10)
        return received(h, shape, noise_var, self.rng), h, noise_var

    def occasion(self, user, h=None, snr_db=None, runs=None, noise_var=None, others=0.0, gap=0, mark=False):
        if runs is None:
            runs, h, noise_var = self.channel_runs(user, h, snr_db, noise_var=noise_var)
        for port in range(4):
            self.run(user, port, runs[port], others=others, mark=mark and port == 3)
            self.idle(gap)
        self.complete(user, h, noise_var)
        return runs

    def complete(self, user, h, noise_var, shape=None):
        shape = shape or self.shapes[user]
        self.completed.append((user, h, noise_var, shape.coherence))
        self.shapes_at_completion.append(shape.groups)

    # start and end

    def begin(self, quiet=False):
        if quiet:
            self.quiet_pins(True)
        self.reset_e = 0
        self.reset_r = None
        self.idle(8)
        self.setting(SET_CORE_RESET, 1)
        self.setting(SET_AXI_RESET, 1)
        self.reset_r = self.position
        self.idle(8)
        self.read(ID)
        self.write(CTRL, self.carrier)
        self.wait_axi()

    def finish(self):
        self.emit(OP_END << 60)

    def files(self, folder):
        expected = self.model.reports()
        if len(expected) != self.reports:
            raise RuntimeError(f"{self.name}: {len(expected)} model reports, {self.reports} waited for")
        watchdog = self.cycles + self.wait_budget + 20000
        info = OP_INFO << 60 | INFO_MAGIC << 48 | len(expected) << 32 | watchdog
        commands = [info] + self.words
        (folder / f"{self.name}.cmd").write_text(HEADER + "\n" + "".join(f"{word:016x}\n" for word in commands))
        (folder / f"{self.name}.rpt").write_text(HEADER + "\n" + "".join(f"{word:016x}\n" for word in expected))
        matches = 0
        shortfalls = []
        for word, h, noise_var, coherence in self.channels:
            if h is None or noise_var <= 0:
                continue
            scores = float_scores(h, noise_var, coherence)
            # unitary rank-4 precoders tie exactly, so compare capacities and not indices
            shortfall = max(scores.values()) - scores[unpack_report(word)["index"]]
            matches += shortfall < 0.01
            shortfalls.append(shortfall)
        print(f"  {self.name}: {len(commands)} commands, {self.cycles} cycles of stimulus, {len(expected)} reports")
        if shortfalls:
            print(f"  {self.name}: for information, {matches} of {len(shortfalls)} choices within 0.01 of a floating-point search, "
                  f"{np.mean(shortfalls):.3f} bit/s/Hz short on average, {max(shortfalls):.3f} at most")


# scenarios

def full_shape(rng, groups, res_per_group, coherence=2, comb4=None, n_cs=None, noise=None, v=0):
    if comb4 is None:
        comb4 = bool(rng.integers(0, 2))
    if n_cs is None:
        n_cs = int(rng.integers(0, 12 if comb4 else 8))
    n_zc = zc_length(groups * res_per_group)
    q = zc_root(int(rng.integers(0, 30)), n_zc, v)
    return Shape(groups, res_per_group, comb4, n_cs, q, n_zc, 0 if noise is None else noise, coherence)


def noise_register(noise_var):
    return min(max(int(round(noise_var / 256)), 0), (1 << 24) - 1)


def prepare_user(case, user, shape, snr_db):
    # pick the channel first, so that NOISE matches its noise
    h = random_channel(case.rng)
    power = float(np.mean(np.sum(np.abs(h) ** 2, axis=1)))
    noise_var = power / 10 ** (snr_db / 10)
    shape.noise = noise_register(noise_var)
    case.configure(user, shape)
    return h, noise_var


def send(case, user, plan, others=0.0, gap=0, mark=False):
    h, noise_var = plan
    runs, _, _ = case.channel_runs(user, h=h, noise_var=noise_var)
    case.occasion(user, h=h, runs=runs, noise_var=noise_var, others=others, gap=gap, mark=mark)


def workload(folder):
    case = Case("workload", 101, carrier=3)
    case.begin(quiet=True)
    case.say("configure 16 users, 1 group of 8 REs, 62 candidates")
    plans = {}
    for user in range(16):
        shape = full_shape(case.rng, 1, 8, coherence=2 + user % 2)
        plans[user] = prepare_user(case, user, shape, float(case.rng.uniform(8, 30)))
    case.enable(0xFFFF)
    case.settle()

    case.figure(FIGURE_LOAD_START)
    case.say("16 single-group users back to back")
    for user in case.rng.permutation(16):
        send(case, int(user), plans[int(user)])
    case.wait_reports()
    case.figure(FIGURE_GROUP_CYCLES, 0, 16, limit=GROUP_CYCLES_LIMIT)
    case.counters()

    case.say("3 users of 16 groups back to back")
    long_users = [4, 9, 13]
    for user in long_users:
        plans[user] = prepare_user(case, user, full_shape(case.rng, 16, 8, coherence=2), float(case.rng.uniform(8, 30)))
    case.settle()
    for user in long_users:
        send(case, user, plans[user])
    case.wait_reports()
    case.figure(FIGURE_USER_CYCLES, 16, 3, limit=USER_CYCLES_LIMIT)

    case.say("one 16-group user with the block idle")
    plans[7] = prepare_user(case, 7, full_shape(case.rng, 16, 8, coherence=3), 20.0)
    case.settle()
    case.idle(200)
    send(case, 7, plans[7], mark=True)
    case.wait_reports()
    case.figure(FIGURE_LATENCY, 19, limit=LATENCY_LIMIT)
    case.figure(FIGURE_LOAD_END)
    case.counters()

    case.say("idle window")
    case.figure(FIGURE_IDLE_START)
    case.idle(3000)
    case.figure(FIGURE_IDLE_END)
    case.finish()
    case.files(folder)


def reset_core(folder):
    case = Case("reset_core", 202, carrier=5)
    case.begin()
    case.say("configure users 0 to 5")
    plans = {}
    for user in range(6):
        plans[user] = prepare_user(case, user, full_shape(case.rng, 2, 12), float(case.rng.uniform(10, 25)))
    case.enable(0x3F)
    case.settle()

    case.say("core reset while idle")
    case.core_reset_low()
    case.idle(6)
    case.core_reset_high()
    case.idle(8)
    for addr in (CTRL, USER_EN, zc_reg(0), shape_reg(1), noise_reg(2)):
        case.read(addr)
    case.counters()
    send(case, 0, plans[0])
    case.wait_reports()
    case.counters()

    case.say("core reset during a run, both chains busy")
    case.setting(SET_RPT_READY, 256)
    for number in range(48):
        case.emit(OP_UPSTREAM << 60 | int(case.rng.integers(0, 2)))
        case.emit(1 << 63 | int(case.rng.integers(0, 1 << 62)) << 1 | number & 1)
    runs, h, noise_var = case.channel_runs(1, h=plans[1][0], noise_var=plans[1][1])
    case.run(1, 0, runs[0])
    middle = len(runs[1]) // 2
    case.run(1, 1, runs[1][:middle], eop=False)
    case.core_reset_low()
    # run on to the eop inside the window; the rest is neither used nor forwarded
    rest = runs[1][middle:]
    case.run(1, 1, rest[:-1], sop=False, eop=False)
    case.srs(0, 1, case.carrier, 1, 1, rest[-1])
    case.idle(max(0, 6 - len(rest)))
    case.core_reset_high()
    # single-RE runs at R, R+1 and R+2 would be short runs if they were used
    for user in (2, 3, 4):
        case.srs(1, 1, case.carrier, user, 0, int(case.rng.integers(0, 1 << 32)))
    case.emit(OP_UPSTREAM << 60 | 1 << 16)
    case.emit(1 << 63 | 0x5EED_0000_0000_0001)
    send(case, 2, plans[2])
    case.wait_reports(drain=True)
    case.counters()

    case.say("core reset during scoring, east side stalling")
    plans[3] = prepare_user(case, 3, full_shape(case.rng, 16, 8), 15.0)
    case.settle()
    send(case, 3, plans[3])
    case.idle(500)
    case.read(STATUS, 1 << 3 | 1 << 16)
    case.wait_axi()
    case.setting(SET_RPT_READY, 100)
    for number in range(24):
        case.emit(OP_UPSTREAM << 60 | int(case.rng.integers(0, 3)))
        case.emit(1 << 63 | int(case.rng.integers(0, 1 << 62)) << 1 | number & 1)
    for _ in range(20):
        case.other_word()
    case.core_reset_low()
    for _ in range(12):
        case.other_word()
    case.read(STATUS, 0)
    case.read(RUN_DROPS, 0)
    case.read(REPORTS, 0)
    case.write(noise_reg(4), case.shapes[4].noise)
    case.idle(40)
    case.core_reset_high()
    case.idle(3)
    case.setting(SET_RPT_READY, 256)
    case.emit(OP_UPSTREAM << 60 | 1 << 16)
    case.emit(1 << 63 | 0x5EED_0000_0000_0002)
    case.idle(20)
    case.wait_axi()
    case.counters()

    case.say("scoring again after the reset")
    send(case, 3, plans[3])
    send(case, 4, plans[4], others=0.2)
    send(case, 5, plans[5], gap=3)
    case.wait_reports(drain=True)
    case.counters()

    # ports 2 and 3 of the interrupted occasion must not open an occasion
    # that the next occasion's ports 0 and 1 would complete
    case.say("core reset released between the runs of one SRS occasion")
    first, _, _ = case.channel_runs(2, h=plans[2][0], noise_var=plans[2][1])
    case.run(2, 0, first[0])
    case.run(2, 1, first[1])
    case.core_reset_low()
    case.idle(6)
    case.core_reset_high()
    case.idle(4)
    case.run(2, 2, first[2])
    case.run(2, 3, first[3])
    case.dropped(runs=2)
    send(case, 2, plans[2])
    case.wait_reports(drain=True)
    case.counters()
    case.finish()
    case.files(folder)


def reset_axi(folder):
    case = Case("reset_axi", 303, carrier=0)
    case.begin()
    case.say("configure users 0 to 3")
    plans = {0: prepare_user(case, 0, full_shape(case.rng, 16, 8, coherence=1), 12.0)}
    for user in (1, 2, 3):
        plans[user] = prepare_user(case, user, full_shape(case.rng, 2, 16), float(case.rng.uniform(10, 25)))
    case.enable(0xF)
    case.settle()

    case.say("AXI reset while idle")
    case.axi_reset(6)
    case.read(CTRL, first=True)
    for addr in (USER_EN, zc_reg(0), recip_reg(1), shape_reg(2), noise_reg(3), mode_reg(0), ID):
        case.read(addr)
    case.wait_axi()
    case.counters()

    case.say("AXI reset during an occasion and during scoring")
    plans[0] = prepare_user(case, 0, full_shape(case.rng, 16, 8, coherence=1), 12.0)
    plans[1] = prepare_user(case, 1, full_shape(case.rng, 2, 16, coherence=0), 18.0)
    case.enable(0xF)
    case.settle()
    send(case, 1, plans[1])
    runs, h, noise_var = case.channel_runs(0, h=plans[0][0], noise_var=plans[0][1])
    case.run(0, 0, runs[0])
    case.run(0, 1, runs[1])
    middle = len(runs[2]) // 2
    case.run(0, 2, runs[2][:middle], eop=False)
    # transfers on the way when the reset comes
    case.setting(SET_RREADY, 0)
    case.setting(SET_BREADY, 0)
    case.read(STATUS, 1 << 1 | 1 << 16, mask=0)
    case.write(noise_reg(0), 0x123456)
    case.write(mode_reg(0), 2)
    done = runs[2][middle:]

    def traffic(count):
        case.run(0, 2, done[:count], sop=False, eop=False)

    case.axi_reset(6, traffic=traffic)
    case.setting(SET_RREADY, 256)
    case.setting(SET_BREADY, 256)
    case.write(noise_reg(3), case.shapes[3].noise, first=True)
    case.run(0, 2, done[12:], sop=False)
    case.run(0, 3, runs[3])
    case.complete(0, h, noise_var)
    case.wait_axi()
    case.wait_reports()
    case.counters()

    case.say("users stay disabled after the AXI reset")
    runs, _, _ = case.channel_runs(2, h=plans[2][0], noise_var=plans[2][1])
    for port in range(4):
        case.run(2, port, runs[port])
    case.counters()
    case.read(USER_EN, 0)
    case.read(noise_reg(3), case.shapes[3].noise)

    case.say("new parameters after the AXI reset")
    case.write(CTRL, case.carrier)
    plans[2] = prepare_user(case, 2, full_shape(case.rng, 3, 20, coherence=3), 22.0)
    plans[3] = prepare_user(case, 3, full_shape(case.rng, 1, 40, coherence=1), 8.0)
    case.enable(0xC)
    case.settle()
    send(case, 2, plans[2])
    send(case, 3, plans[3])
    case.wait_reports()
    case.counters()

    case.say("AXI reset with a write response held")
    case.setting(SET_BREADY, 0)
    case.write(CTRL, 1)
    case.idle(20)
    case.axi_reset(5)
    case.setting(SET_BREADY, 256)
    case.write(USER_EN, 0x4, first=True)
    case.write(CTRL, case.carrier)
    case.wait_axi()
    case.read(USER_EN)
    case.read(CTRL)
    for addr, value in case.shapes[2].registers(2):
        case.write(addr, value)
    case.settle()
    send(case, 2, plans[2])
    case.wait_reports()
    case.counters()
    case.finish()
    case.files(folder)


def upstream_words(case, count, gaps):
    for _ in range(count):
        gap = int(case.rng.choice(gaps))
        case.emit(OP_UPSTREAM << 60 | gap)
        case.emit(1 << 63 | int(case.rng.integers(0, 1 << 63)))


def chain(folder):
    case = Case("chain", 404, carrier=6)
    case.begin()
    case.say("configure users 0 to 7, 9 and 12")
    plans = {}
    for user in list(range(8)) + [9, 12]:
        groups = 8 if user == 9 else int(case.rng.integers(1, 4))
        res_per_group = 8 if user == 9 else int(case.rng.integers(8, 21))
        shape = full_shape(case.rng, groups, res_per_group, coherence=int(case.rng.integers(0, 4)))
        plans[user] = prepare_user(case, user, shape, float(case.rng.uniform(5, 30)))
    case.enable(0x12FF)
    case.settle()

    case.say("SRS of other carriers and of disabled users")
    for _ in range(300):
        if case.rng.random() < 0.9:
            case.other_word()
        else:
            case.idle(1)
    for user in (10, 11, 14):
        shape = full_shape(case.rng, 1, 8)
        runs = received(random_channel(case.rng), shape, 1000.0, case.rng)
        for port in range(4):
            case.run(user, port, runs[port], others=0.3)
    case.counters()

    case.say("upstream words at full rate, east side free")
    case.setting(SET_RPT_READY, 256)
    upstream_words(case, 40, [0])
    case.idle(80)
    case.say("upstream words and local reports, east side stalling")
    upstream_words(case, 400, [0, 0, 0, 1, 2, 5])
    for step, user in enumerate(range(8)):
        case.setting(SET_RPT_READY, [256, 160, 256, 64, 220, 256, 128, 256][step])
        send(case, user, plans[user], others=0.1, gap=int(case.rng.integers(0, 4)))
    case.wait_reports(drain=True)
    case.counters()

    case.say("local reports against an upstream stream")
    case.setting(SET_RPT_READY, 256)
    for user in (0, 1, 2):
        send(case, user, plans[user])
    upstream_words(case, 900, [0, 0, 0, 0, 0, 0, 0, 3])
    case.wait_reports(drain=True)

    case.say("users queued together, lowest index first")
    first = case.reports
    send(case, 9, plans[9])
    for user in (7, 2, 12):
        send(case, user, plans[user])
    case.wait_reports()
    case.order(first, [9, 2, 7, 12])

    case.say("east side stopped while 8 users are scored")
    case.setting(SET_RPT_READY, 0)
    upstream_words(case, 12, [0])
    for user in case.rng.permutation(8):
        send(case, int(user), plans[int(user)])
    case.idle(3000)
    case.setting(SET_RPT_READY, 6)
    case.idle(500)
    case.setting(SET_RPT_READY, 256)
    case.wait_reports(drain=True)
    case.counters()
    case.finish()
    case.files(folder)


def malformed(folder):
    case = Case("malformed", 505, carrier=1)
    case.begin()
    case.say("configure users 0 to 11, user 12 disabled")
    plans = {}
    for user in range(13):
        plans[user] = prepare_user(case, user, full_shape(case.rng, 1 + user % 3, 8 + 2 * user,
                                                           coherence=user % 4), float(case.rng.uniform(10, 25)))
    case.enable(0x0FFF)
    case.settle()

    def runs_of(user):
        return case.channel_runs(user, h=plans[user][0], noise_var=plans[user][1])

    case.say("short run on port 0, then a clean occasion")
    runs, h, noise_var = runs_of(0)
    case.run(0, 0, runs[0][:-3])
    case.dropped(runs=1, occasions=1)
    case.occasion(0, h=h, runs=runs, noise_var=noise_var)
    case.wait_reports()
    case.counters()

    case.say("short run on port 2")
    runs, h, noise_var = runs_of(1)
    case.run(1, 0, runs[0])
    case.run(1, 1, runs[1])
    case.run(1, 2, runs[2][:1])
    case.dropped(runs=1, occasions=1)
    case.counters()

    case.say("long run on port 1, rest ignored up to its eop")
    runs, h, noise_var = runs_of(2)
    case.run(2, 0, runs[0])
    case.run(2, 1, runs[1] + runs[1][:5])
    case.dropped(runs=1, occasions=1)
    case.run(2, 2, runs[2])
    case.dropped(runs=1)
    case.counters()

    case.say("run with no eop, next sop starts its own run")
    runs, h, noise_var = runs_of(3)
    case.run(3, 0, runs[0])
    case.run(3, 1, runs[1], eop=False)
    case.dropped(runs=1, occasions=1)
    case.occasion(4, h=plans[4][0], runs=runs_of(4)[0], noise_var=plans[4][1])
    case.wait_reports()
    case.counters()

    case.say("eop with no sop")
    runs, h, noise_var = runs_of(5)
    case.run(5, 0, runs[0][:4], sop=False)
    case.dropped(runs=1)
    case.counters()

    case.say("runs out of port order")
    runs, h, noise_var = runs_of(6)
    case.run(6, 0, runs[0])
    case.run(6, 2, runs[2])
    case.dropped(runs=1, occasions=1)
    case.run(6, 3, runs[3])
    case.dropped(runs=1)
    case.run(6, 0, runs[0])
    case.run(6, 1, runs[1])
    case.run(6, 1, runs[1])
    case.dropped(runs=1, occasions=1)
    case.counters()

    case.say("port-1 runs with no occasion open")
    runs, h, noise_var = runs_of(7)
    case.run(7, 1, runs[1])
    case.dropped(runs=1)
    case.run(12, 1, runs[1])
    case.counters()

    case.say("port-0 sop with the occasion open starts again")
    runs, h, noise_var = runs_of(8)
    case.run(8, 0, runs[0])
    case.run(8, 1, runs[1])
    case.dropped(occasions=1)
    case.occasion(8, h=h, runs=runs, noise_var=noise_var)
    case.wait_reports()
    case.counters()

    case.say("occasion while the user is scored")
    runs, h, noise_var = runs_of(2)
    case.occasion(2, h=h, runs=runs, noise_var=noise_var)
    case.idle(20)
    again, _, _ = runs_of(2)
    for port in range(4):
        case.run(2, port, again[port])
    case.dropped(runs=4, occasions=1)
    case.wait_reports()
    case.counters()

    case.say("parameter writes between runs of one occasion")
    runs, h, noise_var = runs_of(9)
    old_shape = case.shapes[9]
    case.run(9, 0, runs[0])
    new_plan = prepare_user(case, 9, full_shape(case.rng, 3, 10, coherence=0), 9.0)
    case.wait_axi()
    case.idle(6)
    for port in (1, 2, 3):
        case.run(9, port, runs[port])
    case.complete(9, h, noise_var, shape=old_shape)
    case.wait_reports()
    send(case, 9, new_plan)
    case.wait_reports()
    case.counters()

    case.say("user enabled between runs of one SRS occasion")
    plans[12] = prepare_user(case, 12, full_shape(case.rng, 2, 12, coherence=2), 20.0)
    case.settle()
    first, _, _ = runs_of(12)
    case.run(12, 0, first[0])
    case.run(12, 1, first[1])
    case.enable(0x1FFF)
    case.settle()
    case.run(12, 2, first[2])
    case.run(12, 3, first[3])
    case.dropped(runs=2)
    send(case, 12, plans[12])
    case.wait_reports()
    case.counters()

    case.say("single-RE runs on both phases of axi_clk")
    for parity in (0, 1):
        case.align(parity)
        for user in (0, 1, 3, 10, 11):
            case.srs(1, 1, case.carrier, user, 0, int(case.rng.integers(0, 1 << 32)))
        case.dropped(runs=5, occasions=5)
        case.counters()

    case.say("malformed runs of other carriers are ignored")
    for _ in range(200):
        case.other_word()
    case.counters()

    case.say("clean occasions after all of it")
    for user in (1, 3, 5, 6, 7):
        send(case, user, plans[user], others=0.05)
    case.wait_reports()
    case.counters()
    case.finish()
    case.files(folder)


def axi(folder):
    case = Case("axi", 606, carrier=4)
    case.begin()
    case.say("ID, defaults and field masks")
    case.read(ID, ID_VALUE)
    for addr in (CTRL, USER_EN, CLEAR, RUN_DROPS, OCC_DROPS, REPORTS, STATUS):
        case.read(addr)
    for user in (0, 7, 15):
        for addr in (zc_reg(user), recip_reg(user), shape_reg(user), noise_reg(user), mode_reg(user)):
            case.write(addr, 0xFFFFFFFF)
            case.read(addr)
    case.write(CTRL, 0xFFFFFFFF)
    case.write(USER_EN, 0xFFFFFFFF)
    case.wait_axi()
    case.read(CTRL)
    case.read(USER_EN)
    case.write(USER_EN, 0)
    case.write(CTRL, case.carrier)
    case.wait_axi()

    case.say("byte strobes")
    for strobe in range(16):
        user = strobe % 16
        for addr in (zc_reg(user), shape_reg(user), noise_reg(user), recip_reg(user), mode_reg(user)):
            case.write(addr, int(case.rng.integers(0, 1 << 32)), strobe=strobe)
        case.write(USER_EN, int(case.rng.integers(0, 1 << 32)), strobe=strobe)
        case.wait_axi()
        for addr in (zc_reg(user), shape_reg(user), noise_reg(user), recip_reg(user), mode_reg(user), USER_EN):
            case.read(addr)
    case.wait_axi()

    case.say("unmapped addresses")
    unmapped = [0x020, 0x024, 0x040, 0x0FC, 0x114, 0x118, 0x11C, 0x134, 0x2F4, 0x2FC, 0x300, 0x400, 0x800, 0xFFC]
    for addr in unmapped:
        case.write(addr, 0xFFFFFFFF)
    case.wait_axi()
    for addr in unmapped + [ID, CTRL, USER_EN, zc_reg(0), mode_reg(15)]:
        case.read(addr)
    case.write(ID, 0)
    case.write(STATUS, 0xFFFFFFFF)
    case.write(RUN_DROPS, 0xFFFF)
    case.wait_axi()
    for addr in (ID, STATUS, RUN_DROPS):
        case.read(addr)

    case.say("write and read of one register at one edge")
    for addr in (CTRL, USER_EN, zc_reg(3), shape_reg(5), noise_reg(8), mode_reg(2), recip_reg(15)):
        case.write_read(addr, int(case.rng.integers(0, 1 << 32)))
    case.write_read(noise_reg(9), 0xABCDEF, strobe=0x5)
    case.write_read(CLEAR, 1)
    case.wait_axi()
    case.write(CTRL, case.carrier)
    case.wait_axi()

    case.say("write address and data in either order")
    for order in (1, 2, 0):
        for delay in (1, 3):
            case.write(zc_reg(6), int(case.rng.integers(0, 1 << 32)), order=order, delay=delay)
            case.write(noise_reg(6), int(case.rng.integers(0, 1 << 32)), order=order, delay=delay)
    case.wait_axi()
    case.read(zc_reg(6))
    case.read(noise_reg(6))

    case.say("back-to-back transfers with bready and rready stalls")
    for bready, rready in ((256, 256), (100, 60), (30, 200), (256, 20)):
        case.setting(SET_BREADY, bready)
        case.setting(SET_RREADY, rready)
        for _ in range(16):
            user = int(case.rng.integers(0, 16))
            addr = int(case.rng.choice([zc_reg(user), recip_reg(user), shape_reg(user), noise_reg(user), mode_reg(user)]))
            case.write(addr, int(case.rng.integers(0, 1 << 32)))
        case.wait_axi()
        for _ in range(16):
            user = int(case.rng.integers(0, 16))
            case.read(int(case.rng.choice([zc_reg(user), recip_reg(user), shape_reg(user), noise_reg(user),
                                            mode_reg(user), ID, CTRL])))
        case.wait_axi()
    case.setting(SET_BREADY, 256)
    case.setting(SET_RREADY, 256)

    case.say("counters, CLEAR and STATUS")
    plans = {}
    for user in (2, 5):
        plans[user] = prepare_user(case, user, full_shape(case.rng, 4 if user == 2 else 1, 8), 15.0)
    case.enable(0x24)
    case.settle()
    for user in (2, 5, 2, 5, 2):
        case.srs(1, 1, case.carrier, user, 0, 0)
        case.dropped(runs=1, occasions=1)
    case.run(5, 1, [0] * 8)
    case.dropped(runs=1)
    case.counters()
    case.write(CLEAR, 0xFFFFFFFE)
    case.write(CLEAR, 1, strobe=0xE)
    case.wait_axi()
    case.counters()
    case.write(CLEAR, 1)
    case.wait_axi()
    case.counters()
    send(case, 2, plans[2])
    case.idle(300)
    case.read(STATUS, 1 << 2 | 1 << 16)
    case.wait_axi()
    case.wait_reports()
    case.counters()
    send(case, 5, plans[5])
    case.wait_reports()
    case.counters()
    case.write(CLEAR, 1)
    case.wait_axi()
    case.counters()
    case.finish()
    case.files(folder)


def limits(folder):
    case = Case("limits", 707, carrier=7)
    case.begin()
    rng = case.rng
    case.say("corner channels and registers")
    cases = {}

    # strong, well-conditioned channel with NOISE 0
    shape = full_shape(rng, 2, 16, coherence=2)
    shape.noise = 0
    case.configure(0, shape)
    cases[0] = (random_channel(rng), 0.0)

    # rank-1 channel
    shape = full_shape(rng, 2, 16, coherence=2)
    a = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    b = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    h = 2500 * np.outer(a, b.conj()) / 2
    cases[1] = (h, 5e4)
    shape.noise = noise_register(5e4)
    case.configure(1, shape)

    # rank-2 channel
    shape = full_shape(rng, 1, 24, coherence=1)
    left = rng.standard_normal((4, 2)) + 1j * rng.standard_normal((4, 2))
    right = rng.standard_normal((2, 4)) + 1j * rng.standard_normal((2, 4))
    h = 1800 * left @ right / 2
    cases[2] = (h, 1e5)
    shape.noise = noise_register(1e5)
    case.configure(2, shape)

    # clipped REs
    shape = full_shape(rng, 1, 32, coherence=2)
    h = random_channel(rng, rms=40000.0)
    cases[3] = (h, 1e6)
    shape.noise = noise_register(1e6)
    case.configure(3, shape)

    # all-zero REs
    shape = full_shape(rng, 2, 8, coherence=2)
    shape.noise = 100
    case.configure(4, shape)
    cases[4] = (np.zeros((4, 4), dtype=complex), 0.0)

    # orthogonal channel at high SNR: rank 4
    shape = full_shape(rng, 1, 48, coherence=2)
    q_matrix, _ = np.linalg.qr(rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
    h = 6000 * q_matrix
    cases[5] = (h, 6000 ** 2 / 10 ** 3.0)
    shape.noise = noise_register(cases[5][1])
    case.configure(5, shape)

    # weak channel in strong noise: rank 1
    shape = full_shape(rng, 1, 48, coherence=2)
    h = random_channel(rng, rms=2000.0)
    cases[6] = (h, 2000 ** 2 * 4 * 10 ** 0.8)
    shape.noise = noise_register(cases[6][1])
    case.configure(6, shape)

    # 255 REs per group: 64 blocks in each of two groups
    shape = full_shape(rng, 2, 255, coherence=3, comb4=True, n_cs=11, v=1)
    cases[7] = (random_channel(rng), 3e5)
    shape.noise = noise_register(3e5)
    case.configure(7, shape)

    # longest root table entry, q = N_ZC - 1, 16 groups of 8
    shape = Shape(16, 8, False, 7, 2038, 2039, noise_register(2e5), 2)
    case.configure(8, shape)
    cases[8] = (random_channel(rng), 2e5)

    # shortest sequence, q = 1
    shape = Shape(1, 8, True, 0, 1, 11, noise_register(1e5), 1)
    case.configure(9, shape)
    cases[9] = (random_channel(rng), 1e5)

    # largest noise register
    shape = full_shape(rng, 1, 16, coherence=2)
    shape.noise = (1 << 24) - 1
    case.configure(10, shape)
    cases[10] = (random_channel(rng), 0.0)

    # REs of full scale, -32768 in both parts
    shape = full_shape(rng, 1, 12, coherence=0)
    shape.noise = 1
    case.configure(11, shape)
    case.enable(0x0FFF)
    case.settle()

    for user in range(11):
        h, noise_var = cases[user]
        runs = received(h, case.shapes[user], noise_var, rng)
        case.occasion(user, h=h, runs=runs, noise_var=noise_var, others=0.02)
        if user in (3, 7, 8):
            words = case.wait_reports()
    case.occasion(11, runs=[[0x80008000] * 12] * 4, h=None, noise_var=0.0)
    words = case.wait_reports()

    chosen = {unpack_report(word)["user"]: unpack_report(word) for word in case.model.reports()}
    for user, rank in ((1, 1), (5, 4), (6, 1)):
        if chosen[user]["rank_m1"] + 1 != rank:
            raise RuntimeError(f"limits: user {user} picks rank {chosen[user]['rank_m1'] + 1}, the case wants rank {rank}")
    if chosen[4]["index"] != 0 or chosen[4]["score"] != 0:
        raise RuntimeError("limits: all-zero REs must pick candidate 0 with score 0")
    for user in sorted(chosen):
        fields = chosen[user]
        case.say(f"user {user}: rank {fields['rank_m1'] + 1} tpmi {fields['tpmi']} score {fields['score']}")
    case.counters()

    case.say("one group of one RE, below the legal range")
    # The run is complete at its first RE and has no block, so it gives a zero channel. Keep the runs apart,
    # because a group ends at every RE.
    case.configure(12, Shape(1, 1, False, 0, 1, 11, 100, 2))
    case.enable(0x1000)
    case.settle()
    for port in range(4):
        case.run(12, port, [int(rng.integers(0, 1 << 32))])
        case.idle(16)
    case.complete(12, None, 0.0)
    words = case.wait_reports()
    if unpack_report(words[0])["score"] != 0:
        raise RuntimeError("limits: a run of one RE must give score 0")
    case.counters()
    case.finish()
    case.files(folder)


def subsets(folder):
    case = Case("subsets", 808, carrier=2)
    case.begin()
    case.say("coherence subsets, shifts and group sizes")
    setups = [
        (0, False, 0, 51, 2), (1, False, 3, 102, 1), (2, False, 7, 51, 3), (3, False, 5, 102, 2),
        (0, True, 11, 102, 1), (1, True, 1, 51, 2), (2, True, 6, 102, 2), (3, True, 9, 51, 1),
        (2, True, 1, 51, 1), (1, False, 2, 102, 1),
    ]
    plans = {}
    for user, (coherence, comb4, n_cs, res_per_group, groups) in enumerate(setups):
        shape = full_shape(case.rng, groups, res_per_group, coherence=coherence, comb4=comb4, n_cs=n_cs,
                           v=int(groups * res_per_group >= 72))
        plans[user] = prepare_user(case, user, shape, float(case.rng.uniform(10, 30)))
    case.enable(0x3FF)
    case.settle()

    for user in range(4):
        send(case, user, plans[user], others=0.05, gap=int(case.rng.integers(0, 5)))
    case.wait_reports()

    case.say("two occasions interleaved run by run")
    for pair in ((4, 5), (6, 7), (8, 9)):
        runs = {user: case.channel_runs(user, h=plans[user][0], noise_var=plans[user][1])[0] for user in pair}
        for port in range(4):
            for user in pair:
                case.run(user, port, runs[user][port], others=0.03)
                case.idle(int(case.rng.integers(0, 3)))
        for user in pair:
            case.complete(user, plans[user][0], plans[user][1])
    case.wait_reports()
    case.counters()
    case.finish()
    case.files(folder)


def low_rank(rng, rank, rms):
    left = rng.standard_normal((4, rank)) + 1j * rng.standard_normal((4, rank))
    right = rng.standard_normal((rank, 4)) + 1j * rng.standard_normal((rank, 4))
    return rms * left @ right / (2 * math.sqrt(rank))


# Real channels, rows by receive port and columns by UE port. The first of each pair favours candidate 51 (52), whose
# first column is UE port 0 plus (minus) port 2. In the second, UE port 1 nearly repeats that column, so the Schur
# complement left for its second layer is a few LSBs while port 3 still couples to it, and the real part of the
# step-2 factor saturates.
SATURATING_CHANNELS = {
    51: ([[-1354, 1109, -1354, 904], [-1469, -1097, -1469, -757], [-52, 962, -52, -1562], [74, -802, 74, 412]],
         [[-450, -1150, -450, 1006], [-1436, -3142, -1436, -9411], [-7381, -15519, -7381, -2021],
          [-4822, -9711, -4822, 5803]]),
    52: ([[-1426, -1345, 1426, -392], [432, -323, -432, -658], [-1276, 1437, 1276, -336], [387, 142, -387, -1817]],
         [[-5209, -10907, 5209, -7692], [-2787, -5802, 2787, 1834], [4942, 10119, -4942, -5853],
          [-1412, -2908, 1412, 4268]]),
}


def last_group_pivots(shape, runs, index):
    # pivots of one candidate in the last group, as the model finds them
    words = []
    for port_res in runs:
        res = [(to_signed(value, 16), to_signed(value >> 16, 16)) for value in port_res]
        words.append(estimate_run(res, shape.q, shape.n_zc, shape.recip, shape.n_cs, shape.comb4, shape.groups,
                                  shape.res_per_group)[-1])
    diag, off = gram(unpack_word(words))
    _, rank, _, s, v = CANDIDATES[index]
    adiag, aoff = project(diag, off, v)
    return candidate_score(rank, adiag, aoff, scale_code(s), shape.noise)[1]


def arith(folder):
    case = Case("arith", 1010, carrier=4)
    case.begin()
    rng = case.rng
    case.say("small pivots, large products and long sequences")
    cases = {}

    def add(user, shape, h, noise_var, noise=None):
        shape.noise = noise_register(noise_var) if noise is None else noise
        case.configure(user, shape)
        cases[user] = (h, noise_var)

    # rank-deficient channels with tiny noise leave pivots near the noise floor
    add(0, full_shape(rng, 2, 9, coherence=2), low_rank(rng, 1, 3000), 0.0, noise=1)
    add(1, full_shape(rng, 3, 13, coherence=3), low_rank(rng, 2, 3000), 0.0, noise=2)
    add(2, full_shape(rng, 1, 10, coherence=2), low_rank(rng, 3, 3000), 0.0, noise=4)
    q_matrix, _ = np.linalg.qr(rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
    add(3, full_shape(rng, 2, 11, coherence=2), 5000 * q_matrix @ np.diag([1, 1, 1e-3, 1e-3]), 0.0, noise=1)

    # strong channels without noise
    add(4, full_shape(rng, 2, 12, coherence=2), random_channel(rng, rms=7000.0), 0.0, noise=0)
    add(5, full_shape(rng, 1, 16, coherence=3), 7500 * q_matrix, 0.0, noise=0)

    # one UE port only: antenna selection
    h = np.zeros((4, 4), dtype=complex)
    h[:, 2] = 6000 * (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / math.sqrt(2)
    add(6, full_shape(rng, 1, 20, coherence=0), h, 2e5)

    # sequences that wrap inside the run; an odd N_ZC repeats the phase anyway, so use even lengths
    add(7, Shape(3, 230, True, 5, 299, 600, 0, 2), random_channel(rng), 2e5)
    add(8, Shape(6, 8, False, 3, 7, 12, 0, 1), random_channel(rng), 2e5)
    case.enable(0x01FF)
    case.settle()
    for user in range(9):
        h, noise_var = cases[user]
        runs = received(h, case.shapes[user], noise_var, rng)
        case.occasion(user, h=h, runs=runs, noise_var=noise_var)
        if user in (3, 6):
            case.wait_reports()
    case.wait_reports()
    case.counters()

    case.say("multi-group users back to back in both banks")
    plans = {}
    for user in range(9, 16):
        shape = full_shape(rng, int(rng.integers(2, 6)), int(rng.choice([8, 9, 13, 14, 15, 21])),
                           coherence=int(rng.integers(0, 4)))
        plans[user] = prepare_user(case, user, shape, float(rng.uniform(-5, 35)))
    case.enable(0xFE00)
    case.settle()
    for round_number in range(2):
        order = [int(user) for user in rng.permutation(range(9, 16))]
        for user in order:
            send(case, user, plans[user])
        case.wait_reports()
        for user in range(9, 16):
            plans[user] = prepare_user(case, user, full_shape(rng, int(rng.integers(2, 6)), int(rng.integers(8, 17)),
                                                               coherence=int(rng.integers(0, 4))),
                                       float(rng.uniform(-5, 35)))
        case.settle()
    case.counters()

    case.say("12 candidates over 16 groups, groups close together")
    for user in (3, 4, 5):
        plans[user] = prepare_user(case, user, full_shape(rng, 16, 8, coherence=0), float(rng.uniform(5, 30)))
    case.enable(0x0038)
    case.settle()
    for user in (3, 4, 5):
        send(case, user, plans[user])
    case.wait_reports()
    case.counters()

    case.say("saturated step-2 factors of both signs in candidates 51 and 52")
    # A factor with the wrong sign turns the third pivot from the noise floor to full scale, and the candidate
    # then overtakes the winner. Candidate 51 goes to engine 1 and 52 to engine 0.
    shape = Shape(16, 16, False, 0, zc_root(3, 251), 251, 1, 2)
    setups = [(51, 1), (51, -1), (52, 1), (52, -1)]
    for user in range(len(setups)):
        case.configure(user, shape)
    case.enable(0x000F)
    case.settle()
    for user, (index, sign) in enumerate(setups):
        steady, last = (np.array(matrix, dtype=complex) for matrix in SATURATING_CHANNELS[index])
        last[:, 3] *= sign
        runs = received([steady] * 15 + [last], shape, 0.0, None)
        pivots = last_group_pivots(shape, runs, index)
        if pivots[1:] != [1, 1]:
            raise RuntimeError(f"arith: candidate {index} keeps pivots {pivots} in the last group, not the floor")
        case.occasion(user, runs=runs, h=None, noise_var=0.0)
    case.wait_reports()
    case.counters()
    case.finish()
    case.files(folder)


def traffic(folder):
    case = Case("traffic", 909, carrier=5)
    case.begin()
    rng = case.rng
    case.say("configure 16 users, 12 of them enabled")
    plans = {}
    for user in range(16):
        shape = full_shape(rng, int(rng.integers(1, 5)), int(rng.integers(8, 25)), coherence=int(rng.integers(0, 4)))
        plans[user] = prepare_user(case, user, shape, float(rng.uniform(0, 30)))
    enabled = sorted(int(user) for user in rng.choice(16, size=12, replace=False))
    mask = sum(1 << user for user in enabled)
    case.enable(mask)
    case.settle()

    def stray(user):
        # a malformed run of a user with no open occasion
        runs, _, _ = case.channel_runs(user, h=plans[user][0], noise_var=plans[user][1])
        kind = int(rng.integers(0, 4))
        on = user in enabled
        if kind == 0:
            case.run(user, 0, runs[0][:int(rng.integers(1, len(runs[0])))])
            case.dropped(runs=int(on), occasions=int(on))
        elif kind == 1:
            case.run(user, int(rng.integers(1, 4)), runs[1])
            case.dropped(runs=int(on))
        elif kind == 2:
            case.run(user, 0, runs[0][:int(rng.integers(1, 6))], sop=False)
            case.dropped(runs=1)
        else:
            case.run(user, 0, runs[0] + runs[0][:2])
            case.dropped(runs=int(on), occasions=int(on))

    for round_number in range(6):
        if round_number == 3:
            case.say("switch to carrier 2")
            case.carrier = 2
            case.write(CTRL, 2)
            case.settle()
        chosen = [int(user) for user in rng.choice(enabled, size=int(rng.integers(3, 7)), replace=False)]
        idle_users = [user for user in range(16) if user not in chosen]
        case.say(f"round {round_number}: users {chosen}")
        case.setting(SET_RPT_READY, int(rng.choice([256, 256, 200, 120, 40])))
        upstream_words(case, int(rng.integers(20, 200)), [0, 0, 1, 2, 4, 9])
        runs = {user: case.channel_runs(user, h=plans[user][0], noise_var=plans[user][1])[0] for user in chosen}
        next_port = dict.fromkeys(chosen, 0)
        while any(port < 4 for port in next_port.values()):
            user = int(rng.choice([user for user, port in next_port.items() if port < 4]))
            case.run(user, next_port[user], runs[user][next_port[user]], others=0.04)
            next_port[user] += 1
            if next_port[user] == 4:
                case.complete(user, plans[user][0], plans[user][1])
            case.idle(int(rng.choice([0, 0, 0, 1, 3, 8])))
            if rng.random() < 0.2:
                stray(int(rng.choice(idle_users)))
            if rng.random() < 0.1:
                case.read(ID)
        case.setting(SET_RPT_READY, 256)
        case.wait_reports(drain=True)
        case.counters()
    case.finish()
    case.files(folder)


CASES = {
    "workload": workload,
    "reset_core": reset_core,
    "reset_axi": reset_axi,
    "chain": chain,
    "malformed": malformed,
    "axi": axi,
    "limits": limits,
    "subsets": subsets,
    "traffic": traffic,
    "arith": arith,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's command and report files.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="output folder")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            print(f"gen_cases: no case {name}", file=sys.stderr)
            return 1
        print(f"gen_cases: {name}")
        CASES[name](folder)
    print(f"gen_cases: wrote {len(names)} cases to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
