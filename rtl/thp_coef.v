// ----------------------------------------------------------------------------
// thp_coef.v
// Coefficient registers, commits, block snapshot and weights
// ----------------------------------------------------------------------------

module thp_coef #(
  parameter TAPS = 8
) (
  input                     clk,
  input                     rst,
  input                     scan_en,
  input                     blk_accept,
  input                     acc_strobe,
  input                     acc_write,
  input      [15:0]         acc_addr,
  // Upper write data bits map to no register
  // verilator lint_off UNUSEDSIGNAL
  input      [31:0]         acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg [31:0]         acc_rdata,
  input                     step_valid,
  input      [3:0]          step_c1,
  input      [3:0]          step_c2,
  input      [TAPS*4-1:0]   step_refl,
  input      [TAPS-1:0]     step_refl_use,
  output reg                adapt_dense_enable,
  output reg [TAPS-1:0]     adapt_refl_enable,
  output reg [3:0]          err_delay,
  output                    cfg_valid,
  output reg [15:0]         cfg_count,
  output reg [TAPS*11-1:0]  cfg_delay,
  output reg [TAPS*5-1:0]   cfg_refl,
  output reg [TAPS-1:0]     cfg_use,
  output                    wt_valid,
  output     [9*12-1:0]     wt_h,
  output reg [9*13-1:0]     wt_k
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [15:0] ADDR_ID        = 16'h0000;
  localparam [15:0] ADDR_CONTROL   = 16'h0001;
  localparam [15:0] ADDR_ERR_DELAY = 16'h0002;
  localparam [15:0] ADDR_STATUS    = 16'h0003;
  localparam [15:0] ADDR_COUNT     = 16'h0004;
  localparam [15:0] ADDR_COMMIT    = 16'h0005;
  localparam [15:0] ADDR_C1        = 16'h0010;
  localparam [15:0] ADDR_C2        = 16'h0011;
  localparam [11:0] PAGE_REFL      = 12'h002;
  localparam [11:0] PAGE_DELAY     = 12'h003;

  localparam [31:0] ID_VALUE       = 32'h5448_0001;
  localparam [10:0] DELAY_MIN      = 11'd448;
  localparam [10:0] DELAY_MAX      = 11'd1984;

  wire write = acc_strobe & acc_write;

  wire write_control   = write & (acc_addr == ADDR_CONTROL);
  wire write_err_delay = write & (acc_addr == ADDR_ERR_DELAY);
  wire write_status    = write & (acc_addr == ADDR_STATUS);
  wire write_commit    = write & (acc_addr == ADDR_COMMIT);
  wire write_c1        = write & (acc_addr == ADDR_C1);
  wire write_c2        = write & (acc_addr == ADDR_C2);

  wire [TAPS-1:0] write_refl;
  wire [TAPS-1:0] write_delay;

  // Delay clipped on write
  wire [10:0] delay_written = (acc_wdata[10:0] < DELAY_MIN) ? DELAY_MIN :
                              (acc_wdata[10:0] > DELAY_MAX) ? DELAY_MAX :
                              acc_wdata[10:0];

  // ==========================================================================
  // CONTROL and ERR_DELAY
  // ==========================================================================

  wire clock_control;
  wire clock_err_delay;

  thp_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (write_control | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_control)
  );

  always @(posedge clock_control)
    if (rst) begin
      adapt_dense_enable <= 1'b0;
      adapt_refl_enable  <= {TAPS{1'b0}};
    end else begin
      adapt_dense_enable <= acc_wdata[0];
      adapt_refl_enable  <= acc_wdata[8 +: TAPS];
    end

  thp_clock_gate u_gate_err_delay (
    .clk         (clk),
    .enable      (write_err_delay | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_err_delay)
  );

  always @(posedge clock_err_delay)
    if (rst)
      err_delay <= 4'd0;
    else
      err_delay <= acc_wdata[3:0];

  // ==========================================================================
  // Block counter and history
  // ==========================================================================

  wire        clock_count;
  reg  [15:0] block_count;
  reg         history_filled;

  thp_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (blk_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_count)
  );

  always @(posedge clock_count)
    if (rst)
      block_count <= 16'd0;
    else
      block_count <= block_count + 16'd1;

  // Set by the accept of block 63 and kept through the counter wrap
  always @(posedge clk)
    if (rst)
      history_filled <= 1'b0;
    else
      history_filled <= history_filled | (blk_accept & (block_count == 16'd63));

  // ==========================================================================
  // Commit
  // ==========================================================================

  wire        clock_commit;
  reg  [15:0] commit_block;
  reg         commit_armed;
  reg         commit_late;
  reg         commit_refused;

  // A COMMIT write is refused while a commit is armed, in the cycle of its
  // apply as well.
  wire commit_accept = write_commit & ~commit_armed;
  wire commit_refuse = write_commit & commit_armed;

  thp_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_commit)
  );

  always @(posedge clock_commit)
    if (rst)
      commit_block <= 16'd0;
    else
      commit_block <= acc_wdata[15:0];

  wire [15:0] commit_distance = block_count - commit_block;
  wire        commit_apply    = commit_armed & blk_accept & ~commit_distance[15];

  always @(posedge clk)
    if (rst)
      commit_armed <= 1'b0;
    else
      commit_armed <= commit_accept | (commit_armed & ~commit_apply);

  always @(posedge clk)
    if (rst)
      commit_late <= 1'b0;
    else
      commit_late <= (commit_apply & (commit_distance != 16'd0)) |
                     (commit_late & ~(write_status & acc_wdata[0]));

  always @(posedge clk)
    if (rst)
      commit_refused <= 1'b0;
    else
      commit_refused <= commit_refuse | (commit_refused & ~(write_status & acc_wdata[3]));

  // ==========================================================================
  // Written marks
  // ==========================================================================

  // Writes made while a commit is armed stay marked for the next one
  reg            mark_c1;
  reg            mark_c2;
  reg [TAPS-1:0] mark_refl;
  reg [TAPS-1:0] mark_delay;

  always @(posedge clk)
    if (rst) begin
      mark_c1    <= 1'b0;
      mark_c2    <= 1'b0;
      mark_refl  <= {TAPS{1'b0}};
      mark_delay <= {TAPS{1'b0}};
    end else begin
      mark_c1    <= write_c1 | (mark_c1 & ~commit_accept);
      mark_c2    <= write_c2 | (mark_c2 & ~commit_accept);
      mark_refl  <= write_refl | (mark_refl & {TAPS{~commit_accept}});
      mark_delay <= write_delay | (mark_delay & {TAPS{~commit_accept}});
    end

  // ==========================================================================
  // Commit set
  // ==========================================================================

  // The marks and shadow values are taken on the clock of N, at an accepted
  // COMMIT write. The values need no reset, because a clear flag keeps a
  // value out of use.
  reg             set_c1;
  reg             set_c2;
  reg  [TAPS-1:0] set_refl;
  reg  [TAPS-1:0] set_delay;

  always @(posedge clock_commit)
    if (rst) begin
      set_c1    <= 1'b0;
      set_c2    <= 1'b0;
      set_refl  <= {TAPS{1'b0}};
      set_delay <= {TAPS{1'b0}};
    end else begin
      set_c1    <= mark_c1;
      set_c2    <= mark_c2;
      set_refl  <= mark_refl;
      set_delay <= mark_delay;
    end

  wire            apply_c1    = commit_apply & set_c1;
  wire            apply_c2    = commit_apply & set_c2;
  wire [TAPS-1:0] apply_refl  = {TAPS{commit_apply}} & set_refl;
  wire [TAPS-1:0] apply_delay = {TAPS{commit_apply}} & set_delay;

  // ==========================================================================
  // Dense coefficients
  // ==========================================================================

  function [16:0] dense_sum;
    input [16:0] accumulator;
    input [3:0]  step;
    reg   [17:0] total;
    begin
      total = {accumulator[16], accumulator} + {{14{step[3]}}, step};
      if (total[17] != total[16])
        dense_sum = {total[17], {16{~total[17]}}};
      else
        dense_sum = total[16:0];
    end
  endfunction

  wire       clock_shadow_c1;
  wire       clock_shadow_c2;
  wire       clock_c1;
  wire       clock_c2;
  reg  [8:0] shadow_c1;
  reg  [8:0] shadow_c2;
  reg  [8:0] commit_c1;
  reg  [8:0] commit_c2;
  reg [16:0] accumulator_c1;
  reg [16:0] accumulator_c2;

  thp_clock_gate u_gate_shadow_c1 (
    .clk         (clk),
    .enable      (write_c1 | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_shadow_c1)
  );

  always @(posedge clock_shadow_c1)
    if (rst)
      shadow_c1 <= 9'd0;
    else
      shadow_c1 <= acc_wdata[8:0];

  thp_clock_gate u_gate_shadow_c2 (
    .clk         (clk),
    .enable      (write_c2 | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_shadow_c2)
  );

  always @(posedge clock_shadow_c2)
    if (rst)
      shadow_c2 <= 9'd0;
    else
      shadow_c2 <= acc_wdata[8:0];

  always @(posedge clock_commit) begin
    commit_c1 <= shadow_c1;
    commit_c2 <= shadow_c2;
  end

  // A commit of the field takes the place of the step at the same edge
  thp_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (step_valid | apply_c1 | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_c1)
  );

  always @(posedge clock_c1)
    if (rst)
      accumulator_c1 <= 17'd0;
    else if (apply_c1)
      accumulator_c1 <= {commit_c1, 8'd0};
    else
      accumulator_c1 <= dense_sum(accumulator_c1, step_c1);

  thp_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (step_valid | apply_c2 | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_c2)
  );

  always @(posedge clock_c2)
    if (rst)
      accumulator_c2 <= 17'd0;
    else if (apply_c2)
      accumulator_c2 <= {commit_c2, 8'd0};
    else
      accumulator_c2 <= dense_sum(accumulator_c2, step_c2);

  // ==========================================================================
  // Reflection taps
  // ==========================================================================

  function [12:0] refl_sum;
    input [12:0] accumulator;
    input [3:0]  step;
    reg   [13:0] total;
    begin
      total = {accumulator[12], accumulator} + {{10{step[3]}}, step};
      if (total[13] != total[12])
        refl_sum = {total[13], {12{~total[13]}}};
      else
        refl_sum = total[12:0];
    end
  endfunction

  wire [TAPS*5-1:0]  refl_in_use;
  wire [TAPS*11-1:0] delay_in_use;

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : tap
      localparam [3:0] INDEX = t;

      wire        clock_shadow_refl;
      wire        clock_shadow_delay;
      wire        clock_refl;
      wire        clock_delay;
      reg  [4:0]  shadow_refl;
      reg  [10:0] shadow_delay;
      reg  [4:0]  commit_refl;
      reg  [10:0] commit_delay;
      reg  [12:0] accumulator_refl;
      reg  [10:0] delay;

      assign write_refl[t]  = write & (acc_addr[15:4] == PAGE_REFL) & (acc_addr[3:0] == INDEX);
      assign write_delay[t] = write & (acc_addr[15:4] == PAGE_DELAY) & (acc_addr[3:0] == INDEX);

      // Shadow fields
      thp_clock_gate u_gate_shadow_refl (
        .clk         (clk),
        .enable      (write_refl[t] | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_shadow_refl)
      );

      always @(posedge clock_shadow_refl)
        if (rst)
          shadow_refl <= 5'd0;
        else
          shadow_refl <= acc_wdata[4:0];

      thp_clock_gate u_gate_shadow_delay (
        .clk         (clk),
        .enable      (write_delay[t] | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_shadow_delay)
      );

      always @(posedge clock_shadow_delay)
        if (rst)
          shadow_delay <= DELAY_MIN;
        else
          shadow_delay <= delay_written;

      // Commit set
      always @(posedge clock_commit) begin
        commit_refl  <= shadow_refl;
        commit_delay <= shadow_delay;
      end

      // Values in use
      thp_clock_gate u_gate_refl (
        .clk         (clk),
        .enable      ((step_valid & step_refl_use[t]) | apply_refl[t] | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_refl)
      );

      always @(posedge clock_refl)
        if (rst)
          accumulator_refl <= 13'd0;
        else if (apply_refl[t])
          accumulator_refl <= {commit_refl, 8'd0};
        else
          accumulator_refl <= refl_sum(accumulator_refl, step_refl[4*t +: 4]);

      thp_clock_gate u_gate_delay (
        .clk         (clk),
        .enable      (apply_delay[t] | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_delay)
      );

      always @(posedge clock_delay)
        if (rst)
          delay <= DELAY_MIN;
        else
          delay <= commit_delay;

      assign refl_in_use[5*t +: 5]    = accumulator_refl[12:8];
      assign delay_in_use[11*t +: 11] = delay;
    end
  endgenerate

  // ==========================================================================
  // Block snapshot
  // ==========================================================================

  // Valid of each stage: bit 0 holds the block in its accept cycle + 1,
  // bit 1 is cfg_valid, bits 2 to 11 are the weight stages.
  reg [11:0] block_valid;

  always @(posedge clk)
    if (rst)
      block_valid <= 12'd0;
    else
      block_valid <= {block_valid[10:0], blk_accept};

  assign cfg_valid = block_valid[1];
  assign wt_valid  = block_valid[11];

  // Count and history taken in the accept cycle
  wire        clock_accepted;
  reg  [15:0] accepted_count;
  reg         accepted_filled;

  thp_clock_gate u_gate_accepted (
    .clk         (clk),
    .enable      (blk_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_accepted)
  );

  always @(posedge clock_accepted) begin
    accepted_count  <= block_count;
    accepted_filled <= history_filled;
  end

  // Values in use at the end of the accept cycle, commits at that edge included
  wire            clock_snapshot;
  reg  [8:0]      snapshot_c1;
  reg  [8:0]      snapshot_c2;
  wire [TAPS-1:0] delay_kept;

  thp_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (block_valid[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_snapshot)
  );

  generate
    for (t = 0; t < TAPS; t = t + 1) begin : keep
      assign delay_kept[t] = delay_in_use[11*t +: 11] == cfg_delay[11*t +: 11];
    end
  endgenerate

  // cfg_delay still holds the delays of the previous block here
  always @(posedge clock_snapshot) begin
    cfg_count   <= accepted_count;
    cfg_delay   <= delay_in_use;
    cfg_refl    <= refl_in_use;
    cfg_use     <= {TAPS{accepted_filled}} & delay_kept;
    snapshot_c1 <= accumulator_c1[16:8];
    snapshot_c2 <= accumulator_c2[16:8];
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  // H_j = sat_12((128 - C2 * H_(j-2) - C1 * H_(j-1)) >> 8), with H_0 = 512
  // and H_1 = -2 * C1. The C2 term only needs H_(j-2), so it is formed one
  // stage ahead and each stage keeps a single product. H_1 is not carried,
  // because each stage holds C1.
  function [20:0] partial_term;
    input signed [8:0]  c2;
    input signed [11:0] earlier;
    reg   signed [20:0] value;
    begin
      value        = 21'sd128 - c2 * earlier;
      partial_term = value;
    end
  endfunction

  function [11:0] weight_round;
    // verilator lint_off UNUSEDSIGNAL
    input [21:0] total;
    // verilator lint_on UNUSEDSIGNAL
    begin
      if (total[21:19] == 3'b000 || total[21:19] == 3'b111)
        weight_round = total[19:8];
      else
        weight_round = {total[21], {11{~total[21]}}};
    end
  endfunction

  // Stages 1 and 2 only delay C1 and C2, so that the last stage lands on
  // wt_valid. Stage s of 3 to 9 holds H_2 to H_(s-1), packed one stage after
  // the other in weight_chain, and the C2 term of the next stage in
  // partial_chain. C1 is carried through stage 9 and C2 through stage 8.
  wire [12*28-1:0] weight_chain;
  wire [21*7-1:0]  partial_chain;
  wire [9*10-1:0]  c1_chain;
  wire [9*9-1:0]   c2_chain;
  wire [10:1]      clock_weight;

  assign c1_chain[8:0] = snapshot_c1;
  assign c2_chain[8:0] = snapshot_c2;

  // H_1 of the block in stage 9
  wire [8:0]  last_c1 = c1_chain[9*9 +: 9];
  wire [11:0] last_h1 = 12'd0 - {{2{last_c1[8]}}, last_c1, 1'b0};

  // Candidate constants, pair p = 3 * (k1 + 1) + (k2 + 1)
  wire signed [13:0]     first_weight  = {{2{last_h1[11]}}, last_h1};
  wire signed [13:0]     second_weight = {{2{weight_chain[12*21+11]}}, weight_chain[12*21 +: 12]};
  wire        [9*13-1:0] candidate;

  genvar p;
  generate
    for (p = 0; p < 9; p = p + 1) begin : pair
      // K2 is written without the remainder operator, because one front end
      // compares p % 3 - 1 as unsigned and takes -1 for +1.
      localparam integer K1 = p / 3 - 1;
      localparam integer K2 = p - 3 * (p / 3) - 1;

      wire signed [13:0] term1 = (K1 > 0) ? first_weight : (K1 < 0) ? -first_weight : 14'sd0;
      wire signed [13:0] term2 = (K2 > 0) ? second_weight : (K2 < 0) ? -second_weight : 14'sd0;
      // verilator lint_off UNUSEDSIGNAL
      wire signed [13:0] twice = term1 + term2 + 14'sd1;
      // verilator lint_on UNUSEDSIGNAL

      assign candidate[13*p +: 13] = twice[13:1];
    end
  endgenerate

  genvar s;
  generate
    for (s = 1; s <= 10; s = s + 1) begin : weight_stage
      localparam integer COUNT      = s - 2;
      localparam integer BASE       = 12 * (s - 3) * (s - 2) / 2;
      localparam integer LAST_COUNT = s - 3;
      localparam integer LAST_BASE  = 12 * (s - 4) * (s - 3) / 2;

      wire signed [8:0] c1 = c1_chain[9*(s-1) +: 9];

      thp_clock_gate u_gate_weight (
        .clk         (clk),
        .enable      (block_valid[s] | rst),
        .test_enable (scan_en),
        .gated_clk   (clock_weight[s])
      );

      if (s == 3) begin : start
        wire signed [8:0]  c2    = c2_chain[9*(s-1) +: 9];
        wire signed [21:0] total = 22'sd128 - 22'sd512 * c2 + 22'sd2 * c1 * c1;
        wire signed [20:0] term  = 21'sd128 + 21'sd2 * c1 * c2;
        reg         [11:0] weights;
        reg         [20:0] partial;

        always @(posedge clock_weight[s]) begin
          weights <= weight_round(total);
          partial <= term;
        end

        assign weight_chain[BASE +: 12] = weights;
        assign partial_chain[20:0]      = partial;
      end else if (s > 3) begin : recursion
        wire        [12*LAST_COUNT-1:0] last     = weight_chain[LAST_BASE +: 12*LAST_COUNT];
        wire signed [11:0]              previous = last[12*(LAST_COUNT-1) +: 12];
        wire signed [20:0]              ahead    = partial_chain[21*(s-4) +: 21];
        wire signed [21:0]              total    = ahead - c1 * previous;

        if (s < 10) begin : middle
          reg [12*COUNT-1:0] weights;
          reg [20:0]         partial;

          always @(posedge clock_weight[s]) begin
            weights <= {weight_round(total), last};
            partial <= partial_term(c2_chain[9*(s-1) +: 9], previous);
          end

          assign weight_chain[BASE +: 12*COUNT] = weights;
          assign partial_chain[21*(s-3) +: 21]  = partial;
        end else begin : output_stage
          reg [107:0] weights;

          always @(posedge clock_weight[s]) begin
            weights <= {weight_round(total), last, last_h1};
            wt_k    <= candidate;
          end

          assign wt_h = weights;
        end
      end

      if (s < 10) begin : carry_c1
        reg [8:0] held;

        always @(posedge clock_weight[s])
          held <= c1;

        assign c1_chain[9*s +: 9] = held;
      end

      if (s < 9) begin : carry_c2
        reg [8:0] held;

        always @(posedge clock_weight[s])
          held <= c2_chain[9*(s-1) +: 9];

        assign c2_chain[9*s +: 9] = held;
      end
    end
  endgenerate

  // ==========================================================================
  // Read data
  // ==========================================================================

  wire        clock_read;
  reg  [31:0] read_value;
  integer     index;

  always @(*) begin
    read_value = 32'd0;
    if (!acc_write) begin
      case (acc_addr)
        ADDR_ID:        read_value = ID_VALUE;
        ADDR_CONTROL:   read_value = {{(24-TAPS){1'b0}}, adapt_refl_enable, 7'd0, adapt_dense_enable};
        ADDR_ERR_DELAY: read_value = {28'd0, err_delay};
        ADDR_STATUS:    read_value = {28'd0, commit_refused, history_filled, commit_armed, commit_late};
        ADDR_COUNT:     read_value = {16'd0, block_count};
        ADDR_COMMIT:    read_value = {15'd0, commit_armed, commit_block};
        ADDR_C1:        read_value = {{23{accumulator_c1[16]}}, accumulator_c1[16:8]};
        ADDR_C2:        read_value = {{23{accumulator_c2[16]}}, accumulator_c2[16:8]};
        default:        read_value = 32'd0;
      endcase
      for (index = 0; index < TAPS; index = index + 1) begin
        if (acc_addr == {PAGE_REFL, index[3:0]})
          read_value = {{27{refl_in_use[5*index+4]}}, refl_in_use[5*index +: 5]};
        if (acc_addr == {PAGE_DELAY, index[3:0]})
          read_value = {21'd0, delay_in_use[11*index +: 11]};
      end
    end
  end

  thp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (acc_strobe | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_read)
  );

  always @(posedge clock_read)
    if (rst)
      acc_rdata <= 32'd0;
    else
      acc_rdata <= read_value;

endmodule
