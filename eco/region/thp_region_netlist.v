// ----------------------------------------------------------------------------
// thp_region_netlist.v
// Region logic as the frozen netlist connects it
// ----------------------------------------------------------------------------

// The frozen netlist's flip-flops give only QN, so every register input
// below is the inverted register value. Bit 0 of each accumulator is
// constant zero and was removed by synthesis. A held step keeps the
// accumulator at its D pin, ahead of which the frozen logic already has the
// reset and the commit, so the hold gives way to both. The commit's apply
// is formed again from its registers, because the frozen netlist's own
// apply net cannot be found by name.
module thp_region_netlist #(
  parameter TAPS = 4
) (
  input  [16:1]        accumulator_c1_n,
  input  [16:1]        accumulator_c2_n,
  input  [TAPS*12-1:0] accumulator_refl_n,
  input  [2:0]         half_c1_n,
  input  [2:0]         half_c2_n,
  input  [TAPS*3-1:0]  half_refl_n,
  input  [TAPS-1:0]    step_refl_use_n,
  input                commit_armed_n,
  input                block_valid_n,
  input  [15:0]        block_count_n,
  input  [15:0]        commit_block_n,
  input                set_c1_n,
  input                set_c2_n,
  input  [TAPS-1:0]    set_refl_n,
  input  [15:0]        addr_n,
  input                write_n,
  input                reset,
  input  [16:1]        c1_data,
  input  [16:1]        c2_data,
  input  [TAPS*12-1:0] refl_data,
  input                status_data,
  input                id_data,
  output [16:1]        c1_data_new,
  output [16:1]        c2_data_new,
  output [TAPS*12-1:0] refl_data_new,
  output               status_data_new,
  output               id_data_new
);

  // ==========================================================================
  // Register values
  // ==========================================================================

  wire [16:0]        accumulator_c1 = {~accumulator_c1_n, 1'b0};
  wire [16:0]        accumulator_c2 = {~accumulator_c2_n, 1'b0};
  wire [TAPS*13-1:0] accumulator_refl;
  wire [TAPS*4-1:0]  step_refl;

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : tap
      assign accumulator_refl[13*t +: 13] = {~accumulator_refl_n[12*t +: 12], 1'b0};
      assign step_refl[4*t +: 4]          = {~half_refl_n[3*t +: 3], 1'b0};
    end
  endgenerate

  // ==========================================================================
  // Region
  // ==========================================================================

  wire            hold_c1;
  wire            hold_c2;
  wire [TAPS-1:0] hold_refl;
  wire            on_edge;

  thp_region #(
    .TAPS (TAPS)
  ) u_region (
    .accumulator_c1   (accumulator_c1),
    .accumulator_c2   (accumulator_c2),
    .step_c1          ({~half_c1_n, 1'b0}),
    .step_c2          ({~half_c2_n, 1'b0}),
    .accumulator_refl (accumulator_refl),
    .step_refl        (step_refl),
    .step_refl_use    (~step_refl_use_n),
    .hold_c1          (hold_c1),
    .hold_c2          (hold_c2),
    .hold_refl        (hold_refl),
    .on_edge          (on_edge)
  );

  // ==========================================================================
  // Held steps
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  wire [15:0] distance = ~block_count_n - ~commit_block_n;
  // verilator lint_on UNUSEDSIGNAL
  wire        apply    = ~commit_armed_n & ~block_valid_n & ~distance[15];
  wire        free     = ~reset & ~apply;

  wire            keep_c1   = hold_c1 & free | hold_c1 & set_c1_n & ~reset;
  wire            keep_c2   = hold_c2 & free | hold_c2 & set_c2_n & ~reset;
  wire [TAPS-1:0] keep_refl = hold_refl & ({TAPS{free}} | set_refl_n & {TAPS{~reset}});

  assign c1_data_new = keep_c1 ? ~accumulator_c1_n : c1_data;
  assign c2_data_new = keep_c2 ? ~accumulator_c2_n : c2_data;

  generate
    for (t = 0; t < TAPS; t = t + 1) begin : held
      assign refl_data_new[12*t +: 12] = keep_refl[t] ? ~accumulator_refl_n[12*t +: 12] :
                                                        refl_data[12*t +: 12];
    end
  endgenerate

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Reads of STATUS and ID, with the read data's reset
  wire [15:0] addr = ~addr_n;
  wire        read = write_n & ~reset;

  assign status_data_new = status_data | (read & (addr == 16'h0003) & on_edge);
  assign id_data_new     = id_data | (read & (addr == 16'h0000));

endmodule
