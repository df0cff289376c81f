--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,8 +9,8 @@
 
 from tld_model import (  # noqa: E402
     ERR_CHAIN_END, ERR_NESTED_CALL, ERR_OFFSET, ERR_READ_ERROR, ERR_RECORD,
-    ERR_PARITY, ERR_RETURN, ERR_TARGET, MASK32, Memory, PAYLOAD_BYTES, TileListDecoder,
-    item_word, zigzag)
+    ERR_PARITY, ERR_RETURN, ERR_TARGET, ERR_UNMATCHED, MASK32, Memory, PAYLOAD_BYTES,
+    TileListDecoder, item_word, zigzag)
 
 # Chunks lie in one megabyte whose upper address bits are fixed, so every
 # request carries all 40 address bits while the bench memory stays small.
@@ -29,7 +29,10 @@
                 ("STATE_BEATS", 0x020), ("PARITY_ERRORS", 0x024),
                 ("UNMATCHED_BEATS", 0x028)]
 CSR_STALLS = 0x02C
-ID_VALUE = 0x544C4402
+ID_VALUE = 0x544C4403
+
+# Revision 1.3 enables the parity and unmatched-beat interrupts from cfg_rst_n.
+IRQ_ENABLE_RESET = 1 << ERR_PARITY | 1 << ERR_UNMATCHED
 
 # Program steps are 128-bit words with the operation in bits 127:120 and
 # its arguments below, laid out as the step decoder of tld_tb reads them.
@@ -256,6 +259,7 @@
         self.program = []
         self.next_tile = 0
         self.tiles_since_reset = 0
+        self.irq_enable = IRQ_ENABLE_RESET
 
     # program words
     def op(self, code, value=0):
@@ -279,6 +283,11 @@
 
     def write(self, address, value):
         self.op(OP_WRITE, address | value << 32)
+        self.written(address, value)
+
+    def written(self, address, value):
+        if address == CSR_IRQ_ENABLE:
+            self.irq_enable = value & 0x1FF
 
     def read(self, address, expected, mask=MASK32):
         self.op(OP_READ, address | (expected & MASK32) << 32 | (mask & MASK32) << 64)
@@ -286,6 +295,20 @@
     def irq(self, level):
         self.op(OP_IRQ, int(level))
 
+    # ERROR keeps its bits through cfg_rst_n alone, so cfg_irq can come
+    # back as soon as IRQ_ENABLE holds its reset value.
+    def irq_level(self):
+        return bool(self.model.error_bits & self.irq_enable)
+
+    def cfg_reset(self, trigger=0, cycles=3, half_write=None, read_stalls=False):
+        """cfg_rst_n alone, optionally with a write whose data never comes."""
+        value = trigger | cycles << 32 | int(read_stalls) << 41
+        if half_write is not None:
+            address, data = half_write
+            value |= 1 << 40 | (address | data << 12) << 64
+        self.op(OP_CFG_RESET, value)
+        self.irq_enable = IRQ_ENABLE_RESET
+
     # OUTPUT_STALLS is checked against the bench's own count at the ports.
     # The bounds and the links that must or must not have stalled since the
     # last read of it only show that the case did what it meant to.
@@ -939,16 +962,16 @@
     case.op(OP_WAIT_OUT, first + (last - first) // 3)
     case.op(OP_HOLD_INDEX, 1)
     case.wait(100)
-    case.op(OP_CFG_RESET, 3 << 32 | 1 << 40 | 1 << 41 | (CSR_CONTROL | 2 << 12) << 64)
+    case.cfg_reset(cycles=3, half_write=(CSR_CONTROL, 2), read_stalls=True)
     case.read_stalls(50, index=True)
     case.op(OP_HOLD_INDEX, 0)
-    case.read(CSR_IRQ_ENABLE, 0)
-    case.irq(0)
+    case.read(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET)
+    case.irq(case.irq_level())
     case.read(CSR_ID, ID_VALUE)
     case.wait_out()
     case.wait(100)
     case.check_csrs()
-    case.irq(0)
+    case.irq(case.irq_level())
     case.write(CSR_IRQ_ENABLE, 1 << 7)
     case.wait(8)
     case.irq(1)
@@ -960,6 +983,7 @@
         case.model.reset()
         case.tiles_since_reset = 0
         case.op(OP_RESET_AFTER_WRITE, address | value << 32 | cycles << 64 | last << 72)
+        case.written(address, value)
         case.issue(batch(4))
         case.wait_out()
         case.wait(100)
--- a/tests/cases/clear.prog
+++ b/tests/cases/clear.prog
@@ -62,7 +62,7 @@
 0300000000000000000000000000020c
 040000000000000000000000000000c8
 060000000000ffff0000000000000008
-06000000ffffffff544c440200000000
+06000000ffffffff544c440300000000
 1600000000000000ffffffff00000001
 06000000ffffffff0000000000000ffc
 0500000000000000ffffffff00000030
--- a/tests/cases/reset.prog
+++ b/tests/cases/reset.prog
@@ -82,9 +82,9 @@
 0a000000000020040000030300000000
 1600000000000001ffffffff00000032
 0d000000000000000000000000000000
-06000000ffffffff0000000000000010
-07000000000000000000000000000000
-06000000ffffffff544c440200000000
+06000000ffffffff000000c000000010
+07000000000000000000000000000001
+06000000ffffffff544c440300000000
 030000000000000000000000000004eb
 04000000000000000000000000000064
 06000000ffffffff0000000c00000014
@@ -95,7 +95,7 @@
 06000000ffffffff0000000100000028
 1600000000000000ffffffff00000000
 06000000000001ff000000800000000c
-07000000000000000000000000000000
+07000000000000000000000000000001
 05000000000000000000008000000010
 04000000000000000000000000000008
 07000000000000000000000000000001
