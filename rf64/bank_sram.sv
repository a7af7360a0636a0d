// ============================================================================
// bank_sram.sv    One staging bank of two 64-word halves
// ============================================================================

module bank_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [1:0]  read_half_enable;
  logic [1:0]  write_half_enable;
  logic [63:0] half_data [2];
  logic        read_half_q;

  // --------------------------------------------------------------------------
  // Half select
  // --------------------------------------------------------------------------
  // Address bit 0 picks the half, so consecutive rows of a plane alternate
  // between the two macros whatever its base and row count.
  assign read_half_enable[0]  = read_enable & ~read_address[0];
  assign read_half_enable[1]  = read_enable & read_address[0];
  assign write_half_enable[0] = write_enable & ~write_address[0];
  assign write_half_enable[1] = write_enable & write_address[0];

  // The select follows the last read, as the macros hold their outputs.
  always_ff @(posedge clk) begin
    if (read_enable)
      read_half_q <= read_address[0];
  end

  assign read_data = read_half_q ? half_data[1] : half_data[0];

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic read_clk;
    logic write_clk;

    // Both enables come from registers on clk, so they are stable through
    // the low phase in which each gate latches them.
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_half_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_half_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // Fills always write whole words, so the bit mask is tied high.
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_half_enable[h]),
      .raddr_in  (read_address[6:1]),
      .rdata_out (half_data[h]),
      .wclk      (write_clk),
      .wen_in    (write_half_enable[h]),
      .waddr_in  (write_address[6:1]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
