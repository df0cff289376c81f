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
@@ -57,6 +60,8 @@
 OP_CORRUPT = 0x15
 OP_READ_STALLS = 0x16
 OP_CLEAR_STALLS = 0x17
+OP_HELD_READ = 0x18
+OP_READ_WRITE = 0x19
 
 FIGURE_INDICES = 0
 FIGURE_SLOW = 1
@@ -256,6 +261,7 @@
         self.program = []
         self.next_tile = 0
         self.tiles_since_reset = 0
+        self.irq_enable = IRQ_ENABLE_RESET
 
     # program words
     def op(self, code, value=0):
@@ -279,12 +285,48 @@
 
     def write(self, address, value):
         self.op(OP_WRITE, address | value << 32)
+        self.written(address, value)
+
+    def written(self, address, value):
+        if address == CSR_IRQ_ENABLE:
+            self.irq_enable = value & 0x1FF
 
     def read(self, address, expected, mask=MASK32):
         self.op(OP_READ, address | (expected & MASK32) << 32 | (mask & MASK32) << 64)
 
-    def irq(self, level):
-        self.op(OP_IRQ, int(level))
+    def irq(self, level, hold=False):
+        """cfg_irq at the next cfg_clk edge, and with hold at every edge up to
+        the next irq or inject."""
+        self.op(OP_IRQ, int(level) | int(hold) << 1)
+
+    def held_read(self, address, expected, behind, behind_expected, cycles):
+        """A read whose response waits for this many cycles with a read
+        behind it."""
+        self.op(OP_HELD_READ, address | (expected & MASK32) << 32 | behind << 64
+                | (behind_expected & MASK32) << 76 | cycles << 108)
+
+    def read_write(self, address, expected, write_address, value):
+        """A read and a write offered at the same edge."""
+        self.op(OP_READ_WRITE, address | (expected & MASK32) << 32 | write_address << 64
+                | (value & MASK32) << 76)
+        self.written(write_address, value)
+
+    # ERROR keeps its bits through cfg_rst_n alone, so cfg_irq can come
+    # back as soon as IRQ_ENABLE holds its reset value.
+    def irq_level(self):
+        return bool(self.model.error_bits & self.irq_enable)
+
+    def cfg_reset(self, trigger=0, cycles=3, half_write=None, read_stalls=False, check_irq=False):
+        """cfg_rst_n alone, optionally with a write whose data never comes and
+        a check of cfg_irq after the first edge that samples cfg_rst_n high."""
+        self.irq_enable = IRQ_ENABLE_RESET
+        value = trigger | cycles << 32 | int(read_stalls) << 41
+        if half_write is not None:
+            address, data = half_write
+            value |= 1 << 40 | (address | data << 12) << 64
+        if check_irq:
+            value |= 1 << 42 | int(self.irq_level()) << 43
+        self.op(OP_CFG_RESET, value)
 
     # OUTPUT_STALLS is checked against the bench's own count at the ports.
     # The bounds and the links that must or must not have stalled since the
@@ -609,6 +651,26 @@
     addresses = [case.tile_list(records) for records in tiles]
     case.config(latency=(10, 30), index_ready=90, state_ready=90)
 
+    # After both resets IRQ_ENABLE holds its reset value and cfg_irq stays
+    # low until an unmatched beat sets ERROR bit 7. It then rises with no
+    # write. The IRQ_ENABLE response is held with a read of ID waiting.
+    case.irq(0, hold=True)
+    case.read(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET)
+    case.read(CSR_ID, ID_VALUE)
+    case.held_read(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET, CSR_ID, ID_VALUE, 6)
+    case.read(CSR_ERROR, 0)
+    case.wait(100)
+    case.inject(0x8 | 4)
+    case.op(OP_WAIT_INJECT)
+    case.wait(8)
+    assert case.irq_level()
+    case.irq(1)
+    case.read(CSR_ERROR, case.model.error_bits)
+    case.write(CSR_ERROR, 1 << ERR_UNMATCHED)
+    case.model.error_bits = 0
+    case.wait(8)
+    case.irq(0)
+
     # the same state twice, with a clear between
     case.issue(addresses)
     case.wait_out()
@@ -666,6 +728,7 @@
     case.wait(200)
     case.read(CSR_STATUS, 0, 0xFFFF)
     case.read(CSR_ID, ID_VALUE)
+    case.held_read(CSR_IRQ_ENABLE, case.irq_enable, CSR_ID, ID_VALUE, 3)
     case.read_stalls(1)
     case.read(0xFFC, 0)
     case.write(0x030, 0xFFFFFFFF)
@@ -812,6 +875,39 @@
     case.irq(0)
     case.read(CSR_IRQ_ENABLE, 0x1FF)
     parity_faults(case)
+
+    # cfg_rst_n alone with ERROR bits 6 and 7 set brings cfg_irq back at
+    # the first edge that samples it high. Each bit holds it alone.
+    case.inject(0x8 | 2)
+    case.op(OP_WAIT_INJECT)
+    case.wait(8)
+    case.read(CSR_ERROR, 1 << ERR_PARITY | 1 << ERR_UNMATCHED)
+    case.cfg_reset(cycles=2, check_irq=True)
+    case.read_write(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET, CSR_ID, MASK32)
+    case.read(CSR_ID, ID_VALUE)
+    case.read(CSR_ERROR, case.model.error_bits)
+    case.irq(case.irq_level())
+    for bit in (ERR_UNMATCHED, ERR_PARITY):
+        case.write(CSR_ERROR, 1 << bit)
+        case.model.error_bits &= ~(1 << bit)
+        case.wait(8)
+        case.irq(case.irq_level())
+
+    # With bits 6 and 7 clear, another enabled error no longer raises
+    # cfg_irq once cfg_rst_n has put IRQ_ENABLE back to its reset value.
+    case.issue([with_bad(branch(RETURN))])
+    case.wait_out()
+    case.write(CSR_IRQ_ENABLE, 0x1FF)
+    case.wait(8)
+    case.irq(1)
+    case.cfg_reset(cycles=2, check_irq=True)
+    case.irq(0, hold=True)
+    case.read_write(CSR_ID, ID_VALUE, CSR_IRQ_ENABLE, IRQ_ENABLE_RESET)
+    case.read(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET)
+    case.read(CSR_ERROR, case.model.error_bits)
+    case.wait(100)
+    case.irq(0)
+    case.check_csrs()
     return case
 
 
@@ -912,7 +1008,8 @@
     # rst_n in mid-traffic at both phases, long and single-cycle. Two of
     # the resets hold a read of OUTPUT_STALLS, which is taken at the first
     # ready and finds the count back at 0.
-    for cycles, phase, read in [(4, 0, True), (1, 1, True), (1, 0, False), (3, 1, False)]:
+    resets = [(4, 0, True), (1, 1, True), (1, 0, False), (3, 1, False)]
+    for k, (cycles, phase, read) in enumerate(resets):
         first, last = case.issue(batch(6))
         trigger = first + (last - first) * 2 // 5
         case.model.reset()
@@ -924,8 +1021,13 @@
         if read:
             case.read_stalls(0, 0)
         # IRQ_ENABLE lives on cfg_clk, so its value does not depend on
-        # whether the read is taken before or after the clk domain resets
-        case.read(CSR_IRQ_ENABLE, 1 << 7)
+        # whether the read is taken before or after the clk domain resets.
+        # ID is read or written beside it, and the write does nothing.
+        if k == 2:
+            case.read_write(CSR_ID, ID_VALUE, CSR_IRQ_ENABLE, 0x180)
+            case.read(CSR_IRQ_ENABLE, case.irq_enable)
+        else:
+            case.read_write(CSR_IRQ_ENABLE, case.irq_enable, CSR_ID, MASK32)
         case.read(CSR_STATUS, 1, 1)
         case.op(OP_WAIT_INJECT)
         case.wait_out()
@@ -939,16 +1041,16 @@
     case.op(OP_WAIT_OUT, first + (last - first) // 3)
     case.op(OP_HOLD_INDEX, 1)
     case.wait(100)
-    case.op(OP_CFG_RESET, 3 << 32 | 1 << 40 | 1 << 41 | (CSR_CONTROL | 2 << 12) << 64)
+    case.cfg_reset(cycles=3, half_write=(CSR_CONTROL, 2), read_stalls=True, check_irq=True)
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
@@ -960,12 +1062,29 @@
         case.model.reset()
         case.tiles_since_reset = 0
         case.op(OP_RESET_AFTER_WRITE, address | value << 32 | cycles << 64 | last << 72)
+        case.written(address, value)
         case.issue(batch(4))
         case.wait_out()
         case.wait(100)
         case.check_csrs()
     case.read(CSR_IRQ_ENABLE, 0x1A5)
     case.irq(0)
+
+    # cfg_rst_n alone while tiles flow, with ERROR bit 7 set by an unmatched
+    # beat, so cfg_irq rises at the first edge that samples cfg_rst_n high
+    case.inject(0x8 | 6)
+    case.op(OP_WAIT_INJECT)
+    case.wait(8)
+    case.irq(1)
+    first, last = case.issue(batch(6))
+    case.cfg_reset(trigger=first + (last - first) // 2, cycles=2, check_irq=True)
+    case.read_write(CSR_IRQ_ENABLE, IRQ_ENABLE_RESET, CSR_ID, MASK32)
+    case.read(CSR_ID, ID_VALUE)
+    case.irq(case.irq_level())
+    case.wait_out()
+    case.wait(100)
+    case.check_csrs()
+    case.irq(case.irq_level())
     return case
 
 
--- a/tb/tld_tb.sv
+++ b/tb/tld_tb.sv
@@ -37,6 +37,8 @@
   localparam logic [7:0] OP_CORRUPT           = 8'h15;
   localparam logic [7:0] OP_READ_STALLS       = 8'h16;
   localparam logic [7:0] OP_CLEAR_STALLS      = 8'h17;
+  localparam logic [7:0] OP_HELD_READ         = 8'h18;
+  localparam logic [7:0] OP_READ_WRITE        = 8'h19;
 
   localparam logic [11:0] CSR_CONTROL = 12'h004;
   localparam logic [11:0] CSR_STALLS  = 12'h02C;
@@ -151,6 +153,9 @@
   int unsigned  random_state = 1;
   int           rready_low = 0;
   int           rready_low_max = 0;
+  logic         irq_watch = 1'b0;
+  logic         irq_watch_level;
+  logic         irq_after_reset;
 
   // output stall monitor
   logic [31:0]  stalls = '0;
@@ -519,6 +524,11 @@
         if ((s_axil_bvalid && s_axil_bresp !== 2'b00) || (s_axil_rvalid && s_axil_rresp !== 2'b00)) begin
           fail("AXI4-Lite response is not OKAY");
         end
+        // Stop the watch after one report, because a wrong level lasts many edges.
+        if (irq_watch && cfg_irq !== irq_watch_level) begin
+          fail($sformatf("cfg_irq is %b while the case holds it at %b", cfg_irq, irq_watch_level));
+          irq_watch = 1'b0;
+        end
       end
     end
 
@@ -615,6 +625,49 @@
     lite_writes_open--;
   endtask
 
+  // A read whose response is held with s_axil_rready low while the next
+  // read waits behind it with s_axil_arvalid high
+  task automatic held_read(input logic [11:0] address, input logic [11:0] behind, input int cycles,
+                           output logic [31:0] value, output logic [31:0] behind_value);
+    logic [31:0] held;
+    if (!prompt_lite) begin
+      @(posedge cfg_clk);
+      @(negedge clk);
+    end
+    prompt_lite = 1'b0;
+    offer_read(address);
+    do begin
+      @(posedge cfg_clk);
+    end while (!(s_axil_arvalid && s_axil_arready));
+    @(negedge clk);
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b0;
+    offer_read(behind);
+    held = s_axil_rdata;
+    for (int k = 0; k < cycles; k++) begin
+      @(posedge cfg_clk);
+      @(negedge clk);
+      if (s_axil_rvalid !== 1'b1 || s_axil_arready !== 1'b0) begin
+        fail($sformatf("held read of %h: rvalid %b arready %b with the read of %h waiting",
+                       address, s_axil_rvalid, s_axil_arready, behind));
+      end
+      if (s_axil_rdata !== held) begin
+        fail($sformatf("held read of %h changed from %h to %h with the read of %h waiting",
+                       address, held, s_axil_rdata, behind));
+        held = s_axil_rdata;
+      end
+    end
+    s_axil_rready = 1'b1;
+    do begin
+      @(posedge cfg_clk);
+    end while (!(s_axil_rvalid && s_axil_rready));
+    value = s_axil_rdata;
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+    lite_reads_open--;
+    lite_read(behind, behind_value);
+  endtask
+
   task automatic offer_read(input logic [11:0] address);
     lite_reads_open++;
     stall_reads_offered = stall_reads;
@@ -857,6 +910,38 @@
           end
         end
 
+        OP_HELD_READ: begin
+          automatic logic [31:0] behind_value;
+          held_read(step[11:0], step[75:64], int'(step[115:108]), value, behind_value);
+          if (value !== step[63:32]) begin
+            fail($sformatf("held read of %h gives %h, expected %h", step[11:0], value, step[63:32]));
+          end
+          if (behind_value !== step[107:76]) begin
+            fail($sformatf("register %h reads %h behind a held read, expected %h",
+                           step[75:64], behind_value, step[107:76]));
+          end
+        end
+
+        // A read and a write offered at the same edge. The case reads a
+        // register that the write does not touch.
+        OP_READ_WRITE: begin
+          automatic logic prompt = prompt_lite;
+          fork
+            begin
+              prompt_lite = prompt;
+              lite_write(step[75:64], step[107:76]);
+            end
+            begin
+              prompt_lite = prompt;
+              lite_read(step[11:0], value);
+            end
+          join
+          if (value !== step[63:32]) begin
+            fail($sformatf("register %h reads %h with a write of %h beside it, expected %h",
+                           step[11:0], value, step[75:64], step[63:32]));
+          end
+        end
+
         OP_READ_STALLS: begin
           lite_read(CSR_STALLS, value);
           check_stalls(value, step);
@@ -880,11 +965,16 @@
           end
         end
 
+        // step[1] holds cfg_irq at the level from here to the next OP_IRQ
+        // or OP_INJECT
         OP_IRQ: begin
+          irq_watch = 1'b0;
           @(posedge cfg_clk);
           if (cfg_irq !== step[0]) begin
             fail($sformatf("cfg_irq is %b, expected %b", cfg_irq, step[0]));
           end
+          irq_watch_level = step[0];
+          irq_watch = step[1];
         end
 
         OP_RESET: begin
@@ -956,9 +1046,28 @@
           @(negedge clk);
           cfg_rst_n = 1'b1;
           prompt_lite = 1'b1;
+          // cfg_irq comes from a flop that the reset holds low, so it can
+          // rise no earlier than the first edge that samples cfg_rst_n high
+          if (step[42]) begin
+            irq_after_reset = step[43];
+            fork
+              begin
+                if (cfg_irq !== 1'b0) begin
+                  fail($sformatf("cfg_irq is %b as cfg_rst_n rises", cfg_irq));
+                end
+                @(posedge cfg_clk);
+                @(negedge clk);
+                if (cfg_irq !== irq_after_reset) begin
+                  fail($sformatf("cfg_irq is %b after the first edge that samples cfg_rst_n high, expected %b",
+                                 cfg_irq, irq_after_reset));
+                end
+              end
+            join_none
+          end
         end
 
         OP_INJECT: begin
+          irq_watch = 1'b0;
           inject_ids[4 * (inject_requested % 16) +: 4] = step[3:0];
           inject_requested++;
         end
--- a/tests/cases/clear.prog
+++ b/tests/cases/clear.prog
@@ -1,5 +1,19 @@
 // generated by model/gen_cases.py; do not edit
 010000061a80c8015a5a6464001e000a
+07000000000000000000000000000002
+06000000ffffffff000000c000000010
+06000000ffffffff544c440300000000
+18006544c4403000000000c000000010
+06000000ffffffff000000000000000c
+04000000000000000000000000000064
+0b00000000000000000000000000000c
+0c000000000000000000000000000000
+04000000000000000000000000000008
+07000000000000000000000000000001
+06000000ffffffff000000800000000c
+0500000000000000000000800000000c
+04000000000000000000000000000008
+07000000000000000000000000000000
 02000000000000000000000600000000
 03000000000000000000000000000067
 04000000000000000000000000000064
@@ -17,7 +31,7 @@
 06000000ffffffff000002790000001c
 06000000ffffffff0000003e00000020
 06000000ffffffff0000000000000024
-06000000ffffffff0000000000000028
+06000000ffffffff0000000100000028
 1600000000000000ffffffff00000000
 06000000000001ff000000000000000c
 170000000000000a0000000000000000
@@ -62,7 +76,8 @@
 0300000000000000000000000000020c
 040000000000000000000000000000c8
 060000000000ffff0000000000000008
-06000000ffffffff544c440200000000
+06000000ffffffff544c440300000000
+18003544c44030000000008000000010
 1600000000000000ffffffff00000001
 06000000ffffffff0000000000000ffc
 0500000000000000ffffffff00000030
--- a/tests/cases/errors.cmd
+++ b/tests/cases/errors.cmd
@@ -29,3 +29,4 @@
 c201963a57efcb
 6038963a5cb49f
 fe6f963a530998
+9ca6963a5a5b29
--- a/tests/cases/errors.exp
+++ b/tests/cases/errors.exp
@@ -519,3 +519,12 @@
 13f9be0000000000d6000000c9000000dc000000fe
 13f9be0000000000f2000000f3000000c1000000a7
 17f9bc000000000000000000000000000000000000
+12729a0000ffffffc200003c68000000370000131d
+20000018830000000000000000c3c5d5d862bc1e94
+12729a0000ffffffceffffffcbffffffc9ffffffc8
+12729a0000ffffffd6ffffffd3ffffffd2ffffffd0
+12729a0000ffffffdcffffffdbffffffd9ffffffd8
+12729a0000ffffffe4ffffffe2ffffffe0ffffffdf
+12729900000000000000000000ffffffe6ffffffe5
+12729a0000ffffffc4ffffffcdffffffeefffffff7
+1e7298000000000000000000000000000000000000
--- a/tests/cases/errors.mem
+++ b/tests/cases/errors.mem
@@ -289,6 +289,11 @@
 05803011a7554037a3d644703641e6c19
 0687103520b5a30033f5b1e410331552e
 058e570963a5cb17e0328421e5503480a
+@a5b0
+01ae5fe94966ebbcd38305d0a76aaf12c
+02204b0b28663acd6d28bc1daf481bbb6
+0786225cb263a1b0b746dcb3fcccc5247
+06f0a8a963a5afad462bc1e9483a1794b
 @a950
 03a55ccc3c0040201aa09eb2ca4941dd7
 0754912fdcd79ced05e35b9433ddfd096
@@ -309,6 +314,11 @@
 06d0403bc0605ee159450620d3e4d90cf
 02c144403155e2739034a072b2d036b5e
 0d687263af139704f061b3da0dc78e54f
+@afac
+0d01141115e0f759b4d4b0c4bc3c5d5d8
+0de1f806518930a565a518d4df8b599a2
+0299017cce1463350a03d1129896fe34a
+093245da5817c1f5584e656762e024cd0
 @b11c
 013033b6902ec6aad6502135c3f2a2a07
 04c073d04337f0b0000000001707a4e49
--- a/tests/cases/errors.prog
+++ b/tests/cases/errors.prog
@@ -79,4 +79,39 @@
 06000000000001ff000000400000000c
 07000000000000000000000000000001
 06000000ffffffff000000400000000c
-00000000000000000000000000000208
+0b00000000000000000000000000000a
+0c000000000000000000000000000000
+04000000000000000000000000000008
+06000000ffffffff000000c00000000c
+0a0000000000000000000c0200000000
+19000ffffffff000000000c000000010
+06000000ffffffff544c440300000000
+06000000ffffffff000000c00000000c
+07000000000000000000000000000001
+0500000000000000000000800000000c
+04000000000000000000000000000008
+07000000000000000000000000000001
+0500000000000000000000400000000c
+04000000000000000000000000000008
+07000000000000000000000000000000
+0200000000000000000000010000001e
+03000000000000000000000000000211
+0500000000000000000001ff00000010
+04000000000000000000000000000008
+07000000000000000000000000000001
+0a000000000000000000040200000000
+07000000000000000000000000000002
+19000000000c0010544c440300000000
+06000000ffffffff000000c000000010
+06000000ffffffff000000040000000c
+04000000000000000000000000000064
+07000000000000000000000000000000
+06000000ffffffff0000001f00000014
+06000000ffffffff0000001100000018
+06000000ffffffff000006860000001c
+06000000ffffffff0000003600000020
+06000000ffffffff0000000b00000024
+06000000ffffffff0000000200000028
+1600000000000000ffffffff00000000
+06000000000001ff000000040000000c
+00000000000000000000000000000211
--- a/tests/cases/reset.cmd
+++ b/tests/cases/reset.cmd
@@ -65,3 +65,9 @@
 01bd963a50fc25
 9ff4963a547e87
 3e2b963a5db004
+dc62963a532774
+7a99963a5c06c0
+18d0963a522ca3
+b707963a583464
+553e963a5b776d
+f375963a54e598
--- a/tests/cases/reset.exp
+++ b/tests/cases/reset.exp
@@ -1768,3 +1768,164 @@
 10f8ae00000000323000003202000031d3000031d6
 10f8ae0000000032730000327a0000328e00003254
 14f8ac000000000000000000000000000000000000
+13718a0000ffffff9effffff8fffffffcdfffffffb
+13718a0000ffffff8effffffafffffff8effffff70
+13718880000000000000000000000000009a5e0081
+13718a00009a5e00269a5e001e9a5e001a9a5e0015
+13718a00009a5e00319a5e002c9a5e002a9a5e0027
+2000001807000000000000000083a881e8bcf3578f
+13718a00009a5e00a29a5e007d9a5e006b9a5e0031
+13718a00009a5d91049a5dcb619a5e03699a5e0848
+13718a00009a5d90ce9a5d90fb9a5d91109a5d913b
+200000084100000000a16169c7aabdf07cc0531619
+13718a00009a5d91259a5d913d9a5d91309a5d9106
+13718a00009a5d917b9a5d91799a5d91779a5d9176
+13718a00009a5d91819a5d917f9a5d917d9a5d917c
+13718a00009a5d91869a5d91849a5d91839a5d9182
+13718a00009a5d918c9a5d918b9a5d918a9a5d9188
+13718a00009a5d91959a5d91929a5d91909a5d918f
+13718a00009a5d91399a5d91459a5d915f9a5d917a
+200000381700000000b594600666be5564ac0654ea
+13718a00009a5dbe9c9a5dbe9b9a5dbe9a9a5dbe99
+13718a00009a5dbea49a5dbea39a5dbe9e9a5dbe9d
+13718a00009a5dbea89a5dbea79a5dbea69a5dbea5
+13718a00009a5dbeae9a5dbead9a5dbeac9a5dbeab
+13718a00009a5dbeb69a5dbeb49a5dbeb39a5dbeaf
+13718a00009a5d3a3f9a5d72ac9a5d74919a5d9182
+177188000000000000000000000000000000000000
+11ea660000ffffa472ffff7626ffffab4effffdfd8
+11ea660000ffffa456ffffa42dffffa408ffffa438
+11ea660000ffff51ecffff7753ffff9edfffff745b
+11ea660000ffff5210ffff51d3ffff51b1ffff51c4
+11ea660000ffff5267ffff5269ffff522effff5220
+200000082c00000000000000000000000025da11ce
+11ea660000ffff62a2ffff4053ffff0825ffff3ab5
+11ea660000ffff6270ffff6299ffff62cfffff62bd
+11ea660000ffff9c4effff9c4dffff9c4cffff9c4b
+11ea660000ffff9c5bffff9c54ffff9c50ffff9c4f
+11ea660000ffff9c5fffff9c5effff9c5dffff9c5c
+11ea660000ffff9c64ffff9c63ffff9c62ffff9c60
+11ea6500000000000000000000ffff9c6affff9c66
+11ea660000ffff9c7dffff9c7cffff9c76ffff9c77
+11ea660000ffffbba2ffff8dd4ffff9529ffff91fc
+11ea660000ffffbb85ffffbb59ffffbb96ffffbb7d
+15ea64000000000000000000000000000000000000
+1063420000ffffd495ffffe29c000003b6fffff5cb
+1063420000ffffd41affffd458ffffd474ffffd468
+1063408000000000000000000000000000ffffa42b
+1063420000ffffa44bffffa40effffa438ffffa413
+1063420000ffffa40affffa3f7ffffa3feffffa422
+1063420000ffffa418ffffa438ffffa41bffffa43e
+1063420000ffffa433ffffa3fcffffa402ffffa3e6
+200000085300000000702a0eddaa7cc2a30a459e88
+1063420000ffffa461ffffa44dffffa473ffffa465
+1063420000ffffa3ffffffa43effffa462ffffa44e
+1063420000ffffa422ffffa3e5ffffa3c7ffffa3e9
+1063420000ffffa3d0ffffa3e2ffffa421ffffa415
+2000004004bcc43ab11c071d0aaf70e559a16d0240
+1063420000ffffa4a8ffffa47affffa43fffffa402
+1063420000ffffb209ffffb798ffff792dffff9715
+1063420000ffffcffaffffcc99ffff96f8ffff72f3
+1063420000ffffcfa2ffffcfc7ffffcff3ffffd02a
+1063420000ffff8f98ffffb16effffb6f9ffffc86a
+1063420000ffff8f85ffff8fa8ffff8fb7ffff8fb3
+1063420000ffff8f36ffff8f4dffff8f81ffff8f99
+1063420000ffff8f1bffff8f17ffff8f15ffff8f11
+1063420000ffff8f2affff8f27ffff8f26ffff8f22
+1063408000000000000000000000000000ffff8f2b
+2000007845a1cf75012aa5d95d03e0b14b63e35d41
+1063410000000000000000000092a0958b2698ddb0
+106340800000000000000000000000000092c72678
+106342000092c7269f92c7268292c7268c92c72674
+106342000092c7262b92c7262492c7263c92c7266b
+106342000092c72ec292c72ebe92c72eba92c72eb8
+106342000092c72ecf92c72ecb92c72ec792c72ec3
+106342000092c72ed592c72ed392c72ed192c72ed0
+106340800000000000000000000000000092c72ed6
+106342000092c77c2592c79fcf92c7753592c761a7
+20000078555b01d4686b46a59d89a4f69668fcbb9e
+146340000000000000000000000000000000000000
+12dc1e000000000004ffffffedffffffbbffffffe8
+12dc1e000000002e05000021cdffffe8e6000022b4
+200000180000000000000000004837790a9ea7739b
+12dc1e00000000388d0000278bffffef51fffff8df
+12dc1d00000000000000000000000004a200002553
+12dc1e0000000004a3000004a20000049a00000499
+12dc1e0000000004b1000004af000004a7000004a6
+12dc1c8000000000000000000000000000000004b2
+12dc1e00000000042d000004010000043e00000479
+12dc1e0000000004750000049d000004810000045f
+12dc1d8000000000005637c81e0e89611bd5efdf73
+12dc1c80000000000000000000000000005637e192
+12dc1c80000000000000000000000000005637ffb0
+12dc1e0000563802405638023f5638023756380234
+12dc1e00005638024c563802495638024256380241
+12dc1d80000000000056380251563802505638024d
+20000018430000000000000000b4048f50aab66935
+2000007829d709b480d42cc7bea0f96db705badd8a
+12dc1e0000563801cd5638020c5638022356380221
+200000383300000000ae2f9d9bfdda476622a631dc
+12dc1e0000563835f2563838f856381b1c563828e2
+12dc1e00005637fcac56381e72563820b056381774
+2000003058000000005ea3ea40e2a7ac9e5b01d468
+12dc1e00005637fcad5637fcab5637fccc5637fcd8
+20000018060000000000000000bcf3578f728208d7
+12dc1e00005637fca25637fc675637fc6c5637fc9a
+12dc1d0000000000000000000078068608168b53e9
+16dc1c000000000000000000000000000000000000
+1154fa0000fffffff9ffffffdffffffff400000021
+1154fa0000ffffffafffffff7effffffa6ffffffe2
+1154fa0000ffffffe9ffffffaaffffffd0ffffffd4
+2000000844000000000000000063e35d410f1414d3
+1154fa000000003d1e0000338f000005e7000025b7
+1154fa000000003cf700003cf200003cec00003ceb
+1154fa000000003d0000003cfd00003cf900003cf8
+1154f980000000000000003d0900003d0300003d01
+1154fa000000003c9200003cb300003c8e00003cce
+1154f8800000000000000000000000000000002a65
+1154fa000000001b93ffffe7a5ffffeccd0000090d
+200000082f00000000000000000000000004392202
+2000007847243136bb24bf17913f5c60c20b52df6f
+1154fa0000000036cf000018fdffffff48000010c4
+20000038520000000069d65116edc4a65a311f8b8f
+1154fa000000003707000036cb000036b8000036b1
+1154fa0000000036db0000369f000036d3000036da
+1154fa0000fffff262000007270000325b00001150
+1154fa0000fffff27bfffff283fffff26bfffff230
+1154fa0000fffff007fffff006fffff004fffff003
+1154fa0000fffff015fffff012fffff00ffffff00b
+1154fa0000fffff01ffffff01dfffff01cfffff019
+1154f9800000000000fffff022fffff021fffff020
+1154f900000000000000000000ffffefcdffffefcf
+1154f88000000000000000000000000000ffffeffb
+1154fa0000fffff048fffff05dfffff052fffff020
+1154fa0000000034ea000028100000402100000643
+1554f8000000000000000000000000000000000000
+13cdd4800000000000000000000000000000000036
+200000185b000000000000000038ec61706db6d340
+13cdd6000000000054000000530000004c00000029
+13cdd60000000000cc00000094000000760000008a
+13cdd60000000000d7000000d3000000a1000000df
+13cdd60000ffff82fdffffa336ffffadc4ffffe153
+13cdd60000ffff5792ffff6599ffff86b3ffff78c8
+13cdd60000ffff5717ffff5755ffff5771ffff5765
+13cdd48000000000000000000000000000ffff2728
+13cdd60000ffff2748ffff270bffff2735ffff2710
+13cdd60000ffff2707ffff26f4ffff26fbffff271f
+13cdd60000ffff2715ffff2735ffff2718ffff273b
+13cdd60000ffff2730ffff26f9ffff26ffffff26e3
+200000385300000000702a0eddaa7cc2a30a459e88
+13cdd60000ffff275effff274affff2770ffff2762
+13cdd60000ffff26fcffff273bffff275fffff274b
+13cdd60000ffff271fffff26e2ffff26c4ffff26e6
+13cdd60000ffff26cdffff26dfffff271effff2712
+2000006004bcc43ab11c071d0aaf70e559a16d0240
+13cdd60000ffff27a5ffff2777ffff273cffff26ff
+13cdd60000ffff3506ffff3a95fffefc2affff1a12
+13cdd60000ffff52f7ffff4f96ffff19f5fffef5f0
+13cdd60000ffff529fffff52c4ffff52f0ffff5327
+200000082e000000000000000000000000cd991437
+13cdd60000ffff52ebffff530effff52edffff52bb
+13cdd60000ffff52ceffff52b1ffff52cfffff52f1
+13cdd60000ffff52d5ffff5309ffff52f3ffff530b
+17cdd4000000000000000000000000000000000000
--- a/tests/cases/reset.mem
+++ b/tests/cases/reset.mem
@@ -174,6 +174,11 @@
 02d679917a818f98015807b1e05770352
 045c0444b0d1d1fd36c801b1fad070857
 08b1cef963a5a057c351b240f963a5162
+@22c8
+04c87281651a33335b8e3500b1ea61d08
+0564109258ee6abf131adebebabc75085
+00b1522e10e6f1b963a516245c09622f3
+09b4371963a552c8403451d08360f43ab
 @2374
 0918ada75164f28ff49018f7935ea50e7
 0121731003e4f1b1f43961f6714392503
@@ -219,6 +224,11 @@
 09c6d9b7850a6415c96bfdff88ee15050
 057025dd560f3e43a192128338261444d
 0f05fa7963a52376c2f8317726714071a
+@3274
+0d2930d66a21e906269c213c451c33bba
+00ef3cc624f3972aba2a410f8f93c3610
+034e6cd41b629b483976a6250ff323920
+0eec174963a54b3867b5b090fa80d79f0
 @3310
 0398133704e120f437c1736073be07805
 04f4d050455385a0b420a8dfa68392248
@@ -279,6 +289,11 @@
 00945c4a535ac365cd64aa3078e536c29
 03afb9755c928a00ea1cb7dfb22bf27b5
 056bad3963a51b9125ba2624d444b0763
+@42dc
+0048f50aab669354381cc81e024000005
+080d42cc7bea0f96db705badd8a2983b4
+0476622a631dc33a27d2d04210fd709b4
+060ff38963a58fe622a1fae2f9d9bfdda
 @434c
 0739571113b811acc04825b6f12e53d9f
 0478237ae344b72f91a6a30a18487c8ac
@@ -329,6 +344,11 @@
 09f4667e8ec8ec7d3214c7afa19f32269
 0ed7a330b20855081963a516245c0b816
 0170c93963a5bc43e9addc8fc4583453a
+@4b38
+0000000d965cb43fe192441423c5b031e
+03a0f83a881e8bcf3578f0781214c0442
+029556e0f74b9700f09bd0f4c174a2474
+00a28f2963a5861287cc053161941a259
 @4c8c
 0a0cbcab1b00ec041d80781d0963af800
 0748297f352a1162334260348eb2aac07
@@ -339,6 +359,11 @@
 0a6e3ed301126250f116aee3e1d735cc1
 0ab8f86de5065fff5dbe54099d3cf80d1
 004eef973d31f31f35a18722f6bd10b08
+@4e58
+008b8933d7b3dad9679f7da6fca173d84
+06db6d3405ba16c0413953ae999e6c33d
+0260b703c276c0f020e46190f38ec6170
+02975bd963a5a4144671d3f071308647b
 @4eec
 084e46302035b5783a83d7efb6c97033a
 06023894678f4f09bc5c287790ea903f1
@@ -359,6 +384,11 @@
 06a0d6207731407490fefde9cfd184c9a
 062102cb641100a3c1b43a3cb2131a02b
 0e681a9884cdb2cf34c99a3d9eb62d5e9
+@52c8
+063e35d4145a3cc408a2053472d672f28
+0329d4821a1cf75012aa5d95d03e0b14b
+00b3a1330070b004d21da28d80f6fb64d
+081f8d8963a5cddf245111a550e2f5d67
 @5350
 0350ec0ef11e84af46f3345828a48a360
 018550319624c6a0364650d350745c4a5
@@ -569,6 +599,11 @@
 08a0efc0742a0e68b2234cb8b6b43d61b
 09be51a576e9d3968c9a5edc505e7118d
 0bbd700963a5d57586aa134cd2563bf9d
+@80bc
+00ea9065a150117020c0158078bbf023f
+09d892f97555b645de9587932490f5b9c
+044c12e163fa5b5ec6a7f2263aefeacb3
+0d9441c03ee94ae99a7b11eda18605036
 @8178
 0c67b3ddfa1faa77df7500aa6b7b4379e
 038f59abddf205dd369454f0ec65a53c1
@@ -584,6 +619,11 @@
 0164f036845460d0f5c0d823273275a13
 0077d03c65ff8da38450a35600a03792b
 09679af963a53311e4dec955c39815d22
+@8344
+0ecba188a7c41da55dd65b883a22e0df7
+0a61658b10796d5f251b18edd7ccc39ab
+071ce739b45601f2e64592f0b6c66bc1c
+00d94c5963a5cdb1a9ea7739b00811870
 @8528
 0ea8e26c9c0150c2181ac5542658a85ba
 004d16167ff4a8e386b127e37196703ba
@@ -594,6 +634,11 @@
 0c0cb45e520bd801d5084fd58985cfbf4
 0e0c77de6df2671f5d7cfb16d17e3ba0f
 0389d1e2e98fdbc77352c86c812ddbd1e
+@8610
+00000a26b2f1a54700fa16169c7aabdf0
+0ac0654ea17a2173335080796757aeb00
+01bb1f3f0fc5abc54b594600666be5564
+02a2bdb963a5fe4d070d903c939e15a29
 @8778
 0ff1a97989251354d45e3ece32a4dc7eb
 07b6e37e31b693ee4d37891bf2ebeae4b
@@ -624,6 +669,11 @@
 0210f597e1127075dca004319cc39e31b
 0301f240b0aac1c1649a37e36132f692d
 0fae88a963a5b4914f163a75b2716a172
+@8fe4
+0438b047b12783cfb1b060b3bb81b8b4e
+0580f5ea3ea40e2a7ac9e5b01d4685882
+05b2503bcf3578f728208d706a1044117
+0c48c61963a5e26d83e7f595171257609
 @91b8
 0000376662b6b0e025c7770c24c231641
 0252e2e130b74d92a80188050ca636300
@@ -704,6 +754,11 @@
 0b2cf3c9db09213d0fe446dcdea78e31c
 0eb9c016d75af45c3e6fd9c602099e366
 0a5cab2c840fabf4fa8a57c90828bdd7e
+@a414
+0cd9914372ea0963a516245c04071151b
+0e4672c2f7a033a3b430c0f454264380f
+066dcddddebeaa6b486d2812cc0f955d9
+07b0dda36270955ebe8736b77cb8e1a08
 @a600
 0d67ffb166ec39892ec6586ce2bcf6dd0
 013366433520746aee5bfb00c4e6b415c
@@ -769,6 +824,16 @@
 051a004be162918d9ba39a0aefc60eeb5
 01c76170f6c4376080b7a797c090f692d
 0030d97963a57544c0fb3be8c4a3f8013
+@b774
+094cf9d0a2c3c5febd6dfd01f99c34ba0
+0fbf5730aa96f8cb6b81ac1c1c3076e6a
+059420385f379bd4bb1a5d40079b69f81
+0677966963a5b99b60b624f772d033429
+@b998
+09c1363e35d410f1414d344817e4b074a
+07f390741647083654a131e5b503f9f4b
+02fa067dc0a4f387f42af17245910414a
+02ae51e963a5bce7adf6f478304392202
 @ba5c
 0b337302b8348041c81000002f36a7909
 0475ba3a89743f883cc23874e9e18189d
@@ -789,6 +854,16 @@
 036ab8a9403fa8bcbe9590d3c4b07f365
 0de3d59cfbc97bae872dd05badb2a28af
 0163271285d851371fbbbaa146475d05a
+@bce4
+09d1b243136bb24bf17913f5c60c20b52
+0c4a65a311f8b8f52823ba4336a22f715
+0fe78670d590378260e3b0b69d65116ed
+0add31b963a5f496289566742164b151f
+@c06c
+0f517524a5f73035c986a4f6913404f1f
+0761c20037a44254f0f4acd4f1755085f
+0449e705c651f2f631325da11ce2c8003
+0552017963a580bd273b65c516b24360f
 @c084
 0af49a38de599442ebaefbab669832845
 01bfc05f1672551de570ec0ef11c036b8
@@ -839,6 +914,16 @@
 04b2107c56a9389da7267224510cc272a
 0be0e43806387b6427c7b708a38814874
 04909a0963a51935aa33d3a2a7a030c6d
+@cdb0
+026731122047074131b6a4b174837790a
+04464035879753b0b0d01980c154d4161
+08f5cce067133035054204a032afc4f38
+0566f22963a542de204613c3c1032e810
+@cddc
+0bb9e558347535534271c65de136b888c
+0d7eb5b01d4686b46a59d89a4f69668fc
+04c98429b89ebbd873aae175550eeddf2
+00c827a26eaf1b831a4a1cf29ee01437d
 @cf90
 0164728a248437a160f420d0d1b076834
 0abaf0b1c43a0a0f96db705badd8aa7f0
@@ -904,6 +989,11 @@
 0f76e3c32251efe9374591aaf3c83047d
 0ccbf4f8a9452a9e322164609257de2cc
 0227e0c963a5778ce6d1114070998faca
+@e26c
+0ae59c6bc5b17b1211b3972a7efc2f664
+053ecad1e5c80aabcf7f1b8a7346c84bd
+09d46e6f363446087d0d45bea8700fa9f
+05a00737ebca323edc89117f93e2e8af7
 @e3f8
 07b7103f67bc0f2aa15dc1a082c95d874
 03fac3ab1e152c9ce1d824ee124000e64
@@ -964,6 +1054,11 @@
 045c06d79320358e71507718349448e9e
 0905ca21cc14e334a5646841b963a5162
 0714edd963a56808044d7e02ab74b9d54
+@f494
+00df644911b000004ef6c0f3076630f29
+0302173bc2bf61b2916644a035c080367
+03417795117bab70febc57b9637e819b4
+0dec72f130b23fdd1c8ad3a6621be7797
 @f4dc
 0fd5dad8e81e87214302748fa50b31763
 0af5d081102cbcfc28004fea9c7fbec11
@@ -999,6 +1094,11 @@
 0a8f65d173c1d836053161b0b2c0e4b61
 07d97118c17e7514d4f44a87e1e5948c3
 08d9374963a54c8f600011465010f3e88
+@fe4c
+0c2a232c88d1ed5e0c009fc9e0565c8ef
+09a4cb2ebd0ce5d9170ecb8c1b13ebcb5
+0b5353120c179f79cc11ae629a0ed973b
+0e5c8c94f33dba981e5adf437bdec161e
 @ff2c
 0c079ea50646ec94155e9feb2e726346c
 0ed6598e23b55d432221c3bab59f4dbf2
--- a/tests/cases/reset.prog
+++ b/tests/cases/reset.prog
@@ -6,7 +6,7 @@
 02000000000000000000000400000006
 0b00000000000000000000000000000f
 16000000000000000000000000000000
-06000000ffffffff0000008000000010
+19000ffffffff0000000008000000010
 06000000000000010000000100000008
 0c000000000000000000000000000000
 0300000000000000000000000000011c
@@ -25,7 +25,7 @@
 02000000000000000000000400000010
 0b00000000000000000000000000000f
 16000000000000000000000000000000
-06000000ffffffff0000008000000010
+19000ffffffff0000000008000000010
 06000000000000010000000100000008
 0c000000000000000000000000000000
 03000000000000000000000000000240
@@ -43,7 +43,8 @@
 08000000000002f40000000100000288
 0200000000000000000000040000001a
 0b00000000000000000000000000000f
-06000000ffffffff0000008000000010
+1900000000180010544c440300000000
+06000000ffffffff0000018000000010
 06000000000000010000000100000008
 0c000000000000000000000000000000
 03000000000000000000000000000352
@@ -61,7 +62,7 @@
 08000000000003dc0000010300000389
 02000000000000000000000400000024
 0b00000000000000000000000000000f
-06000000ffffffff0000008000000010
+19000ffffffff0000000018000000010
 06000000000000010000000100000008
 0c000000000000000000000000000000
 03000000000000000000000000000435
@@ -79,12 +80,12 @@
 03000000000000000000000000000471
 0d000000000000000000000000000001
 04000000000000000000000000000064
-0a000000000020040000030300000000
+0a0000000000200400000f0300000000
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
@@ -95,7 +96,7 @@
 06000000ffffffff0000000100000028
 1600000000000000ffffffff00000000
 06000000000001ff000000800000000c
-07000000000000000000000000000000
+07000000000000000000000000000001
 05000000000000000000008000000010
 04000000000000000000000000000008
 07000000000000000000000000000001
@@ -129,4 +130,24 @@
 06000000000001ff000000000000000c
 06000000ffffffff000001a500000010
 07000000000000000000000000000000
-000000000000000000000000000006e9
+0b00000000000000000000000000000e
+0c000000000000000000000000000000
+04000000000000000000000000000008
+07000000000000000000000000000001
+02000000000000000000000600000042
+0a0000000000000000000c0200000739
+19000ffffffff000000000c000000010
+06000000ffffffff544c440300000000
+07000000000000000000000000000001
+0300000000000000000000000000078a
+04000000000000000000000000000064
+06000000ffffffff0000000a00000014
+06000000ffffffff0000000000000018
+06000000ffffffff000003620000001c
+06000000ffffffff0000002500000020
+06000000ffffffff0000000000000024
+06000000ffffffff0000000100000028
+1600000000000000ffffffff00000000
+06000000000001ff000000800000000c
+07000000000000000000000000000001
+0000000000000000000000000000078a
