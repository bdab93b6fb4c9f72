--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -394,8 +394,8 @@
    * - 0x001
      - ``CONFIG``
      - RO
-     - ``CONTEXTS``
-     - [7:0] contexts per destination
+     - 0x0108
+     - [7:0] contexts per destination (``CONTEXTS``), [15:8] revision of the block. From release 1.5 the revision is 1, so the register reads 0x0108. Up to release 1.4 the revision is 0 and the register reads 0x0008
    * - 0x002
      - ``STATUS``
      - RO
@@ -405,7 +405,7 @@
      - ``TIMEOUT``
      - RW
      - 0x0200
-     - [15:0] context timeout in units of 64 cycles (32,768 cycles)
+     - [15:0] context timeout in units of 64 cycles (32,768 cycles). From release 1.5, a write below 48 stores 48 and a write above 0xFFF0 stores 0xFFF0, the bounds that the specification sets (Emission), and a read returns the stored value. Up to release 1.4 every value is stored as written
    * - 0x004
      - ``INJECT``
      - WO
