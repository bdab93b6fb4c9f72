--- a/model/evb_model.py
+++ b/model/evb_model.py
@@ -29,10 +29,20 @@
 )
 
 # register addresses
+REG_ID = 0x000
+REG_CONFIG = 0x001
 REG_TIMEOUT = 0x003
 REG_INJECT = 0x004
 REG_TRG_ACCEPTS = 0x008
 
+BLOCK_ID = 0x45564231
+REVISION = 1
+
+# TIMEOUT after reset, and the range that a write is held to
+TIMEOUT_RESET = 0x0200
+TIMEOUT_LOWEST = 48
+TIMEOUT_HIGHEST = 0xFFF0
+
 
 def package_contexts(path=None):
     """CONTEXTS as set in the RTL package, so that model and RTL agree."""
@@ -47,6 +57,11 @@
     return 2 * contexts * 192 // 64
 
 
+def held_timeout(value):
+    """TIMEOUT after a write of value: [15:0], or the nearer bound outside the range."""
+    return min(max(value & 0xFFFF, TIMEOUT_LOWEST), TIMEOUT_HIGHEST)
+
+
 def crc32_words(datas):
     return zlib.crc32(b"".join(d.to_bytes(8, "little") for d in datas))
 
@@ -211,6 +226,21 @@
         self.ingress_words = [[0] * PORTS for _ in range(PORTS)]
         self.reassembly_words = [[0] * PORTS for _ in range(PORTS)]
         self.staged = [[None] * PORTS for _ in range(PORTS)]
+        self.timeout_ticks = TIMEOUT_RESET
+
+    # register port; INJECT acts through corrupt_next_word
+    def write_register(self, address, value):
+        if address == REG_TIMEOUT:
+            self.timeout_ticks = held_timeout(value)
+
+    def read_register(self, address):
+        if address == REG_ID:
+            return BLOCK_ID
+        if address == REG_CONFIG:
+            return self.contexts | REVISION << 8
+        if address == REG_TIMEOUT:
+            return self.timeout_ticks
+        raise ValueError(f"register {address:03x} is not kept by the model")
 
     # trigger side
     def accept(self, event, bcid, trigger_type):
@@ -492,6 +522,7 @@
         self.op(OP_WAIT_TX, 0, 0, sum(n << (16 * d) for d, n in enumerate(counts)))
 
     def reg_write(self, address, value):
+        self.model.write_register(address, value)
         self.op(OP_REG_WRITE, address, value, 0)
 
     def check_counters(self):
