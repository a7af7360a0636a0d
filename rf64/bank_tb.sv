// ============================================================================
// bank_tb.sv    The 4.0 staging bank against the 1.2 bank
// ============================================================================

`timescale 1ns/1ps

module bank_tb;

  localparam int PERIOD     = 10;
  localparam int MAX_REPORT = 10;

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        scan_en       = 1'b0;
  logic        read_enable   = 1'b0;
  logic [6:0]  read_address  = 7'd0;
  logic        write_enable  = 1'b0;
  logic [6:0]  write_address = 7'd0;
  logic [63:0] write_data    = 64'd0;

  wire  [63:0] dut_read_data;
  wire  [63:0] ref_read_data;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Banks
  // ==========================================================================

  // 4.0 bank
  bank_sram u_dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (dut_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // 1.2 bank, renamed by the make target
  bank_sram_reference u_ref (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ref_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ==========================================================================
  // Model and counters
  // ==========================================================================

  logic [63:0] model_mem [0:127];
  logic [63:0] model_read_data;
  bit          read_seen;

  int unsigned half_bit             = 0;
  longint      cycle;
  longint      cycles_compared;
  longint      checks;
  longint      mismatches;
  longint      model_mismatches;
  longint      first_mismatch_cycle = -1;
  longint      pre_read_differences;
  longint      gating_faults;
  longint      read_pulses;
  longint      write_pulses;

  // Coverage
  longint      reads, writes, collisions, idle_after_read;
  longint      reads_by_bit [0:6][0:1];
  longint      half_switches, half_stays;
  longint      write_other_half_of_read;
  int          longest_hold;
  int          hold_run;
  bit          last_read_valid;
  logic [6:0]  last_read_address;
  string       phase                = "reset";

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Xorshift rather than $urandom, whose sequence differs between simulators
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int unsigned random_below(int unsigned n);
    return random32() % n;
  endfunction

  // Two statements, because the order of two calls in one expression is not
  // defined.
  function automatic logic [63:0] random64();
    logic [31:0] upper;
    upper = random32();
    return {upper, random32()};
  endfunction

  // Word that shows its address and pass in a report
  function automatic logic [63:0] tag_word(int unsigned pass, logic [6:0] address);
    return {8'hA5, pass[7:0], 9'd0, address, ~{25'd0, address} ^ {32{pass[0]}}};
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // Inputs change 1 ns after the rising edge, as registers on clk would drive
  // them. The clock gates then latch stable enables in the low phase.
  task automatic step(input bit re, input logic [6:0] ra,
                      input bit we, input logic [6:0] wa, input logic [63:0] wd);
    read_enable   = re;
    read_address  = ra;
    write_enable  = we;
    write_address = wa;
    write_data    = wd;
    @(posedge clk);
    cycle++;

    // Read before write, as a same-edge read returns the old word
    if (re) begin
      model_read_data = model_mem[ra];
      read_seen       = 1'b1;
      reads++;
      for (int b = 0; b < 7; b++)
        reads_by_bit[b][ra[b]]++;
      if (last_read_valid) begin
        if (last_read_address[half_bit] != ra[half_bit]) half_switches++;
        else                                             half_stays++;
      end
      last_read_valid   = 1'b1;
      last_read_address = ra;
      if (hold_run > longest_hold) longest_hold = hold_run;
      hold_run = 0;
      if (we && wa == ra) collisions++;
      if (we && wa[half_bit] != ra[half_bit]) write_other_half_of_read++;
    end else if (read_seen) begin
      idle_after_read++;
      hold_run++;
    end
    if (we) begin
      model_mem[wa] = wd;
      writes++;
    end
    #1;
  endtask

  task automatic idle(int n);
    logic [6:0]  ra, wa;
    logic [63:0] wd;
    repeat (n) begin
      ra = 7'(random_below(128));
      wa = 7'(random_below(128));
      wd = random64();
      step(1'b0, ra, 1'b0, wa, wd);
    end
  endtask

  task automatic read_word(logic [6:0] a);
    logic [6:0]  wa;
    logic [63:0] wd;
    wa = 7'(random_below(128));
    wd = random64();
    step(1'b1, a, 1'b0, wa, wd);
  endtask

  task automatic write_word(logic [6:0] a, logic [63:0] d);
    logic [6:0] ra;
    ra = 7'(random_below(128));
    step(1'b0, ra, 1'b1, a, d);
  endtask

  // ==========================================================================
  // Read data checks
  // ==========================================================================

  // The 1.2 bank is checked against the model too, to catch a fault of the
  // testbench. Both outputs may be unknown until the first read.
  task automatic check(string when);
    checks++;
    if (!read_seen) begin
      if (dut_read_data !== ref_read_data) pre_read_differences++;
      return;
    end
    if (dut_read_data !== ref_read_data) begin
      mismatches++;
      if (first_mismatch_cycle < 0) first_mismatch_cycle = cycle;
      if (mismatches <= MAX_REPORT)
        $display("bank bench: MISMATCH cycle %0d (%s, phase '%s', t=%0t): 4.0 read_data %h, 1.2 read_data %h; last read address %0d; inputs for the next edge re=%b ra=%0d we=%b wa=%0d",
                 cycle, when, phase, $time, dut_read_data, ref_read_data, last_read_address,
                 read_enable, read_address, write_enable, write_address);
    end
    if (ref_read_data !== model_read_data) begin
      model_mismatches++;
      if (model_mismatches <= MAX_REPORT)
        $display("bank bench: MODEL MISMATCH cycle %0d (%s, phase '%s', t=%0t): 1.2 read_data %h, model %h",
                 cycle, when, phase, $time, ref_read_data, model_read_data);
    end
  endtask

  // Falling edge
  always @(negedge clk) begin
    check("falling edge");
    if (read_seen) cycles_compared++;
  end

  // 1 ns before the rising edge
  initial begin
    #(PERIOD / 2);
    forever begin
      #(PERIOD - 1);
      check("before rising edge");
      #1;
    end
  end

  // ==========================================================================
  // Clock gating checks
  // ==========================================================================

  task automatic gating_fault(int half, string what, bit re, logic [6:0] ra,
                              bit we, logic [6:0] wa);
    gating_faults++;
    if (gating_faults <= MAX_REPORT)
      $display("bank bench: GATING cycle %0d (phase '%s'): half %0d %s; inputs at the edge re=%b ra=%0d we=%b wa=%0d",
               cycle, phase, half, what, re, ra, we, wa);
  endtask

  for (genvar h = 0; h < 2; h++) begin : g_gating
    int unsigned read_edges;
    int unsigned write_edges;

    always @(posedge u_dut.g_half[h].read_clk)  read_edges++;
    always @(posedge u_dut.g_half[h].write_clk) write_edges++;

    // Pins and inputs are sampled at the rising edge. Edges are counted and
    // reported at the falling edge, after the cycle count has advanced.
    always @(posedge clk) begin
      bit         re, we, read_here, write_here, ren_pin, wen_pin;
      logic [6:0] ra, wa;
      re         = read_enable;
      ra         = read_address;
      we         = write_enable;
      wa         = write_address;
      read_here  = re && ra[0] == h;
      write_here = we && wa[0] == h;
      ren_pin    = u_dut.g_half[h].u_macro.ren_in !== 1'b0;
      wen_pin    = u_dut.g_half[h].u_macro.wen_in !== 1'b0;

      @(negedge clk);
      if (ren_pin && !read_here)
        gating_fault(h, "macro ren_in high, read not addressed to this half", re, ra, we, wa);
      if (wen_pin && !write_here)
        gating_fault(h, "macro wen_in high, write not addressed to this half", re, ra, we, wa);
      if (read_edges != read_here)
        gating_fault(h, $sformatf("read_clk pulsed %0d times, %0d expected", read_edges, read_here),
                     re, ra, we, wa);
      if (write_edges != write_here)
        gating_fault(h, $sformatf("write_clk pulsed %0d times, %0d expected", write_edges, write_here),
                     re, ra, we, wa);
      read_pulses  += read_edges;
      write_pulses += write_edges;
      read_edges   = 0;
      write_edges  = 0;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int unsigned seed          = 1;
  int unsigned random_cycles = 6000;

  initial begin : traffic
    logic [6:0]  a, b;
    logic [63:0] d;
    int          n;

    // Plusargs
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));

    // The half bit changes only what the coverage lines count. Every
    // directed phase is run for each of the seven address bits.
    void'($value$plusargs("half_bit=%d", half_bit));
    if (half_bit > 6) half_bit = 0;

    // Start state
    random_state = seed * 32'h9E37_79B9 ^ 32'h5BD1_E995;
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 128; i++) model_mem[i] = 'x;
    model_read_data = 'x;
    for (int i = 0; i < 7; i++) begin
      reads_by_bit[i][0] = 0;
      reads_by_bit[i][1] = 0;
    end
    $display("bank bench: seed %0d, %0d random cycles, half bit counted as address bit %0d",
             seed, random_cycles, half_bit);

    phase = "idle before the first read";
    idle(3);

    // Fill and read back
    phase = "write all ascending";
    for (int i = 0; i < 128; i++) write_word(7'(i), tag_word(1, 7'(i)));
    phase = "read all ascending";
    for (int i = 0; i < 128; i++) read_word(7'(i));
    phase = "read all descending";
    for (int i = 127; i >= 0; i--) read_word(7'(i));
    phase = "read all, complement pairs";
    for (int i = 0; i < 64; i++) begin
      read_word(7'(i));
      read_word(~7'(i));
    end

    // Rewrite with reads one word behind
    phase = "rewrite descending with reads behind";
    for (int i = 127; i >= 0; i--)
      step(1'b1, 7'((i + 1) % 128), 1'b1, 7'(i), tag_word(2, 7'(i)));
    phase = "read all after rewrite";
    for (int i = 0; i < 128; i++) read_word(7'(i));

    // Reads toggling or keeping one address bit
    phase = "reads toggling one address bit";
    for (int address_bit = 0; address_bit < 7; address_bit++) begin
      for (int k = 0; k < 4; k++) begin
        a = 7'(random_below(128));
        for (int j = 0; j < 6; j++) read_word((j % 2 == 1) ? (a ^ (7'd1 << address_bit)) : a);
      end
    end
    phase = "reads keeping one address bit";
    for (int address_bit = 0; address_bit < 7; address_bit++) begin
      for (int v = 0; v < 2; v++) begin
        for (int j = 0; j < 8; j++) begin
          a = 7'(random_below(128));
          a[address_bit] = v[0];
          read_word(a);
        end
      end
    end

    // Hold through idle cycles
    phase = "read then idle cycles";
    for (int k = 0; k < 64; k++) begin
      a = 7'(random_below(128));
      read_word(a);
      n = 1 + k % 6;
      for (int j = 0; j < n; j++) begin
        case (j % 3)
          0:       step(1'b0, ~a, 1'b0, ~a, random64());                        // other half
          1:       step(1'b0, 7'(random_below(128)), 1'b1, a, tag_word(3, a));  // word read is rewritten
          default: step(1'b0, a ^ (7'd1 << (k % 7)), 1'b1, ~a, random64());
        endcase
      end
      read_word(a);
    end

    // Same-edge read and write of one word
    phase = "same-edge read and write of one word";
    for (int k = 0; k < 64; k++) begin
      a = (k < 32) ? 7'(k * 4) : ~7'((k - 32) * 4);
      d = random64();
      step(1'b1, a, 1'b1, a, d);
      if (k % 2) idle(1 + k % 3);
      read_word(a);
    end
    phase = "back-to-back same-edge collisions";
    for (int k = 0; k < 32; k++) begin
      a = 7'(random_below(128));
      step(1'b1, a, 1'b1, a, random64());
      step(1'b1, a, 1'b1, a, random64());
      step(1'b1, ~a, 1'b1, ~a, random64());
    end

    // Same-edge read and write, one address bit apart
    phase = "same-edge read and write, one bit apart";
    for (int address_bit = 0; address_bit < 7; address_bit++) begin
      for (int k = 0; k < 8; k++) begin
        a = 7'(random_below(128));
        b = a ^ (7'd1 << address_bit);
        step(1'b1, a, 1'b1, b, random64());
        step(1'b1, b, 1'b0, a, random64());
        if (k % 2) idle(2);
      end
    end

    // Random segments
    phase = "random";
    n = 0;
    while (n < random_cycles) begin
      int unsigned kind;
      int unsigned length;
      kind   = random_below(6);
      length = 8 + random_below(56);
      for (int j = 0; j < length && n < random_cycles; j++, n++) begin
        bit          re, we;
        logic [6:0]  ra, wa;
        int unsigned flip;
        ra = 7'(random32());
        wa = 7'(random32());
        case (kind)
          0, 1: begin                         // mixed
            re = random_below(100) < 60;
            we = random_below(100) < 50;
          end
          2: begin                            // collisions
            re = random_below(100) < 80;
            we = random_below(100) < 80;
            if (random_below(100) < 60) wa = ra;
          end
          3: begin                            // reads alternating a, ~a
            re = 1'b1;
            we = random_below(100) < 30;
            ra = (j % 2) ? ~last_read_address : 7'(random32());
          end
          4: begin                            // mostly idle
            re = random_below(100) < 10;
            we = random_below(100) < 40;
          end
          default: begin                      // writes near the last read
            re = random_below(100) < 50;
            we = 1'b1;
            wa = last_read_address;
            if (random_below(2) == 1) begin
              flip = random_below(7);
              wa[flip] = ~wa[flip];
            end
          end
        endcase
        step(re, ra, we, wa, random64());
      end
    end

    phase = "final read of every word";
    for (int i = 0; i < 128; i++) read_word(7'(i));
    idle(3);
    if (hold_run > longest_hold) longest_hold = hold_run;

    // Last gating window
    @(negedge clk);
    #1;

    // Summary
    $display("bank bench: %0d cycles, %0d reads, %0d writes, %0d checks", cycle, reads, writes, checks);
    $display("bank bench: reads by half bit (address bit %0d): 0: %0d, 1: %0d; half switches between consecutive reads %0d, stays %0d",
             half_bit, reads_by_bit[half_bit][0], reads_by_bit[half_bit][1], half_switches, half_stays);
    for (int b = 0; b < 7; b++)
      $display("bank bench:   reads with address bit %0d = 0: %0d, = 1: %0d", b,
               reads_by_bit[b][0], reads_by_bit[b][1]);
    $display("bank bench: same-edge read/write collisions (same word) %0d; read and write on one edge in different halves %0d",
             collisions, write_other_half_of_read);
    $display("bank bench: idle cycles after a read %0d, longest hold %0d cycles",
             idle_after_read, longest_hold);
    $display("bank bench: gated clock pulses, read %0d, write %0d", read_pulses, write_pulses);
    $display("bank bench: differences before the first read (not failures) %0d", pre_read_differences);

    // The pulse totals also fail a testbench whose edge counters never ran.
    if (mismatches == 0 && model_mismatches == 0 && gating_faults == 0 && cycles_compared > 0
        && read_pulses == reads && write_pulses == writes) begin
      $display("bank bench: PASS, %0d cycles compared", cycles_compared);
      $finish;
    end else begin
      $display("bank bench: FAIL, %0d mismatches of 4.0 against 1.2 (first at cycle %0d), %0d of 1.2 against the model, %0d gating faults, %0d of %0d read and %0d of %0d write pulses, %0d cycles compared",
               mismatches, first_mismatch_cycle, model_mismatches, gating_faults,
               read_pulses, reads, write_pulses, writes, cycles_compared);
      $fatal(1, "bank bench failed");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(64'(PERIOD) * 2_000_000);
    $display("bank bench: FAIL, watchdog at cycle %0d", cycle);
    $fatal(1, "bank bench watchdog");
  end

endmodule
