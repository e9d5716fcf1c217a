diff --git a/model/README.rst b/model/README.rst
index febee9d..4d90ff1 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -59,8 +59,15 @@ Gram matrix hold G_ij for i < j in the order (0,1), (0,2), (0,3), (1,2),
      - 62 tuples ``(index, rank, tpmi, s, v)``, ``v`` 4 x rank
    * - ``codebook.subset(coherence)``, ``scale_code(s)``
      - Candidate indices of a capability (12, 32 or 62) and the code of s
-   * - ``block.score_user(words, coherence, noise)``
-     - ``(index, score, sums)`` from ``words[g][r]``
+   * - ``codebook.rank_bound(max_rank)``
+     - The first candidate index above a rank limit, 28, 50 or 57 for
+       limits 1 to 3 and 62 for limit 0
+   * - ``block.score_user(words, coherence, noise, max_rank=0)``
+     - ``(index, score, sums)`` from ``words[g][r]``. The sums cover every
+       candidate of the subset, whatever the limit.
+   * - ``block.choose(sums, max_rank=0)``
+     - The index of the largest sum below ``rank_bound(max_rank)``, the
+       lowest on ties
    * - ``block.pack_report(...)``, ``unpack_report(word)``
      - The 64-bit report word and its fields
 
@@ -85,6 +92,8 @@ the block sees them.
        ``order="index"`` scores the lowest user first
    * - ``reports()``
      - Every report word so far, in the order they were scored
+   * - ``report_sums``
+     - The sums of every candidate behind each of those words
    * - ``finish_scoring(user)``, ``finish_all()``
      - Removes users from the busy set
    * - ``reset_core()``, ``reset_axi()``
@@ -92,6 +101,10 @@ the block sees them.
    * - ``chbuf``
      - Dictionary of channel-buffer words by ``(rxport, user, group)``
 
+The rank limit in ``MODE`` bits [5:4] is captured with the user's other
+parameters at the port-0 sop. It narrows only the final choice among the
+sums.
+
 A user joins the busy set when its occasion completes and stays there until
 you call ``finish_scoring``. Call it when the design's report for that user
 appears, because the block drops a port-0 sop of a busy user and the model
diff --git a/model/tests/test_max_rank.py b/model/tests/test_max_rank.py
new file mode 100644
index 0000000..90cfd95
--- /dev/null
+++ b/model/tests/test_max_rank.py
@@ -0,0 +1,244 @@
+"""Rank limit tests"""
+
+import cmath
+
+import pytest
+
+from srsgen import re32, received, zc_length, zc_root
+from test_block import configure, send, user_address
+from tpmi.block import ADDR_CTRL, ADDR_USER_EN, Block, choose, score_user, unpack_report
+from tpmi.codebook import CANDIDATES, rank_bound, subset
+from tpmi.gram import pack_word
+
+BOUNDS = {0: 62, 1: 28, 2: 50, 3: 57}
+
+
+def mode(coherence, max_rank):
+    return coherence | max_rank << 4
+
+
+def words_of(h):
+    return [[pack_word(row) for row in h]]
+
+
+def diagonal(values):
+    return [[(values[r] if r == p else 0, 0) for p in range(4)] for r in range(4)]
+
+
+def matched(index, gain):
+    # rows of conj(V), so that G spans the candidate's columns
+    _, rank, _, _, v = CANDIDATES[index]
+    h = [[(0, 0)] * 4 for _ in range(4)]
+    for k in range(rank):
+        h[k] = [(gain * v[p][k][0], -gain * v[p][k][1]) for p in range(4)]
+    return h
+
+
+def brute_force(sums, max_rank):
+    allowed = [index for index in sums if index < BOUNDS[max_rank]]
+    return max(allowed, key=lambda index: (sums[index], -index))
+
+
+def strong_block(user, coherence, max_rank, seed):
+    # near-orthogonal channel at high SNR, so that every extra layer pays
+    h = [[cmath.rect(3000 if r == p else 400, 0.6 * r + 1.1 * p + 0.3 * seed) for p in range(4)] for r in range(4)]
+    length = 2 * 24
+    n_zc = zc_length(length)
+    q = zc_root(seed, n_zc)
+    block = Block()
+    configure(block, user, 2, 24, 1, False, 64, coherence, n_zc, q)
+    block.write(user_address(user, 0x10), mode(coherence, max_rank))
+    runs = received(h, length, q, n_zc, 1, False, 10.0, seed=seed)
+    for port in range(4):
+        send(block, user, port, runs[port])
+    return block
+
+
+def sums_of(block, user, groups, coherence, noise):
+    words = [[block.chbuf[(r, user, g)] for r in range(4)] for g in range(groups)]
+    return score_user(words, coherence, noise)[2]
+
+
+def test_bounds():
+    for max_rank, bound in BOUNDS.items():
+        assert rank_bound(max_rank) == bound
+        inside = [index for index in range(62) if index < bound]
+        assert all(CANDIDATES[index][1] <= (max_rank or 4) for index in inside)
+        assert all(CANDIDATES[index][1] > max_rank for index in range(bound, 62))
+
+
+@pytest.mark.parametrize("coherence", [0, 1, 2, 3])
+@pytest.mark.parametrize("max_rank", [0, 1, 2, 3])
+def test_every_limit_and_capability(coherence, max_rank):
+    user = 4 * coherence + max_rank
+    block = strong_block(user, coherence, max_rank, seed=user)
+    words = block.complete()
+    assert len(words) == 1
+    fields = unpack_report(words[0])
+    sums = sums_of(block, user, 2, coherence, 64)
+    assert sorted(sums) == subset(coherence)
+    index = brute_force(sums, max_rank)
+    _, rank, tpmi, _, _ = CANDIDATES[index]
+    print(f"coherence {coherence} max_rank {max_rank}: index {index} rank {rank} score {sums[index]}")
+    assert fields["index"] == index and fields["score"] == sums[index]
+    assert (fields["rank_m1"], fields["tpmi"]) == (rank - 1, tpmi)
+    assert fields["coherence"] == coherence and fields["groups_m1"] == 1 and fields["user"] == user
+
+    # the channel wants rank 4, so a limit is always binding
+    assert CANDIDATES[brute_force(sums, 0)][1] == 4
+    assert rank == (max_rank or 4)
+
+
+def test_zero_limit_is_release_1_0():
+    for gains in ((3000, 3000, 3000, 3000), (3000, 3000, 0, 0), (4000, 300, 2000, 50)):
+        for coherence in range(4):
+            sums = score_user(words_of(diagonal(gains)), coherence, 500)[2]
+            candidates = subset(coherence)
+            best = candidates[0]
+            for index in candidates:
+                if sums[index] > sums[best]:
+                    best = index
+            assert score_user(words_of(diagonal(gains)), coherence, 500)[0] == best
+            assert score_user(words_of(diagonal(gains)), coherence, 500, max_rank=0)[0] == best
+
+
+def test_best_above_limit():
+    # identity channel at high SNR: rank 4 wins, and each limit takes the best below it
+    sums = score_user(words_of(diagonal([3000] * 4)), 2, 1000)[2]
+    assert choose(sums) == 57
+    assert [choose(sums, max_rank) for max_rank in range(4)] == [57, 12, 34, 53]
+    for max_rank in (1, 2, 3):
+        index = choose(sums, max_rank)
+        assert sums[index] < sums[57]
+        assert index == brute_force(sums, max_rank)
+
+
+def test_best_at_the_last_index_inside():
+    # candidates 27 and 56 win their own limits; 49 spans the columns of 48 and ties or nearly ties it
+    for index, max_rank in ((27, 1), (56, 3)):
+        sums = score_user(words_of(matched(index, 3000)), 2, 1000)[2]
+        assert choose(sums, max_rank) == index == rank_bound(max_rank) - 1
+    sums = score_user(words_of(matched(49, 3000)), 2, 1000)[2]
+    assert sums[48] == sums[49] and choose(sums, 2) == 48
+
+
+def test_boundary_ties():
+    # Ports 0 and 1 alone: candidates 28, 50 and 57 give two equal layers and zero layers, so they tie
+    # exactly, and 28 is the first index outside limit 1.
+    sums = score_user(words_of(diagonal([3000, 3000, 0, 0])), 2, 1000)[2]
+    top = max(sums.values())
+    assert sums[28] == sums[50] == sums[57] == top
+    assert [choose(sums, max_rank) for max_rank in range(4)] == [28, 12, 28, 28]
+    # limit 1: the tie of 12 to 27 goes to the lowest index
+    assert len({sums[index] for index in range(12, 28)}) == 1
+    assert choose(sums, 1) == 12
+
+    # tie between candidate 50, inside limit 3, and 57 outside it
+    assert choose(sums, 3) == 28
+    sums_nc = score_user(words_of(diagonal([3000, 3000, 3000, 0])), 0, 1000)[2]
+    assert sums_nc[50] == sums_nc[57] == max(sums_nc.values())
+    assert choose(sums_nc, 3) == 50 and choose(sums_nc) == 50
+
+    # a sum that ties outside the limit only, with a lower sum inside
+    sums = score_user(words_of(diagonal([3000, 3000, 3000, 0])), 2, 1000)[2]
+    assert choose(sums, 2) < 50 and sums[choose(sums, 2)] < sums[50]
+
+
+def send_port(block, user, port, values):
+    for n, value in enumerate(values):
+        block.sample(1, n == 0, n == len(values) - 1, 0, user, port, value)
+
+
+def writes_block(user, max_rank):
+    block = Block()
+    configure(block, user, groups=1, res_per_group=24, n_zc=23, q=5, noise=64, coherence=2)
+    block.write(user_address(user, 0x10), mode(2, max_rank))
+    h = [[cmath.rect(3000 if r == p else 300, 0.4 * r + 0.9 * p) for p in range(4)] for r in range(4)]
+    runs = received(h, 24, 5, 23, 0, False, 5.0, seed=3)
+    return block, [[re32(value) for value in run] for run in runs]
+
+
+def test_mode_write_between_runs():
+    block, runs = writes_block(5, 1)
+    send_port(block, 5, 0, runs[0])
+    block.write(user_address(5, 0x10), mode(2, 3))
+    assert block.read(user_address(5, 0x10)) == 0x32
+    for port in (1, 2, 3):
+        send_port(block, 5, port, runs[port])
+    fields = unpack_report(block.complete()[0])
+    sums = sums_of(block, 5, 1, 2, 64)
+    assert fields["index"] == choose(sums, 1) and fields["rank_m1"] == 0
+    assert choose(sums, 3) != choose(sums, 1)
+
+    # the next port-0 sop takes the new limit
+    block.finish_all()
+    for port in range(4):
+        send_port(block, 5, port, runs[port])
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 3)
+
+
+def test_mode_write_while_queued():
+    block, runs = writes_block(9, 2)
+    for port in range(4):
+        send_port(block, 9, port, runs[port])
+    block.write(user_address(9, 0x10), mode(2, 0))
+    assert block.read(user_address(9, 0x10)) == 2
+    block.write(user_address(9, 0x10), mode(2, 1), strobe=0x1)
+    assert block.read(user_address(9, 0x10)) == 0x12
+    sums = sums_of(block, 9, 1, 2, 64)
+    fields = unpack_report(block.complete()[0])
+    assert fields["index"] == choose(sums, 2) and fields["rank_m1"] == 1
+
+    # a port-0 sop while the user is busy is dropped and captures nothing
+    send_port(block, 9, 0, runs[0])
+    block.finish_all()
+    for port in range(4):
+        send_port(block, 9, port, runs[port])
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 1)
+
+
+def test_mode_readback():
+    block = Block()
+    address = user_address(12, 0x10)
+    assert block.read(address) == 0
+    block.write(address, 0xFFFFFFFF)
+    assert block.read(address) == 0x33
+    block.write(address, 0x00000000, strobe=0xE)
+    assert block.read(address) == 0x33
+    block.write(address, 0xFFFFFF21, strobe=0x1)
+    assert block.read(address) == 0x21
+    block.write(address, 0x0000000C)
+    assert block.read(address) == 0
+    block.write(address, 0x10)
+    block.reset_core()
+    assert block.read(address) == 0x10
+    block.reset_axi()
+    assert block.read(address) == 0
+
+
+def test_axi_reset_keeps_captured_limit():
+    block, runs = writes_block(3, 1)
+    send_port(block, 3, 0, runs[0])
+    send_port(block, 3, 1, runs[1])
+    block.reset_axi()
+    assert block.read(user_address(3, 0x10)) == 0
+    assert block.read(ADDR_USER_EN) == 0 and block.read(ADDR_CTRL) == 0
+    send_port(block, 3, 2, runs[2])
+    send_port(block, 3, 3, runs[3])
+    sums = sums_of(block, 3, 1, 2, 64)
+    fields = unpack_report(block.complete()[0])
+    assert fields["index"] == choose(sums, 1) != choose(sums, 0)
+
+
+def test_core_reset_keeps_registers():
+    block, runs = writes_block(6, 3)
+    send_port(block, 6, 0, runs[0])
+    block.reset_core()
+    assert block.read(user_address(6, 0x10)) == 0x32
+    for port in range(1, 4):
+        send_port(block, 6, port, runs[port])
+    assert block.complete() == []
+    for port in range(4):
+        send_port(block, 6, port, runs[port])
+    sums = sums_of(block, 6, 1, 2, 64)
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 3)
diff --git a/model/tpmi/block.py b/model/tpmi/block.py
index b47c5d8..4b4e2ac 100644
--- a/model/tpmi/block.py
+++ b/model/tpmi/block.py
@@ -1,6 +1,6 @@
 """Block model at event level"""
 
-from .codebook import CANDIDATES, scale_code, subset
+from .codebook import CANDIDATES, rank_bound, scale_code, subset
 from .engine import candidate_score
 from .est import estimate_run
 from .fixed import to_signed, usat
@@ -26,7 +26,7 @@ USER_FIELDS = {
     0x04: 0x00FFFFFF,
     0x08: 0xFF0F010F,
     0x0C: 0x00FFFFFF,
-    0x10: 0x00000003,
+    0x10: 0x00000033,
 }
 
 COMMON_FIELDS = {
@@ -56,10 +56,11 @@ def user_params(zc, zc_recip, shape, noise, mode):
         "res_per_group": shape >> 24 & 0xFF,
         "noise": noise & 0xFFFFFF,
         "coherence": mode & 3,
+        "max_rank": mode >> 4 & 3,
     }
 
 
-def score_user(words, coherence, noise):
+def score_user(words, coherence, noise, max_rank=0):
     # Score one user from its channel-buffer words, words[g][r] for group g and receive port r.
     candidates = subset(coherence)
     sums = {}
@@ -72,13 +73,20 @@ def score_user(words, coherence, noise):
             score, _ = candidate_score(rank, adiag, aoff, scale_code(s), noise)
             # Clamp to the 19-bit sum, which 16 groups of 15-bit scores never reach.
             sums[index] = usat(sums.get(index, 0) + score, SUM_BITS) if g else score
-    best = candidates[0]
-    for index in candidates:
-        if sums[index] > sums[best]:
-            best = index
+    best = choose(sums, max_rank)
     return best, sums[best], sums
 
 
+def choose(sums, max_rank=0):
+    # The limit narrows only the final choice, because every candidate of the subset is scored.
+    bound = rank_bound(max_rank)
+    best = None
+    for index in sorted(sums):
+        if index < bound and (best is None or sums[index] > sums[best]):
+            best = index
+    return best
+
+
 def pack_report(carrier, user, index, score, groups, coherence):
     _, rank, tpmi, _, _ = CANDIDATES[index]
     word = carrier & 7
@@ -110,6 +118,7 @@ class Block:
     def __init__(self):
         self.chbuf = {}
         self.report_words = []
+        self.report_sums = []
         self.reset_axi()
         self.reset_core()
 
@@ -317,9 +326,10 @@ class Block:
         for user, params, port_words in queue:
             groups = params["groups"]
             group_words = [[port_words[r][g] for r in range(4)] for g in range(groups)]
-            index, score, _ = score_user(group_words, params["coherence"], params["noise"])
+            index, score, sums = score_user(group_words, params["coherence"], params["noise"], params["max_rank"])
             word = pack_report(params["carrier"], user, index, score, groups, params["coherence"])
             self.report_words.append(word)
+            self.report_sums.append(sums)
             self.report_count = (self.report_count + 1) & 0xFFFF
             words.append(word)
         return words
diff --git a/model/tpmi/codebook.py b/model/tpmi/codebook.py
index 41ba4a9..d732d86 100644
--- a/model/tpmi/codebook.py
+++ b/model/tpmi/codebook.py
@@ -111,5 +111,11 @@ def subset(coherence):
     return indices
 
 
+def rank_bound(max_rank):
+    # first candidate index above a rank limit; 0 allows every rank
+    limit = max_rank & 3
+    return RANK_START[limit] if limit else len(CANDIDATES)
+
+
 def scale_code(s):
     return s // 4 - 1
