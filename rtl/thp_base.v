// ----------------------------------------------------------------------------
// thp_base.v
// Symbol part, reflection sums and base sum per lane
// ----------------------------------------------------------------------------

module thp_base #(
  parameter SUM_WIDTH = 16
) (
  input                         clk,
  input                         rst,
  input                         scan_en,
  input                         sym_valid,
  input                         sym_gap,
  input      [63:0]             sym_level,
  input      [107:0]            wt_h,
  input                           sum_valid,
  input      [3*32*SUM_WIDTH-1:0] sum_rows,
  output reg                      base_valid,
  output reg                      base_gap,
  output reg [3*32*23-1:0]        base_rows
);

  // ==========================================================================
  // Tree sizes
  // ==========================================================================

  // Rows left after a number of 3:2 levels
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer step;
    begin
      rows_after = rows;
      for (step = 0; step < levels; step = step + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    input integer target;
    integer step;
    begin
      tree_levels = 0;
      for (step = 0; step < 32; step = step + 1)
        if (rows_after(rows, step) > target)
          tree_levels = step + 1;
    end
  endfunction

  // Symbol part: nine weight rows and the lag-0 row, 18 bits. It is held as
  // three rows, which costs the base sum no level.
  localparam SYMBOL_ROWS   = 10;
  localparam SYMBOL_WIDTH  = 18;
  localparam SYMBOL_LEVELS = tree_levels(SYMBOL_ROWS, 3);

  // Base sum: 18 digit rows, the lag-0 row, three symbol rows and a constant.
  // It is held as three rows, and the candidates make the last 3:2 level
  // ahead of their carry-propagate add, because this cycle is full.
  localparam BASE_ROWS   = 23;
  localparam BASE_WIDTH  = 23;
  localparam BASE_LEVELS = tree_levels(BASE_ROWS, 3);

  // ==========================================================================
  // Weight capture
  // ==========================================================================

  wire         clock_capture;
  reg          valid_symbol;
  reg          gap_symbol;
  reg  [63:0]  code;
  reg  [107:0] weight;
  reg  [125:0] weight_triple;
  reg  [15:0]  weight_total;

  reg  [125:0] triple_now;
  reg  [15:0]  total_now;
  integer      index;

  always @(*) begin
    total_now = 16'd0;
    for (index = 0; index < 9; index = index + 1) begin
      triple_now[14*index +: 14] = {{2{wt_h[12*index+11]}}, wt_h[12*index +: 12]} + {wt_h[12*index+11], wt_h[12*index +: 12], 1'b0};
      total_now = total_now + {{4{wt_h[12*index+11]}}, wt_h[12*index +: 12]};
    end
  end

  thp_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (sym_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_capture)
  );

  always @(posedge clock_capture) begin
    code          <= sym_level;
    weight        <= wt_h;
    weight_triple <= triple_now;
    weight_total  <= total_now;
  end

  always @(posedge clk)
    if (rst)
      valid_symbol <= 1'b0;
    else
      valid_symbol <= sym_valid;

  always @(posedge clk)
    gap_symbol <= sym_gap;

  // ==========================================================================
  // Symbol history
  // ==========================================================================

  // Lanes 23 to 31 of the previous block. Before the first block after a
  // reset and after a gap the history symbols count as zero, which no code
  // gives, so their rows take 3 H_j in place of 2 c H_j to cancel the -3 H_j
  // of the constant.
  wire        clock_history;
  reg  [17:0] code_history;
  reg         history_known;

  thp_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (valid_symbol | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_history)
  );

  always @(posedge clock_history)
    code_history <= code[63:46];

  always @(posedge clock_history)
    if (rst)
      history_known <= 1'b0;
    else
      history_known <= ~gap_symbol;

  // Lane e of the window is history lane 23 + e for e < 9, else lane e - 9.
  // Lane 31 has no later lane that reads it.
  wire [79:0] code_window = {code[61:0], code_history};

  // ==========================================================================
  // Symbol part
  // ==========================================================================

  // With a = 2c - 3 the part is Q - 3 (H_0 + .. + H_9), where Q sums the
  // rows 2 c H_j. Each row is made unsigned by inverting its top bit, which
  // adds 2^14 per row. Both offsets go into the base sum constant.
  wire [3*32*SYMBOL_WIDTH-1:0] symbol_rows;

  genvar lane;
  genvar lag;
  genvar level;
  genvar group;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : symbol_lanes
      wire [SYMBOL_ROWS*SYMBOL_WIDTH-1:0] inputs;

      for (lag = 1; lag < 10; lag = lag + 1) begin : lags
        wire [1:0]  c      = code_window[2*(lane+9-lag) +: 2];
        wire        known  = (lane >= lag) | history_known;
        wire [11:0] h      = weight[12*(lag-1) +: 12];
        wire [13:0] triple = weight_triple[14*(lag-1) +: 14];
        reg  [14:0] value;

        always @(*)
          if (!known)
            value = {triple[13], triple};
          else
            case (c)
              2'd0:    value = 15'd0;
              2'd1:    value = {{2{h[11]}}, h, 1'b0};
              2'd2:    value = {h[11], h, 2'b00};
              default: value = {triple, 1'b0};
            endcase

        assign inputs[SYMBOL_WIDTH*(lag-1) +: SYMBOL_WIDTH] = {3'd0, ~value[14], value[13:0]};
      end

      assign inputs[SYMBOL_WIDTH*9 +: SYMBOL_WIDTH] = {6'd0, code[2*lane +: 2], 10'd0};

      for (level = 0; level < SYMBOL_LEVELS; level = level + 1) begin : levels
        localparam COUNT = rows_after(SYMBOL_ROWS, level);
        localparam NEXT  = rows_after(SYMBOL_ROWS, level + 1);
        localparam LEFT  = COUNT % 3;

        wire [COUNT*SYMBOL_WIDTH-1:0] current;
        wire [NEXT*SYMBOL_WIDTH-1:0]  reduced;

        if (level == 0) begin : first
          assign current = inputs;
        end else begin : next
          assign current = levels[level-1].reduced;
        end

        if (LEFT > 0) begin : rest
          assign reduced[0 +: LEFT*SYMBOL_WIDTH] = current[(COUNT-LEFT)*SYMBOL_WIDTH +: LEFT*SYMBOL_WIDTH];
        end

        for (group = 0; group < COUNT / 3; group = group + 1) begin : adders
          wire [SYMBOL_WIDTH-1:0] a = current[SYMBOL_WIDTH*(3*group)   +: SYMBOL_WIDTH];
          wire [SYMBOL_WIDTH-1:0] b = current[SYMBOL_WIDTH*(3*group+1) +: SYMBOL_WIDTH];
          wire [SYMBOL_WIDTH-1:0] c = current[SYMBOL_WIDTH*(3*group+2) +: SYMBOL_WIDTH];

          assign reduced[SYMBOL_WIDTH*(LEFT+2*group)   +: SYMBOL_WIDTH] = a ^ b ^ c;
          assign reduced[SYMBOL_WIDTH*(LEFT+2*group+1) +: SYMBOL_WIDTH] = {(a[SYMBOL_WIDTH-2:0] & b[SYMBOL_WIDTH-2:0]) | (a[SYMBOL_WIDTH-2:0] & c[SYMBOL_WIDTH-2:0]) | (b[SYMBOL_WIDTH-2:0] & c[SYMBOL_WIDTH-2:0]), 1'b0};
        end
      end

      assign symbol_rows[3*SYMBOL_WIDTH*lane +: 3*SYMBOL_WIDTH] = levels[SYMBOL_LEVELS-1].reduced;
    end
  endgenerate

  // ==========================================================================
  // Base stage copies of the symbol part and weights
  // ==========================================================================

  // Offsets of the base sum, modulo 2^23
  localparam [22:0] ROUNDING      = 23'd256;
  localparam [22:0] LAG0_SYMBOL   = 23'd49152;
  localparam [22:0] DIGIT_OFFSET  = 23'd1032192;
  localparam [22:0] LAG0_REFL     = 23'd15872;
  localparam [22:0] SYMBOL_OFFSET = 23'd4718592;
  localparam [22:0] BASE_OFFSET   = ROUNDING - LAG0_SYMBOL - DIGIT_OFFSET - LAG0_REFL - SYMBOL_OFFSET;

  wire        clock_symbol;
  // The base stage weights are held once for each group of eight lanes, so
  // that each copy drives the rows of eight lanes and not of all 32.
  reg  [3*32*SYMBOL_WIDTH-1:0] q_rows;
  reg  [4*72-1:0] base_weight;
  reg  [4*78-1:0] base_negative;
  reg  [4*84-1:0] base_triple;
  reg  [22:0] base_constant;

  wire [17:0] total_wide = {{2{weight_total[15]}}, weight_total};

  reg  [77:0] negative_now;
  reg  [83:0] triple_negative_now;
  integer     term;

  always @(*)
    for (term = 0; term < 6; term = term + 1) begin
      negative_now[13*term +: 13]        = 13'd0 - {weight[12*term+11], weight[12*term +: 12]};
      triple_negative_now[14*term +: 14] = 14'd0 - weight_triple[14*term +: 14];
    end

  thp_clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (valid_symbol | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_symbol)
  );

  always @(posedge clock_symbol) begin
    q_rows        <= symbol_rows;
    base_weight   <= {4{weight[71:0]}};
    base_negative <= {4{negative_now}};
    base_triple   <= {4{triple_negative_now}};
    base_constant <= BASE_OFFSET - {total_wide[16:0], 6'd0} - {total_wide, 5'd0};
  end

  // ==========================================================================
  // Reflection sum RS
  // ==========================================================================

  localparam QUOTIENT_BITS = SUM_WIDTH - 6;

  wire        clock_refl;
  reg         valid_base;
  reg         gap_base;
  reg  [191:0] refl_sum;

  wire [191:0] refl_now;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : refl_lanes
      wire [3*SUM_WIDTH-1:0]   rows     = sum_rows[3*SUM_WIDTH*lane +: 3*SUM_WIDTH];
      wire [SUM_WIDTH-1:0]     total    = rows[0 +: SUM_WIDTH] + rows[SUM_WIDTH +: SUM_WIDTH] + rows[2*SUM_WIDTH +: SUM_WIDTH];
      wire [QUOTIENT_BITS-1:0] quotient = total[SUM_WIDTH-1:6];
      wire                     fits     = (quotient[QUOTIENT_BITS-1:5] == {(QUOTIENT_BITS-5){1'b0}}) | (quotient[QUOTIENT_BITS-1:5] == {(QUOTIENT_BITS-5){1'b1}});

      assign refl_now[6*lane +: 6] = fits ? quotient[5:0] : {quotient[QUOTIENT_BITS-1], {5{~quotient[QUOTIENT_BITS-1]}}};
    end
  endgenerate

  thp_clock_gate u_gate_refl (
    .clk         (clk),
    .enable      (sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_refl)
  );

  always @(posedge clock_refl)
    refl_sum <= refl_now;

  always @(posedge clk)
    if (rst)
      valid_base <= 1'b0;
    else
      valid_base <= sum_valid;

  always @(posedge clk)
    gap_base <= gap_symbol;

  // ==========================================================================
  // Reflection history
  // ==========================================================================

  // RS of lanes 26 to 31 of the previous block, zero after a reset or a gap
  wire        clock_refl_history;
  reg  [35:0] refl_history;

  thp_clock_gate u_gate_refl_history (
    .clk         (clk),
    .enable      (valid_base | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_refl_history)
  );

  always @(posedge clock_refl_history)
    if (rst || gap_base)
      refl_history <= 36'd0;
    else
      refl_history <= refl_sum[191:156];

  // Lane e of the window is history lane 26 + e for e < 6, else lane e - 6
  wire [227:0] refl_window = {refl_sum, refl_history};

  // ==========================================================================
  // Base sum
  // ==========================================================================

  // P + 256 = 32 Q - 96 (H_0 + .. + H_9) - (H_0 RS_0 + .. + H_6 RS_6) + 256.
  // Each H_j RS_j for j >= 1 takes three digits of RS: bits 1:0 and 3:2
  // choose 0, 1, 2 or 3 times -H_j, bits 5:4 (weight -32 and 16) choose 0,
  // -H_j, 2 H_j or H_j. Rows are made unsigned by inverting their top bit.
  wire [3*32*BASE_WIDTH-1:0] tree_rows;

  genvar digit;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : base_lanes
      wire [BASE_ROWS*BASE_WIDTH-1:0] inputs;
      wire [5:0]                      refl_lane = refl_window[6*(lane+6) +: 6];

      for (lag = 1; lag < 7; lag = lag + 1) begin : lags
        wire [5:0]  r        = refl_window[6*(lane+6-lag) +: 6];
        wire [11:0] h        = base_weight[72*(lane/8) + 12*(lag-1) +: 12];
        wire [12:0] negative = base_negative[78*(lane/8) + 13*(lag-1) +: 13];
        wire [13:0] triple   = base_triple[84*(lane/8) + 14*(lag-1) +: 14];

        for (digit = 0; digit < 3; digit = digit + 1) begin : digits
          wire [1:0]  d = r[2*digit +: 2];
          reg  [13:0] value;

          if (digit < 2) begin : low
            always @(*)
              case (d)
                2'd0:    value = 14'd0;
                2'd1:    value = {negative[12], negative};
                2'd2:    value = {negative, 1'b0};
                default: value = triple;
              endcase
          end else begin : top
            always @(*)
              case (d)
                2'd0:    value = 14'd0;
                2'd1:    value = {negative[12], negative};
                2'd2:    value = {h[11], h, 1'b0};
                default: value = {{2{h[11]}}, h};
              endcase
          end

          wire [13:0] row = {~value[13], value[12:0]};

          wire [BASE_WIDTH-1:0] placed = {{(BASE_WIDTH-14){1'b0}}, row};

          assign inputs[BASE_WIDTH*(3*(lag-1)+digit) +: BASE_WIDTH] = placed << (2*digit);
        end
      end

      assign inputs[BASE_WIDTH*18 +: BASE_WIDTH] = {8'd0, refl_lane[5], ~refl_lane[4:0], 9'd0};
      assign inputs[BASE_WIDTH*19 +: BASE_WIDTH] = {q_rows[SYMBOL_WIDTH*(3*lane)   +: SYMBOL_WIDTH], 5'd0};
      assign inputs[BASE_WIDTH*20 +: BASE_WIDTH] = {q_rows[SYMBOL_WIDTH*(3*lane+1) +: SYMBOL_WIDTH], 5'd0};
      assign inputs[BASE_WIDTH*21 +: BASE_WIDTH] = {q_rows[SYMBOL_WIDTH*(3*lane+2) +: SYMBOL_WIDTH], 5'd0};
      assign inputs[BASE_WIDTH*22 +: BASE_WIDTH] = base_constant;

      for (level = 0; level < BASE_LEVELS; level = level + 1) begin : levels
        localparam COUNT = rows_after(BASE_ROWS, level);
        localparam NEXT  = rows_after(BASE_ROWS, level + 1);
        localparam LEFT  = COUNT % 3;

        wire [COUNT*BASE_WIDTH-1:0] current;
        wire [NEXT*BASE_WIDTH-1:0]  reduced;

        if (level == 0) begin : first
          assign current = inputs;
        end else begin : next
          assign current = levels[level-1].reduced;
        end

        if (LEFT > 0) begin : rest
          assign reduced[0 +: LEFT*BASE_WIDTH] = current[(COUNT-LEFT)*BASE_WIDTH +: LEFT*BASE_WIDTH];
        end

        for (group = 0; group < COUNT / 3; group = group + 1) begin : adders
          wire [BASE_WIDTH-1:0] a = current[BASE_WIDTH*(3*group)   +: BASE_WIDTH];
          wire [BASE_WIDTH-1:0] b = current[BASE_WIDTH*(3*group+1) +: BASE_WIDTH];
          wire [BASE_WIDTH-1:0] c = current[BASE_WIDTH*(3*group+2) +: BASE_WIDTH];

          assign reduced[BASE_WIDTH*(LEFT+2*group)   +: BASE_WIDTH] = a ^ b ^ c;
          assign reduced[BASE_WIDTH*(LEFT+2*group+1) +: BASE_WIDTH] = {(a[BASE_WIDTH-2:0] & b[BASE_WIDTH-2:0]) | (a[BASE_WIDTH-2:0] & c[BASE_WIDTH-2:0]) | (b[BASE_WIDTH-2:0] & c[BASE_WIDTH-2:0]), 1'b0};
        end
      end

      assign tree_rows[3*BASE_WIDTH*lane +: 3*BASE_WIDTH] = levels[BASE_LEVELS-1].reduced;
    end
  endgenerate

  wire clock_base;

  thp_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (valid_base | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_base)
  );

  always @(posedge clock_base)
    base_rows <= tree_rows;

  always @(posedge clk)
    if (rst)
      base_valid <= 1'b0;
    else
      base_valid <= valid_base;

  always @(posedge clk)
    base_gap <= gap_base;

endmodule
