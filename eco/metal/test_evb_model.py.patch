--- a/tests/test_evb_model.py
+++ b/tests/test_evb_model.py
@@ -215,6 +215,34 @@
     assert builder.counters[2]["FRAMING"] == 2
 
 
+def test_timeout_writes_are_held_to_the_range():
+    builder = m.EventBuilder(CONTEXTS)
+    assert builder.read_register(m.REG_TIMEOUT) == 0x0200
+    written = [0, 1, 47, 48, 49, 0x0200, 0xFFEF, 0xFFF0, 0xFFF1, 0xFFFF, 0xFFFF0000, 0x0001FFFF]
+    held = [48, 48, 48, 48, 49, 0x0200, 0xFFEF, 0xFFF0, 0xFFF0, 0xFFF0, 48, 0xFFF0]
+    for value, expected in zip(written, held):
+        builder.write_register(m.REG_TIMEOUT, value)
+        assert builder.read_register(m.REG_TIMEOUT) == expected, hex(value)
+    builder.reset()
+    assert builder.read_register(m.REG_TIMEOUT) == 0x0200
+    assert m.TIMEOUT_LOWEST == m.minimum_timeout(CONTEXTS)
+
+
+def test_the_register_port_form_of_the_range_agrees():
+    # the RTL changes only bits [5:4] and [3:0] of the written word
+    for value in range(1 << 16):
+        low = value >> 6 == 0 and (value >> 4) & 3 != 3
+        high = value >> 4 == 0xFFF and value & 0xF != 0
+        bits = value & ~0x3F | ((value >> 4) & 3 | (3 if low else 0)) << 4 | (0 if low or high else value & 0xF)
+        assert bits == m.held_timeout(value), hex(value)
+
+
+def test_config_reads_contexts_and_revision():
+    builder = m.EventBuilder(CONTEXTS)
+    assert builder.read_register(m.REG_CONFIG) == 0x0108
+    assert builder.read_register(m.REG_ID) == 0x45564231
+
+
 def sweep_ops(case):
     """Operations of the accepts-at-a-close sweep: everything after the last core reset."""
     ops = [(word >> 120, (word >> 96) & m.MASK24, (word >> 64) & 0xFFFFFFFF) for word in case.ops]
