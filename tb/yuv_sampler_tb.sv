// ============================================================================
// yuv_sampler_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module yuv_sampler_tb;

  import sampler_scoreboard_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk                 = 1'b0;
  logic         aclk                = 1'b0;
  logic         rst_n               = 1'b0;
  logic         aresetn             = 1'b0;
  logic         scan_en             = 1'b0;
  logic [15:0]  scan_in             = '0;
  logic [15:0]  scan_out;

  logic         probe_valid         = 1'b0;
  logic         probe_ready;
  logic [15:0]  probe_tag           = '0;
  logic [5:0]   probe_luma_x        = '0;
  logic [6:0]   probe_luma_y        = '0;
  logic [3:0]   probe_luma_width    = '0;
  logic [2:0]   probe_luma_height   = '0;
  logic [31:0]  probe_luma_frac     = '0;
  logic [15:0]  probe_luma_recip    = '0;
  logic [4:0]   probe_chroma_x      = '0;
  logic [6:0]   probe_chroma_y      = '0;
  logic [2:0]   probe_chroma_width  = '0;
  logic [1:0]   probe_chroma_height = '0;
  logic [31:0]  probe_chroma_frac   = '0;
  logic [15:0]  probe_chroma_recip  = '0;

  logic         fill_valid          = 1'b0;
  logic         fill_ready;
  logic         fill_plane          = 1'b0;
  logic [6:0]   fill_row            = '0;
  logic [3:0]   fill_word           = '0;
  logic [255:0] fill_data           = '0;

  logic         sample_valid;
  logic         sample_ready        = 1'b0;
  logic [9:0]   sample_y;
  logic [9:0]   sample_cb;
  logic [9:0]   sample_cr;
  logic [15:0]  sample_tag;

  logic         axi_awvalid         = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr          = '0;
  logic         axi_wvalid          = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata           = '0;
  logic [3:0]   axi_wstrb           = '0;
  logic         axi_bvalid;
  logic         axi_bready          = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid         = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr          = '0;
  logic         axi_rvalid;
  logic         axi_rready          = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  yuv_sampler dut (
    .clk                 (clk),
    .aclk                (aclk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .probe_valid         (probe_valid),
    .probe_ready         (probe_ready),
    .probe_tag           (probe_tag),
    .probe_luma_x        (probe_luma_x),
    .probe_luma_y        (probe_luma_y),
    .probe_luma_width    (probe_luma_width),
    .probe_luma_height   (probe_luma_height),
    .probe_luma_frac     (probe_luma_frac),
    .probe_luma_recip    (probe_luma_recip),
    .probe_chroma_x      (probe_chroma_x),
    .probe_chroma_y      (probe_chroma_y),
    .probe_chroma_width  (probe_chroma_width),
    .probe_chroma_height (probe_chroma_height),
    .probe_chroma_frac   (probe_chroma_frac),
    .probe_chroma_recip  (probe_chroma_recip),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_plane          (fill_plane),
    .fill_row            (fill_row),
    .fill_word           (fill_word),
    .fill_data           (fill_data),
    .sample_valid        (sample_valid),
    .sample_ready        (sample_ready),
    .sample_y            (sample_y),
    .sample_cb           (sample_cb),
    .sample_cr           (sample_cr),
    .sample_tag          (sample_tag),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Test code acts just after an edge, resets follow, then the drivers. The
  // monitor samples just before the next edge.
  localparam realtime TEST_SLOT   = 0.02;
  localparam realtime RESET_SLOT  = 0.05;
  localparam realtime DRIVE_SLOT  = 0.10;
  localparam realtime SAMPLE_LEAD = 0.05;

  real     period_ns  = 0.8889;
  realtime low_time   = 0.445;
  longint  edge_count = 0;

  // aclk toggles on every clk rise, so it rises on the odd edges
  initial begin : clock_generator
    int      period_ps;
    realtime high_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk  = 1'b1;
      aclk = !aclk;
      edge_count++;
      #(high_time);
      clk = 1'b0;
    end
  end

  task automatic cycle_start();
    @(posedge clk);
    #(TEST_SLOT);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) cycle_start();
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target) cycle_start();
  endtask

  // Returns just after an aclk edge
  task automatic align_to_aclk();
    cycle_start();
    if (!edge_count[0]) cycle_start();
  endtask

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name      = "workload";
  longint       seed           = 1;
  longint       watchdog_edges = 20000;
  int           error_count    = 0;
  random_source random         = new(1);
  sampler_model model          = new();

  bit           gating_checks  = 1'b0;
  bit           checks_on      = 1'b0;
  bit           chaos          = 1'b0;
  bit           latency_run    = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL");
      $error("%0d checks failed, run stopped", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Handshakes that complete at the coming edge, set by the monitor
  bit           probe_fire  = 1'b0;
  bit           fill_fire   = 1'b0;
  bit           sample_fire = 1'b0;
  bit           aw_fire     = 1'b0;
  bit           w_fire      = 1'b0;
  bit           b_fire      = 1'b0;
  bit           ar_fire     = 1'b0;
  bit           r_fire      = 1'b0;
  bit [1:0]     bresp_at_fire = '0;
  bit [31:0]    rdata_at_fire = '0;
  bit [1:0]     rresp_at_fire = '0;

  // Probe driver
  probe_item    probe_queue [$];
  probe_item    probe_current      = null;
  int           probe_idle_percent = 0;
  int           queued_readers [BANKS][WORDS];
  bit [15:0]    next_tag           = 16'h0;

  initial begin : probe_driver
    foreach (queued_readers[bank, address]) queued_readers[bank][address] = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (chaos) continue;
      if (probe_valid && probe_fire) begin
        void'(probe_queue.pop_front());
        probe_current = null;
      end
      if (!probe_valid || probe_fire) begin
        if (probe_queue.size() != 0 && !random.chance(probe_idle_percent)) begin
          probe_current = probe_queue[0];
          drive_probe(probe_current.probe);
          probe_valid = 1'b1;
        end else begin
          probe_valid = 1'b0;
        end
      end
    end
  end

  function automatic void drive_probe(probe_t probe);
    probe_tag           = probe.tag;
    probe_luma_x        = probe.luma_x;
    probe_luma_y        = probe.luma_y;
    probe_luma_width    = probe.luma_width;
    probe_luma_height   = probe.luma_height;
    probe_luma_frac     = probe.luma_frac;
    probe_luma_recip    = probe.luma_recip;
    probe_chroma_x      = probe.chroma_x;
    probe_chroma_y      = probe.chroma_y;
    probe_chroma_width  = probe.chroma_width;
    probe_chroma_height = probe.chroma_height;
    probe_chroma_frac   = probe.chroma_frac;
    probe_chroma_recip  = probe.chroma_recip;
  endfunction

  function automatic probe_t probe_on_pins();
    probe_t probe;
    probe.tag           = probe_tag;
    probe.luma_x        = probe_luma_x;
    probe.luma_y        = probe_luma_y;
    probe.luma_width    = probe_luma_width;
    probe.luma_height   = probe_luma_height;
    probe.luma_frac     = probe_luma_frac;
    probe.luma_recip    = probe_luma_recip;
    probe.chroma_x      = probe_chroma_x;
    probe.chroma_y      = probe_chroma_y;
    probe.chroma_width  = probe_chroma_width;
    probe.chroma_height = probe_chroma_height;
    probe.chroma_frac   = probe_chroma_frac;
    probe.chroma_recip  = probe_chroma_recip;
    return probe;
  endfunction

  function automatic void count_readers(probe_record reads, int step);
    if (reads == null) return;
    foreach (reads.word_bank[k])
      queued_readers[reads.word_bank[k]][reads.word_address[k]] += step;
  endfunction

  function automatic probe_item queue_probe(probe_t probe);
    probe_item item;
    item       = new(probe);
    item.reads = model.capture(probe);
    count_readers(item.reads, 1);
    probe_queue.push_back(item);
    return item;
  endfunction

  function automatic void send_probe(probe_t probe);
    void'(queue_probe(probe));
  endfunction

  function automatic void send_stated_probe(probe_t probe, result_t expected);
    probe_item item;
    item               = queue_probe(probe);
    item.stated_check    = 1'b1;
    item.stated_result = expected;
  endfunction

  // Fill driver
  fill_t        fill_queue [$];
  int           fill_idle_percent = 0;

  initial begin : fill_driver
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (chaos) continue;
      if (fill_valid && fill_fire) void'(fill_queue.pop_front());
      if (!fill_valid || fill_fire) begin
        if (fill_queue.size() != 0 && !random.chance(fill_idle_percent)) begin
          fill_plane = fill_queue[0].plane;
          fill_row   = fill_queue[0].row;
          fill_word  = fill_queue[0].word;
          fill_data  = fill_queue[0].data;
          fill_valid = 1'b1;
        end else begin
          fill_valid = 1'b0;
        end
      end
    end
  end

  // Sample receiver
  int           sample_ready_percent = 100;
  bit           sample_ready_manual  = 1'b0;

  initial begin : sample_receiver
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (!chaos && !sample_ready_manual) sample_ready = random.chance(sample_ready_percent);
    end
  end

  // Register write master
  write_item_t  write_queue [$];
  longint       writes_done    = 0;
  longint       writes_aborted = 0;
  bit [1:0]     last_bresp     = '0;

  initial begin : write_master
    bit          active;
    bit          address_done;
    bit          data_done;
    int          cycle;
    int          response_wait;
    write_item_t item;
    active = 1'b0;
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (chaos) begin
        active = 1'b0;
        continue;
      end
      if (!aresetn) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        if (active) begin
          active = 1'b0;
          void'(write_queue.pop_front());
          writes_aborted++;
        end
        continue;
      end
      if (active && edge_count[0]) begin
        if (aw_fire) begin
          address_done = 1'b1;
          axi_awvalid  = 1'b0;
        end
        if (w_fire) begin
          data_done  = 1'b1;
          axi_wvalid = 1'b0;
        end
        if (address_done && data_done) response_wait++;
        if (b_fire) begin
          last_bresp = bresp_at_fire;
          active     = 1'b0;
          axi_bready = 1'b0;
          void'(write_queue.pop_front());
          writes_done++;
        end
        cycle++;
      end
      if (!active && write_queue.size() != 0) begin
        active        = 1'b1;
        item          = write_queue[0];
        cycle         = 0;
        address_done  = 1'b0;
        data_done     = 1'b0;
        response_wait = 0;
      end
      if (active) begin
        axi_awaddr  = item.address;
        axi_wdata   = item.data;
        axi_wstrb   = item.strobe;
        axi_awvalid = !address_done && cycle >= (item.address_lead < 0 ? -item.address_lead : 0);
        axi_wvalid  = !data_done && cycle >= (item.address_lead > 0 ? item.address_lead : 0);
        axi_bready  = address_done && data_done && response_wait >= item.response_delay;
      end
    end
  end

  // Register read master
  read_item_t   read_queue [$];
  longint       reads_done    = 0;
  longint       reads_aborted = 0;
  bit [31:0]    last_rdata    = '0;
  bit [1:0]     last_rresp    = '0;

  initial begin : read_master
    bit         active;
    bit         address_done;
    int         response_wait;
    read_item_t item;
    active = 1'b0;
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (chaos) begin
        active = 1'b0;
        continue;
      end
      if (!aresetn) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        if (active) begin
          active = 1'b0;
          void'(read_queue.pop_front());
          reads_aborted++;
        end
        continue;
      end
      if (active && edge_count[0]) begin
        if (ar_fire) begin
          address_done = 1'b1;
          axi_arvalid  = 1'b0;
        end else if (address_done) begin
          response_wait++;
        end
        if (r_fire) begin
          last_rdata = rdata_at_fire;
          last_rresp = rresp_at_fire;
          active     = 1'b0;
          axi_rready = 1'b0;
          void'(read_queue.pop_front());
          reads_done++;
        end
      end
      if (!active && read_queue.size() != 0) begin
        active        = 1'b1;
        item          = read_queue[0];
        address_done  = 1'b0;
        response_wait = 0;
      end
      if (active) begin
        axi_araddr  = item.address;
        axi_arvalid = !address_done;
        axi_rready  = address_done && response_wait >= item.response_delay;
      end
    end
  end

  // Random values on every input, before any reset
  initial begin : chaos_driver
    forever begin
      @(posedge clk);
      #(DRIVE_SLOT);
      if (!chaos) continue;
      probe_valid = random.chance(50);
      drive_probe(probe_t'({random.wide(), random.wide()}));
      fill_valid   = random.chance(50);
      fill_plane   = random.chance(50);
      fill_row     = 7'(random.next());
      fill_word    = 4'(random.next());
      fill_data    = random.wide();
      sample_ready = random.chance(50);
      axi_awvalid  = random.chance(30);
      axi_awaddr   = random.chance(70) ? 8'(4 * random.range(0, 2)) : 8'(random.next());
      axi_wvalid   = random.chance(30);
      axi_wdata    = 32'(random.next());
      axi_wstrb    = 4'(random.next());
      axi_bready   = random.chance(50);
      axi_arvalid  = random.chance(30);
      axi_araddr   = 8'(random.next());
      axi_rready   = random.chance(50);
    end
  end

  task automatic stop_chaos();
    chaos       = 1'b0;
    probe_valid = 1'b0;
    fill_valid  = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    probe_current = null;
  endtask

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================

  // Register port state as the interface describes it
  bit           address_held     = 1'b0;
  bit           data_held        = 1'b0;
  bit           response_pending = 1'b0;
  bit           read_pending     = 1'b0;
  bit           write_scheduled  = 1'b0;
  longint       write_edge       = -1;
  longint       response_edge    = -1;
  bit [7:0]     held_address     = '0;
  bit [31:0]    held_data        = '0;
  bit [3:0]     held_strobe      = '0;
  bit [1:0]     expected_bresp   = '0;
  bit [31:0]    expected_rdata   = '0;
  bit [1:0]     expected_rresp   = '0;

  // Response outputs while their valid is low
  bit [1:0]     shown_bresp      = RESP_OKAY;
  bit [1:0]     shown_rresp      = RESP_OKAY;
  bit [31:0]    shown_rdata      = '0;

  // The write edge is the aclk edge after the one that takes the later of
  // address and data, and both write readies stay low for the aclk cycle
  // after a response edge. Both lags are counted in clk edges.
  localparam int WRITE_LAG = 2;
  localparam int READY_LAG = 2;

  // Event edges
  longint       last_write_edge         = -1;
  longint       last_read_edge          = -1;
  longint       last_address_edge       = -1;
  longint       last_data_edge          = -1;
  longint       last_register_reset     = -1;
  longint       last_core_reset         = -1;
  longint       last_fill_accept        = -1;
  longint       last_probe_accept       = -1;
  bit [31:0]    last_read_expected      = '0;

  // Counters and measurements
  longint       probes_accepted   = 0;
  longint       fills_accepted    = 0;
  longint       samples_taken     = 0;
  longint       probe_accept_edges [$];
  longint       sample_take_edges  [$];
  int           latency_max       = -1;
  int           latency_count     = 0;
  int           undecided_old     = 0;
  int           undecided_new     = 0;

  // Previous sample point
  bit           stall_previous    = 1'b0;
  bit [45:0]    stall_payload     = '0;
  bit           aresetn_previous  = 1'b0;
  bit [40:0]    register_outputs_previous = '0;

  // Values for the concurrent assertions, valid for the coming edge
  bit           sample_matches    = 1'b1;
  bit           fill_enable_now   = 1'b0;
  bit           sampler_enable_now = 1'b0;

  initial begin : monitor
    forever begin
      @(negedge clk);
      #(low_time - SAMPLE_LEAD);
      monitor_step();
    end
  end

  function automatic bit [40:0] register_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
            axi_rdata, axi_rresp};
  endfunction

  function automatic void monitor_step();
    longint number;
    bit     aclk_rises;
    number      = edge_count + 1;
    aclk_rises  = number[0];
    probe_fire  = probe_valid && probe_ready;
    fill_fire   = fill_valid && fill_ready;
    sample_fire = sample_valid && sample_ready;
    aw_fire     = aclk_rises && axi_awvalid && axi_awready;
    w_fire      = aclk_rises && axi_wvalid && axi_wready;
    b_fire      = aclk_rises && axi_bvalid && axi_bready;
    ar_fire     = aclk_rises && axi_arvalid && axi_arready;
    r_fire      = aclk_rises && axi_rvalid && axi_rready;
    bresp_at_fire = axi_bresp;
    rdata_at_fire = axi_rdata;
    rresp_at_fire = axi_rresp;

    if (gating_checks) begin
      if (!rst_n && (probe_ready || fill_ready || sample_valid))
        fail("probe_ready, fill_ready or sample_valid high while rst_n is low");
      if (!aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("a register port ready or valid is high while aresetn is low");
    end

    if (checks_on) begin
      if (aclk_rises && aresetn && aresetn_previous &&
          register_outputs() != register_outputs_previous)
        fail("register port outputs changed after a clk edge that is not an aclk edge");
      fill_enable_now    = model.fill_enabled();
      sampler_enable_now = model.sampler_enabled();
      core_step(number);
      if (aclk_rises) register_step(number);
    end

    aresetn_previous          = aresetn;
    register_outputs_previous = register_outputs();
  endfunction

  // --------------------------------------------------------------------------
  // Core ports
  // --------------------------------------------------------------------------

  function automatic void core_step(longint number);
    if (!rst_n) begin
      model.core_reset(number);
      last_core_reset = number;
      stall_previous  = 1'b0;
      return;
    end

    // Ready and valid levels
    if (fill_ready !== model.fill_enabled())
      fail($sformatf("fill_ready is %0b, FILL_EN is %0b", fill_ready, model.fill_enabled()));
    if (probe_ready && !model.sampler_enabled())
      fail("probe_ready high while SAMPLER_EN is clear");
    if (!probe_ready && model.sampler_enabled() && model.pending.size() < 4)
      fail($sformatf("probe_ready low with SAMPLER_EN set and %0d probes outstanding",
                     model.pending.size()));
    if (sample_valid && model.pending.size() == 0)
      fail("sample_valid high with no probe outstanding");

    // Sample held under back-pressure
    if (stall_previous) begin
      if (!sample_valid)
        fail("sample_valid fell before the sample was taken");
      else if ({sample_y, sample_cb, sample_cr, sample_tag} !== stall_payload)
        fail("sample payload changed while sample_ready was low");
    end
    stall_previous = sample_valid && !sample_ready;
    stall_payload  = {sample_y, sample_cb, sample_cr, sample_tag};

    if (sample_valid && model.pending.size() != 0 && model.pending[0].first_valid_edge < 0)
      model.pending[0].first_valid_edge = number - 1;

    // Handshakes in edge order: a probe sees a fill of its own edge
    sample_matches = 1'b1;
    if (sample_fire && model.pending.size() != 0) check_sample(number);
    if (fill_fire) begin
      fill_t fill;
      fill.plane = fill_plane;
      fill.row   = fill_row;
      fill.word  = fill_word;
      fill.data  = fill_data;
      model.accept_fill(fill, number);
      fills_accepted++;
      last_fill_accept = number;
    end
    if (probe_fire) begin
      probe_record record;
      record = model.capture(probe_on_pins());
      if (probe_current != null) begin
        count_readers(probe_current.reads, -1);
        probe_current.reads = null;
        record.stated_check    = probe_current.stated_check;
        record.stated_result = probe_current.stated_result;
      end
      record.measured = latency_run && model.pending.size() == 0;
      model.accept_probe(record, number);
      probes_accepted++;
      last_probe_accept = number;
      probe_accept_edges.push_back(number);
    end
  endfunction

  function automatic void check_sample(longint number);
    probe_record record;
    result_t     seen;
    result_t     expected;
    longint      choices;
    bit          undecided;
    record   = model.take_sample();
    samples_taken++;
    sample_take_edges.push_back(number);
    seen     = {sample_y, sample_cb, sample_cr};
    expected = record.primary();
    if (sample_tag !== record.probe.tag) begin
      sample_matches = 1'b0;
      fail($sformatf("sample tag %04h, expected %04h (probe accepted at edge %0d)",
                     sample_tag, record.probe.tag, record.accept_edge));
    end
    if (record.reads_unknown) begin
      sample_matches = 1'b0;
      fail($sformatf("probe %04h reads staging words that no fill has written",
                     record.probe.tag));
    end else if (seen != expected) begin
      if (record.alternative_word.size() == 0) begin
        sample_matches = 1'b0;
        fail($sformatf("sample mismatch: seen %s, expected %s, probe accepted at edge %0d: %s",
                       result_text(seen), result_text(expected), record.accept_edge,
                       probe_text(record.probe)));
      end else if (!record.admits(seen, choices, undecided)) begin
        sample_matches = 1'b0;
        fail({$sformatf("sample mismatch: seen %s, old data gives %s, %s%0d mixes of later fills, ",
                        result_text(seen), result_text(expected),
                        undecided ? "search gave up on " : "none of ", choices),
              $sformatf("probe accepted at edge %0d: %s", record.accept_edge,
                        probe_text(record.probe))});
      end else begin
        undecided_new++;
      end
    end else if (record.alternative_word.size() != 0) begin
      undecided_old++;
    end
    if (record.stated_check && seen != record.stated_result) begin
      sample_matches = 1'b0;
      fail($sformatf("sample %s differs from the stated %s for probe %04h",
                     result_text(seen), result_text(record.stated_result), record.probe.tag));
    end
    if (record.measured) begin
      int latency;
      latency = int'(record.first_valid_edge - record.accept_edge);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency != 19)
        fail($sformatf("latency %0d cycles for probe %04h, the specification gives 19",
                       latency, record.probe.tag));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  function automatic void perform_write(longint number);
    expected_bresp   = model.register_write(held_address, held_data, held_strobe);
    address_held     = 1'b0;
    data_held        = 1'b0;
    write_scheduled  = 1'b0;
    response_pending = 1'b1;
    shown_bresp      = expected_bresp;
    last_write_edge  = number;
  endfunction

  function automatic void check_write_ready(longint number, bit ready, bit held, string name);
    if (held || response_pending || write_scheduled) begin
      if (ready) fail($sformatf("%s high while a write is held or its response is pending", name));
    end else if (response_edge >= 0 && number == response_edge + READY_LAG) begin
      if (ready)
        fail($sformatf("%s high in the aclk cycle after the response edge %0d", name,
                       response_edge));
    end else if (!ready) begin
      fail($sformatf("%s low with no write held and no response pending", name));
    end
  endfunction

  // Checked before a register reset edge acts, and in every other aclk cycle
  function automatic void check_held_responses();
    if (!axi_bvalid && axi_bresp !== shown_bresp)
      fail($sformatf("axi_bresp %02b with axi_bvalid low, the last response was %02b",
                     axi_bresp, shown_bresp));
    if (!axi_rvalid && (axi_rresp !== shown_rresp || axi_rdata !== shown_rdata))
      fail($sformatf("read data %08h resp %02b with axi_rvalid low, the last was %08h resp %02b",
                     axi_rdata, axi_rresp, shown_rdata, shown_rresp));
  endfunction

  function automatic void register_step(longint number);
    check_held_responses();
    if (!aresetn) begin
      model.reset_registers();
      address_held        = 1'b0;
      data_held           = 1'b0;
      response_pending    = 1'b0;
      read_pending        = 1'b0;
      write_scheduled     = 1'b0;
      response_edge       = -1;
      shown_bresp         = RESP_OKAY;
      shown_rresp         = RESP_OKAY;
      shown_rdata         = '0;
      last_register_reset = number;
      return;
    end

    // Output levels
    if (axi_bvalid !== response_pending)
      fail($sformatf("axi_bvalid is %0b, a response is %0spending", axi_bvalid,
                     response_pending ? "" : "not "));
    else if (axi_bvalid && axi_bresp !== expected_bresp)
      fail($sformatf("axi_bresp %02b, expected %02b for the write to %02h", axi_bresp,
                     expected_bresp, held_address));
    if (axi_rvalid !== read_pending)
      fail($sformatf("axi_rvalid is %0b, a read response is %0spending", axi_rvalid,
                     read_pending ? "" : "not "));
    else if (axi_rvalid && (axi_rdata !== expected_rdata || axi_rresp !== expected_rresp))
      fail($sformatf("read data %08h resp %02b, expected %08h resp %02b", axi_rdata, axi_rresp,
                     expected_rdata, expected_rresp));
    if (axi_arready !== !read_pending)
      fail($sformatf("axi_arready is %0b with a read response %0spending", axi_arready,
                     read_pending ? "" : "not "));
    check_write_ready(number, axi_awready, address_held, "axi_awready");
    check_write_ready(number, axi_wready, data_held, "axi_wready");

    // Handshakes
    if (b_fire) begin
      response_pending = 1'b0;
      response_edge    = number;
    end
    if (r_fire) read_pending = 1'b0;
    if (ar_fire) begin
      read_pending       = 1'b1;
      expected_rdata     = model.register_value(axi_araddr);
      expected_rresp     = model.read_response(axi_araddr);
      shown_rdata        = expected_rdata;
      shown_rresp        = expected_rresp;
      last_read_edge     = number;
      last_read_expected = expected_rdata;
    end
    if (aw_fire) begin
      address_held      = 1'b1;
      held_address      = axi_awaddr;
      last_address_edge = number;
    end
    if (w_fire) begin
      data_held      = 1'b1;
      held_data      = axi_wdata;
      held_strobe    = axi_wstrb;
      last_data_edge = number;
    end

    // Write edge
    if (write_scheduled) begin
      if (write_edge == number) perform_write(number);
    end else if (address_held && data_held) begin
      write_scheduled = 1'b1;
      write_edge      = number + WRITE_LAG;
    end
  endfunction

  // ==========================================================================
  // Concurrent assertions
  // ==========================================================================

  int outstanding_probes = 0;

  always @(posedge clk) begin
    if (!rst_n) outstanding_probes <= 0;
    else outstanding_probes <= outstanding_probes + int'(probe_valid && probe_ready)
                                                   - int'(sample_valid && sample_ready);
  end

  core_handshakes_gated: assert property (@(posedge clk) disable iff (!gating_checks)
    !rst_n |-> !probe_ready && !fill_ready && !sample_valid)
    else fail("assertion core_handshakes_gated");

  register_handshakes_gated: assert property (@(posedge clk) disable iff (!gating_checks)
    !aresetn |-> !axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
    else fail("assertion register_handshakes_gated");

  sample_payload_held: assert property (@(posedge clk) disable iff (!checks_on)
    rst_n && $past(sample_valid && !sample_ready && rst_n)
    |-> sample_valid && $stable({sample_y, sample_cb, sample_cr, sample_tag}))
    else fail("assertion sample_payload_held");

  sample_from_accepted_probe: assert property (@(posedge clk) disable iff (!checks_on)
    sample_valid |-> outstanding_probes > 0)
    else fail("assertion sample_from_accepted_probe");

  layout_copy_at_acceptance: assert property (@(posedge clk) disable iff (!checks_on)
    sample_valid && sample_ready |-> sample_matches)
    else fail("assertion layout_copy_at_acceptance");

  fill_enable_crossing: assert property (@(posedge clk) disable iff (!checks_on)
    fill_ready == (rst_n && fill_enable_now))
    else fail("assertion fill_enable_crossing");

  sampler_enable_crossing: assert property (@(posedge clk) disable iff (!checks_on)
    probe_ready |-> sampler_enable_now)
    else fail("assertion sampler_enable_crossing");

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_edges) begin
        $display("ERROR watchdog: run %s still going after %0d cycles", test_name, edge_count);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  // Start from a known state after both resets
  function automatic void start_checking();
    model            = new();
    address_held     = 1'b0;
    data_held        = 1'b0;
    response_pending = 1'b0;
    read_pending     = 1'b0;
    write_scheduled  = 1'b0;
    response_edge    = -1;
    shown_bresp      = RESP_OKAY;
    shown_rresp      = RESP_OKAY;
    shown_rdata      = '0;
    stall_previous   = 1'b0;
    checks_on        = 1'b1;
  endfunction

  task automatic power_up();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    wait_cycles(4);
    gating_checks = 1'b1;
    wait_cycles(2);
    #(RESET_SLOT - TEST_SLOT);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    start_checking();
    cycle_start();
  endtask

  task automatic pulse_core_reset(longint reset_edge, int length = 1);
    wait_edge(reset_edge - 1);
    #(RESET_SLOT - TEST_SLOT);
    rst_n = 1'b0;
    wait_edge(reset_edge + length - 1);
    #(RESET_SLOT - TEST_SLOT);
    rst_n = 1'b1;
  endtask

  // Phase 0 drives aresetn with aclk, phase 1 half an aclk cycle later
  task automatic pulse_register_reset(longint reset_edge, int phase);
    if (!reset_edge[0]) fail("register reset aimed at an edge that is not an aclk edge");
    wait_edge(reset_edge - 2 + phase);
    #(RESET_SLOT - TEST_SLOT);
    aresetn = 1'b0;
    wait_edge(reset_edge + phase);
    #(RESET_SLOT - TEST_SLOT);
    aresetn = 1'b1;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                int lead = 0, int response_delay = 0);
    longint finished;
    longint limit;
    finished = writes_done + writes_aborted;
    limit    = edge_count + 200;
    write_queue.push_back('{address, data, strobe, lead, response_delay});
    while (writes_done + writes_aborted == finished && edge_count < limit) cycle_start();
    if (edge_count >= limit) fail($sformatf("write to %02h never completed", address));
  endtask

  task automatic expect_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                              bit [1:0] response);
    write_register(address, data, strobe);
    if (last_bresp !== response)
      fail($sformatf("write %08h strobe %04b to %02h answered %02b, expected %02b", data,
                     strobe, address, last_bresp, response));
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data,
                               output bit [1:0] response, input int response_delay = 0);
    longint finished;
    longint limit;
    finished = reads_done + reads_aborted;
    limit    = edge_count + 200;
    read_queue.push_back('{address, response_delay});
    while (reads_done + reads_aborted == finished && edge_count < limit) cycle_start();
    if (edge_count >= limit) fail($sformatf("read of %02h never completed", address));
    data     = last_rdata;
    response = last_rresp;
  endtask

  task automatic expect_read(bit [7:0] address, bit [31:0] value, bit [1:0] response);
    bit [31:0] data;
    bit [1:0]  seen;
    read_register(address, data, seen);
    if (data !== value || seen !== response)
      fail($sformatf("read of %02h gave %08h resp %02b, expected %08h resp %02b", address,
                     data, seen, value, response));
  endtask

  task automatic set_layouts(bit [31:0] luma, bit [31:0] chroma);
    expect_write(LUMA_LAYOUT_OFFSET, luma, 4'hF, RESP_OKAY);
    expect_write(CHROMA_LAYOUT_OFFSET, chroma, 4'hF, RESP_OKAY);
  endtask

  task automatic set_control(bit [31:0] value);
    expect_write(CONTROL_OFFSET, value, 4'hF, RESP_OKAY);
  endtask

  task automatic wait_fills();
    longint limit;
    limit = edge_count + 5000;
    while ((fill_queue.size() != 0 || fill_valid) && edge_count < limit) cycle_start();
    if (edge_count >= limit) fail("fills were not taken");
  endtask

  task automatic wait_probes_accepted();
    longint limit;
    limit = edge_count + 5000;
    while ((probe_queue.size() != 0 || probe_valid) && edge_count < limit) cycle_start();
    if (edge_count >= limit) fail("probes were not taken");
  endtask

  task automatic drain();
    longint limit;
    sample_ready_manual  = 1'b0;
    sample_ready_percent = 100;
    limit = edge_count + 5000;
    while ((probe_queue.size() != 0 || probe_valid || model.pending.size() != 0 ||
            fill_queue.size() != 0 || fill_valid) && edge_count < limit)
      cycle_start();
    if (edge_count >= limit)
      fail($sformatf("%0d samples never returned", model.pending.size()));
  endtask

  // Every word of a luma plane at base 0 with 128 rows, one probe a
  // 16 x 8 texel block
  task automatic check_buffer();
    for (int row = 0; row < WORDS; row += 8)
      for (int column = 0; column < 40; column += 16) begin
        probe_t probe;
        probe             = random_probe();
        probe.luma_x      = 6'(column);
        probe.luma_y      = 7'(row);
        probe.luma_width  = 4'd15;
        probe.luma_height = 3'd7;
        probe.luma_frac   = 32'hFFFF_FFFF;
        probe.luma_recip  = 16'(64'h1_0000_0000 / (4094 * 2046));
        send_probe(probe);
      end
    drain();
  endtask

  // Response outputs at their reset values, no response expected
  task automatic expect_response_reset(int cycles);
    repeat (cycles) begin
      cycle_start();
      if (axi_bvalid || axi_rvalid)
        fail("a register response is valid after the register reset");
      if (axi_bresp !== RESP_OKAY)
        fail($sformatf("axi_bresp %02b after the register reset, expected OKAY", axi_bresp));
      if (axi_rresp !== RESP_OKAY || axi_rdata !== 32'h0)
        fail($sformatf("read data %08h resp %02b after the register reset, expected 0 and OKAY",
                       axi_rdata, axi_rresp));
    end
  endtask

  // Whole array written once with random words
  task automatic initialize_buffer(bit [31:0] luma, bit [31:0] chroma, bit [31:0] control);
    expect_write(LUMA_LAYOUT_OFFSET, layout_value(0, 7, 0), 4'hF, RESP_OKAY);
    set_control(FILL_EN);
    for (int row = 0; row < WORDS; row++)
      for (int first = 0; first < 10; first += 4)
        fill_queue.push_back('{1'b0, 7'(row), 4'(first), random.wide()});
    wait_fills();
    set_layouts(luma, chroma);
    set_control(control);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic int axis_total(int count, int first, int last);
    if (count == 1) return first;
    return first + last + 256 * (count - 2);
  endfunction

  function automatic bit [31:0] random_fractions();
    bit [31:0] value;
    for (int lane = 0; lane < 4; lane++)
      case (random.range(0, 11))
        0:       value[8 * lane +: 8] = 8'd0;
        1, 2:    value[8 * lane +: 8] = 8'd255;
        3:       value[8 * lane +: 8] = 8'd128;
        4:       value[8 * lane +: 8] = 8'd1;
        default: value[8 * lane +: 8] = 8'(random.range(0, 255));
      endcase
    return value;
  endfunction

  // Mostly the reciprocal of the footprint weight, so results spread over 0 to 1023
  function automatic bit [15:0] random_recip(int width, int height, bit [31:0] fractions);
    longint total;
    longint recip;
    total = longint'(axis_total(width, fractions[7:0], fractions[15:8])) *
            longint'(axis_total(height, fractions[23:16], fractions[31:24]));
    case (random.range(0, 19))
      0:       return 16'h0;
      1:       return 16'hFFFF;
      2, 3:    return 16'(random.range(0, 65535));
      default: begin
        if (total == 0) return 16'(random.range(0, 65535));
        recip = (64'h1_0000_0000 / total) * longint'(random.range(900, 1100)) / 1000;
        return recip > 65535 ? 16'hFFFF : 16'(recip);
      end
    endcase
  endfunction

  function automatic probe_t random_probe();
    probe_t probe;
    probe.tag           = next_tag;
    next_tag            = next_tag + 1;
    probe.luma_x        = 6'(random.range(0, 63));
    probe.luma_y        = 7'(random.range(0, 127));
    probe.luma_width    = 4'(random.chance(30) ? 15 : random.range(0, 15));
    probe.luma_height   = 3'(random.chance(30) ? 7 : random.range(0, 7));
    probe.luma_frac     = random_fractions();
    probe.luma_recip    = random_recip(int'(probe.luma_width) + 1, int'(probe.luma_height) + 1,
                                       probe.luma_frac);
    probe.chroma_x      = 5'(random.range(0, 31));
    probe.chroma_y      = 7'(random.range(0, 127));
    probe.chroma_width  = 3'(random.chance(30) ? 7 : random.range(0, 7));
    probe.chroma_height = 2'(random.chance(30) ? 3 : random.range(0, 3));
    probe.chroma_frac   = random_fractions();
    probe.chroma_recip  = random_recip(int'(probe.chroma_width) + 1,
                                       int'(probe.chroma_height) + 1, probe.chroma_frac);
    return probe;
  endfunction

  // One row, exactly the four words of a fill, in the fill's plane
  function automatic probe_t cover_probe(fill_t fill);
    probe_t probe;
    probe = random_probe();
    if (!fill.plane) begin
      probe.luma_x      = 6'(4 * (int'(fill.word) % 10));
      probe.luma_y      = fill.row;
      probe.luma_width  = 4'd15;
      probe.luma_height = 3'd0;
      probe.luma_frac   = 32'h00FF_FFFF;
      probe.luma_recip  = 16'(64'h1_0000_0000 / (255 * (510 + 14 * 256)));
    end else begin
      probe.chroma_x      = 5'(2 * (int'(fill.word) % 10));
      probe.chroma_y      = fill.row;
      probe.chroma_width  = 3'd7;
      probe.chroma_height = 2'd0;
      probe.chroma_frac   = 32'h00FF_FFFF;
      probe.chroma_recip  = 16'(64'h1_0000_0000 / (255 * (510 + 6 * 256)));
    end
    return probe;
  endfunction

  function automatic bit fill_conflicts(fill_t fill);
    int bank [4];
    int address [4];
    model.fill_targets(fill, bank, address);
    for (int k = 0; k < 4; k++)
      if (model.word_readers[bank[k]][address[k]] != 0 ||
          queued_readers[bank[k]][address[k]] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // A fill that no outstanding probe reads, or now and then one that it does
  function automatic bit random_fill(bit allow_conflict, output fill_t fill);
    for (int attempt = 0; attempt < 8; attempt++) begin
      fill.plane = random.chance(50);
      fill.row   = 7'(random.range(0, 127));
      fill.word  = 4'(random.range(0, 15));
      fill.data  = random.wide();
      if (!fill_conflicts(fill)) return 1'b1;
      if (allow_conflict && random.chance(5)) begin
        int bank [4];
        int address [4];
        model.fill_targets(fill, bank, address);
        if (model.conflict_choices(bank, address) <= 256) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Background traffic
  bit traffic_probes       = 1'b0;
  int traffic_fill_percent = 0;
  bit traffic_conflicts    = 1'b0;

  initial begin : traffic
    forever begin
      fill_t fill;
      cycle_start();
      if (traffic_probes && probe_queue.size() < 2) send_probe(random_probe());
      if (traffic_fill_percent > 0 && fill_queue.size() < 2 &&
          random.chance(traffic_fill_percent) && random_fill(traffic_conflicts, fill))
        fill_queue.push_back(fill);
    end
  end

  function automatic real mean_interval(longint edges [$], int first, int last);
    if (last <= first || last >= edges.size()) return -1.0;
    return real'(edges[last] - edges[first]) / real'(last - first);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    real interval;
    int  base;
    watchdog_edges = 12000;
    power_up();
    initialize_buffer(layout_value(0, 6, 3), layout_value(64, 6, 8), ALL_ENABLES);
    base                 = probe_accept_edges.size();
    traffic_probes       = 1'b1;
    traffic_fill_percent = 50;
    while (probes_accepted < base + 720) cycle_start();
    traffic_probes       = 1'b0;
    traffic_fill_percent = 0;
    drain();
    interval = mean_interval(probe_accept_edges, base + 20, base + 719);
    $display("FIGURE probe_interval_cycles %0.3f", interval);
    if (interval < 0.0 || interval > 6.0)
      fail($sformatf("mean probe interval %0.3f cycles, the limit is 6.0", interval));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    watchdog_edges = 4000;
    power_up();
    initialize_buffer(layout_value(16, 5, 1), layout_value(80, 4, 6), ALL_ENABLES);
    latency_run = 1'b1;
    for (int count = 0; count < 16; count++) begin
      if (count == 8) traffic_fill_percent = 40;
      wait_cycles(3 + count % 4);
      send_probe(random_probe());
      drain();
    end
    traffic_fill_percent = 0;
    drain();
    latency_run = 1'b0;
    $display("FIGURE probe_latency_cycles %0d", latency_max);
    if (latency_count != 16)
      fail($sformatf("%0d probes met an empty pipeline, expected 16", latency_count));
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  bit [63:0] vector_words [0:65535];

  task automatic replay(string path);
    int     index;
    int     records;
    longint pushed;
    for (int k = 0; k <= 65535; k++) vector_words[k] = 64'h0;
    $readmemh(path, vector_words);
    if (vector_words[0][63:56] == 8'h00) begin
      fail($sformatf("no vectors read from %s", path));
      return;
    end
    index   = 0;
    records = 0;
    pushed  = probes_accepted;
    forever begin
      bit [63:0] word;
      word = vector_words[index];
      if (index > 65530) begin
        fail($sformatf("%s has no end record", path));
        return;
      end
      case (word[63:56])
        8'h01: begin
          wait_fills();
          wait_probes_accepted();
          expect_write(word[47:40], word[31:0], word[35:32], vector_words[index + 1][1:0]);
          index += 2;
        end
        8'h02: begin
          fill_t fill;
          fill.plane = word[16];
          fill.row   = word[14:8];
          fill.word  = word[3:0];
          for (int k = 0; k < 4; k++) fill.data[64 * k +: 64] = vector_words[index + 1 + k];
          // A later fill of a word that an earlier probe reads waits for that sample
          if (fill_conflicts(fill)) begin
            wait_probes_accepted();
            while (fill_conflicts(fill)) cycle_start();
          end
          fill_queue.push_back(fill);
          index += 5;
        end
        8'h03: begin
          probe_t  probe;
          result_t expected;
          bit [63:0] geometry;
          bit [63:0] luma;
          bit [63:0] chroma;
          geometry = vector_words[index + 1];
          luma     = vector_words[index + 2];
          chroma   = vector_words[index + 3];
          probe.tag           = word[47:32];
          probe.luma_x        = word[29:24];
          probe.luma_y        = word[22:16];
          probe.luma_width    = word[11:8];
          probe.luma_height   = word[2:0];
          probe.chroma_x      = geometry[28:24];
          probe.chroma_y      = geometry[22:16];
          probe.chroma_width  = geometry[10:8];
          probe.chroma_height = geometry[1:0];
          probe.luma_recip    = luma[47:32];
          probe.luma_frac     = luma[31:0];
          probe.chroma_recip  = chroma[47:32];
          probe.chroma_frac   = chroma[31:0];
          expected.y          = vector_words[index + 4][41:32];
          expected.cb         = vector_words[index + 4][25:16];
          expected.cr         = vector_words[index + 4][9:0];
          wait_fills();
          send_stated_probe(probe, expected);
          index += 5;
        end
        8'hFF: break;
        default: begin
          fail($sformatf("%s: record %0d at word %0d has kind %02h", path, records, index,
                         word[63:56]));
          return;
        end
      endcase
      records++;
    end
    drain();
    $display("NOTE %s: %0d records, %0d probes checked", path, records, probes_accepted - pushed);
  endtask

  task automatic run_vectors();
    watchdog_edges = 60000;
    power_up();
    replay("tests/cases/vectors_basic.hex");
    align_to_aclk();
    fork
      pulse_core_reset(edge_count + 4);
      pulse_register_reset(edge_count + 4, 0);
    join
    wait_cycles(2);
    replay("tests/cases/vectors_limits.hex");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int     first;
    real    interval;
    watchdog_edges = 8000;
    power_up();
    initialize_buffer(layout_value(0, 6, 5), layout_value(64, 6, 2), ALL_ENABLES);

    // A long stall takes four credits and four queue entries
    for (int round = 0; round < 2; round++) begin
      sample_ready_manual  = 1'b1;
      sample_ready         = 1'b0;
      traffic_probes       = 1'b1;
      traffic_fill_percent = 30;
      wait_cycles(round == 0 ? 300 : 120);
      if (model.pending.size() != 8)
        fail($sformatf("%0d probes outstanding after a long stall, expected 8",
                       model.pending.size()));
      if (probe_ready) fail("probe_ready high with eight probes outstanding");

      // Release, then one probe every six cycles again
      first        = sample_take_edges.size();
      sample_ready = 1'b1;
      while (sample_take_edges.size() < first + 64) cycle_start();
      interval = mean_interval(sample_take_edges, first + 16, first + 63);
      $display("NOTE sample interval after release %0.3f cycles", interval);
      if (interval > 6.0)
        fail($sformatf("sample interval %0.3f cycles after the stall, expected 6", interval));
    end

    // Irregular receiver
    sample_ready_manual  = 1'b0;
    sample_ready_percent = 35;
    probe_idle_percent   = 20;
    wait_cycles(1200);
    sample_ready_percent = 85;
    wait_cycles(400);
    traffic_probes       = 1'b0;
    traffic_fill_percent = 0;
    probe_idle_percent   = 0;
    drain();
  endtask

  // ==========================================================================
  // Run: layout
  // ==========================================================================

  task automatic run_layout();
    bit [31:0] configurations [$];
    bit [7:0]  unmapped [$];
    watchdog_edges = 12000;
    power_up();
    initialize_buffer(layout_value(0, 7, 0), layout_value(0, 7, 0), ALL_ENABLES);

    // Rejected layouts leave the register unchanged
    expect_write(LUMA_LAYOUT_OFFSET, layout_value(0, 0, 0), 4'hF, RESP_SLVERR);
    expect_write(LUMA_LAYOUT_OFFSET, layout_value(127, 1, 0), 4'hF, RESP_SLVERR);
    expect_write(LUMA_LAYOUT_OFFSET, layout_value(1, 7, 0), 4'hF, RESP_SLVERR);
    expect_write(CHROMA_LAYOUT_OFFSET, layout_value(64, 7, 3), 4'hF, RESP_SLVERR);
    expect_write(CHROMA_LAYOUT_OFFSET, layout_value(97, 5, 3), 4'hF, RESP_SLVERR);
    expect_write(CHROMA_LAYOUT_OFFSET, layout_value(32, 0, 3), 4'hF, RESP_SLVERR);
    for (int skew = 10; skew < 16; skew++) begin
      expect_write(LUMA_LAYOUT_OFFSET, layout_value(0, 1, skew), 4'hF, RESP_SLVERR);
      expect_write(CHROMA_LAYOUT_OFFSET, layout_value(0, 1, skew), 4'hF, RESP_SLVERR);
    end
    expect_read(LUMA_LAYOUT_OFFSET, layout_value(0, 7, 0), RESP_OKAY);
    expect_read(CHROMA_LAYOUT_OFFSET, layout_value(0, 7, 0), RESP_OKAY);

    // Strobes merge with the old value before the check
    expect_write(LUMA_LAYOUT_OFFSET, 32'h0000_0001, 4'b0001, RESP_SLVERR);
    expect_write(LUMA_LAYOUT_OFFSET, 32'h0000_0000, 4'b0010, RESP_SLVERR);
    expect_write(LUMA_LAYOUT_OFFSET, 32'h000C_0000, 4'b0100, RESP_SLVERR);
    expect_write(LUMA_LAYOUT_OFFSET, 32'h0009_0000, 4'b0100, RESP_OKAY);
    expect_read(LUMA_LAYOUT_OFFSET, layout_value(0, 7, 9), RESP_OKAY);
    expect_write(LUMA_LAYOUT_OFFSET, 32'h0000_0300, 4'b0010, RESP_OKAY);
    expect_write(LUMA_LAYOUT_OFFSET, 32'h0000_0078, 4'b0001, RESP_OKAY);
    expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
    expect_write(LUMA_LAYOUT_OFFSET, 32'hFFFF_FFFF, 4'b1000, RESP_OKAY);
    expect_write(LUMA_LAYOUT_OFFSET, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY);
    expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
    expect_write(CHROMA_LAYOUT_OFFSET, 32'hFFF3_F9C0, 4'hF, RESP_OKAY);
    expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);
    expect_write(CONTROL_OFFSET, 32'hFFFF_FFF0, 4'b1110, RESP_OKAY);
    expect_read(CONTROL_OFFSET, ALL_ENABLES, RESP_OKAY);
    expect_write(CONTROL_OFFSET, 32'hFFFF_FFF5, 4'hF, RESP_OKAY);
    expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);

    // Unmapped and unaligned offsets
    unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0B, 8'h0C, 8'h10,
                 8'h40, 8'h80, 8'hFC, 8'hFF};
    foreach (unmapped[k]) begin
      expect_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      expect_read(unmapped[k], 32'h0, RESP_SLVERR);
    end
    expect_read(CONTROL_OFFSET, 32'h5, RESP_OKAY);
    expect_read(LUMA_LAYOUT_OFFSET, layout_value(120, 3, 9), RESP_OKAY);
    expect_read(CHROMA_LAYOUT_OFFSET, layout_value(64, 1, 3), RESP_OKAY);

    // Small and full planes, planes at the top, overlaps and every skew
    configurations = '{layout_value(0, 1, 0),    layout_value(0, 7, 9),
                       layout_value(0, 7, 5),    layout_value(126, 1, 2),
                       layout_value(120, 3, 9),  layout_value(64, 6, 1),
                       layout_value(96, 5, 4),   layout_value(96, 5, 4),
                       layout_value(64, 6, 7),   layout_value(0, 1, 8),
                       layout_value(0, 7, 3),    layout_value(124, 2, 6)};
    for (int skew = 0; skew < 10; skew++) begin
      configurations.push_back(layout_value(0, 7, skew));
      configurations.push_back(layout_value(32 * (skew % 4), 5, 9 - skew));
    end
    for (int k = 0; k < configurations.size(); k += 2) begin
      set_layouts(configurations[k], configurations[k + 1]);
      set_control(ALL_ENABLES);
      expect_read(LUMA_LAYOUT_OFFSET, configurations[k], RESP_OKAY);
      expect_read(CHROMA_LAYOUT_OFFSET, configurations[k + 1], RESP_OKAY);
      traffic_fill_percent = 30;
      for (int n = 0; n < 10; n++) begin
        probe_t probe;
        probe = random_probe();
        case (n)
          0: begin probe.luma_y = 7'd127; probe.luma_height = 3'd7;
                   probe.chroma_y = 7'd127; probe.chroma_height = 2'd3; end
          1: begin probe.luma_x = 6'd63; probe.luma_width = 4'd15;
                   probe.chroma_x = 5'd31; probe.chroma_width = 3'd7; end
          2: begin probe.luma_x = 6'd39; probe.chroma_x = 5'd19; end
          3: begin probe.luma_x = 6'd40; probe.chroma_x = 5'd20;
                   probe.luma_height = 3'd7; probe.chroma_height = 2'd3; end
          default: ;
        endcase
        send_probe(probe);
      end
      wait_probes_accepted();
      traffic_fill_percent = 0;
    end
    drain();
  endtask

  // ==========================================================================
  // Run: regreset
  // ==========================================================================

  task automatic run_regreset();
    bit [31:0] first_luma;
    bit [31:0] first_chroma;
    longint    base;
    longint    reset_edge;
    longint    start;
    int        differing;
    fill_t     fills [3];
    watchdog_edges = 8000;
    first_luma   = layout_value(32, 5, 7);
    first_chroma = layout_value(8, 4, 4);
    power_up();
    initialize_buffer(first_luma, first_chroma, ALL_ENABLES);

    // Queued probes keep their copy across the register reset
    sample_ready_manual = 1'b1;
    sample_ready        = 1'b0;
    base      = probes_accepted;
    differing = 0;
    for (int n = 0; n < 10; n++) begin
      probe_t probe;
      probe = random_probe();
      if (model.predict(probe, ALL_ENABLES, first_luma, first_chroma) !=
          model.predict(probe, ALL_ENABLES, LUMA_LAYOUT_RESET, CHROMA_LAYOUT_RESET))
        differing++;
      send_probe(probe);
    end
    wait_cycles(80);
    if (probes_accepted - base != 8)
      fail($sformatf("%0d probes queued before the register reset, expected 8",
                     probes_accepted - base));
    if (differing < 5)
      fail($sformatf("only %0d of 10 probes tell the layouts apart", differing));
    align_to_aclk();
    pulse_register_reset(edge_count + 2, 0);
    wait_cycles(30);
    if (probes_accepted - base != 8) fail("a probe was accepted with SAMPLER_EN clear");
    sample_ready = 1'b1;
    while (model.pending.size() != 0) cycle_start();
    expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
    expect_read(LUMA_LAYOUT_OFFSET, LUMA_LAYOUT_RESET, RESP_OKAY);
    expect_read(CHROMA_LAYOUT_OFFSET, CHROMA_LAYOUT_RESET, RESP_OKAY);
    wait_cycles(10);
    if (probes_accepted - base != 8 || fills_accepted != 384)
      fail("a probe or fill was accepted before the enables were written again");
    set_control(ALL_ENABLES);
    drain();

    // Fill and probe accepted at the register reset edge use the old layout
    for (int phase = 0; phase < 2; phase++) begin
      set_layouts(first_luma, first_chroma);
      set_control(ALL_ENABLES);
      align_to_aclk();
      start      = edge_count;
      reset_edge = start + 6;
      foreach (fills[k]) begin
        fills[k].plane = k == 1;
        fills[k].row   = 7'(random.range(0, 127));
        fills[k].word  = 4'(random.range(0, 9));
        fills[k].data  = random.wide();
      end
      fork
        pulse_register_reset(reset_edge, phase);
        begin
          wait_edge(reset_edge - 3);
          fill_queue.push_back(fills[0]);
          wait_edge(reset_edge - 2);
          fill_queue.push_back(fills[1]);
          wait_edge(reset_edge - 1);
          fill_queue.push_back(fills[2]);
          send_probe(random_probe());
        end
      join
      cycle_start();
      if (last_fill_accept != reset_edge)
        fail($sformatf("last fill accepted at edge %0d, expected the register reset edge %0d",
                       last_fill_accept, reset_edge));
      if (last_probe_accept != reset_edge)
        fail($sformatf("last probe accepted at edge %0d, expected the register reset edge %0d",
                       last_probe_accept, reset_edge));
      drain();
      set_layouts(first_luma, first_chroma);
      set_control(ALL_ENABLES);
      foreach (fills[k]) send_probe(cover_probe(fills[k]));
      drain();
    end

    // Layout and enable writes between probes, and at the probe's own edge
    for (int round = 0; round < 6; round++) begin
      bit [31:0] old_luma;
      bit [31:0] new_luma;
      bit [31:0] old_control;
      bit [31:0] new_control;
      bit [7:0]  address;
      bit [31:0] data;
      longint    predicted;
      old_luma    = layout_value(16 * round, 4, round);
      new_luma    = layout_value(64 + 8 * round, 3, 9 - round);
      old_control = ALL_ENABLES;
      new_control = round % 2 ? SAMPLER_EN | FILL_EN | CHROMA_EN : SAMPLER_EN | LUMA_EN;
      set_layouts(old_luma, first_chroma);
      set_control(old_control);
      drain();
      address = round < 3 ? LUMA_LAYOUT_OFFSET : CONTROL_OFFSET;
      data    = round < 3 ? new_luma : new_control;
      align_to_aclk();
      start     = edge_count;
      predicted = start + 4 + WRITE_LAG;
      fork
        begin
          wait_edge(start + 2);
          write_queue.push_back('{address, data, 4'hF, 0, 0});
        end
        begin
          wait_edge(predicted - 3);
          for (int n = 0; n < 5; n++) begin
            probe_t probe;
            for (int attempt = 0; attempt < 20; attempt++) begin
              probe = random_probe();
              probe.luma_frac[7:0] = 8'd200;
              probe.luma_recip     = 16'(64'h1_0000_0000 / 1_000_000);
              if (round < 3 ? model.predict(probe, old_control, old_luma, first_chroma) !=
                              model.predict(probe, old_control, new_luma, first_chroma)
                            : model.predict(probe, old_control, old_luma, first_chroma) !=
                              model.predict(probe, new_control, old_luma, first_chroma))
                break;
            end
            send_probe(probe);
          end
        end
      join
      wait_probes_accepted();
      if (last_write_edge != predicted)
        fail($sformatf("write edge %0d, expected %0d", last_write_edge, predicted));
      if (probe_accept_edges.size() < 5 ||
          probe_accept_edges[probe_accept_edges.size() - 3] != predicted)
        fail("no probe was accepted at the write edge");
      drain();
    end
  endtask

  // ==========================================================================
  // Run: corereset
  // ==========================================================================

  task automatic run_corereset();
    watchdog_edges = 16000;
    power_up();
    initialize_buffer(layout_value(0, 7, 4), layout_value(0, 7, 7), ALL_ENABLES);
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset <= 21; offset++) begin
        fill_t  fills [5];
        longint start;
        longint accept_edge;
        longint reset_edge;
        longint queued;
        if (variant == 2 && offset % 4 != 0) continue;
        drain();
        foreach (fills[k]) begin
          fills[k].plane = random.chance(50);
          fills[k].row   = 7'(random.range(0, 127));
          fills[k].word  = 4'(random.range(0, 15));
          fills[k].data  = random.wide();
        end

        // Variant 1 leaves the sample waiting in the output queue, variant 2
        // has a full probe queue and a probe held on the port
        sample_ready_manual = 1'b1;
        sample_ready        = variant == 0;
        if (variant == 2) begin
          for (int n = 0; n < 9; n++) send_probe(random_probe());
          wait_cycles(60);
        end
        cycle_start();
        start       = edge_count;
        accept_edge = start + 6;
        reset_edge  = accept_edge + offset;
        queued      = probes_accepted;
        fork
          pulse_core_reset(reset_edge);
          begin
            wait_edge(accept_edge - 1);
            if (variant != 2) send_probe(random_probe());
          end
          begin
            for (int k = 0; k < 3; k++) begin
              wait_edge(reset_edge - 4 + k);
              fill_queue.push_back(fills[k]);
            end
            wait_edge(reset_edge - 1);
            fill_queue.push_back(fills[3]);
          end
        join

        // Both ports take a transfer in the first cycle after the reset
        fill_queue.push_back(fills[4]);
        send_probe(random_probe());
        sample_ready = 1'b1;
        cycle_start();
        if (last_probe_accept != reset_edge + 1)
          fail($sformatf("probe after the reset accepted at edge %0d, expected %0d",
                         last_probe_accept, reset_edge + 1));
        if (last_fill_accept != reset_edge + 1)
          fail($sformatf("fill after the reset accepted at edge %0d, expected %0d",
                         last_fill_accept, reset_edge + 1));
        if (variant != 2 && offset == 0 && probes_accepted - queued != 1)
          fail("a probe was accepted at the reset edge");
        drain();
        foreach (fills[k]) send_probe(cover_probe(fills[k]));
        drain();
      end

    // Resets held for several edges keep the staging buffer and drop the
    // last fill. Its even row and first words 0, 4 and 8 meet every bank
    // over three rounds.
    for (int round = 0; round < 6; round++) begin
      fill_t  fills [3];
      longint reset_edge;
      int     length;
      length = round < 3 ? 2 : 5;
      drain();
      foreach (fills[k]) begin
        fills[k].plane = random.chance(50);
        fills[k].row   = 7'(k == 2 ? 2 * random.range(0, 63) : random.range(0, 127));
        fills[k].word  = 4'(k == 2 ? 4 * (round % 3) : random.range(0, 15));
        fills[k].data  = random.wide();
      end
      sample_ready_manual = 1'b1;
      sample_ready        = 1'b0;
      for (int n = 0; n < 6; n++) send_probe(random_probe());
      wait_cycles(30);
      cycle_start();
      reset_edge = edge_count + 6;
      fork
        pulse_core_reset(reset_edge, length);
        for (int k = 0; k < 3; k++) begin
          wait_edge(reset_edge - 4 + k);
          fill_queue.push_back(fills[k]);
        end
      join
      cycle_start();
      if (last_fill_accept != reset_edge - 1)
        fail($sformatf("last fill before the reset accepted at edge %0d, expected %0d",
                       last_fill_accept, reset_edge - 1));
      if (rst_n !== 1'b1 || last_core_reset != reset_edge + length - 1)
        fail($sformatf("core reset held to edge %0d, expected %0d", last_core_reset,
                       reset_edge + length - 1));
      sample_ready_manual = 1'b0;
      check_buffer();
    end
  endtask

  // ==========================================================================
  // Run: axireset
  // ==========================================================================

  task automatic run_axireset();
    int leads [3] = '{2, 0, -2};
    watchdog_edges = 16000;
    power_up();
    initialize_buffer(layout_value(0, 6, 1), layout_value(64, 6, 2), ALL_ENABLES);
    traffic_probes       = 1'b1;
    traffic_fill_percent = 20;
    probe_idle_percent   = 50;

    // Writes cut at every aclk edge of the transfer
    foreach (leads[l])
      for (int delay = 0; delay <= 3; delay += 3)
        for (int offset = 0; offset < 8; offset++)
          for (int phase = 0; phase < 2; phase++) begin
            longint    start;
            longint    reset_edge;
            bit        writing;
            bit [31:0] value;
            bit [1:0]  response;
            set_control(ALL_ENABLES);
            align_to_aclk();
            start      = edge_count;
            reset_edge = start + 2 + 2 * offset;
            write_queue.push_back('{LUMA_LAYOUT_OFFSET, layout_value(random.range(0, 63), 6,
                                    random.range(0, 9)), 4'hF, leads[l], delay});
            pulse_register_reset(reset_edge, phase);

            // First aclk cycle after the reset, a write only if the cut one has
            // left the master (a reset before its first cycle only delays it)
            writing = offset % 2 && write_queue.size() == 0;
            if (writing) write_queue.push_back('{CONTROL_OFFSET, ALL_ENABLES, 4'hF, 0, 0});
            else read_queue.push_back('{LUMA_LAYOUT_OFFSET, 0});
            while (write_queue.size() != 0 || read_queue.size() != 0) cycle_start();
            if (writing ? last_address_edge != reset_edge + 2 || last_data_edge != reset_edge + 2
                        : last_read_edge != reset_edge + 2)
              fail($sformatf("access after the register reset at %0d not taken at edge %0d",
                             reset_edge, reset_edge + 2));
            read_register(LUMA_LAYOUT_OFFSET, value, response);
          end

    // Reads cut at every aclk edge of the transfer
    for (int delay = 0; delay < 4; delay++)
      for (int offset = 0; offset < 5; offset++)
        for (int phase = 0; phase < 2; phase++) begin
          longint start;
          longint reset_edge;
          set_layouts(layout_value(random.range(0, 63), 6, random.range(0, 9)),
                      layout_value(64, 6, 2));
          set_control(ALL_ENABLES);
          align_to_aclk();
          start      = edge_count;
          reset_edge = start + 2 + 2 * offset;
          read_queue.push_back('{LUMA_LAYOUT_OFFSET, delay});
          pulse_register_reset(reset_edge, phase);
          if (offset % 2) read_queue.push_back('{CHROMA_LAYOUT_OFFSET, 0});
          else write_queue.push_back('{CHROMA_LAYOUT_OFFSET, layout_value(32, 5, 3), 4'hF, 0, 0});
          while (write_queue.size() != 0 || read_queue.size() != 0) cycle_start();
          if (offset % 2 ? last_read_edge != reset_edge + 2
                         : last_address_edge != reset_edge + 2 || last_data_edge != reset_edge + 2)
            fail($sformatf("access after the register reset at %0d not taken at edge %0d",
                           reset_edge, reset_edge + 2));
        end

    // Register reset after a refused write and read, after nonzero read data,
    // and with both responses pending and their ready low
    for (int phase = 0; phase < 2; phase++)
      for (int variant = 0; variant < 4; variant++) begin
        bit [31:0] layout;
        longint    limit;
        layout = layout_value(random.range(1, 63), 6, random.range(0, 9));
        set_layouts(layout, layout_value(64, 6, 2));
        set_control(ALL_ENABLES);
        case (variant)
          0: begin
            expect_write(8'h0C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
            expect_read(8'h0C, 32'h0, RESP_SLVERR);
          end
          1: expect_read(LUMA_LAYOUT_OFFSET, layout, RESP_OKAY);
          default: begin
            write_queue.push_back('{8'h10, 32'hFFFF_FFFF, 4'hF, 0, 40});
            read_queue.push_back('{variant == 2 ? 8'h40 : LUMA_LAYOUT_OFFSET, 40});
            limit = edge_count + 40;
            while (!(axi_bvalid && axi_rvalid) && edge_count < limit) cycle_start();
          end
        endcase
        wait_cycles(5);
        align_to_aclk();
        if (variant >= 2 && !(axi_bvalid && !axi_bready && axi_rvalid && !axi_rready))
          fail("write and read responses not pending with their ready low before the reset");
        pulse_register_reset(edge_count + 2, phase);
        expect_response_reset(12);
        if (write_queue.size() != 0 || read_queue.size() != 0)
          fail("a register access survived the register reset");
      end
    traffic_probes       = 1'b0;
    traffic_fill_percent = 0;
    probe_idle_percent   = 0;
    set_control(ALL_ENABLES);
    drain();
  endtask

  // ==========================================================================
  // Run: bothreset
  // ==========================================================================

  task automatic both_resets(longint register_edge, int offset, int phase);
    fork
      pulse_register_reset(register_edge, phase);
      pulse_core_reset(register_edge - offset);
    join
  endtask

  task automatic run_bothreset();
    int offsets [7] = '{-3, -2, -1, 0, 1, 2, 3};
    longint register_edge;
    watchdog_edges = 12000;

    // Random start, nothing judged until both resets have acted
    chaos = 1'b1;
    wait_cycles(random.range(40, 300));
    align_to_aclk();
    register_edge = edge_count + 6;
    stop_chaos();
    gating_checks = 1'b1;
    both_resets(register_edge, random.range(-3, 3), random.range(0, 1));
    wait_cycles(2);
    start_checking();
    initialize_buffer(layout_value(0, 6, 2), layout_value(64, 6, 7), ALL_ENABLES);

    // Resets together at several offsets, with traffic in flight
    foreach (offsets[k]) begin
      sample_ready_percent = 70;
      traffic_probes       = 1'b1;
      traffic_fill_percent = 40;
      wait_cycles(40 + 7 * k);
      write_queue.push_back('{LUMA_LAYOUT_OFFSET, layout_value(8 * k, 4, k), 4'hF, k % 3 - 1, 2});
      read_queue.push_back('{CHROMA_LAYOUT_OFFSET, 1});
      align_to_aclk();
      register_edge = edge_count + 6;
      both_resets(register_edge, offsets[k], k % 2);
      wait_cycles(8);
      expect_read(CONTROL_OFFSET, CONTROL_RESET, RESP_OKAY);
      expect_read(LUMA_LAYOUT_OFFSET, LUMA_LAYOUT_RESET, RESP_OKAY);
      expect_read(CHROMA_LAYOUT_OFFSET, CHROMA_LAYOUT_RESET, RESP_OKAY);
      set_layouts(layout_value(0, 6, 2), layout_value(64, 6, 7));
      set_control(ALL_ENABLES);
      wait_cycles(60);
    end
    traffic_probes       = 1'b0;
    traffic_fill_percent = 0;
    drain();
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================

  task automatic run_ordering();
    bit [7:0] registers [3] = '{CONTROL_OFFSET, LUMA_LAYOUT_OFFSET, CHROMA_LAYOUT_OFFSET};
    int       same_edge_reads;
    watchdog_edges = 12000;
    power_up();
    initialize_buffer(layout_value(0, 7, 2), layout_value(0, 7, 5), ALL_ENABLES);

    // Fill and probe of one word, the fill from four edges before to eight after
    for (int round = 0; round < 2; round++)
      for (int offset = -4; offset <= 8; offset++) begin
        fill_t  fill;
        longint start;
        drain();
        fill.plane = random.chance(50);
        fill.row   = 7'(random.range(0, 127));
        fill.word  = 4'(random.range(0, 15));
        fill.data  = random.wide();
        cycle_start();
        start = edge_count;
        fork
          begin
            wait_edge(start + 5);
            send_probe(cover_probe(fill));
          end
          begin
            wait_edge(start + 5 + offset);
            fill_queue.push_back(fill);
          end
        join
        cycle_start();
        if (last_fill_accept - last_probe_accept != offset)
          fail($sformatf("fill accepted %0d edges after the probe, expected %0d",
                         last_fill_accept - last_probe_accept, offset));
      end

    // A probe waiting in the queue sees the fill of its own acceptance edge
    for (int round = 0; round < 4; round++) begin
      fill_t  fill;
      probe_t probe;
      drain();
      fill.plane = 1'b0;
      fill.row   = 7'(random.range(0, 127));
      fill.word  = 4'(random.range(0, 9));
      probe = cover_probe(fill);
      probe.luma_x     = 6'(4 * ((fill.word + round) % 10));
      probe.luma_width = 4'd3;
      probe.luma_recip = 16'(64'h1_0000_0000 / (255 * (510 + 512)));
      sample_ready_manual = 1'b1;
      sample_ready        = 1'b0;
      probe.chroma_y = 7'((fill.row + 64) % 128);
      for (int n = 0; n < 8; n++) begin
        probe_t filler;
        filler          = random_probe();
        filler.luma_y   = 7'((fill.row + 16 + 8 * n) % 128);
        filler.chroma_y = 7'((fill.row + 80 + 4 * n) % 128);
        send_probe(filler);
      end
      send_probe(probe);
      wait_cycles(40);
      sample_ready = 1'b1;
      while (model.pending.size() != 0 || probe_queue.size() != 0) begin
        fill.data = random.wide();
        if (fill_queue.size() == 0) fill_queue.push_back(fill);
        cycle_start();
      end
      wait_fills();
    end

    // Two fills of one word, the later one kept
    for (int round = 0; round < 12; round++) begin
      fill_t first;
      fill_t second;
      drain();
      first.plane  = random.chance(50);
      first.row    = 7'(random.range(0, 127));
      first.word   = 4'(random.range(0, 9));
      first.data   = random.wide();
      second       = first;
      second.data  = random.wide();
      case (round % 3)
        1: second.word = 4'((first.word + 2) % 10);
        2: begin
          // With these layouts luma word w and chroma word w - 3 share a bank
          second.plane = !first.plane;
          second.word  = first.plane ? 4'((first.word + 3) % 10) : 4'((first.word + 7) % 10);
        end
        default: ;
      endcase
      fill_queue.push_back(first);
      fill_queue.push_back(second);
      wait_fills();
      send_probe(cover_probe(first));
      send_probe(cover_probe(second));
    end
    drain();

    // Register read and write at one aclk edge
    same_edge_reads = 0;
    foreach (registers[r])
      for (int offset = -2; offset <= 2; offset++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] data;
        bit [1:0]  response;
        longint    start;
        longint    predicted;
        old_value = model.register_value(registers[r]);
        new_value = registers[r] == CONTROL_OFFSET ? (old_value ^ LUMA_EN)
                                                   : layout_value(random.range(0, 63), 6,
                                                                  random.range(0, 9));
        align_to_aclk();
        start     = edge_count;
        predicted = start + 8 + WRITE_LAG;
        fork
          begin
            wait_edge(start + 6);
            write_queue.push_back('{registers[r], new_value, 4'hF, 0, 0});
          end
          begin
            wait_edge(predicted + 2 * offset - 2);
            read_register(registers[r], data, response);
          end
        join
        while (write_queue.size() != 0) cycle_start();
        if (last_write_edge != predicted)
          fail($sformatf("write edge %0d, expected %0d", last_write_edge, predicted));
        if (last_read_edge != predicted + 2 * offset)
          fail($sformatf("read accepted at edge %0d, expected %0d", last_read_edge,
                         predicted + 2 * offset));
        if (last_read_edge == last_write_edge) begin
          same_edge_reads++;
          if (data !== old_value)
            fail($sformatf("read at the write edge gave %08h, the old value is %08h", data,
                           old_value));
        end else if (data !== (last_read_edge < last_write_edge ? old_value : new_value)) begin
          fail($sformatf("read at edge %0d gave %08h around the write at edge %0d", last_read_edge,
                         data, last_write_edge));
        end
      end
    if (same_edge_reads != 3)
      fail($sformatf("%0d reads met a write edge, expected 3", same_edge_reads));
    set_control(ALL_ENABLES);

    // Write address before, with and after the data
    for (int lead = -3; lead <= 3; lead++)
      for (int delay = 0; delay < 3; delay++) begin
        bit [31:0] value;
        value = layout_value(random.range(0, 63), 6, random.range(0, 9));
        write_register(LUMA_LAYOUT_OFFSET, value, 4'hF, lead, delay);
        if (last_bresp !== RESP_OKAY) fail("legal layout write refused");
        if (last_write_edge != (lead > 0 ? last_data_edge : last_address_edge) + WRITE_LAG)
          fail($sformatf("write edge %0d with address at %0d and data at %0d", last_write_edge,
                         last_address_edge, last_data_edge));
        expect_read(LUMA_LAYOUT_OFFSET, value, RESP_OKAY);
      end
    drain();
    $display("NOTE later fills seen in %0d of %0d undecided samples", undecided_new,
             undecided_new + undecided_old);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    longint finish;
    watchdog_edges = 24000;
    power_up();
    initialize_buffer(layout_value(random.range(0, 64), 6, random.range(0, 9)),
                      layout_value(random.range(0, 96), 5, random.range(0, 9)), ALL_ENABLES);
    traffic_probes    = 1'b1;
    traffic_conflicts = 1'b1;
    finish = edge_count + 14000;
    while (edge_count < finish) begin
      int action;
      traffic_fill_percent = random.range(0, 80);
      probe_idle_percent   = random.chance(30) ? random.range(0, 80) : 0;
      sample_ready_percent = random.chance(20) ? random.range(0, 40) : random.range(60, 100);
      fill_idle_percent    = random.range(0, 30);
      action = random.range(0, 99);
      if (action < 30) begin
        int rows_log2;
        rows_log2 = random.range(1, 7);
        write_queue.push_back('{random.chance(50) ? LUMA_LAYOUT_OFFSET : CHROMA_LAYOUT_OFFSET,
                                random.chance(85)
                                  ? layout_value(random.range(0, 128 - (1 << rows_log2)),
                                                 rows_log2, random.range(0, 9))
                                  : 32'(random.next()),
                                random.chance(80) ? 4'hF : 4'(random.next()),
                                random.range(-2, 2), random.range(0, 2)});
      end else if (action < 45) begin
        write_queue.push_back('{CONTROL_OFFSET,
                                random.chance(85) ? ALL_ENABLES : 32'(random.next()) | 32'h3,
                                4'hF, random.range(-2, 2), random.range(0, 2)});
      end else if (action < 60) begin
        read_queue.push_back('{random.chance(80) ? 8'(4 * random.range(0, 2)) : 8'(random.next()),
                               random.range(0, 3)});
      end else if (action < 62) begin
        longint reset_edge;
        cycle_start();
        reset_edge = edge_count + 2;
        pulse_core_reset(reset_edge);
      end else if (action < 64) begin
        align_to_aclk();
        pulse_register_reset(edge_count + 2, random.range(0, 1));
        write_queue.push_back('{CONTROL_OFFSET, ALL_ENABLES, 4'hF, 0, 0});
      end
      wait_cycles(random.range(5, 60));
      if (model.control != ALL_ENABLES && write_queue.size() == 0 && random.chance(50))
        write_queue.push_back('{CONTROL_OFFSET, ALL_ENABLES, 4'hF, 0, 0});
    end
    traffic_probes       = 1'b0;
    traffic_fill_percent = 0;
    probe_idle_percent   = 0;
    fill_idle_percent    = 0;
    while (write_queue.size() != 0 || read_queue.size() != 0) cycle_start();
    set_control(ALL_ENABLES);
    drain();
    $display("NOTE %0d probes, %0d fills, %0d register writes, later fills seen in %0d of %0d",
             probes_accepted, fills_accepted, writes_done, undecided_new,
             undecided_new + undecided_old);
  endtask

  // ==========================================================================
  // Run: limits
  // ==========================================================================

  // A row whose every container holds the same value
  task automatic uniform_rows(int first_row, int count, bit [15:0] container);
    for (int row = first_row; row < first_row + count; row++)
      for (int first = 0; first < 10; first += 4)
        fill_queue.push_back('{1'b0, 7'(row), 4'(first), {16{container}}});
  endtask

  function automatic probe_t plain_probe(int luma_row, int chroma_row);
    probe_t probe;
    probe               = '0;
    probe.tag           = next_tag;
    next_tag            = next_tag + 1;
    probe.luma_y        = 7'(luma_row);
    probe.chroma_y      = 7'(chroma_row);
    return probe;
  endfunction

  task automatic run_limits();
    probe_t  probe;
    watchdog_edges = 12000;
    power_up();
    initialize_buffer(layout_value(0, 7, 0), layout_value(0, 7, 0), ALL_ENABLES);
    uniform_rows(0, 8, 16'hFFFF);
    uniform_rows(8, 8, 16'h003F);
    uniform_rows(16, 8, 16'(19 << 6));
    uniform_rows(24, 8, 16'(17 << 6));
    uniform_rows(32, 8, 16'(20 << 6));
    uniform_rows(40, 1, 16'(4 << 6) | 16'h0015);
    uniform_rows(41, 1, 16'(12 << 6));
    uniform_rows(42, 1, 16'(20 << 6));
    uniform_rows(43, 1, 16'(28 << 6) | 16'h003F);
    wait_fills();

    // Largest sums, clamped or zero with a zero reciprocal
    probe = plain_probe(0, 0);
    probe.luma_width    = 4'd15;
    probe.luma_height   = 3'd7;
    probe.luma_frac     = 32'hFFFF_FFFF;
    probe.luma_recip    = 16'hFFFF;
    probe.chroma_width  = 3'd7;
    probe.chroma_height = 2'd3;
    probe.chroma_frac   = 32'hFFFF_FFFF;
    probe.chroma_recip  = 16'h0;
    send_stated_probe(probe, '{10'd1023, 10'd0, 10'd0});
    for (int x = 0; x < 64; x += 7) begin
      probe.luma_x       = 6'(x);
      probe.chroma_x     = 5'(x % 32);
      probe.chroma_recip = 16'hFFFF;
      send_stated_probe(probe, '{10'd1023, 10'd1023, 10'd1023});
    end

    // Largest plane sum, 4094 x 2046 x 1023, scaled to 999.56
    probe.luma_recip   = 16'd501;
    send_stated_probe(probe, '{10'd1000, 10'd1023, 10'd1023});

    // Ties to even: uniform texels t with weight 2^15 x 210 and recip 2^15 give
    // 52.5 t for luma, and 10.5 t for chroma
    probe = plain_probe(16, 16);
    probe.luma_width    = 4'd15;
    probe.luma_height   = 3'd7;
    probe.luma_frac     = 32'h8080_8080;
    probe.luma_recip    = 16'h8000;
    probe.chroma_width  = 3'd7;
    probe.chroma_height = 2'd3;
    probe.chroma_frac   = 32'h8080_8080;
    probe.chroma_recip  = 16'h8000;
    send_stated_probe(probe, '{10'd998, 10'd200, 10'd200});
    probe.luma_y = 7'd24;
    send_stated_probe(probe, '{10'd892, 10'd200, 10'd200});
    probe.luma_y = 7'd32;
    send_stated_probe(probe, '{10'd1023, 10'd200, 10'd200});

    // One texel t weighted 128 x 128 with recip 2^15 gives t / 8 (0.5, 1.5, 2.5, 3.5)
    for (int row = 40; row < 44; row++) begin
      probe = plain_probe(row, 8);
      probe.luma_x      = 6'(row);
      probe.luma_frac   = {8'd77, 8'd128, 8'd99, 8'd128};
      probe.luma_recip  = 16'h8000;
      probe.chroma_frac = 32'hFFFF_FFFF;
      probe.chroma_recip = 16'hFFFF;
      send_stated_probe(probe, '{row == 40 ? 10'd0 : row == 41 ? 10'd2 : row == 42 ? 10'd2
                                                                               : 10'd4,
                                 10'd0, 10'd0});
    end

    // Zero fractions remove a column or row, and one column or row uses only the near edge
    probe = plain_probe(0, 0);
    probe.luma_frac     = {8'd255, 8'd0, 8'd255, 8'd255};
    probe.luma_recip    = 16'hFFFF;
    probe.chroma_frac   = {8'd0, 8'd255, 8'd255, 8'd0};
    probe.chroma_recip  = 16'hFFFF;
    send_stated_probe(probe, '{10'd0, 10'd0, 10'd0});
    probe.luma_width    = 4'd1;
    probe.luma_frac     = {8'd0, 8'd1, 8'd0, 8'd1};
    probe.chroma_height = 2'd1;
    probe.chroma_frac   = {8'd1, 8'd0, 8'd0, 8'd0};
    send_stated_probe(probe, '{10'd0, 10'd0, 10'd0});
    probe.luma_height   = 3'd1;
    probe.luma_frac     = {8'd0, 8'd1, 8'd0, 8'd1};
    send_probe(probe);
    probe = plain_probe(8, 8);
    probe.luma_width    = 4'd15;
    probe.luma_height   = 3'd7;
    probe.luma_frac     = 32'hFFFF_FFFF;
    probe.luma_recip    = 16'hFFFF;
    send_stated_probe(probe, '{10'd0, 10'd0, 10'd0});

    // Every edge fraction pattern on small footprints
    for (int pattern = 0; pattern < 16; pattern++) begin
      probe = random_probe();
      probe.luma_width    = 4'(pattern % 2);
      probe.luma_height   = 3'(pattern / 2 % 2);
      probe.chroma_width  = 3'(pattern / 4 % 2);
      probe.chroma_height = 2'(pattern / 8);
      for (int lane = 0; lane < 4; lane++) begin
        probe.luma_frac[8 * lane +: 8]   = pattern >> lane & 1 ? 8'd255 : 8'd0;
        probe.chroma_frac[8 * lane +: 8] = pattern >> lane & 1 ? 8'd0 : 8'd255;
      end
      send_probe(probe);
    end

    // A disabled plane returns zero, and 255 x 255 x 1023 x 65535 gives 1015
    drain();
    for (int enables = 0; enables < 4; enables++) begin
      set_control(SAMPLER_EN | FILL_EN | 32'(enables << 2));
      for (int n = 0; n < 6; n++) send_probe(random_probe());
      probe = plain_probe(0, 0);
      probe.luma_frac    = 32'hFFFF_FFFF;
      probe.luma_recip   = 16'hFFFF;
      probe.chroma_frac  = 32'hFFFF_FFFF;
      probe.chroma_recip = 16'hFFFF;
      send_stated_probe(probe, '{enables[0] ? 10'd1015 : 10'd0, enables[1] ? 10'd1015 : 10'd0,
                                 enables[1] ? 10'd1015 : 10'd0});
      wait_probes_accepted();
    end
    set_control(ALL_ENABLES);

    // Origins past the row end, widest footprints and random reciprocals
    for (int n = 0; n < 120; n++) begin
      probe = random_probe();
      if (n % 3 == 0) begin
        probe.luma_x   = 6'(random.range(40, 63));
        probe.chroma_x = 5'(random.range(20, 31));
      end
      if (n % 5 == 0) probe.luma_recip = 16'(random.next());
      send_probe(probe);
    end
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random.reseed(seed);
    if (test_name == "bothreset") begin
      rst_n   = 1'b1;
      aresetn = 1'b1;
    end
    $display("NOTE run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "vectors":      run_vectors();
      "backpressure": run_backpressure();
      "layout":       run_layout();
      "regreset":     run_regreset();
      "corereset":    run_corereset();
      "axireset":     run_axireset();
      "bothreset":    run_bothreset();
      "ordering":     run_ordering();
      "random":       run_random();
      "limits":       run_limits();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(4);
    if (model.pending.size() != 0)
      fail($sformatf("%0d samples still outstanding at the end", model.pending.size()));
    $display("NOTE %0d probes, %0d fills, %0d samples, %0d register writes, %0d cycles",
             probes_accepted, fills_accepted, samples_taken, writes_done, edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
