// ----------------------------------------------------------------------------
// thp_candidates.v
// Base value V0 and the nine offset decisions per lane
// ----------------------------------------------------------------------------

module thp_candidates (
  input                  clk,
  input                  rst,
  input                  scan_en,
  input                  wt_valid,
  input      [116:0]     wt_k,
  input                  base_valid,
  input                  base_gap,
  input      [3*32*23-1:0] base_rows,
  output reg             cand_valid,
  output reg             cand_gap,
  output reg [32*18-1:0] cand_offset,
  output reg [32*8-1:0]  cand_low,
  output reg [71:0]      cand_term
);

  // ==========================================================================
  // Term copies
  // ==========================================================================

  // The terms are stored as K + 128, so that a decision needs only the sign
  // and bits 12:8 of V0 + K + 128.

  wire [125:0] term_shifted;

  genvar pair;
  generate
    for (pair = 0; pair < 9; pair = pair + 1) begin : shifted
      assign term_shifted[14*pair +: 14] = {wt_k[13*pair+12], wt_k[13*pair +: 13]} + 14'd128;
    end
  endgenerate

  reg          valid_second;
  reg          valid_third;
  reg  [125:0] term_first;
  reg  [125:0] term_second;
  reg  [125:0] term_third;
  wire         clock_first;
  wire         clock_second;
  wire         clock_third;

  always @(posedge clk)
    if (rst) begin
      valid_second <= 1'b0;
      valid_third  <= 1'b0;
    end else begin
      valid_second <= wt_valid;
      valid_third  <= valid_second;
    end

  thp_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (wt_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_first)
  );

  thp_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (valid_second | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_second)
  );

  thp_clock_gate u_gate_third (
    .clk         (clk),
    .enable      (valid_third | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_third)
  );

  always @(posedge clock_first)
    term_first <= term_shifted;

  always @(posedge clock_second)
    term_second <= term_first;

  always @(posedge clock_third)
    term_third <= term_second;

  // ==========================================================================
  // Decisions
  // ==========================================================================

  // V0 = (P + 256) >> 9 from the three rows of the base sum, which already
  // holds the 256. For each pair, W = V0 + K + 128 gives the offset -1 for
  // W >= 256 and +1 for W < 0.
  wire [32*18-1:0] offset_now;
  wire [32*8-1:0]  low_now;
  wire [71:0]      term_now;

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : lanes
      wire [68:0] rows = base_rows[69*lane +: 69];
      wire [22:0] base = rows[0 +: 23] + rows[23 +: 23] + rows[46 +: 23];
      wire [13:0] v0   = base[22:9];

      for (pair = 0; pair < 9; pair = pair + 1) begin : pairs
        wire [13:0] w = v0 + term_third[14*pair +: 14];

        // {minus, plus}
        assign offset_now[18*lane+2*pair +: 2] = {~w[13] & (w[12:8] != 5'd0), w[13]};
      end

      assign low_now[8*lane +: 8] = v0[7:0];
    end

    for (pair = 0; pair < 9; pair = pair + 1) begin : terms
      assign term_now[8*pair +: 8] = term_third[14*pair +: 8] ^ 8'h80;
    end
  endgenerate

  wire clock_decision;

  thp_clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (base_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_decision)
  );

  always @(posedge clock_decision) begin
    cand_offset <= offset_now;
    cand_low    <= low_now;
    cand_term   <= term_now;
  end

  always @(posedge clk)
    if (rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= base_valid;

  always @(posedge clk)
    cand_gap <= base_gap;

endmodule
