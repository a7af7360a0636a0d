// ============================================================================
// reg_block.sv    AXI4-Lite slave with control and layout registers
// ============================================================================

module reg_block
  import yuv_sampler_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        sampler_enable,
  output logic        sampler_enable_port,
  output logic        fill_enable,
  output logic        fill_enable_port,
  output logic        luma_enable,
  output logic        chroma_enable,
  output layout_t     luma_layout,
  output layout_t     chroma_layout
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0]  CONTROL_OFFSET       = 8'h00;
  localparam logic [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
  localparam logic [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;
  localparam logic [1:0]  RESP_OKAY            = 2'b00;
  localparam logic [1:0]  RESP_SLVERR          = 2'b10;
  localparam layout_t     LUMA_RESET           = '{base: 7'd0,  rows_log2: 3'd6, skew: 4'd0};
  localparam layout_t     CHROMA_RESET         = '{base: 7'd64, rows_log2: 3'd6, skew: 4'd0};

  logic [3:0] control_q;
  layout_t    luma_layout_q;
  layout_t    chroma_layout_q;

  function automatic logic [31:0] layout_word(input layout_t layout);
    return {12'd0, layout.skew, 5'd0, layout.rows_log2, 1'b0, layout.base};
  endfunction

  function automatic logic [31:0] register_word(input logic [7:0] offset);
    case (offset)
      CONTROL_OFFSET       : return {28'd0, control_q};
      LUMA_LAYOUT_OFFSET   : return layout_word(luma_layout_q);
      CHROMA_LAYOUT_OFFSET : return layout_word(chroma_layout_q);
      default              : return 32'd0;
    endcase
  endfunction

  function automatic logic known_offset(input logic [7:0] offset);
    return (offset == CONTROL_OFFSET)
         | (offset == LUMA_LAYOUT_OFFSET)
         | (offset == CHROMA_LAYOUT_OFFSET);
  endfunction

  // A plane must fit the 128 addresses and its skew must name a bank.
  function automatic logic layout_legal(input layout_t layout);
    logic [8:0] top;
    top = {2'b0, layout.base} + (9'd1 << layout.rows_log2);
    return (layout.rows_log2 != 3'd0) & (top <= 9'd128) & (layout.skew <= 4'd9);
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // Address and data are each held until both are present. The write edge is
  // the first edge at which both are held, and the ready outputs stay low
  // until the edge after the response is taken.
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [7:0]  aw_address_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_accept;
  logic        w_accept;
  logic        write_go;
  logic        next_aw_held;
  logic        next_w_held;
  logic        next_bvalid;
  logic        aw_clk;
  logic        w_clk;

  assign aw_accept    = axi_awvalid & awready_q & aresetn;
  assign w_accept     = axi_wvalid & wready_q & aresetn;
  assign write_go     = aw_held_q & w_held_q;
  assign next_aw_held = ~write_go & (aw_held_q | aw_accept);
  assign next_w_held  = ~write_go & (w_held_q | w_accept);
  assign next_bvalid  = write_go | (bvalid_q & ~axi_bready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= ~next_aw_held & ~bvalid_q & ~next_bvalid;
      wready_q  <= ~next_w_held & ~bvalid_q & ~next_bvalid;
      aw_held_q <= next_aw_held;
      w_held_q  <= next_w_held;
      bvalid_q  <= next_bvalid;
    end
  end

  clock_gate u_aw_gate (
    .clk         (aclk),
    .enable      (aw_accept),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address_q <= axi_awaddr;
  end

  clock_gate u_w_gate (
    .clk         (aclk),
    .enable      (w_accept),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q   <= axi_wdata;
    w_strobe_q <= axi_wstrb;
  end

  // --------------------------------------------------------------------------
  // Register update
  // --------------------------------------------------------------------------
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic        write_known;
  logic        control_write;
  logic        luma_write;
  logic        chroma_write;
  logic        layout_reject;
  layout_t     merged_layout;

  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_mask[8*i +: 8] = {8{w_strobe_q[i]}};
    merged        = (register_word(aw_address_q) & ~byte_mask) | (w_data_q & byte_mask);
    merged_layout = '{base: merged[6:0], rows_log2: merged[10:8], skew: merged[19:16]};
    write_known   = known_offset(aw_address_q);
    control_write = write_go & (aw_address_q == CONTROL_OFFSET);
    luma_write    = write_go & (aw_address_q == LUMA_LAYOUT_OFFSET) & layout_legal(merged_layout);
    chroma_write  = write_go & (aw_address_q == CHROMA_LAYOUT_OFFSET) & layout_legal(merged_layout);
    layout_reject = (aw_address_q != CONTROL_OFFSET) & ~layout_legal(merged_layout);
  end

  // Separate copies of SAMPLER_EN and FILL_EN drive only the ready gates of
  // the probe and fill ports, so they can be placed beside those pins.
  (* keep *) logic sampler_enable_port_q;
  (* keep *) logic fill_enable_port_q;

  logic control_clk;
  logic luma_clk;
  logic chroma_clk;
  logic response_clk;

  clock_gate u_control_gate (
    .clk         (aclk),
    .enable      (control_write | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!aresetn) begin
      control_q             <= 4'd0;
      sampler_enable_port_q <= 1'b0;
      fill_enable_port_q    <= 1'b0;
    end else begin
      control_q             <= merged[3:0];
      sampler_enable_port_q <= merged[0];
      fill_enable_port_q    <= merged[1];
    end
  end

  clock_gate u_luma_gate (
    .clk         (aclk),
    .enable      (luma_write | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (luma_clk)
  );

  always_ff @(posedge luma_clk) begin
    if (!aresetn)
      luma_layout_q <= LUMA_RESET;
    else
      luma_layout_q <= merged_layout;
  end

  clock_gate u_chroma_gate (
    .clk         (aclk),
    .enable      (chroma_write | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    if (!aresetn)
      chroma_layout_q <= CHROMA_RESET;
    else
      chroma_layout_q <= merged_layout;
  end

  clock_gate u_response_gate (
    .clk         (aclk),
    .enable      (write_go | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!aresetn)
      bresp_q <= RESP_OKAY;
    else if (!write_known || layout_reject)
      bresp_q <= RESP_SLVERR;
    else
      bresp_q <= RESP_OKAY;
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  // Read data is the register value before the accepting edge.
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_accept;
  logic        next_rvalid;
  logic        read_clk;

  assign ar_accept   = axi_arvalid & arready_q & aresetn;
  assign next_rvalid = ar_accept | (rvalid_q & ~axi_rready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~next_rvalid;
      rvalid_q  <= next_rvalid;
    end
  end

  clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (ar_accept | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!aresetn) begin
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= register_word(axi_araddr);
      rresp_q <= known_offset(axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign axi_awready = awready_q & aresetn;
  assign axi_wready  = wready_q & aresetn;
  assign axi_bvalid  = bvalid_q & aresetn;
  assign axi_bresp   = bresp_q;
  assign axi_arready = arready_q & aresetn;
  assign axi_rvalid  = rvalid_q & aresetn;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  assign sampler_enable      = control_q[0];
  assign fill_enable         = control_q[1];
  assign luma_enable         = control_q[2];
  assign chroma_enable       = control_q[3];
  assign sampler_enable_port = sampler_enable_port_q;
  assign fill_enable_port    = fill_enable_port_q;
  assign luma_layout         = luma_layout_q;
  assign chroma_layout       = chroma_layout_q;

endmodule
