diff --git a/model/tests/test_block.py b/model/tests/test_block.py
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -51,7 +51,8 @@ def test_registers():
     block = Block()
     assert block.read(ADDR_ID) == 0x54504D49
     block.write(ADDR_CTRL, 0xFFFFFFFF)
-    assert block.read(ADDR_CTRL) == 7
+    assert block.read(ADDR_CTRL) == 0x17
+    block.write(ADDR_CTRL, 0)
     block.write(ADDR_USER_EN, 0x12345678, strobe=0x1)
     assert block.read(ADDR_USER_EN) == 0x78
     block.write(ADDR_USER_EN, 0x12345678, strobe=0x2)
diff --git a/model/tests/test_single_layer.py b/model/tests/test_single_layer.py
new file mode 100644
index 0000000..493561a
--- /dev/null
+++ b/model/tests/test_single_layer.py
@@ -0,0 +1,132 @@
+"""Single-layer limit tests"""
+
+import pytest
+
+from test_block import user_address
+from test_max_rank import mode, send_port, strong_block, sums_of, writes_block
+from tpmi.block import ADDR_CTRL, ADDR_USER_EN, Block, choose, unpack_report
+from tpmi.codebook import CANDIDATES
+
+SINGLE_LAYER = 1 << 4
+
+
+def test_ctrl_field():
+    block = Block()
+    assert block.read(ADDR_CTRL) == 0
+    block.write(ADDR_CTRL, SINGLE_LAYER | 5)
+    assert block.read(ADDR_CTRL) == SINGLE_LAYER | 5
+    assert block.carrier() == 5 and block.single_layer()
+
+    # bits 3 and 31:5 read 0, and byte 0 alone writes the field
+    block.write(ADDR_CTRL, 0xFFFFFFE8)
+    assert block.read(ADDR_CTRL) == 0
+    block.write(ADDR_CTRL, 0xFFFFFFFF, strobe=0xE)
+    assert block.read(ADDR_CTRL) == 0
+    block.write(ADDR_CTRL, SINGLE_LAYER, strobe=0x1)
+    assert block.read(ADDR_CTRL) == SINGLE_LAYER
+
+    # the core reset leaves it and the AXI reset clears it
+    block.reset_core()
+    assert block.read(ADDR_CTRL) == SINGLE_LAYER
+    block.reset_axi()
+    assert block.read(ADDR_CTRL) == 0
+
+
+@pytest.mark.parametrize("coherence", [0, 1, 2])
+@pytest.mark.parametrize("max_rank", [0, 1, 2, 3])
+def test_every_limit_gives_rank_1(coherence, max_rank):
+    user = 4 * coherence + max_rank
+    plain = strong_block(user, coherence, max_rank, seed=user)
+    # the same occasion, replayed with the bit set before its port-0 sop
+    limited = strong_block_single(user, coherence, max_rank, seed=user)
+    sums = sums_of(limited, user, 2, coherence, 64)
+    fields = unpack_report(limited.complete()[0])
+    index = choose(sums, 1)
+    assert fields["index"] == index and fields["rank_m1"] == 0
+    assert CANDIDATES[index][1] == 1 and index < 28
+    assert fields["score"] == sums[index]
+
+    # with the bit clear the report is release 1.1's
+    plain_fields = unpack_report(plain.complete()[0])
+    assert plain_fields["index"] == choose(sums_of(plain, user, 2, coherence, 64), max_rank)
+
+
+def strong_block_single(user, coherence, max_rank, seed):
+    # strong_block with single_layer written before the runs
+    original = Block.write
+    done = []
+
+    def write(self, addr, data, strobe=0xF):
+        original(self, addr, data, strobe)
+        if addr == user_address(user, 0x10) and not done:
+            done.append(True)
+            original(self, ADDR_CTRL, SINGLE_LAYER)
+
+    Block.write = write
+    try:
+        return strong_block(user, coherence, max_rank, seed)
+    finally:
+        Block.write = original
+
+
+def test_write_between_runs_applies_next_occasion():
+    block, runs = writes_block(5, 3)
+    send_port(block, 5, 0, runs[0])
+    block.write(ADDR_CTRL, SINGLE_LAYER)
+    for port in (1, 2, 3):
+        send_port(block, 5, port, runs[port])
+    fields = unpack_report(block.complete()[0])
+    sums = sums_of(block, 5, 1, 2, 64)
+    assert fields["index"] == choose(sums, 3) != choose(sums, 1)
+
+    block.finish_all()
+    for port in range(4):
+        send_port(block, 5, port, runs[port])
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 1)
+
+    # clearing it restores the user's own limit from the next occasion
+    block.finish_all()
+    send_port(block, 5, 0, runs[0])
+    block.write(ADDR_CTRL, 0)
+    for port in (1, 2, 3):
+        send_port(block, 5, port, runs[port])
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 1)
+    block.finish_all()
+    for port in range(4):
+        send_port(block, 5, port, runs[port])
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 3)
+
+
+def test_axi_reset_keeps_captured_single_layer():
+    block, runs = writes_block(3, 0)
+    block.write(ADDR_CTRL, SINGLE_LAYER)
+    send_port(block, 3, 0, runs[0])
+    send_port(block, 3, 1, runs[1])
+    block.reset_axi()
+    assert block.read(ADDR_CTRL) == 0 and block.read(ADDR_USER_EN) == 0
+    send_port(block, 3, 2, runs[2])
+    send_port(block, 3, 3, runs[3])
+    sums = sums_of(block, 3, 1, 2, 64)
+    fields = unpack_report(block.complete()[0])
+    assert fields["index"] == choose(sums, 1) != choose(sums, 0)
+
+
+def test_core_reset_keeps_single_layer():
+    block, runs = writes_block(6, 0)
+    block.write(ADDR_CTRL, SINGLE_LAYER)
+    send_port(block, 6, 0, runs[0])
+    block.reset_core()
+    assert block.read(ADDR_CTRL) == SINGLE_LAYER
+    for port in range(4):
+        send_port(block, 6, port, runs[port])
+    sums = sums_of(block, 6, 1, 2, 64)
+    assert unpack_report(block.complete()[0])["index"] == choose(sums, 1)
+
+
+def test_carrier_filter_ignores_single_layer():
+    block, runs = writes_block(2, 0)
+    block.write(ADDR_CTRL, SINGLE_LAYER | 0)
+    for port in range(4):
+        send_port(block, 2, port, runs[port])
+    fields = unpack_report(block.complete()[0])
+    assert fields["carrier"] == 0 and fields["rank_m1"] == 0
diff --git a/model/tpmi/block.py b/model/tpmi/block.py
--- a/model/tpmi/block.py
+++ b/model/tpmi/block.py
@@ -30,7 +30,7 @@ USER_FIELDS = {
 }
 
 COMMON_FIELDS = {
-    ADDR_CTRL: 0x7,
+    ADDR_CTRL: 0x17,
     ADDR_USER_EN: 0xFFFF,
 }
 
@@ -193,9 +193,17 @@ class Block:
         registers = self.user_regs[user]
         values = user_params(registers[0x00], registers[0x04], registers[0x08], registers[0x0C],
                              registers[0x10])
-        values["carrier"] = self.common[ADDR_CTRL]
+        values["carrier"] = self.carrier()
+        if self.single_layer():
+            values["max_rank"] = 1
         return values
 
+    def carrier(self):
+        return self.common[ADDR_CTRL] & 7
+
+    def single_layer(self):
+        return bool(self.common[ADDR_CTRL] >> 4 & 1)
+
     def enabled(self, user):
         return bool(self.common[ADDR_USER_EN] >> user & 1)
 
@@ -216,7 +224,7 @@ class Block:
     # SRS stream
 
     def sample(self, valid, sop, eop, carrier, user, rxport, re32):
-        if not valid or carrier != self.common[ADDR_CTRL]:
+        if not valid or carrier != self.carrier():
             return
         value = (to_signed(re32, 16), to_signed(re32 >> 16, 16))
 
