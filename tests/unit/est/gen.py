#!/usr/bin/env python3
"""Estimator unit test vectors"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from tpmi import block as blockmodel  # noqa: E402
from tpmi import est  # noqa: E402
from tpmi.gram import pack_word  # noqa: E402

# stimulus records, one cycle for each STREAM record
STREAM = 0
USER_REGS = 1
ENABLE = 2
CARRIER = 3
RELEASE = 4
CHECKPOINT = 5
RESET = 6
PARAMS = 7
END = 8

# expected events
WRITE = 0
DONE = 1
MARKER = 2

# cycles from an occasion's last RE until the scheduler may release its user
RELEASE_DELAY = 80
# idle cycles around a register change, so that no RE near it is judged differently
QUIET = 5
# idle cycles before a checkpoint, enough for the last write to leave
FLUSH = 60


def zc_recip(n_zc):
    return ((1 << 25) // n_zc + 1) // 2


class TracingBlock(blockmodel.Block):
    """Block model that keeps every run it starts"""

    def __init__(self):
        self.started = []
        super().__init__()

    def _start_run(self, user, port):
        super()._start_run(user, port)
        if self.run is not None and self.run["active"]:
            self.run["params"] = self.occasions[user]["params"]
            self.run["ok"] = False
            self.started.append(self.run)

    def _end_run(self, run):
        run["ok"] = True
        super()._end_run(run)


class Bench:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = TracingBlock()
        self.stim = []
        self.cycle = 0
        self.carrier = 0
        self.enable = 0
        self.params = {}
        self.last_complete = {}
        self.reported_runs = 0
        self.events = []
        self.markers = 0
        self.expected_done = []
        self.runs_total = 0
        self.partial_writes = 0

    # stream

    def word(self, valid, sop=0, eop=0, carrier=0, user=0, port=0, value=(0, 0)):
        re32 = (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16
        self.stim.append(f"{STREAM} {valid:x} {sop:x} {eop:x} {carrier:x} {user:x} {port:x} {re32:08x}")
        self.cycle += 1
        if valid:
            before = len(self.model.queue)
            self.model.sample(valid, sop, eop, carrier, user, port, re32)
            if len(self.model.queue) > before:
                self.last_complete[user] = self.cycle

    def idle(self, cycles):
        for _ in range(cycles):
            # junk on the data pins while valid is low
            if self.rng.random() < 0.3:
                self.word(0, self.rng.getrandbits(1), self.rng.getrandbits(1), self.carrier,
                          self.rng.randrange(16), self.rng.randrange(4), self.random_re())
            else:
                self.word(0)

    def random_re(self, scale=32768):
        return (self.rng.randrange(-scale, scale), self.rng.randrange(-scale, scale))

    def foreign(self):
        carrier = self.rng.choice([c for c in range(8) if c != self.carrier])
        self.word(1, self.rng.getrandbits(1), self.rng.getrandbits(1), carrier,
                  self.rng.randrange(16), self.rng.randrange(4), self.random_re())

    def run(self, user, port, res, sop=True, eop=True, interleave=0.0, gap=0.0):
        for n, value in enumerate(res):
            while self.rng.random() < interleave:
                self.foreign()
            while self.rng.random() < gap:
                self.idle(1)
            first = 1 if (sop and n == 0) else 0
            last = 1 if (eop and n == len(res) - 1) else 0
            self.word(1, first, last, self.carrier, user, port, value)

    def length(self, user):
        p = self.params[user]
        return p["groups"] * p["res_per_group"]

    def runs_of(self, user, count=None):
        total = self.length(user) if count is None else count
        return [[self.random_re() for _ in range(total)] for _ in range(4)]

    def occasion(self, user, interleave=0.0, gap=0.0, space=0):
        for port, res in enumerate(self.runs_of(user)):
            self.run(user, port, res, interleave=interleave, gap=gap)
            self.idle(space)

    # registers

    def quiet(self):
        self.idle(QUIET)

    def set_user(self, user, **fields):
        p = dict(self.params.get(user, {}))
        p.update(fields)
        if "zc_recip" not in fields and "n_zc" in fields:
            p["zc_recip"] = zc_recip(p["n_zc"])
        self.params[user] = p
        zc = p["q"] | p["n_zc"] << 16
        shape = p["n_cs"] | int(p["comb4"]) << 8 | (p["groups"] - 1) << 16 | p["res_per_group"] << 24
        base = blockmodel.USER_BASE + blockmodel.USER_STRIDE * user
        self.quiet()
        self.model.write(base + 0x00, zc)
        self.model.write(base + 0x04, p["zc_recip"])
        self.model.write(base + 0x08, shape)
        self.model.write(base + 0x0C, p["noise"])
        self.model.write(base + 0x10, p["coherence"])
        self.stim.append(f"{USER_REGS} {user:x} {zc:08x} {p['zc_recip']:06x} {shape:08x} "
                         f"{p['noise']:06x} {p['coherence']:x}")
        self.quiet()

    def random_user(self, user, comb4=None, res_per_group=None, groups=None):
        n_zc = self.rng.choice([11, 12, 23, 64, 139, 283, 571, 1021, 1151, 2039, 2047, self.rng.randrange(11, 2048)])
        comb4 = self.rng.getrandbits(1) if comb4 is None else comb4
        self.set_user(
            user,
            q=self.rng.randrange(1, n_zc),
            n_zc=n_zc,
            zc_recip=zc_recip(n_zc) if self.rng.random() < 0.8 else self.rng.getrandbits(24),
            n_cs=self.rng.randrange(12 if comb4 else 8),
            comb4=bool(comb4),
            groups=groups if groups is not None else self.rng.randrange(1, 5),
            res_per_group=res_per_group if res_per_group is not None else self.rng.randrange(8, 64),
            noise=self.rng.getrandbits(24),
            coherence=self.rng.randrange(4),
        )

    def set_enable(self, mask):
        self.quiet()
        self.enable = mask
        self.model.write(blockmodel.ADDR_USER_EN, mask)
        self.stim.append(f"{ENABLE} {mask:04x}")
        self.quiet()

    def set_carrier(self, carrier):
        self.quiet()
        self.carrier = carrier
        self.model.write(blockmodel.ADDR_CTRL, carrier)
        self.stim.append(f"{CARRIER} {carrier:x}")
        self.quiet()

    def release(self, user):
        wait = self.last_complete.get(user, -RELEASE_DELAY) + RELEASE_DELAY - self.cycle
        self.idle(max(wait, 0) + QUIET)
        self.model.finish_scoring(user)
        self.stim.append(f"{RELEASE} {user:x}")
        self.quiet()

    def release_all(self):
        for user in sorted(self.model.busy):
            self.release(user)

    def reset(self):
        self.idle(FLUSH)
        self.collect()
        self.model.reset_core()
        self.stim.append(f"{RESET} 6")
        self.idle(QUIET)

    def check_params(self, user, params):
        self.quiet()
        self.stim.append(f"{PARAMS} {user:x} {params['groups'] - 1:x} {params['coherence']:x} "
                         f"{params['noise']:06x} {params['carrier']:x}")
        self.quiet()

    # expected writes

    def collect(self):
        # Turn the runs that the model started into writes, in stream order.
        for run in self.model.started[self.reported_runs:]:
            self.events.extend(self.run_events(run))
        self.reported_runs = len(self.model.started)

    def run_events(self, run):
        p = run["params"]
        res = run["res"]
        groups = p["groups"]
        per_group = p["res_per_group"]
        self.runs_total += 1
        if run["ok"]:
            written = groups
            words = est.estimate_run(res, p["q"], p["n_zc"], p["zc_recip"], p["n_cs"], p["comb4"], groups, per_group)
        else:
            # A dropped run has written each group whose successor's first block began.
            written = 0
            while written < groups - 1 and 4 * -(-(written + 1) * per_group // 4) < len(res):
                written += 1
            self.partial_writes += written
            phases = est.reference(len(res), p["q"], p["n_zc"], p["zc_recip"], p["n_cs"], p["comb4"])
            z = [est.conj_multiply(y, c, s) for y, (_, c, s) in zip(res, phases)]
            sums, counts = est.group_sums(z, groups, per_group)
            words = [pack_word(est.average(sums[g], counts[g])) for g in range(written)]
        events = []
        for g in range(written):
            addr = run["user"] << 4 | g
            events.append(f"{WRITE} {run['port']:x} {addr:02x} {words[g]:032x}")
        if run["ok"] and run["port"] == 3:
            events.append(f"{DONE} {run['user']:x} {groups - 1:x} {p['coherence']:x} {p['noise']:06x} {p['carrier']:x}")
            self.expected_done.append(run["user"])
        return events

    def checkpoint(self):
        self.idle(FLUSH)
        self.collect()
        self.markers += 1
        self.events.append(f"{MARKER} {self.markers:x}")
        self.stim.append(f"{CHECKPOINT} {self.model.run_drops:x} {self.model.occ_drops:x} {self.markers:x}")
        print(f"  checkpoint {self.markers}: cycle {self.cycle}, run drops {self.model.run_drops}, "
              f"occasion drops {self.model.occ_drops}, events {len(self.events)}", flush=True)

    def finish(self, folder):
        self.checkpoint()
        self.stim.append(f"{END}")
        (folder / "stim.txt").write_text("\n".join(self.stim) + "\n")
        (folder / "expect.txt").write_text("\n".join(self.events) + "\n")


def directed(bench):
    rng = bench.rng
    print("scenario: one occasion on comb 2", flush=True)
    bench.set_carrier(5)
    bench.set_user(0, q=1, n_zc=139, n_cs=0, comb4=False, groups=2, res_per_group=12, noise=1000, coherence=2)
    bench.set_enable(0xFFFF)
    bench.occasion(0, space=3)
    bench.checkpoint()
    bench.release(0)

    print("scenario: comb 2 and comb 4, several n_cs and roots", flush=True)
    cases = [
        (1, 25, 571, 3, False, 51, 3),
        (2, 100, 1151, 7, False, 102, 2),
        (3, 7, 283, 1, True, 51, 4),
        (4, 271, 1021, 11, True, 102, 2),
        (5, 5, 12, 5, True, 51, 1),
        (6, 3, 11, 2, False, 9, 5),
        (7, 2000, 2047, 6, True, 255, 2),
        (8, 1, 64, 4, False, 8, 16),
    ]
    for user, q, n_zc, n_cs, comb4, per_group, groups in cases:
        bench.set_user(user, q=q, n_zc=n_zc, n_cs=n_cs, comb4=comb4, groups=groups, res_per_group=per_group,
                       noise=rng.getrandbits(24), coherence=rng.randrange(4))
    for user, *_ in cases:
        bench.occasion(user, space=rng.randrange(0, 4))
    bench.checkpoint()
    bench.release_all()

    print("scenario: sixteen groups of 255", flush=True)
    bench.set_user(9, q=999, n_zc=2039, n_cs=9, comb4=True, groups=16, res_per_group=255, noise=5, coherence=3)
    bench.occasion(9)
    bench.checkpoint()
    bench.release_all()

    print("scenario: users interleaved by port, other carriers between REs", flush=True)
    users = [1, 2, 3, 4]
    runs = {user: bench.runs_of(user) for user in users}
    for port in range(4):
        for user in users:
            bench.run(user, port, runs[user][port], interleave=0.3, gap=0.1)
    bench.checkpoint()
    bench.release_all()

    print("scenario: runs back to back with short last groups", flush=True)
    bench.set_user(10, q=17, n_zc=139, n_cs=2, comb4=False, groups=2, res_per_group=9, noise=9, coherence=1)
    bench.set_user(11, q=88, n_zc=139, n_cs=10, comb4=True, groups=3, res_per_group=9, noise=9, coherence=1)
    bench.set_user(12, q=5, n_zc=23, n_cs=3, comb4=False, groups=1, res_per_group=8, noise=9, coherence=1)
    bench.set_user(13, q=6, n_zc=23, n_cs=7, comb4=True, groups=5, res_per_group=13, noise=9, coherence=1)
    runs = {user: bench.runs_of(user) for user in (10, 11, 12, 13)}
    for port in range(4):
        for user in (10, 11, 12, 13):
            bench.run(user, port, runs[user][port])
    bench.checkpoint()
    bench.release_all()

    print("scenario: averaging backlog, 8 to 11 REs per group without gaps", flush=True)
    users = list(range(16))
    for user in users:
        bench.random_user(user, res_per_group=rng.randrange(8, 12), groups=rng.randrange(1, 17))
    runs = {user: bench.runs_of(user) for user in users}
    for port in range(4):
        for user in users:
            bench.run(user, port, runs[user][port])
    bench.checkpoint()
    bench.release_all()

    print("scenario: saturation", flush=True)
    bench.set_user(14, q=3, n_zc=31, n_cs=1, comb4=True, groups=3, res_per_group=37, noise=0, coherence=0)
    p = bench.params[14]
    phases = est.reference(bench.length(14), p["q"], p["n_zc"], p["zc_recip"], p["n_cs"], p["comb4"])
    full = [(32767 if c >= 0 else -32768, -32768 if s >= 0 else 32767) for _, c, s in phases]
    negative = [(-i - 1, -q - 1) for i, q in full]
    bench.run(14, 0, full)
    bench.run(14, 1, negative)
    bench.run(14, 2, [(32767, 32767)] * len(full))
    bench.run(14, 3, [(-32768, -32768)] * len(full))
    bench.checkpoint()
    bench.release_all()

    print("scenario: short, long, no sop, no eop", flush=True)
    bench.set_user(0, q=1, n_zc=139, n_cs=3, comb4=False, groups=3, res_per_group=20, noise=1, coherence=0)
    total = bench.length(0)
    runs = bench.runs_of(0, total + 7)
    bench.run(0, 0, runs[0][:total])
    bench.run(0, 1, runs[1][:total - 1])
    bench.idle(4)
    bench.occasion(0)
    bench.release(0)
    bench.run(0, 0, runs[0][:total + 5])
    bench.idle(3)
    bench.occasion(0)
    bench.release(0)
    bench.run(0, 0, runs[0][:total + 3], eop=False)
    bench.run(0, 0, runs[1][:total])
    bench.run(0, 1, runs[2][:total // 2], eop=False)
    bench.run(0, 1, runs[3][:total])
    bench.run(0, 1, runs[2][:10], sop=False)
    bench.run(0, 2, runs[2][:total])
    bench.run(0, 3, runs[3][:total])
    bench.idle(2)
    bench.run(5, 2, runs[3][:9], sop=False)
    bench.run(7, 0, runs[3][:1], sop=False, eop=False)
    bench.run(7, 0, runs[3][:1])
    bench.run(0, 0, runs[0][:total])
    bench.run(0, 1, runs[1][:12], sop=False)
    bench.run(0, 1, runs[1][:total])
    bench.run(0, 0, runs[0][:total])
    bench.run(0, 1, runs[1][:total // 2], eop=False)
    bench.run(0, 0, runs[0][:total])
    bench.checkpoint()
    bench.release_all()

    print("scenario: three discarded occasions in one cycle", flush=True)
    bench.set_user(1, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=8, noise=1, coherence=0)
    bench.run(1, 0, runs[0][:8])
    bench.run(0, 0, runs[0][:total])
    bench.run(0, 1, runs[1][:total // 2], eop=False)
    bench.run(1, 0, runs[0][:1])
    bench.checkpoint()
    bench.release_all()

    print("scenario: port order", flush=True)
    bench.set_user(3, q=4, n_zc=23, n_cs=0, comb4=True, groups=1, res_per_group=16, noise=1, coherence=1)
    runs = bench.runs_of(3)
    bench.run(3, 0, runs[0])
    bench.run(3, 2, runs[2])
    bench.run(3, 3, runs[3])
    bench.run(3, 1, runs[1])
    bench.run(3, 0, runs[0])
    bench.run(3, 1, runs[1])
    bench.run(3, 1, runs[1])
    bench.run(3, 0, runs[0])
    bench.run(3, 1, runs[1])
    bench.run(3, 0, runs[0])
    bench.occasion(3)
    bench.checkpoint()
    bench.release_all()

    print("scenario: busy users", flush=True)
    bench.set_user(4, q=9, n_zc=23, n_cs=1, comb4=False, groups=2, res_per_group=10, noise=3, coherence=2)
    runs = bench.runs_of(4)
    for port in range(4):
        bench.run(4, port, runs[port])
    bench.run(4, 0, runs[0])
    bench.run(4, 1, runs[1])
    bench.idle(RELEASE_DELAY)
    captured = dict(bench.model.params(4))
    bench.set_user(4, q=10, n_zc=64, n_cs=2, groups=3, res_per_group=12, noise=77, coherence=0)
    bench.occasion(4)
    bench.check_params(4, captured)
    bench.set_enable(0xFFFF & ~(1 << 4))
    bench.run(4, 0, runs[0][:36])
    bench.set_enable(0xFFFF)
    bench.checkpoint()
    bench.release(4)
    bench.occasion(4)
    bench.checkpoint()
    bench.release_all()

    print("scenario: disabled users and enables between runs", flush=True)
    bench.set_enable(0xFFFF & ~(1 << 6))
    bench.set_user(6, q=2, n_zc=11, n_cs=4, comb4=False, groups=1, res_per_group=12, noise=3, coherence=2)
    runs = bench.runs_of(6)
    for port in range(4):
        bench.run(6, port, runs[port])
    bench.run(6, 0, runs[0])
    bench.set_enable(0xFFFF)
    for port in range(1, 4):
        bench.run(6, port, runs[port])
    bench.run(6, 0, runs[0])
    bench.set_enable(0xFFFF & ~(1 << 6))
    for port in range(1, 4):
        bench.run(6, port, runs[port])
    bench.run(6, 0, runs[0])
    bench.set_enable(0xFFFF)
    bench.checkpoint()
    bench.release_all()
    bench.run(6, 0, runs[0])
    bench.run(6, 1, runs[1])
    bench.set_enable(0xFFFF & ~(1 << 6))
    bench.run(6, 0, runs[0])
    bench.run(6, 2, runs[2])
    bench.set_enable(0xFFFF)
    bench.checkpoint()

    print("scenario: parameter writes between runs", flush=True)
    bench.set_user(8, q=5, n_zc=139, n_cs=3, comb4=True, groups=2, res_per_group=24, noise=11, coherence=1)
    runs = bench.runs_of(8)
    bench.run(8, 0, runs[0])
    bench.run(8, 1, runs[1])
    bench.set_user(8, q=6, n_zc=64, n_cs=1, comb4=False, groups=3, res_per_group=9, noise=12, coherence=3)
    bench.run(8, 2, runs[2])
    bench.run(8, 3, runs[3])
    bench.checkpoint()
    bench.release_all()
    bench.occasion(8)
    bench.checkpoint()
    bench.release_all()

    print("scenario: carrier change", flush=True)
    bench.set_user(2, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=8, noise=1, coherence=0)
    runs = bench.runs_of(2)
    bench.run(2, 0, runs[0])
    bench.run(2, 1, runs[1][:5], eop=False)
    bench.set_carrier(1)
    bench.run(2, 1, runs[1])
    bench.occasion(2, interleave=0.2)
    bench.checkpoint()
    bench.release_all()

    print("scenario: single-RE runs", flush=True)
    bench.set_user(1, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=8, noise=1, coherence=0)
    bench.run(1, 0, [bench.random_re()])
    bench.run(1, 0, [bench.random_re()])
    bench.run(1, 0, runs[0][:4], eop=False)
    bench.run(1, 0, [bench.random_re()])
    bench.checkpoint()

    print("scenario: shapes below the legal range, counts only", flush=True)
    bench.set_user(11, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=1, noise=2, coherence=1)
    bench.run(11, 0, [bench.random_re()])
    bench.run(11, 1, [bench.random_re()])
    bench.idle(20)
    bench.run(11, 2, [bench.random_re()])
    bench.run(11, 3, [bench.random_re()])
    bench.idle(20)
    bench.set_user(12, q=3, n_zc=23, n_cs=0, comb4=False, groups=2, res_per_group=0, noise=2, coherence=1)
    bench.run(12, 0, runs[0][:12])
    bench.idle(20)
    bench.set_user(12, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=2, noise=2, coherence=1)
    bench.run(12, 0, runs[0][:2])
    bench.idle(20)
    bench.run(12, 1, runs[1][:2])
    bench.idle(20)
    bench.run(12, 2, runs[1][:3])
    bench.checkpoint()
    bench.release_all()

    print("scenario: reset in an occasion", flush=True)
    bench.set_user(5, q=3, n_zc=23, n_cs=0, comb4=False, groups=1, res_per_group=8, noise=1, coherence=0)
    runs = bench.runs_of(5)
    bench.run(5, 0, runs[0])
    bench.run(5, 1, runs[1])
    bench.reset()
    bench.run(5, 2, runs[2])
    bench.run(5, 3, runs[3])
    bench.checkpoint()
    bench.occasion(5)
    bench.checkpoint()
    bench.release_all()


def soak(bench, rounds):
    rng = bench.rng
    print(f"scenario: random soak, {rounds} rounds", flush=True)
    for user in range(16):
        bench.random_user(user)
    for round_index in range(rounds):
        action = rng.random()
        if action < 0.05:
            bench.random_user(rng.randrange(16))
        elif action < 0.08:
            bench.set_enable(rng.getrandbits(16) | rng.getrandbits(16))
        elif action < 0.10:
            bench.set_carrier(rng.randrange(8))
        elif action < 0.16:
            busy = sorted(bench.model.busy)
            if busy:
                bench.release(rng.choice(busy))
        elif action < 0.19:
            bench.checkpoint()
        else:
            user = rng.randrange(16)
            port = rng.choice([0, 0, 1, 2, 3]) if rng.random() < 0.3 else None
            ports = [port] if port is not None else range(4)
            total = bench.length(user)
            for port in ports:
                fault = rng.random()
                count = total
                sop = eop = True
                if fault < 0.04:
                    count = rng.randrange(1, total)
                elif fault < 0.08:
                    count = total + rng.randrange(1, 6)
                elif fault < 0.10:
                    sop = False
                elif fault < 0.12:
                    eop = False
                res = [bench.random_re() for _ in range(count)]
                bench.run(user, port, res, sop=sop, eop=eop, interleave=rng.choice([0, 0, 0.1, 0.5]),
                          gap=rng.choice([0, 0, 0, 0.05]))
                if rng.random() < 0.5:
                    bench.idle(rng.randrange(0, 6))
        if round_index % 50 == 49:
            bench.release_all()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=400)
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    bench = Bench(args.seed)
    bench.stim.append(f"{RESET} 6")
    bench.idle(QUIET)
    directed(bench)
    soak(bench, args.rounds)
    bench.finish(args.folder)
    writes = sum(1 for event in bench.events if event.startswith(f"{WRITE} "))
    print(f"vectors: {bench.cycle} cycles, {bench.runs_total} started runs, {writes} writes "
          f"({bench.partial_writes} from dropped runs), {len(bench.expected_done)} complete occasions, "
          f"{bench.markers} checkpoints", flush=True)


if __name__ == "__main__":
    main()
