# ============================================================================
# change.patch    RTL, model and testbench change of release 1.1
# ============================================================================

diff --git a/design.json b/design.json
index 432b1e5..e1027f5 100644
--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/yuv_sampler_pkg.sv",
     "rtl/clock_gate.sv",
+    "rtl/revision_tie.sv",
     "rtl/bank_sram.sv",
     "rtl/staging_buffer.sv",
     "rtl/reg_block.sv",
diff --git a/model/test_model.py b/model/test_model.py
index d0dc79e..06b4300 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from yuv_sampler_model import (CHROMA, CHROMA_LAYOUT, CONTROL, LUMA, LUMA_LAYOUT, OKAY,
+from yuv_sampler_model import (CHROMA, CHROMA_LAYOUT, CONTROL, ID, LUMA, LUMA_LAYOUT, OKAY,
                                SLVERR, Layout, PortDisabled, Probe, UndefinedRead,
                                YuvSampler, direct_result)
 
@@ -120,12 +120,43 @@ class RegisterTests(unittest.TestCase):
 
     def test_bad_offsets(self):
         model = YuvSampler()
-        for offset in (0x01, 0x02, 0x03, 0x05, 0x0C, 0x10, 0xFC, 0xFF):
+        for offset in (0x01, 0x02, 0x03, 0x05, 0x0B, 0x0D, 0x0E, 0x0F, 0x10, 0x1C, 0x4C, 0x8C,
+                       0xFC, 0xFF):
             with self.subTest(offset=hex(offset)):
                 self.assertEqual(model.write(offset, 0xF), SLVERR)
                 self.assertEqual(model.read(offset), (0, SLVERR))
         self.assertEqual(model.registers, YuvSampler().registers)
 
+    def test_id(self):
+        # The value is the one that the interface document gives, not the model's constant
+        self.assertEqual(ID, 0x0C)
+        model = sampler(control=0x5, luma=0x0003_0378, chroma=0x0009_0640)
+        before = dict(model.registers)
+        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        for data, strobes in ((0x0000_0000, 0xF), (0xFFFF_FFFF, 0xF), (0xA6AC_FEFE, 0xF),
+                              (0x0000_0600, 0xF), (0x0000_0001, 0x1), (0xFFFF_FFFF, 0x0)):
+            with self.subTest(data=hex(data), strobes=bin(strobes)):
+                self.assertEqual(model.write(ID, data, strobes), SLVERR)
+                self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+                self.assertEqual(model.registers, before)
+        for offset in (0x0B, 0x0D, 0x10):
+            with self.subTest(offset=hex(offset)):
+                self.assertEqual(model.read(offset), (0, SLVERR))
+        self.assertEqual(model.read(CONTROL), (0x5, OKAY))
+        self.assertEqual(model.read(LUMA_LAYOUT), (0x0003_0378, OKAY))
+        self.assertEqual(model.read(CHROMA_LAYOUT), (0x0009_0640, OKAY))
+
+    def test_id_after_reset_and_writes(self):
+        model = sampler()
+        self.assertEqual(model.write(LUMA_LAYOUT, 0x0000_017E), OKAY)
+        self.assertEqual(model.write(CHROMA_LAYOUT, 0x0000_0000), SLVERR)
+        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        model.reset_registers()
+        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        self.assertEqual(model.read(CONTROL), (0x0, OKAY))
+        self.assertEqual(model.read(LUMA_LAYOUT), (0x600, OKAY))
+        self.assertEqual(model.read(CHROMA_LAYOUT), (0x640, OKAY))
+
     def test_disabled_ports(self):
         model = YuvSampler()
         with self.assertRaises(PortDisabled):
diff --git a/model/yuv_sampler_model.py b/model/yuv_sampler_model.py
index a8283ba..b632e46 100644
--- a/model/yuv_sampler_model.py
+++ b/model/yuv_sampler_model.py
@@ -32,6 +32,7 @@ PRODUCT_SHIFT = 32
 CONTROL = 0x00
 LUMA_LAYOUT = 0x04
 CHROMA_LAYOUT = 0x08
+ID = 0x0C
 LAYOUT_REGISTER = {LUMA: LUMA_LAYOUT, CHROMA: CHROMA_LAYOUT}
 
 SAMPLER_EN = 1 << 0
@@ -43,6 +44,13 @@ PLANE_EN = {LUMA: LUMA_EN, CHROMA: CHROMA_EN}
 REGISTER_RESET = {CONTROL: 0x0000_0000, LUMA_LAYOUT: 0x0000_0600, CHROMA_LAYOUT: 0x0000_0640}
 REGISTER_FIELDS = {CONTROL: 0x0000_000F, LUMA_LAYOUT: 0x000F_077F, CHROMA_LAYOUT: 0x000F_077F}
 
+# ID (release 1.1) is a read-only constant, not a register: no reset changes
+# it, and a write to its offset is rejected like any other refused write.
+ID_PART = 0x5953
+ID_MAJOR = 1
+ID_MINOR = 1
+ID_VALUE = ID_PART << 16 | ID_MAJOR << 8 | ID_MINOR
+
 PROBE_FIELD_BITS = {
     "tag":            16,
     "luma_x":         6,
@@ -212,6 +220,7 @@ class YuvSampler:
     def write(self, offset, data, strobes=0xF):
         if not (0 <= offset <= 0xFF and 0 <= data <= 0xFFFF_FFFF and 0 <= strobes <= 0xF):
             raise ValueError("register write field out of range")
+        # ID is not in the register table, so a write to it is refused here too
         if offset not in self.registers:
             return SLVERR
         byte_mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
@@ -222,6 +231,8 @@ class YuvSampler:
         return OKAY
 
     def read(self, offset):
+        if offset == ID:
+            return ID_VALUE, OKAY
         if offset not in self.registers:
             return 0, SLVERR
         return self.registers[offset], OKAY
diff --git a/rtl/files.f b/rtl/files.f
index e694ae0..b8f723e 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,5 +1,6 @@
 rtl/yuv_sampler_pkg.sv
 rtl/clock_gate.sv
+rtl/revision_tie.sv
 rtl/bank_sram.sv
 rtl/staging_buffer.sv
 rtl/reg_block.sv
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index 5a5c403..fd66086 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -43,6 +43,10 @@ module reg_block
   localparam logic [7:0]  CONTROL_OFFSET       = 8'h00;
   localparam logic [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
   localparam logic [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;
+  localparam logic [7:0]  ID_OFFSET            = 8'h0C;
+  localparam logic [15:0] ID_PART              = 16'h5953;
+  localparam logic [7:0]  ID_MAJOR             = 8'd1;
+  localparam logic [7:0]  ID_MINOR             = 8'd1;
   localparam logic [1:0]  RESP_OKAY            = 2'b00;
   localparam logic [1:0]  RESP_SLVERR          = 2'b10;
   localparam layout_t     LUMA_RESET           = '{base: 7'd0,  rows_log2: 3'd6, skew: 4'd0};
@@ -245,6 +249,22 @@ module reg_block
       bresp_q <= RESP_OKAY;
   end
 
+  // --------------------------------------------------------------------------
+  // ID (release 1.1)
+  // --------------------------------------------------------------------------
+  // The revision bits come from tie cells that the layout keeps by name; the
+  // part code folds into the read logic. ID is read only: a write to its
+  // offset is rejected by the write channel above as before.
+  localparam logic [15:0] ID_REVISION = {ID_MAJOR, ID_MINOR};
+
+  logic [15:0] id_revision;
+
+  for (genvar i = 0; i < 16; i++) begin : g_revision
+    revision_tie #(.VALUE(ID_REVISION[i])) u_tie (
+      .value_o (id_revision[i])
+    );
+  end
+
   // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
@@ -282,8 +302,8 @@ module reg_block
       rdata_q <= 32'd0;
       rresp_q <= RESP_OKAY;
     end else begin
-      rdata_q <= register_word(axi_araddr);
-      rresp_q <= known_offset(axi_araddr) ? RESP_OKAY : RESP_SLVERR;
+      rdata_q <= (axi_araddr == ID_OFFSET) ? {ID_PART, id_revision} : register_word(axi_araddr);
+      rresp_q <= (known_offset(axi_araddr) | (axi_araddr == ID_OFFSET)) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
diff --git a/rtl/revision_tie.sv b/rtl/revision_tie.sv
new file mode 100644
index 0000000..5441877
--- /dev/null
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,30 @@
+// ============================================================================
+// revision_tie.sv    One revision bit of the ID register
+// ============================================================================
+//
+// Both tie cells stand in every bit, kept by name through synthesis and
+// layout, and the bit's net leaves from the one that VALUE selects. A later
+// revision moves that net to the other cell, a change of metal alone.
+
+module revision_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value_o
+);
+
+  logic high;
+  logic low;
+
+  (* dont_touch = "true" *)
+  TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* dont_touch = "true" *)
+  TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value_o = VALUE ? high : low;
+
+endmodule
diff --git a/tb/cells/TIEHIx1_ASAP7_75t_L.sv b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
new file mode 100644
index 0000000..8c7875e
--- /dev/null
+++ b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,11 @@
+// ============================================================================
+// TIEHIx1_ASAP7_75t_L.sv    Simulation model of the kit's tie-hi cell
+// ============================================================================
+
+module TIEHIx1_ASAP7_75t_L (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/tb/cells/TIELOx1_ASAP7_75t_L.sv b/tb/cells/TIELOx1_ASAP7_75t_L.sv
new file mode 100644
index 0000000..0240775
--- /dev/null
+++ b/tb/cells/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,11 @@
+// ============================================================================
+// TIELOx1_ASAP7_75t_L.sv    Simulation model of the kit's tie-lo cell
+// ============================================================================
+
+module TIELOx1_ASAP7_75t_L (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff --git a/tb/sampler_scoreboard.sv b/tb/sampler_scoreboard.sv
index 3e7f5e8..afd2e83 100644
--- a/tb/sampler_scoreboard.sv
+++ b/tb/sampler_scoreboard.sv
@@ -11,11 +11,16 @@ package sampler_scoreboard_pkg;
   localparam bit [7:0]  CONTROL_OFFSET       = 8'h00;
   localparam bit [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
   localparam bit [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;
+  localparam bit [7:0]  ID_OFFSET            = 8'h0C;
 
   localparam bit [31:0] CONTROL_RESET        = 32'h0000_0000;
   localparam bit [31:0] LUMA_LAYOUT_RESET    = 32'h0000_0600;
   localparam bit [31:0] CHROMA_LAYOUT_RESET  = 32'h0000_0640;
 
+  // ID (release 1.1): part code 0x5953, major 1, minor 1. A read-only
+  // constant that no reset changes; a write to it is refused.
+  localparam bit [31:0] ID_VALUE             = 32'h5953_0101;
+
   localparam bit [31:0] CONTROL_MASK         = 32'h0000_000F;
   localparam bit [31:0] LAYOUT_MASK          = 32'h000F_077F;
 
@@ -464,22 +469,29 @@ package sampler_scoreboard_pkg;
       chroma_layout = CHROMA_LAYOUT_RESET;
     endfunction
 
+    // Offsets that take a write; ID is read only
     function bit mapped(bit [7:0] address);
       return address == CONTROL_OFFSET || address == LUMA_LAYOUT_OFFSET ||
              address == CHROMA_LAYOUT_OFFSET;
     endfunction
 
+    // Offsets that answer a read with OKAY
+    function bit readable(bit [7:0] address);
+      return mapped(address) || address == ID_OFFSET;
+    endfunction
+
     function bit [31:0] register_value(bit [7:0] address);
       case (address)
         CONTROL_OFFSET:       return control;
         LUMA_LAYOUT_OFFSET:   return luma_layout;
         CHROMA_LAYOUT_OFFSET: return chroma_layout;
+        ID_OFFSET:            return ID_VALUE;
         default:              return 32'h0;
       endcase
     endfunction
 
     function bit [1:0] read_response(bit [7:0] address);
-      return mapped(address) ? RESP_OKAY : RESP_SLVERR;
+      return readable(address) ? RESP_OKAY : RESP_SLVERR;
     endfunction
 
     function bit [1:0] register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
diff --git a/tb/yuv_sampler_tb.sv b/tb/yuv_sampler_tb.sv
index 6b12e07..86d1875 100644
--- a/tb/yuv_sampler_tb.sv
+++ b/tb/yuv_sampler_tb.sv
@@ -941,6 +941,7 @@ module yuv_sampler_tb;
     aresetn = 1'b1;
     start_checking();
     cycle_start();
+    expect_id();
   endtask
 
   task automatic pulse_core_reset(longint reset_edge, int length = 1);
@@ -1004,6 +1005,26 @@ module yuv_sampler_tb;
                      data, seen, value, response));
   endtask
 
+  // ID is a constant: a read returns it with OKAY after any reset or write.
+  // Reads queued before it complete first, so that the answer is its own.
+  bit id_figure_given = 1'b0;
+
+  task automatic expect_id();
+    bit [31:0] data;
+    bit [1:0]  seen;
+    longint    limit;
+    limit = edge_count + 2000;
+    while (read_queue.size() != 0 && edge_count < limit) cycle_start();
+    if (read_queue.size() != 0) fail("register reads queued before the ID read never completed");
+    read_register(ID_OFFSET, data, seen);
+    if (data !== ID_VALUE || seen !== RESP_OKAY)
+      fail($sformatf("read of ID gave %08h resp %02b, expected %08h resp %02b", data, seen, ID_VALUE, RESP_OKAY));
+    if (!id_figure_given) begin
+      $display("FIGURE id_revision %0d", data[15:0]);
+      id_figure_given = 1'b1;
+    end
+  endtask
+
   task automatic set_layouts(bit [31:0] luma, bit [31:0] chroma);
     expect_write(LUMA_LAYOUT_OFFSET, luma, 4'hF, RESP_OKAY);
     expect_write(CHROMA_LAYOUT_OFFSET, chroma, 4'hF, RESP_OKAY);
@@ -1361,6 +1382,7 @@ module yuv_sampler_tb;
       pulse_register_reset(edge_count + 4, 0);
     join
     wait_cycles(2);
+    expect_id();
     replay("tests/cases/vectors_limits.hex");
   endtask
 
@@ -1417,6 +1439,7 @@ module yuv_sampler_tb;
   task automatic run_layout();
     bit [31:0] configurations [$];
     bit [7:0]  unmapped [$];
+    bit [31:0] id_writes [$];
     watchdog_edges = 12000;
     power_up();
     initialize_buffer(layout_value(0, 7, 0), layout_value(0, 7, 0), ALL_ENABLES);
@@ -1455,8 +1478,9 @@ module yuv_sampler_tb;
     expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);
 
     // Unmapped and unaligned offsets
-    unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0B, 8'h0C, 8'h10,
-                 8'h40, 8'h80, 8'hFC, 8'hFF};
+    // (0x0C is ID from release 1.1; the offsets one bit away from it stay unmapped)
+    unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0B, 8'h0D, 8'h0E,
+                 8'h0F, 8'h10, 8'h1C, 8'h2C, 8'h40, 8'h4C, 8'h80, 8'h8C, 8'hFC, 8'hFF};
     foreach (unmapped[k]) begin
       expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
       expect_read(unmapped[k], 32'h0, RESP_SLVERR);
@@ -1465,6 +1489,35 @@ module yuv_sampler_tb;
     expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
     expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);
 
+    // ID reads its constant, refuses every write, and a write to it changes
+    // neither ID nor the registers beside it
+    id_writes = '{32'h0000_0000, 32'hFFFF_FFFF, ~ID_VALUE, ID_VALUE, layout_value(0, 7, 0),
+                  32'h0000_000F};
+    expect_id();
+    foreach (id_writes[k]) begin
+      expect_write(ID_OFFSET, id_writes[k], k == 5 ? 4'b0001 : k == 3 ? 4'b0000 : 4'hF,
+                   RESP_SLVERR);
+      expect_id();
+      expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);
+      expect_id();
+      expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
+      expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);
+      expect_read(8'h0B, 32'h0, RESP_SLVERR);
+      expect_read(8'h0D, 32'h0, RESP_SLVERR);
+      expect_read(8'h10, 32'h0, RESP_SLVERR);
+    end
+    // ID held while the read response waits, between unmapped neighbours
+    for (int delay = 0; delay < 4; delay++) begin
+      bit [31:0] data;
+      bit [1:0]  response;
+      expect_write(8'h0D, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+      read_register(ID_OFFSET, data, response, delay);
+      if (data !== ID_VALUE || response !== RESP_OKAY)
+        fail($sformatf("read of ID with response delay %0d gave %08h resp %02b", delay, data,
+                       response));
+      expect_read(8'h0E, 32'h0, RESP_SLVERR);
+    end
+
     // Small and full planes, planes at the top, overlaps and every skew
     configurations = '{layout_value(0, 1, 0),    layout_value(0, 7, 9),
                        layout_value(0, 7, 5),    layout_value(126, 1, 2),
@@ -1546,6 +1599,7 @@ module yuv_sampler_tb;
     if (probes_accepted - base != 8) fail("a probe was accepted with SAMPLER_EN clear");
     sample_ready = 1'b1;
     while (model.pending.size() != 0) cycle_start();
+    expect_id();
     expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
     expect_read(LUMA_LAYOUT_OFFSET, LUMA_LAYOUT_RESET, RESP_OKAY);
     expect_read(CHROMA_LAYOUT_OFFSET, CHROMA_LAYOUT_RESET, RESP_OKAY);
@@ -1587,6 +1641,7 @@ module yuv_sampler_tb;
       if (last_probe_accept != reset_edge)
         fail($sformatf("last probe accepted at edge %0d, expected the register reset edge %0d",
                        last_probe_accept, reset_edge));
+      expect_id();
       drain();
       set_layouts(first_luma, first_chroma);
       set_control(ALL_ENABLES);
@@ -1801,6 +1856,7 @@ module yuv_sampler_tb;
               fail($sformatf("access after the register reset at %0d not taken at edge %0d",
                              reset_edge, reset_edge + 2));
             read_register(LUMA_LAYOUT_OFFSET, value, response);
+            expect_id();
           end
 
     // Reads cut at every aclk edge of the transfer
@@ -1824,6 +1880,7 @@ module yuv_sampler_tb;
                          : last_address_edge != reset_edge + 2 || last_data_edge != reset_edge + 2)
             fail($sformatf("access after the register reset at %0d not taken at edge %0d",
                            reset_edge, reset_edge + 2));
+          expect_id();
         end
 
     // Register reset after a refused write and read, after nonzero read data,
@@ -1836,9 +1893,10 @@ module yuv_sampler_tb;
         set_layouts(layout, layout_value(64, 6, 2));
         set_control(ALL_ENABLES);
         case (variant)
+          // A refused write (to ID) and a refused read (of its neighbour 0x0D)
           0: begin
-            expect_write(8'h0C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
-            expect_read(8'h0C, 32'h0, RESP_SLVERR);
+            expect_write(ID_OFFSET, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+            expect_read(8'h0D, 32'h0, RESP_SLVERR);
           end
           1: expect_read(LUMA_LAYOUT_OFFSET, layout, RESP_OKAY);
           default: begin
@@ -1856,6 +1914,7 @@ module yuv_sampler_tb;
         expect_response_reset(12);
         if (write_queue.size() != 0 || read_queue.size() != 0)
           fail("a register access survived the register reset");
+        expect_id();
       end
     traffic_probes       = 1'b0;
     traffic_fill_percent = 0;
@@ -1890,6 +1949,7 @@ module yuv_sampler_tb;
     both_resets(register_edge, random.range(-3, 3), random.range(0, 1));
     wait_cycles(2);
     start_checking();
+    expect_id();
     initialize_buffer(layout_value(0, 6, 2), layout_value(64, 6, 7), ALL_ENABLES);
 
     // Resets together at several offsets, with traffic in flight
@@ -1904,6 +1964,7 @@ module yuv_sampler_tb;
       register_edge = edge_count + 6;
       both_resets(register_edge, offsets[k], k % 2);
       wait_cycles(8);
+      expect_id();
       expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
       expect_read(LUMA_LAYOUT_OFFSET, LUMA_LAYOUT_RESET, RESP_OKAY);
       expect_read(CHROMA_LAYOUT_OFFSET, CHROMA_LAYOUT_RESET, RESP_OKAY);
@@ -2115,7 +2176,7 @@ module yuv_sampler_tb;
                                 random.chance(85) ? ALL_ENABLES : 32'(random.next()) | 32'h3,
                                 4'hF, random.range(-2, 2), random.range(0, 2)});
       end else if (action < 60) begin
-        read_queue.push_back('{random.chance(80) ? 8'(4 * random.range(0, 2)) : 8'(random.next()),
+        read_queue.push_back('{random.chance(80) ? 8'(4 * random.range(0, 3)) : 8'(random.next()),
                                random.range(0, 3)});
       end else if (action < 62) begin
         longint reset_edge;
@@ -2126,6 +2187,7 @@ module yuv_sampler_tb;
         align_to_aclk();
         pulse_register_reset(edge_count + 2, random.range(0, 1));
         write_queue.push_back('{CONTROL_OFFSET, ALL_ENABLES, 4'hF, 0, 0});
+        expect_id();
       end
       wait_cycles(random.range(5, 60));
       if (model.control != ALL_ENABLES && write_queue.size() == 0 && random.chance(50))
