// ----------------------------------------------------------------------------
// thp_select.v
// Offset selection network and lane select
// ----------------------------------------------------------------------------

module thp_select (
  input              clk,
  input              rst,
  input              scan_en,
  input              cand_valid,
  input              cand_gap,
  input  [32*18-1:0] cand_offset,
  input  [32*8-1:0]  cand_low,
  input  [71:0]      cand_term,
  output             sel_valid,
  output             sel_gap,
  output [255:0]     sel_sample
);

  // An offset k is held as {minus, plus}. A state is the pair (k[n-1],
  // k[n-2]), one-hot over the nine pairs p = 3 (k1 + 1) + (k2 + 1). A map
  // gives the state after a run of lanes for each of the nine entry states,
  // 81 bits with entry e in bits 9e+8:9e.

  // ==========================================================================
  // State helpers
  // ==========================================================================

  // One-hot -1, 0, +1 of an offset
  function [2:0] trit;
    input [1:0] offset;
    begin
      trit = {offset[0], ~offset[1] & ~offset[0], offset[1]};
    end
  endfunction

  function [8:0] state_of;
    input [1:0] first;
    input [1:0] second;
    reg   [2:0] first_trit;
    reg   [2:0] second_trit;
    integer     a;
    integer     b;
    begin
      first_trit  = trit(first);
      second_trit = trit(second);
      for (a = 0; a < 3; a = a + 1)
        for (b = 0; b < 3; b = b + 1)
          state_of[3*a+b] = first_trit[a] & second_trit[b];
    end
  endfunction

  // Offset k[n-1] of a state
  function [1:0] first_of;
    input [8:0] state;
    begin
      first_of = {state[0] | state[1] | state[2], state[6] | state[7] | state[8]};
    end
  endfunction

  // One of three one-hot trits, chosen by a one-hot trit
  function [2:0] pick;
    input [2:0] select;
    input [8:0] choices;
    begin
      pick = (choices[2:0] & {3{select[0]}}) | (choices[5:3] & {3{select[1]}}) | (choices[8:6] & {3{select[2]}});
    end
  endfunction

  // State reached from a state through a map
  function [8:0] apply;
    input [80:0] map;
    input [8:0]  state;
    integer      e;
    begin
      apply = 9'd0;
      for (e = 0; e < 9; e = e + 1)
        apply = apply | (map[9*e +: 9] & {9{state[e]}});
    end
  endfunction

  // Map of a run followed by a later run
  function [80:0] compose;
    input [80:0] earlier;
    input [80:0] later;
    integer      e;
    begin
      for (e = 0; e < 9; e = e + 1)
        compose[9*e +: 9] = apply(later, earlier[9*e +: 9]);
    end
  endfunction

  // ==========================================================================
  // Ripple through four-lane groups for each entry state
  // ==========================================================================

  // Entry e of group g holds the offsets of the group's first three lanes,
  // bits 6*(9g+e)+5:6*(9g+e). The state after its last lane, one-hot, makes
  // the group map. The ripple leaves time for the first composition level,
  // which is made here as well.
  wire [431:0] table_now;
  wire [647:0] exit_now;

  // Offsets ripple as one-hot trits. The choice by the older of the two
  // preceding offsets is made one lane ahead, so each lane adds a single
  // AND-OR to the chain.
  genvar group;
  genvar entry;
  genvar choice;
  generate
    for (group = 0; group < 8; group = group + 1) begin : ripple_groups
      wire [107:0] decisions;

      for (choice = 0; choice < 36; choice = choice + 1) begin : trits
        assign decisions[3*choice +: 3] = trit(cand_offset[18*(4*group)+2*choice +: 2]);
      end

      wire [26:0] choices0 = decisions[0  +: 27];
      wire [26:0] choices1 = decisions[27 +: 27];
      wire [26:0] choices2 = decisions[54 +: 27];
      wire [26:0] choices3 = decisions[81 +: 27];

      for (entry = 0; entry < 9; entry = entry + 1) begin : entries
        wire [2:0] k0     = choices0[3*entry +: 3];
        wire [8:0] older1 = {choices1[3*(6+entry/3) +: 3], choices1[3*(3+entry/3) +: 3], choices1[3*(entry/3) +: 3]};
        wire [2:0] k1     = pick(k0, older1);
        wire [8:0] older2 = {pick(k0, choices2[18 +: 9]), pick(k0, choices2[9 +: 9]), pick(k0, choices2[0 +: 9])};
        wire [2:0] k2     = pick(k1, older2);
        wire [8:0] older3 = {pick(k1, choices3[18 +: 9]), pick(k1, choices3[9 +: 9]), pick(k1, choices3[0 +: 9])};
        wire [2:0] k3     = pick(k2, older3);

        assign table_now[6*(9*group+entry) +: 6] = {k2[0], k2[2], k1[0], k1[2], k0[0], k0[2]};
        assign exit_now[9*(9*group+entry) +: 9]  = {k3[2] & k2[2], k3[2] & k2[1], k3[2] & k2[0],
                                                     k3[1] & k2[2], k3[1] & k2[1], k3[1] & k2[0],
                                                     k3[0] & k2[2], k3[0] & k2[1], k3[0] & k2[0]};
      end
    end
  endgenerate

  // First prefix level. span_a_b is the map through groups a to b.
  wire [647:0] span_now = {compose(exit_now[486 +: 81], exit_now[567 +: 81]),
                           compose(exit_now[405 +: 81], exit_now[486 +: 81]),
                           compose(exit_now[324 +: 81], exit_now[405 +: 81]),
                           compose(exit_now[243 +: 81], exit_now[324 +: 81]),
                           compose(exit_now[162 +: 81], exit_now[243 +: 81]),
                           compose(exit_now[81 +: 81],  exit_now[162 +: 81]),
                           compose(exit_now[0 +: 81],   exit_now[81 +: 81]),
                           exit_now[0 +: 81]};

  wire         clock_ripple;
  reg          valid_ripple;
  reg          gap_ripple;
  reg  [431:0] table_ripple;
  reg  [647:0] span_ripple;
  reg  [255:0] low_ripple;
  reg  [71:0]  term_ripple;

  thp_clock_gate u_gate_ripple (
    .clk         (clk),
    .enable      (cand_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_ripple)
  );

  always @(posedge clock_ripple) begin
    table_ripple <= table_now;
    span_ripple  <= span_now;
    low_ripple   <= cand_low;
    term_ripple  <= cand_term;
  end

  always @(posedge clk)
    if (rst)
      valid_ripple <= 1'b0;
    else
      valid_ripple <= cand_valid;

  always @(posedge clk)
    gap_ripple <= cand_gap;

  // ==========================================================================
  // Composition and the seed
  // ==========================================================================

  // Two more prefix levels, each map read by at most two compositions
  wire [80:0] group_0  = span_ripple[0 +: 81];
  wire [80:0] span_0_1 = span_ripple[81 +: 81];
  wire [80:0] span_1_2 = span_ripple[162 +: 81];
  wire [80:0] span_2_3 = span_ripple[243 +: 81];
  wire [80:0] span_3_4 = span_ripple[324 +: 81];
  wire [80:0] span_4_5 = span_ripple[405 +: 81];
  wire [80:0] span_5_6 = span_ripple[486 +: 81];
  wire [80:0] span_6_7 = span_ripple[567 +: 81];

  wire [80:0] span_0_2 = compose(group_0, span_1_2);
  wire [80:0] span_0_3 = compose(span_0_1, span_2_3);
  wire [80:0] span_1_4 = compose(span_1_2, span_3_4);
  wire [80:0] span_2_5 = compose(span_2_3, span_4_5);
  wire [80:0] span_3_6 = compose(span_3_4, span_5_6);
  wire [80:0] span_4_7 = compose(span_4_5, span_6_7);

  wire [80:0] span_0_4 = compose(group_0, span_1_4);
  wire [80:0] span_0_5 = compose(span_0_1, span_2_5);
  wire [80:0] span_0_6 = compose(span_0_2, span_3_6);
  wire [80:0] span_0_7 = compose(span_0_3, span_4_7);

  // The seed is the state after the last lane of the previous block, the
  // pair (0, 0) after a reset or a gap. It is applied only in the last
  // level, so the loop from the seed back to itself is one choice. A gap
  // clears it through the reset's own term, so the loop gains no logic.
  localparam [8:0] SEED_RESET = 9'b000010000;

  wire         clock_entry;
  reg  [8:0]   seed;
  reg          valid_entry;
  reg          gap_entry;
  reg  [71:0]  entry_state;
  reg  [431:0] table_entry;
  reg  [255:0] low_entry;
  reg  [71:0]  term_entry;

  wire [71:0] entry_now = {apply(span_0_6, seed),
                           apply(span_0_5, seed),
                           apply(span_0_4, seed),
                           apply(span_0_3, seed),
                           apply(span_0_2, seed),
                           apply(span_0_1, seed),
                           apply(group_0, seed),
                           seed};

  thp_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (valid_ripple | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_entry)
  );

  always @(posedge clock_entry)
    if (rst || gap_ripple)
      seed <= SEED_RESET;
    else
      seed <= apply(span_0_7, seed);

  always @(posedge clock_entry) begin
    entry_state <= entry_now;
    table_entry <= table_ripple;
    low_entry   <= low_ripple;
    term_entry  <= term_ripple;
  end

  always @(posedge clk)
    if (rst)
      valid_entry <= 1'b0;
    else
      valid_entry <= valid_ripple;

  always @(posedge clk)
    gap_entry <= gap_ripple;

  // ==========================================================================
  // Lane select
  // ==========================================================================

  // The state before each lane picks its term K, and the sample is
  // V0 + K modulo 256.
  generate
    for (group = 0; group < 8; group = group + 1) begin : select_groups
      wire [8:0] start = entry_state[9*group +: 9];
      reg  [5:0] lanes;
      integer    e;

      always @(*) begin
        lanes = 6'd0;
        for (e = 0; e < 9; e = e + 1)
          lanes = lanes | (table_entry[6*(9*group+e) +: 6] & {6{start[e]}});
      end

      wire [8:0] prior0 = start;
      wire [8:0] prior1 = state_of(lanes[1:0], first_of(start));
      wire [8:0] prior2 = state_of(lanes[3:2], lanes[1:0]);
      wire [8:0] prior3 = state_of(lanes[5:4], lanes[3:2]);
      wire [35:0] prior = {prior3, prior2, prior1, prior0};

      for (entry = 0; entry < 4; entry = entry + 1) begin : lane_select
        wire [8:0] state = prior[9*entry +: 9];
        reg  [7:0] term;
        integer    p;

        always @(*) begin
          term = 8'd0;
          for (p = 0; p < 9; p = p + 1)
            term = term | (term_entry[8*p +: 8] & {8{state[p]}});
        end

        assign sel_sample[8*(4*group+entry) +: 8] = low_entry[8*(4*group+entry) +: 8] + term;
      end
    end
  endgenerate

  assign sel_valid = valid_entry;
  assign sel_gap   = gap_entry;

endmodule
