// ----------------------------------------------------------------------------
// thp_input.v
// Symbol input register and delay to the weights
// ----------------------------------------------------------------------------

module thp_input (
  input         clk,
  input         rst,
  input         scan_en,
  input         sym_valid,
  input  [63:0] sym_level,
  output        in_valid,
  output        late_valid,
  output        late_gap,
  output [63:0] late_level
);

  // The weights of a block arrive 12 cycles after its accept, so the symbols
  // are held back by as many stages.
  localparam STAGES = 13;

  reg  [STAGES-1:0]    valid;
  reg  [STAGES-1:0]    gap;
  wire [64*STAGES-1:0] level;

  // ==========================================================================
  // Valid and gap bits
  // ==========================================================================

  // The first block after a reset sets the first valid bit for good, so that
  // from then on a block is taken in every cycle.
  always @(posedge clk)
    if (rst)
      valid <= {STAGES{1'b0}};
    else
      valid <= {valid[STAGES-2:0], sym_valid | valid[0]};

  always @(posedge clk)
    gap <= {gap[STAGES-2:0], ~sym_valid};

  // ==========================================================================
  // Input register and delay stages
  // ==========================================================================

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : stages
      wire        load;
      wire [63:0] source;
      wire        clock;
      reg  [63:0] word;

      // A gap block carries the symbols of the block before it, which the
      // later stages ignore for a gap.
      if (stage == 0) begin : first
        assign load   = sym_valid;
        assign source = sym_level;
      end else begin : next
        assign load   = valid[stage-1];
        assign source = level[64*(stage-1) +: 64];
      end

      thp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (clock)
      );

      always @(posedge clock)
        word <= source;

      assign level[64*stage +: 64] = word;
    end
  endgenerate

  assign in_valid   = valid[0];
  assign late_valid = valid[STAGES-1];
  assign late_gap   = gap[STAGES-1];
  assign late_level = level[64*(STAGES-1) +: 64];

endmodule
