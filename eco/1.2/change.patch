# ============================================================================
# change.patch    RTL, model and testbench change of release 1.2
# ============================================================================

diff --git a/model/test_model.py b/model/test_model.py
index 06b4300..3ea4be8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,7 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from yuv_sampler_model import (CHROMA, CHROMA_LAYOUT, CONTROL, ID, LUMA, LUMA_LAYOUT, OKAY,
-                               SLVERR, Layout, PortDisabled, Probe, UndefinedRead,
+                               SLVERR, STATUS, Layout, PortDisabled, Probe, UndefinedRead,
                                YuvSampler, direct_result)
 
 
@@ -120,8 +120,8 @@ class RegisterTests(unittest.TestCase):
 
     def test_bad_offsets(self):
         model = YuvSampler()
-        for offset in (0x01, 0x02, 0x03, 0x05, 0x0B, 0x0D, 0x0E, 0x0F, 0x10, 0x1C, 0x4C, 0x8C,
-                       0xFC, 0xFF):
+        for offset in (0x01, 0x02, 0x03, 0x05, 0x0B, 0x0D, 0x0E, 0x0F, 0x11, 0x12, 0x14, 0x18,
+                       0x1C, 0x30, 0x4C, 0x8C, 0x90, 0xFC, 0xFF):
             with self.subTest(offset=hex(offset)):
                 self.assertEqual(model.write(offset, 0xF), SLVERR)
                 self.assertEqual(model.read(offset), (0, SLVERR))
@@ -132,14 +132,14 @@ class RegisterTests(unittest.TestCase):
         self.assertEqual(ID, 0x0C)
         model = sampler(control=0x5, luma=0x0003_0378, chroma=0x0009_0640)
         before = dict(model.registers)
-        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        self.assertEqual(model.read(ID), (0x5953_0102, OKAY))
         for data, strobes in ((0x0000_0000, 0xF), (0xFFFF_FFFF, 0xF), (0xA6AC_FEFE, 0xF),
                               (0x0000_0600, 0xF), (0x0000_0001, 0x1), (0xFFFF_FFFF, 0x0)):
             with self.subTest(data=hex(data), strobes=bin(strobes)):
                 self.assertEqual(model.write(ID, data, strobes), SLVERR)
-                self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+                self.assertEqual(model.read(ID), (0x5953_0102, OKAY))
                 self.assertEqual(model.registers, before)
-        for offset in (0x0B, 0x0D, 0x10):
+        for offset in (0x0B, 0x0D, 0x14):
             with self.subTest(offset=hex(offset)):
                 self.assertEqual(model.read(offset), (0, SLVERR))
         self.assertEqual(model.read(CONTROL), (0x5, OKAY))
@@ -150,13 +150,37 @@ class RegisterTests(unittest.TestCase):
         model = sampler()
         self.assertEqual(model.write(LUMA_LAYOUT, 0x0000_017E), OKAY)
         self.assertEqual(model.write(CHROMA_LAYOUT, 0x0000_0000), SLVERR)
-        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        self.assertEqual(model.read(ID), (0x5953_0102, OKAY))
         model.reset_registers()
-        self.assertEqual(model.read(ID), (0x5953_0101, OKAY))
+        self.assertEqual(model.read(ID), (0x5953_0102, OKAY))
         self.assertEqual(model.read(CONTROL), (0x0, OKAY))
         self.assertEqual(model.read(LUMA_LAYOUT), (0x600, OKAY))
         self.assertEqual(model.read(CHROMA_LAYOUT), (0x640, OKAY))
 
+    def test_status(self):
+        self.assertEqual(STATUS, 0x10)
+        model = YuvSampler()
+        self.assertEqual(model.read(STATUS), (0x3, OKAY))
+        model = sampler(control=0x7, luma=0x0003_0378, chroma=0x0009_0640)
+        load_row(model, LUMA, 5, luma_containers([100] * 40))
+        model.probe(Probe(luma_y=5, luma_frac=frac(128, 0, 128, 0), luma_recip=0x8000))
+        self.assertEqual(model.read(STATUS), (0x3, OKAY))
+        before = dict(model.registers)
+        for data, strobes in ((0x0000_0000, 0xF), (0xFFFF_FFFF, 0xF), (0x0000_0003, 0x1),
+                              (0xFFFF_FFFC, 0xF), (0xFFFF_FFFF, 0x0)):
+            with self.subTest(data=hex(data), strobes=bin(strobes)):
+                self.assertEqual(model.write(STATUS, data, strobes), SLVERR)
+                self.assertEqual(model.read(STATUS), (0x3, OKAY))
+                self.assertEqual(model.read(ID), (0x5953_0102, OKAY))
+                self.assertEqual(model.registers, before)
+        for offset in (0x11, 0x12, 0x13, 0x14, 0x18, 0x30, 0x50, 0x90):
+            with self.subTest(offset=hex(offset)):
+                self.assertEqual(model.read(offset), (0, SLVERR))
+                self.assertEqual(model.write(offset, 0xFFFF_FFFF), SLVERR)
+        self.assertEqual(model.registers, before)
+        model.reset_registers()
+        self.assertEqual(model.read(STATUS), (0x3, OKAY))
+
     def test_disabled_ports(self):
         model = YuvSampler()
         with self.assertRaises(PortDisabled):
diff --git a/model/yuv_sampler_model.py b/model/yuv_sampler_model.py
index b632e46..70b4f39 100644
--- a/model/yuv_sampler_model.py
+++ b/model/yuv_sampler_model.py
@@ -33,6 +33,7 @@ CONTROL = 0x00
 LUMA_LAYOUT = 0x04
 CHROMA_LAYOUT = 0x08
 ID = 0x0C
+STATUS = 0x10
 LAYOUT_REGISTER = {LUMA: LUMA_LAYOUT, CHROMA: CHROMA_LAYOUT}
 
 SAMPLER_EN = 1 << 0
@@ -44,13 +45,17 @@ PLANE_EN = {LUMA: LUMA_EN, CHROMA: CHROMA_EN}
 REGISTER_RESET = {CONTROL: 0x0000_0000, LUMA_LAYOUT: 0x0000_0600, CHROMA_LAYOUT: 0x0000_0640}
 REGISTER_FIELDS = {CONTROL: 0x0000_000F, LUMA_LAYOUT: 0x000F_077F, CHROMA_LAYOUT: 0x000F_077F}
 
-# ID (release 1.1) is a read-only constant, not a register: no reset changes
-# it, and a write to its offset is rejected like any other refused write.
+# ID (from release 1.1) is a read-only constant, not a register: no reset
+# changes it, and a write to its offset is rejected like any other refused write.
 ID_PART = 0x5953
 ID_MAJOR = 1
-ID_MINOR = 1
+ID_MINOR = 2
 ID_VALUE = ID_PART << 16 | ID_MAJOR << 8 | ID_MINOR
 
+# STATUS (from release 1.2) is read only, and its bits follow the core
+IDLE = 1 << 0
+FILL_IDLE = 1 << 1
+
 PROBE_FIELD_BITS = {
     "tag":            16,
     "luma_x":         6,
@@ -220,7 +225,7 @@ class YuvSampler:
     def write(self, offset, data, strobes=0xF):
         if not (0 <= offset <= 0xFF and 0 <= data <= 0xFFFF_FFFF and 0 <= strobes <= 0xF):
             raise ValueError("register write field out of range")
-        # ID is not in the register table, so a write to it is refused here too
+        # ID and STATUS are not in the register table, so writes to them are refused here too
         if offset not in self.registers:
             return SLVERR
         byte_mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
@@ -233,10 +238,22 @@ class YuvSampler:
     def read(self, offset):
         if offset == ID:
             return ID_VALUE, OKAY
+        if offset == STATUS:
+            return self.status, OKAY
         if offset not in self.registers:
             return 0, SLVERR
         return self.registers[offset], OKAY
 
+    @property
+    def status(self):
+        """IDLE and FILL_IDLE, both always set at this level.
+
+        Every fill and probe completes within its own call, so between calls no
+        work is held anywhere. The cycles in which either bit reads 0 are not
+        modelled.
+        """
+        return IDLE | FILL_IDLE
+
     @property
     def control(self):
         return self.registers[CONTROL]
diff --git a/rtl/assembly_sequencer.sv b/rtl/assembly_sequencer.sv
index 86a4aed..5e11372 100644
--- a/rtl/assembly_sequencer.sv
+++ b/rtl/assembly_sequencer.sv
@@ -40,7 +40,9 @@ module assembly_sequencer
   input  logic                      luma_final,
   output logic [RECIP_BITS-1:0]     luma_recip,
   output logic [RECIP_BITS-1:0]     chroma_recip,
-  output logic [TAG_BITS-1:0]       result_tag
+  output logic [TAG_BITS-1:0]       result_tag,
+
+  output logic                      credits_full
 );
 
   // --------------------------------------------------------------------------
@@ -153,7 +155,8 @@ module assembly_sequencer
                   & ~setup_valid_q
                   & (~issue_valid_q | (issue_step_q >= 3'd4));
 
-  assign head_pop = setup_go;
+  assign head_pop     = setup_go;
+  assign credits_full = (credit_count_q == 3'd4);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/fill_writer.sv b/rtl/fill_writer.sv
index c15904d..207386e 100644
--- a/rtl/fill_writer.sv
+++ b/rtl/fill_writer.sv
@@ -23,7 +23,9 @@ module fill_writer
 
   output logic [BANKS-1:0]          write_enable,
   output logic [BANK_ADDR_BITS-1:0] write_address [BANKS],
-  output logic [WORD_BITS-1:0]      write_data    [BANKS]
+  output logic [WORD_BITS-1:0]      write_data    [BANKS],
+
+  output logic                      fill_idle
 );
 
   // --------------------------------------------------------------------------
@@ -148,4 +150,8 @@ module fill_writer
 
   assign write_enable = write_enable_q;
 
+  // Every fill writes four adjacent banks (mod 10), and each such run holds
+  // bank 0, 2 or 6, so those three enables stand for all ten.
+  assign fill_idle = ~fill_valid_q & ~write_enable_q[0] & ~write_enable_q[2] & ~write_enable_q[6];
+
 endmodule
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index fd66086..fb664fe 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -34,7 +34,10 @@ module reg_block
   output logic        luma_enable,
   output logic        chroma_enable,
   output layout_t     luma_layout,
-  output layout_t     chroma_layout
+  output layout_t     chroma_layout,
+
+  input  logic        status_idle,
+  input  logic        status_fill_idle
 );
 
   // --------------------------------------------------------------------------
@@ -44,9 +47,10 @@ module reg_block
   localparam logic [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
   localparam logic [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;
   localparam logic [7:0]  ID_OFFSET            = 8'h0C;
+  localparam logic [7:0]  STATUS_OFFSET        = 8'h10;
   localparam logic [15:0] ID_PART              = 16'h5953;
   localparam logic [7:0]  ID_MAJOR             = 8'd1;
-  localparam logic [7:0]  ID_MINOR             = 8'd1;
+  localparam logic [7:0]  ID_MINOR             = 8'd2;
   localparam logic [1:0]  RESP_OKAY            = 2'b00;
   localparam logic [1:0]  RESP_SLVERR          = 2'b10;
   localparam layout_t     LUMA_RESET           = '{base: 7'd0,  rows_log2: 3'd6, skew: 4'd0};
@@ -250,7 +254,7 @@ module reg_block
   end
 
   // --------------------------------------------------------------------------
-  // ID (release 1.1)
+  // ID (from release 1.1)
   // --------------------------------------------------------------------------
   // The revision bits come from tie cells that the layout keeps by name; the
   // part code folds into the read logic. ID is read only: a write to its
@@ -268,7 +272,8 @@ module reg_block
   // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
-  // Read data is the register value before the accepting edge.
+  // Read data is the register value before the accepting edge. STATUS comes
+  // from core registers, a synchronous path since aclk is clk divided by two.
   logic        arready_q;
   logic        rvalid_q;
   logic [31:0] rdata_q;
@@ -302,8 +307,13 @@ module reg_block
       rdata_q <= 32'd0;
       rresp_q <= RESP_OKAY;
     end else begin
-      rdata_q <= (axi_araddr == ID_OFFSET) ? {ID_PART, id_revision} : register_word(axi_araddr);
-      rresp_q <= (known_offset(axi_araddr) | (axi_araddr == ID_OFFSET)) ? RESP_OKAY : RESP_SLVERR;
+      if (axi_araddr == ID_OFFSET)
+        rdata_q <= {ID_PART, id_revision};
+      else if (axi_araddr == STATUS_OFFSET)
+        rdata_q <= {30'd0, status_fill_idle, status_idle};
+      else
+        rdata_q <= register_word(axi_araddr);
+      rresp_q <= (known_offset(axi_araddr) | (axi_araddr == ID_OFFSET) | (axi_araddr == STATUS_OFFSET)) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
diff --git a/rtl/yuv_sampler.sv b/rtl/yuv_sampler.sv
index dd3c668..39d0e23 100644
--- a/rtl/yuv_sampler.sv
+++ b/rtl/yuv_sampler.sv
@@ -128,6 +128,10 @@ module yuv_sampler
   logic                          result_valid;
   logic                          credit_return;
 
+  logic                          credits_full;
+  logic                          fill_idle;
+  logic                          status_idle;
+
   // --------------------------------------------------------------------------
   // Scan
   // --------------------------------------------------------------------------
@@ -165,9 +169,15 @@ module yuv_sampler
     .luma_enable         (luma_enable),
     .chroma_enable       (chroma_enable),
     .luma_layout         (luma_layout),
-    .chroma_layout       (chroma_layout)
+    .chroma_layout       (chroma_layout),
+    .status_idle         (status_idle),
+    .status_fill_idle    (fill_idle)
   );
 
+  // No probe queued, and every credit home, so nothing in the pipeline or
+  // the output queue
+  assign status_idle = ~head_valid & credits_full;
+
   // --------------------------------------------------------------------------
   // Probe queue
   // --------------------------------------------------------------------------
@@ -235,7 +245,8 @@ module yuv_sampler
     .luma_final        (luma_final),
     .luma_recip        (luma_recip),
     .chroma_recip      (chroma_recip),
-    .result_tag        (result_tag)
+    .result_tag        (result_tag),
+    .credits_full      (credits_full)
   );
 
   // --------------------------------------------------------------------------
@@ -257,7 +268,8 @@ module yuv_sampler
     .chroma_layout    (chroma_layout),
     .write_enable     (bank_write_enable),
     .write_address    (bank_write_address),
-    .write_data       (bank_write_data)
+    .write_data       (bank_write_data),
+    .fill_idle        (fill_idle)
   );
 
   staging_buffer u_staging_buffer (
diff --git a/tb/sampler_scoreboard.sv b/tb/sampler_scoreboard.sv
index afd2e83..acf6861 100644
--- a/tb/sampler_scoreboard.sv
+++ b/tb/sampler_scoreboard.sv
@@ -12,14 +12,19 @@ package sampler_scoreboard_pkg;
   localparam bit [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
   localparam bit [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;
   localparam bit [7:0]  ID_OFFSET            = 8'h0C;
+  localparam bit [7:0]  STATUS_OFFSET        = 8'h10;
 
   localparam bit [31:0] CONTROL_RESET        = 32'h0000_0000;
   localparam bit [31:0] LUMA_LAYOUT_RESET    = 32'h0000_0600;
   localparam bit [31:0] CHROMA_LAYOUT_RESET  = 32'h0000_0640;
 
-  // ID (release 1.1): part code 0x5953, major 1, minor 1. A read-only
+  // ID (from release 1.1): part code 0x5953, major 1, minor 2. A read-only
   // constant that no reset changes; a write to it is refused.
-  localparam bit [31:0] ID_VALUE             = 32'h5953_0101;
+  localparam bit [31:0] ID_VALUE             = 32'h5953_0102;
+
+  localparam bit [31:0] STATUS_IDLE          = 32'h1;
+  localparam bit [31:0] STATUS_FILL_IDLE     = 32'h2;
+  localparam bit [31:0] STATUS_ALL_IDLE      = 32'h3;
 
   localparam bit [31:0] CONTROL_MASK         = 32'h0000_000F;
   localparam bit [31:0] LAYOUT_MASK          = 32'h000F_077F;
@@ -440,6 +445,10 @@ package sampler_scoreboard_pkg;
     int          word_readers [BANKS][WORDS];
 
     probe_record pending [$];
+    longint      last_sample_edge;
+
+    // STATUS as a read accepted at the coming edge returns it
+    bit [31:0]   status;
 
     // Fill that a core reset at the next edge drops
     longint      last_fill_edge;
@@ -456,7 +465,9 @@ package sampler_scoreboard_pkg;
           bank_known[bank][address]   = 0;
           word_readers[bank][address] = 0;
         end
-      last_fill_edge = -10;
+      last_fill_edge   = -10;
+      last_sample_edge = -10;
+      status           = STATUS_ALL_IDLE;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -469,7 +480,7 @@ package sampler_scoreboard_pkg;
       chroma_layout = CHROMA_LAYOUT_RESET;
     endfunction
 
-    // Offsets that take a write; ID is read only
+    // Offsets that take a write; ID and STATUS are read only
     function bit mapped(bit [7:0] address);
       return address == CONTROL_OFFSET || address == LUMA_LAYOUT_OFFSET ||
              address == CHROMA_LAYOUT_OFFSET;
@@ -477,7 +488,7 @@ package sampler_scoreboard_pkg;
 
     // Offsets that answer a read with OKAY
     function bit readable(bit [7:0] address);
-      return mapped(address) || address == ID_OFFSET;
+      return mapped(address) || address == ID_OFFSET || address == STATUS_OFFSET;
     endfunction
 
     function bit [31:0] register_value(bit [7:0] address);
@@ -486,6 +497,7 @@ package sampler_scoreboard_pkg;
         LUMA_LAYOUT_OFFSET:   return luma_layout;
         CHROMA_LAYOUT_OFFSET: return chroma_layout;
         ID_OFFSET:            return ID_VALUE;
+        STATUS_OFFSET:        return status;
         default:              return 32'h0;
       endcase
     endfunction
@@ -683,9 +695,10 @@ package sampler_scoreboard_pkg;
         word_readers[record.word_bank[k]][record.word_address[k]]--;
     endfunction
 
-    function probe_record take_sample();
+    function probe_record take_sample(longint edge_number);
       probe_record record;
-      record = pending.pop_front();
+      record           = pending.pop_front();
+      last_sample_edge = edge_number;
       release_reads(record);
       return record;
     endfunction
@@ -716,10 +729,28 @@ package sampler_scoreboard_pkg;
           bank_word[last_fill_bank[k]][last_fill_address[k]]  = last_fill_old[k];
           bank_known[last_fill_bank[k]][last_fill_address[k]] = last_fill_known[k];
         end
-      last_fill_edge = -10;
+      last_fill_edge   = -10;
+      last_sample_edge = -10;
       foreach (pending[p]) release_reads(pending[p]);
       pending.delete();
     endfunction
+
+    // ------------------------------------------------------------------------
+    // Status
+    // ------------------------------------------------------------------------
+
+    // Called before the handshakes of the edge are applied, so pending and
+    // the last sample and fill edges cover the earlier edges only. A credit
+    // comes home at the edge after its sample leaves, and a fill is written at
+    // the second edge after acceptance. A core reset clears both edges, so a
+    // fill that it drops holds FILL_IDLE at 0 no longer.
+    function void update_status(longint edge_number);
+      bit idle;
+      bit fill_idle;
+      idle      = pending.size() == 0 && last_sample_edge != edge_number - 1;
+      fill_idle = last_fill_edge != edge_number - 1 && last_fill_edge != edge_number - 2;
+      status    = {30'd0, fill_idle, idle};
+    endfunction
   endclass
 
   // ==========================================================================
diff --git a/tb/yuv_sampler_tb.sv b/tb/yuv_sampler_tb.sv
index 86d1875..03c16fb 100644
--- a/tb/yuv_sampler_tb.sv
+++ b/tb/yuv_sampler_tb.sv
@@ -616,6 +616,7 @@ module yuv_sampler_tb;
         fail("register port outputs changed after a clk edge that is not an aclk edge");
       fill_enable_now    = model.fill_enabled();
       sampler_enable_now = model.sampler_enabled();
+      model.update_status(number);
       core_step(number);
       if (aclk_rises) register_step(number);
     end
@@ -696,7 +697,7 @@ module yuv_sampler_tb;
     result_t     expected;
     longint      choices;
     bit          undecided;
-    record   = model.take_sample();
+    record   = model.take_sample(number);
     samples_taken++;
     sample_take_edges.push_back(number);
     seen     = {sample_y, sample_cb, sample_cr};
@@ -942,6 +943,7 @@ module yuv_sampler_tb;
     start_checking();
     cycle_start();
     expect_id();
+    expect_status(STATUS_ALL_IDLE, "after power-up");
   endtask
 
   task automatic pulse_core_reset(longint reset_edge, int length = 1);
@@ -1025,6 +1027,50 @@ module yuv_sampler_tb;
     end
   endtask
 
+  task automatic expect_status(bit [31:0] value, string when);
+    bit [31:0] data;
+    bit [1:0]  response;
+    read_register(STATUS_OFFSET, data, response);
+    if (data !== value || response !== RESP_OKAY)
+      fail($sformatf("STATUS read %08h resp %02b %s, expected %08h resp OKAY", data, response,
+                     when, value));
+  endtask
+
+  // Both bits read 1 once every probe and fill seen at the ports has left
+  task automatic expect_idle_status(string when);
+    drain();
+    wait_cycles(4);
+    expect_status(STATUS_ALL_IDLE, when);
+  endtask
+
+  // The read address is accepted at aclk edge `target`, and the value is the
+  // one that the caller derives from the handshakes around that edge
+  task automatic aimed_status(longint target, bit [31:0] value, string when);
+    bit [31:0] data;
+    bit [1:0]  response;
+    if (!target[0]) fail($sformatf("STATUS read aimed at edge %0d, not an aclk edge", target));
+    wait_edge(target - 1);
+    read_register(STATUS_OFFSET, data, response);
+    if (last_read_edge != target)
+      fail($sformatf("STATUS read accepted at edge %0d, aimed at %0d", last_read_edge, target));
+    else if (data !== value || response !== RESP_OKAY)
+      fail($sformatf("STATUS read at edge %0d %s gave %08h resp %02b, expected %08h", target,
+                     when, data, response, value));
+  endtask
+
+  // For a read pushed without waiting, once it has returned
+  task automatic check_pushed_status(longint target, bit [31:0] value, string when);
+    longint limit;
+    limit = edge_count + 200;
+    while (read_queue.size() != 0 && edge_count < limit) cycle_start();
+    if (read_queue.size() != 0) fail("STATUS read never completed");
+    else if (last_read_edge != target)
+      fail($sformatf("STATUS read accepted at edge %0d, expected %0d", last_read_edge, target));
+    else if (last_rdata !== value || last_rresp !== RESP_OKAY)
+      fail($sformatf("STATUS read at edge %0d %s gave %08h resp %02b, expected %08h", target,
+                     when, last_rdata, last_rresp, value));
+  endtask
+
   task automatic set_layouts(bit [31:0] luma, bit [31:0] chroma);
     expect_write(LUMA_LAYOUT_OFFSET, luma, 4'hF, RESP_OKAY);
     expect_write(CHROMA_LAYOUT_OFFSET, chroma, 4'hF, RESP_OKAY);
@@ -1244,16 +1290,37 @@ module yuv_sampler_tb;
   task automatic run_workload();
     real interval;
     int  base;
+    int  status_count [4];
     watchdog_edges = 12000;
     power_up();
     initialize_buffer(layout_value(0, 6, 3), layout_value(64, 6, 8), ALL_ENABLES);
     base                 = probe_accept_edges.size();
     traffic_probes       = 1'b1;
     traffic_fill_percent = 50;
-    while (probes_accepted < base + 720) cycle_start();
-    traffic_probes       = 1'b0;
-    traffic_fill_percent = 0;
-    drain();
+    status_count         = '{0, 0, 0, 0};
+
+    // STATUS polled all through the traffic
+    fork
+      begin
+        while (probes_accepted < base + 720) cycle_start();
+        traffic_probes       = 1'b0;
+        traffic_fill_percent = 0;
+      end
+      while (traffic_probes) begin
+        bit [31:0] data;
+        bit [1:0]  response;
+        read_register(STATUS_OFFSET, data, response, random.range(0, 2));
+        if (response !== RESP_OKAY || data[31:2] != 0)
+          fail($sformatf("STATUS read %08h resp %02b under the workload", data, response));
+        status_count[data[1:0]]++;
+        wait_cycles(random.range(0, 8));
+      end
+    join
+    $display("NOTE STATUS under the workload: %0d busy, %0d fill idle, %0d idle, %0d both",
+             status_count[0], status_count[2], status_count[1], status_count[3]);
+    if (status_count[0] == 0 || status_count[2] == 0)
+      fail("STATUS under the workload never read busy, or never fill idle while probes ran");
+    expect_idle_status("after the workload");
     interval = mean_interval(probe_accept_edges, base + 20, base + 719);
     $display("FIGURE probe_interval_cycles %0.3f", interval);
     if (interval < 0.0 || interval > 6.0)
@@ -1281,6 +1348,129 @@ module yuv_sampler_tb;
     $display("FIGURE probe_latency_cycles %0d", latency_max);
     if (latency_count != 16)
       fail($sformatf("%0d probes met an empty pipeline, expected 16", latency_count));
+    status_probe_edges();
+    status_fill_edges();
+  endtask
+
+  // Reads at the edges around the first probe and the last sample of a
+  // round. A read accepted at edge n sees the probes of edge n - 1 and the
+  // samples of edge n - 2 and earlier. Odd offsets move the handshake by one
+  // edge, because reads are only accepted at aclk edges.
+  task automatic status_probe_edges();
+    int idle_first;
+    idle_first = 99;
+    for (int round = 0; round < 2; round++)
+      for (int offset = 0; offset <= 4; offset++) begin
+        int     count;
+        int     first;
+        longint start;
+        longint accept_edge;
+        longint probe_read;
+        longint sample_edge;
+        longint sample_read;
+        count = round == 0 ? 1 : 4;
+        drain();
+        wait_cycles(4);
+        sample_ready_manual = 1'b1;
+        sample_ready        = 1'b0;
+
+        // First probe at edge p, read at p (even offset) or p + 1 (odd)
+        align_to_aclk();
+        start       = edge_count;
+        accept_edge = start + 2 + offset % 2;
+        probe_read  = start + 2 + 2 * (offset % 2);
+        first       = probe_accept_edges.size();
+        fork
+          begin
+            wait_edge(accept_edge - 1);
+            for (int n = 0; n < count; n++) send_probe(random_probe());
+          end
+          aimed_status(probe_read, offset % 2 ? STATUS_FILL_IDLE : STATUS_ALL_IDLE,
+                       $sformatf("%0d edges after the first probe", probe_read - accept_edge));
+        join
+        wait_probes_accepted();
+        if (probe_accept_edges.size() != first + count || probe_accept_edges[first] != accept_edge)
+          fail($sformatf("first probe of the round accepted at edge %0d, expected %0d",
+                         probe_accept_edges[first], accept_edge));
+
+        // Every sample waits at the port, so its credit is still out
+        wait_cycles(30 + 6 * count);
+        if (!sample_valid) fail("no sample presented after the stall");
+        expect_status(STATUS_FILL_IDLE, "while a sample waits with sample_ready low");
+        if (count > 1) begin
+          sample_ready = 1'b1;
+          while (model.pending.size() > 1) cycle_start();
+          sample_ready = 1'b0;
+          wait_cycles(6);
+          expect_status(STATUS_FILL_IDLE, "while the last sample waits");
+        end
+
+        // Last sample at edge s, read at s + offset
+        align_to_aclk();
+        start       = edge_count;
+        sample_edge = start + 4 - offset % 2;
+        sample_read = sample_edge + offset;
+        fork
+          begin
+            wait_edge(sample_edge - 1);
+            sample_ready = 1'b1;
+            wait_edge(sample_edge);
+            sample_ready = 1'b0;
+          end
+          aimed_status(sample_read, offset >= 2 ? STATUS_ALL_IDLE : STATUS_FILL_IDLE,
+                       $sformatf("%0d edges after the last sample", offset));
+        join
+        if (model.pending.size() != 0 || model.last_sample_edge != sample_edge)
+          fail($sformatf("last sample taken at edge %0d, expected %0d", model.last_sample_edge,
+                         sample_edge));
+        if (round == 0 && last_rdata[0] && offset < idle_first) idle_first = offset;
+      end
+    sample_ready_manual = 1'b0;
+    $display("FIGURE status_idle_edges %0d", idle_first);
+  endtask
+
+  // Reads at the edges around the last of one or three fills. FILL_IDLE is 0
+  // for a read at edge n when a fill was accepted at edge n - 1 or n - 2.
+  task automatic status_fill_edges();
+    int fill_idle_first;
+    fill_idle_first = 99;
+    for (int round = 0; round < 2; round++)
+      for (int offset = 0; offset <= 4; offset++) begin
+        int        count;
+        longint    start;
+        longint    last_edge;
+        longint    target;
+        longint    accepted;
+        bit [31:0] expected;
+        count = round == 0 ? 1 : 3;
+        drain();
+        wait_cycles(4);
+        align_to_aclk();
+        start     = edge_count;
+        last_edge = start + 4 - offset % 2;
+        target    = last_edge + offset;
+        expected  = STATUS_ALL_IDLE;
+        for (longint edge_number = last_edge - count + 1; edge_number <= last_edge; edge_number++)
+          if (edge_number == target - 1 || edge_number == target - 2) expected = STATUS_IDLE;
+        accepted = fills_accepted;
+        fork
+          begin
+            wait_edge(last_edge - count);
+            for (int n = 0; n < count; n++) begin
+              fill_t fill;
+              if (!random_fill(1'b0, fill)) fail("no free word for a fill");
+              fill_queue.push_back(fill);
+            end
+          end
+          aimed_status(target, expected, $sformatf("%0d edges after the last of %0d fills",
+                                                   offset, count));
+        join
+        if (fills_accepted != accepted + count || last_fill_accept != last_edge)
+          fail($sformatf("last of %0d fills accepted at edge %0d, expected %0d", count,
+                         last_fill_accept, last_edge));
+        if (round == 0 && offset > 0 && last_rdata[1] && offset < fill_idle_first) fill_idle_first = offset;
+      end
+    $display("FIGURE status_fill_idle_edges %0d", fill_idle_first);
   endtask
 
   // ==========================================================================
@@ -1383,6 +1573,7 @@ module yuv_sampler_tb;
     join
     wait_cycles(2);
     expect_id();
+    expect_status(STATUS_ALL_IDLE, "after both resets");
     replay("tests/cases/vectors_limits.hex");
   endtask
 
@@ -1409,6 +1600,25 @@ module yuv_sampler_tb;
                        model.pending.size()));
       if (probe_ready) fail("probe_ready high with eight probes outstanding");
 
+      // IDLE stays 0 while the samples wait, and a write to STATUS is refused
+      begin
+        bit [31:0] data;
+        bit [1:0]  response;
+        read_register(STATUS_OFFSET, data, response);
+        if (data[0] !== 1'b0 || response !== RESP_OKAY)
+          fail($sformatf("STATUS read %08h resp %02b with eight probes held, expected IDLE 0",
+                         data, response));
+        expect_write(STATUS_OFFSET, round == 0 ? 32'hFFFF_FFFF : STATUS_ALL_IDLE, 4'hF,
+                     RESP_SLVERR);
+        read_register(STATUS_OFFSET, data, response);
+        if (data[0] !== 1'b0 || response !== RESP_OKAY)
+          fail($sformatf("STATUS read %08h resp %02b after a write to it, expected IDLE 0",
+                         data, response));
+        expect_read(CONTROL_OFFSET, ALL_ENABLES, RESP_OKAY);
+        if (model.pending.size() != 8)
+          fail("a sample left while sample_ready was low");
+      end
+
       // Release, then one probe every six cycles again
       first        = sample_take_edges.size();
       sample_ready = 1'b1;
@@ -1429,7 +1639,7 @@ module yuv_sampler_tb;
     traffic_probes       = 1'b0;
     traffic_fill_percent = 0;
     probe_idle_percent   = 0;
-    drain();
+    expect_idle_status("after the receiver has taken every sample");
   endtask
 
   // ==========================================================================
@@ -1440,6 +1650,7 @@ module yuv_sampler_tb;
     bit [31:0] configurations [$];
     bit [7:0]  unmapped [$];
     bit [31:0] id_writes [$];
+    bit [31:0] status_writes [$];
     watchdog_edges = 12000;
     power_up();
     initialize_buffer(layout_value(0, 7, 0), layout_value(0, 7, 0), ALL_ENABLES);
@@ -1477,10 +1688,11 @@ module yuv_sampler_tb;
     expect_write(CONTROL_OFFSET, 32'hFFFF_FFF5, 4'hF, RESP_OKAY);
     expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);
 
-    // Unmapped and unaligned offsets
-    // (0x0C is ID from release 1.1; the offsets one bit away from it stay unmapped)
+    // Unmapped and unaligned offsets. ID (0x0C) and STATUS (0x10) are read
+    // only, and the offsets one bit away from them stay unmapped.
     unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0B, 8'h0D, 8'h0E,
-                 8'h0F, 8'h10, 8'h1C, 8'h2C, 8'h40, 8'h4C, 8'h80, 8'h8C, 8'hFC, 8'hFF};
+                 8'h0F, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h1C, 8'h2C, 8'h30, 8'h40,
+                 8'h4C, 8'h50, 8'h80, 8'h8C, 8'h90, 8'hFC, 8'hFF};
     foreach (unmapped[k]) begin
       expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
       expect_read(unmapped[k], 32'h0, RESP_SLVERR);
@@ -1504,7 +1716,7 @@ module yuv_sampler_tb;
       expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);
       expect_read(8'h0B, 32'h0, RESP_SLVERR);
       expect_read(8'h0D, 32'h0, RESP_SLVERR);
-      expect_read(8'h10, 32'h0, RESP_SLVERR);
+      expect_status(STATUS_ALL_IDLE, "after a write to ID");
     end
     // ID held while the read response waits, between unmapped neighbours
     for (int delay = 0; delay < 4; delay++) begin
@@ -1518,6 +1730,33 @@ module yuv_sampler_tb;
       expect_read(8'h0E, 32'h0, RESP_SLVERR);
     end
 
+    // STATUS of the idle core refuses every write, and a write to it changes
+    // neither STATUS nor the registers that share its low address bits
+    status_writes = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0003, 32'hFFFF_FFFC,
+                      layout_value(0, 7, 0), 32'h0000_000A};
+    expect_status(STATUS_ALL_IDLE, "with the core idle");
+    foreach (status_writes[k]) begin
+      expect_write(STATUS_OFFSET, status_writes[k], k == 5 ? 4'b0001 : k == 3 ? 4'b0000 : 4'hF,
+                   RESP_SLVERR);
+      expect_status(STATUS_ALL_IDLE, "after a write to STATUS");
+      expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);
+      expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
+      expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);
+      expect_id();
+      expect_read(8'h14, 32'h0, RESP_SLVERR);
+      expect_read(8'h11, 32'h0, RESP_SLVERR);
+    end
+    for (int delay = 0; delay < 4; delay++) begin
+      bit [31:0] data;
+      bit [1:0]  response;
+      expect_write(8'h14, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+      read_register(STATUS_OFFSET, data, response, delay);
+      if (data !== STATUS_ALL_IDLE || response !== RESP_OKAY)
+        fail($sformatf("read of STATUS with response delay %0d gave %08h resp %02b", delay,
+                       data, response));
+      expect_read(8'h12, 32'h0, RESP_SLVERR);
+    end
+
     // Small and full planes, planes at the top, overlaps and every skew
     configurations = '{layout_value(0, 1, 0),    layout_value(0, 7, 9),
                        layout_value(0, 7, 5),    layout_value(126, 1, 2),
@@ -1597,9 +1836,11 @@ module yuv_sampler_tb;
     pulse_register_reset(edge_count + 2, 0);
     wait_cycles(30);
     if (probes_accepted - base != 8) fail("a probe was accepted with SAMPLER_EN clear");
+    expect_status(STATUS_FILL_IDLE, "after a register reset with eight probes held");
     sample_ready = 1'b1;
     while (model.pending.size() != 0) cycle_start();
     expect_id();
+    expect_status(STATUS_ALL_IDLE, "after the held probes have drained");
     expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
     expect_read(LUMA_LAYOUT_OFFSET, LUMA_LAYOUT_RESET, RESP_OKAY);
     expect_read(CHROMA_LAYOUT_OFFSET, CHROMA_LAYOUT_RESET, RESP_OKAY);
@@ -1632,6 +1873,8 @@ module yuv_sampler_tb;
           wait_edge(reset_edge - 1);
           fill_queue.push_back(fills[2]);
           send_probe(random_probe());
+          aimed_status(reset_edge + 2, 32'h0,
+                       "after a register reset with a probe and a fill taken at its edge");
         end
       join
       cycle_start();
@@ -1708,7 +1951,9 @@ module yuv_sampler_tb;
   // ==========================================================================
 
   task automatic run_corereset();
+    int status_reads [2];
     watchdog_edges = 16000;
+    status_reads   = '{0, 0};
     power_up();
     initialize_buffer(layout_value(0, 7, 4), layout_value(0, 7, 7), ALL_ENABLES);
     for (int variant = 0; variant < 3; variant++)
@@ -1754,6 +1999,10 @@ module yuv_sampler_tb;
             wait_edge(reset_edge - 1);
             fill_queue.push_back(fills[3]);
           end
+          begin
+            wait_edge(reset_edge);
+            read_queue.push_back('{STATUS_OFFSET, 0});
+          end
         join
 
         // Both ports take a transfer in the first cycle after the reset
@@ -1769,6 +2018,16 @@ module yuv_sampler_tb;
                          last_fill_accept, reset_edge + 1));
         if (variant != 2 && offset == 0 && probes_accepted - queued != 1)
           fail("a probe was accepted at the reset edge");
+
+        // Just after the reset edge both bits read 1, although the last fill
+        // before it was accepted at the edge before. A read one edge later
+        // sees the probe and fill taken after the reset.
+        if (reset_edge[0])
+          check_pushed_status(reset_edge + 2, 32'h0,
+                              "after a probe and a fill at the edge after the core reset");
+        else
+          check_pushed_status(reset_edge + 1, STATUS_ALL_IDLE, "just after the core reset");
+        status_reads[reset_edge[0]]++;
         drain();
         foreach (fills[k]) send_probe(cover_probe(fills[k]));
         drain();
@@ -1801,6 +2060,10 @@ module yuv_sampler_tb;
           wait_edge(reset_edge - 4 + k);
           fill_queue.push_back(fills[k]);
         end
+        begin
+          wait_edge(reset_edge);
+          read_queue.push_back('{STATUS_OFFSET, 0});
+        end
       join
       cycle_start();
       if (last_fill_accept != reset_edge - 1)
@@ -1809,9 +2072,15 @@ module yuv_sampler_tb;
       if (rst_n !== 1'b1 || last_core_reset != reset_edge + length - 1)
         fail($sformatf("core reset held to edge %0d, expected %0d", last_core_reset,
                        reset_edge + length - 1));
+      check_pushed_status(reset_edge + 1 + reset_edge % 2, STATUS_ALL_IDLE,
+                          "in a core reset held over several edges");
       sample_ready_manual = 1'b0;
       check_buffer();
     end
+    if (status_reads[0] == 0 || status_reads[1] == 0)
+      fail($sformatf("STATUS read %0d times at the first edge after a core reset, %0d at the next",
+                     status_reads[0], status_reads[1]));
+    expect_idle_status("after the core reset runs");
   endtask
 
   // ==========================================================================
@@ -1871,7 +2140,7 @@ module yuv_sampler_tb;
           align_to_aclk();
           start      = edge_count;
           reset_edge = start + 2 + 2 * offset;
-          read_queue.push_back('{LUMA_LAYOUT_OFFSET, delay});
+          read_queue.push_back('{delay % 2 ? STATUS_OFFSET : LUMA_LAYOUT_OFFSET, delay});
           pulse_register_reset(reset_edge, phase);
           if (offset % 2) read_queue.push_back('{CHROMA_LAYOUT_OFFSET, 0});
           else write_queue.push_back('{CHROMA_LAYOUT_OFFSET, layout_value(32, 5, 3), 4'hF, 0, 0});
@@ -1889,18 +2158,27 @@ module yuv_sampler_tb;
       for (int variant = 0; variant < 4; variant++) begin
         bit [31:0] layout;
         longint    limit;
+        bit [31:0] status_data;
+        bit [1:0]  status_response;
         layout = layout_value(random.range(1, 63), 6, random.range(0, 9));
         set_layouts(layout, layout_value(64, 6, 2));
         set_control(ALL_ENABLES);
         case (variant)
-          // A refused write (to ID) and a refused read (of its neighbour 0x0D)
+          // Refused writes (to ID and STATUS) and a refused read (of 0x0D)
           0: begin
             expect_write(ID_OFFSET, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+            expect_write(STATUS_OFFSET, 32'h0000_0000, 4'hF, RESP_SLVERR);
             expect_read(8'h0D, 32'h0, RESP_SLVERR);
           end
-          1: expect_read(LUMA_LAYOUT_OFFSET, layout, RESP_OKAY);
+          // The read address stays at STATUS through the reset, whose
+          // read data must still be 0
+          1: begin
+            expect_read(LUMA_LAYOUT_OFFSET, layout, RESP_OKAY);
+            read_register(STATUS_OFFSET, status_data, status_response);
+          end
           default: begin
-            write_queue.push_back('{8'h10, 32'hFFFF_FFFF, 4'hF, 0, 40});
+            write_queue.push_back('{variant == 2 ? STATUS_OFFSET : 8'h14, 32'hFFFF_FFFF, 4'hF, 0,
+                                    40});
             read_queue.push_back('{variant == 2 ? 8'h40 : LUMA_LAYOUT_OFFSET, 40});
             limit = edge_count + 40;
             while (!(axi_bvalid && axi_rvalid) && edge_count < limit) cycle_start();
@@ -1950,6 +2228,7 @@ module yuv_sampler_tb;
     wait_cycles(2);
     start_checking();
     expect_id();
+    expect_status(STATUS_ALL_IDLE, "after both resets from a random start");
     initialize_buffer(layout_value(0, 6, 2), layout_value(64, 6, 7), ALL_ENABLES);
 
     // Resets together at several offsets, with traffic in flight
@@ -1962,7 +2241,21 @@ module yuv_sampler_tb;
       read_queue.push_back('{CHROMA_LAYOUT_OFFSET, 1});
       align_to_aclk();
       register_edge = edge_count + 6;
-      both_resets(register_edge, offsets[k], k % 2);
+
+      // STATUS at the first aclk edge after the register reset. With the core
+      // reset at that edge or the next, no work is left, not even a fill
+      // accepted at the register reset edge.
+      fork
+        both_resets(register_edge, offsets[k], k % 2);
+        begin
+          wait_edge(register_edge + 1);
+          read_queue.push_back('{STATUS_OFFSET, 0});
+        end
+      join
+      if (offsets[k] == 0 || offsets[k] == -1)
+        check_pushed_status(register_edge + 2, STATUS_ALL_IDLE,
+                            $sformatf("with the core reset %0d edges after the register reset",
+                                      -offsets[k]));
       wait_cycles(8);
       expect_id();
       expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
@@ -2176,7 +2469,7 @@ module yuv_sampler_tb;
                                 random.chance(85) ? ALL_ENABLES : 32'(random.next()) | 32'h3,
                                 4'hF, random.range(-2, 2), random.range(0, 2)});
       end else if (action < 60) begin
-        read_queue.push_back('{random.chance(80) ? 8'(4 * random.range(0, 3)) : 8'(random.next()),
+        read_queue.push_back('{random.chance(80) ? 8'(4 * random.range(0, 4)) : 8'(random.next()),
                                random.range(0, 3)});
       end else if (action < 62) begin
         longint reset_edge;
