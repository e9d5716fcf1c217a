"""Block model at event level"""

from .codebook import CANDIDATES, scale_code, subset
from .engine import candidate_score
from .est import estimate_run
from .fixed import to_signed, usat
from .gram import gram, unpack_word
from .proj import project

ID_VALUE = 0x54504D49

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_USER_EN = 0x008
ADDR_CLEAR = 0x00C
ADDR_RUN_DROPS = 0x010
ADDR_OCC_DROPS = 0x014
ADDR_REPORTS = 0x018
ADDR_STATUS = 0x01C
USER_BASE = 0x100
USER_STRIDE = 0x20

# writable bits of each user register, by offset
USER_FIELDS = {
    0x00: 0x07FF07FF,
    0x04: 0x00FFFFFF,
    0x08: 0xFF0F010F,
    0x0C: 0x00FFFFFF,
    0x10: 0x00000003,
}

COMMON_FIELDS = {
    ADDR_CTRL: 0x7,
    ADDR_USER_EN: 0xFFFF,
}

SUM_BITS = 19


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def user_params(zc, zc_recip, shape, noise, mode):
    return {
        "q": zc & 0x7FF,
        "n_zc": zc >> 16 & 0x7FF,
        "zc_recip": zc_recip & 0xFFFFFF,
        "n_cs": shape & 0xF,
        "comb4": bool(shape >> 8 & 1),
        "groups": (shape >> 16 & 0xF) + 1,
        "res_per_group": shape >> 24 & 0xFF,
        "noise": noise & 0xFFFFFF,
        "coherence": mode & 3,
    }


def score_user(words, coherence, noise):
    # Score one user from its channel-buffer words, words[g][r] for group g and receive port r.
    candidates = subset(coherence)
    sums = {}
    for g, group_words in enumerate(words):
        h = unpack_word(list(group_words))
        diag, off = gram(h)
        for index in candidates:
            _, rank, _, s, v = CANDIDATES[index]
            adiag, aoff = project(diag, off, v)
            score, _ = candidate_score(rank, adiag, aoff, scale_code(s), noise)
            # Clamp to the 19-bit sum, which 16 groups of 15-bit scores never reach.
            sums[index] = usat(sums.get(index, 0) + score, SUM_BITS) if g else score
    best = candidates[0]
    for index in candidates:
        if sums[index] > sums[best]:
            best = index
    return best, sums[best], sums


def pack_report(carrier, user, index, score, groups, coherence):
    _, rank, tpmi, _, _ = CANDIDATES[index]
    word = carrier & 7
    word |= (user & 0xF) << 3
    word |= (rank - 1) << 7
    word |= tpmi << 9
    word |= index << 14
    word |= (score & 0x7FFFF) << 20
    word |= ((groups - 1) & 0xF) << 39
    word |= (coherence & 3) << 43
    return word


def unpack_report(word):
    return {
        "carrier": word & 7,
        "user": word >> 3 & 0xF,
        "rank_m1": word >> 7 & 3,
        "tpmi": word >> 9 & 0x1F,
        "index": word >> 14 & 0x3F,
        "score": word >> 20 & 0x7FFFF,
        "groups_m1": word >> 39 & 0xF,
        "coherence": word >> 43 & 3,
        "zero": word >> 45,
    }


class Block:
    def __init__(self):
        self.chbuf = {}
        self.report_words = []
        self.reset_axi()
        self.reset_core()

    # reset the AXI-side registers
    def reset_axi(self):
        self.common = {ADDR_CTRL: 0, ADDR_USER_EN: 0}
        self.user_regs = [{offset: 0 for offset in USER_FIELDS} for _ in range(16)]

    # reset the core: occasions, queue, scoring, counters and status
    def reset_core(self):
        self.run_drops = 0
        self.occ_drops = 0
        self.report_count = 0
        self.run = None
        self.occasions = {}
        self.queue = []
        self.busy = set()

    # registers

    def write(self, addr, data, strobe=0xF):
        mask = strobe_mask(strobe)
        if addr == ADDR_CLEAR:
            if data & mask & 1:
                self.run_drops = 0
                self.occ_drops = 0
                self.report_count = 0
            return
        if addr in COMMON_FIELDS:
            field = COMMON_FIELDS[addr] & mask
            self.common[addr] = (self.common[addr] & ~field) | (data & field)
            return
        user, offset = self._user_address(addr)
        if user is None:
            return
        field = USER_FIELDS[offset] & mask
        registers = self.user_regs[user]
        registers[offset] = (registers[offset] & ~field) | (data & field)

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr in COMMON_FIELDS:
            return self.common[addr]
        if addr == ADDR_RUN_DROPS:
            return self.run_drops
        if addr == ADDR_OCC_DROPS:
            return self.occ_drops
        if addr == ADDR_REPORTS:
            return self.report_count
        if addr == ADDR_STATUS:
            status = 0
            for user in self.busy:
                status |= 1 << user
            if self.busy:
                status |= 1 << 16
            return status
        user, offset = self._user_address(addr)
        if user is None:
            return 0
        return self.user_regs[user][offset]

    def _user_address(self, addr):
        if addr < USER_BASE or addr >= USER_BASE + 16 * USER_STRIDE:
            return None, None
        user, offset = divmod(addr - USER_BASE, USER_STRIDE)
        if offset not in USER_FIELDS:
            return None, None
        return user, offset

    def params(self, user):
        registers = self.user_regs[user]
        values = user_params(registers[0x00], registers[0x04], registers[0x08], registers[0x0C],
                             registers[0x10])
        values["carrier"] = self.common[ADDR_CTRL]
        return values

    def enabled(self, user):
        return bool(self.common[ADDR_USER_EN] >> user & 1)

    # counters

    def _count_run_drop(self):
        self.run_drops = (self.run_drops + 1) & 0xFFFF

    def _discard_occasion(self, user):
        if user in self.occasions:
            del self.occasions[user]
            self.occ_drops = (self.occ_drops + 1) & 0xFFFF

    def _drop_run(self, user):
        self._count_run_drop()
        self._discard_occasion(user)

    # SRS stream

    def sample(self, valid, sop, eop, carrier, user, rxport, re32):
        if not valid or carrier != self.common[ADDR_CTRL]:
            return
        value = (to_signed(re32, 16), to_signed(re32 >> 16, 16))

        if sop:
            if self.run is not None and self.run["active"]:
                self._drop_run(self.run["user"])
            self.run = None
            self._start_run(user, rxport)
            if self.run is None or not self.run["active"]:
                if eop:
                    self.run = None
                return
            self._add(value, eop)
            return

        # REs and eop without an open run
        if self.run is None:
            if eop:
                self._drop_run(user)
            return

        if not self.run["active"]:
            if eop:
                self.run = None
            return
        self._add(value, eop)

    def _start_run(self, user, port):
        occasion = self.occasions.get(user)
        if port == 0:
            # A port-0 sop always ends an open occasion of its user.
            self._discard_occasion(user)
            if not self.enabled(user):
                self._skip(user, port)
                return
            if user in self.busy:
                self._count_run_drop()
                self.occ_drops = (self.occ_drops + 1) & 0xFFFF
                self._skip(user, port)
                return
            occasion = {"params": self.params(user), "next_port": 0, "words": {}}
            self.occasions[user] = occasion
        elif occasion is None:
            if self.enabled(user):
                self._count_run_drop()
            self._skip(user, port)
            return
        elif occasion["next_port"] != port:
            self._drop_run(user)
            self._skip(user, port)
            return

        params = occasion["params"]
        self.run = {
            "active": True,
            "user": user,
            "port": port,
            "expected": params["groups"] * params["res_per_group"],
            "res": [],
        }

    def _skip(self, user, port):
        self.run = {"active": False, "user": user, "port": port}

    def _add(self, value, eop):
        run = self.run
        if len(run["res"]) >= run["expected"]:
            self._drop_run(run["user"])
            self.run = None if eop else {"active": False, "user": run["user"], "port": run["port"]}
            return
        run["res"].append(value)
        if not eop:
            return
        self.run = None
        if len(run["res"]) < run["expected"]:
            self._drop_run(run["user"])
            return
        self._end_run(run)

    def _end_run(self, run):
        user = run["user"]
        port = run["port"]
        occasion = self.occasions[user]
        params = occasion["params"]
        words = estimate_run(run["res"], params["q"], params["n_zc"], params["zc_recip"], params["n_cs"],
                             params["comb4"], params["groups"], params["res_per_group"])
        for g, word in enumerate(words):
            self.chbuf[(port, user, g)] = word
        occasion["words"][port] = words
        occasion["next_port"] = port + 1
        if port == 3:
            del self.occasions[user]
            self.queue.append((user, params, occasion["words"]))
            self.busy.add(user)

    # scoring

    def complete(self, order="completion"):
        # Score every queued user, in completion order or lowest user first ("index").
        queue = self.queue
        if order == "index":
            queue = sorted(queue, key=lambda entry: entry[0])
        elif order != "completion":
            raise ValueError(f"order {order}")
        self.queue = []
        words = []
        for user, params, port_words in queue:
            groups = params["groups"]
            group_words = [[port_words[r][g] for r in range(4)] for g in range(groups)]
            index, score, _ = score_user(group_words, params["coherence"], params["noise"])
            word = pack_report(params["carrier"], user, index, score, groups, params["coherence"])
            self.report_words.append(word)
            self.report_count = (self.report_count + 1) & 0xFFFF
            words.append(word)
        return words

    def finish_scoring(self, user):
        self.busy.discard(user)

    def finish_all(self):
        self.busy.clear()

    def reports(self):
        return list(self.report_words)
