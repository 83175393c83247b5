// ----------------------------------------------------------------------------
// thp_output.v
// Output register, regressor record and history write registers
// ----------------------------------------------------------------------------

module thp_output #(
  parameter TAPS = 8
) (
  input                     clk,
  input                     rst,
  input                     scan_en,
  input                     sel_valid,
  input                     sel_gap,
  input      [255:0]        sel_sample,
  input      [TAPS*4-1:0]   tap_sign,
  input      [TAPS-1:0]     tap_use,
  output reg                dac_valid,
  output reg [255:0]        dac_sample,
  output     [3:0]          rgr_lag1,
  output     [3:0]          rgr_lag2,
  output reg [TAPS*4-1:0]   rgr_refl,
  output reg [TAPS-1:0]     rgr_use,
  output reg [3:0]          write_enable,
  output     [23:0]         write_address,
  output     [255:0]        write_data
);

  // ==========================================================================
  // Output register
  // ==========================================================================

  // A gap leaves as zero samples with dac_valid low, and present marks every
  // block, gaps included, for the history write.
  wire clock_output;
  reg  present;

  thp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (sel_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  always @(posedge clk)
    if (rst) begin
      present   <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      present   <= sel_valid;
      dac_valid <= sel_valid & ~sel_gap;
    end

  always @(posedge clock_output)
    if (rst || sel_gap)
      dac_sample <= 256'd0;
    else
      dac_sample <= sel_sample;

  always @(posedge clock_output) begin
    rgr_refl <= tap_sign;
    rgr_use  <= tap_use;
  end

  // Signs of the samples one and two lanes before lanes 4, 12, 20 and 28
  assign rgr_lag1 = {dac_sample[8*27+7], dac_sample[8*19+7], dac_sample[8*11+7], dac_sample[8*3+7]};
  assign rgr_lag2 = {dac_sample[8*26+7], dac_sample[8*18+7], dac_sample[8*10+7], dac_sample[8*2+7]};

  // ==========================================================================
  // History write registers, one set beside each macro row
  // ==========================================================================

  // Blocks leave in order, so the count of blocks written since the reset is
  // the block number modulo 64, the word that every tap writes.
  wire       clock_count;
  reg  [5:0] write_count;

  thp_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (present | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_count)
  );

  always @(posedge clock_count)
    if (rst)
      write_count <= 6'd0;
    else
      write_count <= write_count + 6'd1;

  always @(posedge clk)
    if (rst)
      write_enable <= 4'b0000;
    else
      write_enable <= {4{present}};

  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : rows
      wire        clock_row;
      reg  [63:0] data;
      reg  [5:0]  address;

      thp_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (present | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_row)
      );

      always @(posedge clock_row) begin
        data    <= dac_sample[64*row +: 64];
        address <= write_count;
      end

      assign write_data[64*row +: 64]  = data;
      assign write_address[6*row +: 6] = address;
    end
  endgenerate

endmodule
