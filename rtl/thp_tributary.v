// ----------------------------------------------------------------------------
// thp_tributary.v
// Tributary precoder top
// ----------------------------------------------------------------------------

module thp_tributary #(
  parameter TAPS = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          sym_valid,
  input  [63:0]  sym_level,
  output         dac_valid,
  output [255:0] dac_sample,
  input          err_valid,
  input  [31:0]  err_sign,
  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          scan_en,
  input  [63:0]  scan_in,
  output [63:0]  scan_out
);

  function integer bits_for;
    input integer value;
    integer width;
    begin
      bits_for = 0;
      for (width = 0; width < 16; width = width + 1)
        if ((1 << width) < value)
          bits_for = width + 1;
    end
  endfunction

  // Tap sums reach TAPS * 2048 plus the rounding
  localparam SUM_WIDTH = 13 + bits_for(TAPS);

  // Scan chains are stitched in layout.
  assign scan_out = 64'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_sync;
  wire reg_rst_sync;

  thp_sync u_core_reset (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync)
  );

  thp_sync u_reg_reset (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync)
  );

  wire core_rst = ~core_rst_sync;
  wire reg_rst  = ~reg_rst_sync;

  // ==========================================================================
  // Register port
  // ==========================================================================

  wire        xfer_req;
  wire        xfer_write;
  wire [15:0] xfer_addr;
  wire [31:0] xfer_wdata;
  wire        xfer_ack;
  wire [31:0] xfer_rdata;
  wire        acc_strobe;
  wire        acc_write;
  wire [15:0] acc_addr;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;

  thp_regs u_regs (
    .clk        (reg_clk),
    .rst        (reg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  thp_reg_cdc u_reg_cdc (
    .clk        (core_clk),
    .rst        (core_rst),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .acc_strobe (acc_strobe),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  // ==========================================================================
  // Coefficients and adaptation
  // ==========================================================================

  wire                in_valid;
  wire                step_valid;
  wire [3:0]          step_c1;
  wire [3:0]          step_c2;
  wire [TAPS*4-1:0]   step_refl;
  wire [TAPS-1:0]     step_refl_use;
  wire                adapt_dense_enable;
  wire [TAPS-1:0]     adapt_refl_enable;
  wire [3:0]          err_delay;
  wire                cfg_valid;
  wire [15:0]         cfg_count;
  wire [TAPS*11-1:0]  cfg_delay;
  wire [TAPS*5-1:0]   cfg_refl;
  wire [TAPS-1:0]     cfg_use;
  wire                wt_valid;
  wire [9*12-1:0]     wt_h;
  wire [9*13-1:0]     wt_k;
  wire [3:0]          rgr_lag1;
  wire [3:0]          rgr_lag2;
  wire [TAPS*4-1:0]   rgr_refl;
  wire [TAPS-1:0]     rgr_use;

  thp_coef #(
    .TAPS (TAPS)
  ) u_coef (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .blk_accept         (in_valid),
    .acc_strobe         (acc_strobe),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .step_valid         (step_valid),
    .step_c1            (step_c1),
    .step_c2            (step_c2),
    .step_refl          (step_refl),
    .step_refl_use      (step_refl_use),
    .adapt_dense_enable (adapt_dense_enable),
    .adapt_refl_enable  (adapt_refl_enable),
    .err_delay          (err_delay),
    .cfg_valid          (cfg_valid),
    .cfg_count          (cfg_count),
    .cfg_delay          (cfg_delay),
    .cfg_refl           (cfg_refl),
    .cfg_use            (cfg_use),
    .wt_valid           (wt_valid),
    .wt_h               (wt_h),
    .wt_k               (wt_k)
  );

  thp_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .err_valid          (err_valid),
    .err_sign           (err_sign),
    .adapt_dense_enable (adapt_dense_enable),
    .adapt_refl_enable  (adapt_refl_enable),
    .err_delay          (err_delay),
    .rgr_valid          (dac_valid),
    .rgr_lag1           (rgr_lag1),
    .rgr_lag2           (rgr_lag2),
    .rgr_refl           (rgr_refl),
    .rgr_use            (rgr_use),
    .step_valid         (step_valid),
    .step_c1            (step_c1),
    .step_c2            (step_c2),
    .step_refl          (step_refl),
    .step_refl_use      (step_refl_use)
  );

  // ==========================================================================
  // Symbol input
  // ==========================================================================

  wire        late_valid;
  wire        late_gap;
  wire [63:0] late_level;

  thp_input u_input (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sym_valid  (sym_valid),
    .sym_level  (sym_level),
    .in_valid   (in_valid),
    .late_valid (late_valid),
    .late_gap   (late_gap),
    .late_level (late_level)
  );

  // ==========================================================================
  // Reflection bank
  // ==========================================================================

  wire [3:0]          write_enable;
  wire [23:0]         write_address;
  wire [255:0]        write_data;
  wire [TAPS*480-1:0] product_sum;
  wire [TAPS*480-1:0] product_carry;
  wire [TAPS*4-1:0]   tap_sign;
  wire [TAPS-1:0]     tap_use;

  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
      thp_refl_tap u_tap (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .cfg_valid     (cfg_valid),
        .cfg_count     (cfg_count[5:0]),
        .cfg_delay     (cfg_delay[11*tap +: 11]),
        .cfg_refl      (cfg_refl[5*tap +: 5]),
        .cfg_use       (cfg_use[tap]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .product_sum   (product_sum[480*tap +: 480]),
        .product_carry (product_carry[480*tap +: 480]),
        .rgr_sign      (tap_sign[4*tap +: 4]),
        .rgr_use       (tap_use[tap])
      );
    end
  endgenerate

  wire                      sum_valid;
  wire [3*32*SUM_WIDTH-1:0] sum_rows;

  thp_refl_sum #(
    .TAPS      (TAPS),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_refl_sum (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_refl      (cfg_refl),
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .sum_valid     (sum_valid),
    .sum_rows      (sum_rows)
  );

  // ==========================================================================
  // Base sum, candidates and selection
  // ==========================================================================

  wire               base_valid;
  wire               base_gap;
  wire [3*32*23-1:0] base_rows;

  thp_base #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_base (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sym_valid  (late_valid),
    .sym_gap    (late_gap),
    .sym_level  (late_level),
    .wt_h       (wt_h),
    .sum_valid  (sum_valid),
    .sum_rows   (sum_rows),
    .base_valid (base_valid),
    .base_gap   (base_gap),
    .base_rows  (base_rows)
  );

  wire             cand_valid;
  wire             cand_gap;
  wire [32*18-1:0] cand_offset;
  wire [32*8-1:0]  cand_low;
  wire [71:0]      cand_term;

  thp_candidates u_candidates (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wt_valid    (wt_valid),
    .wt_k        (wt_k),
    .base_valid  (base_valid),
    .base_gap    (base_gap),
    .base_rows   (base_rows),
    .cand_valid  (cand_valid),
    .cand_gap    (cand_gap),
    .cand_offset (cand_offset),
    .cand_low    (cand_low),
    .cand_term   (cand_term)
  );

  wire         sel_valid;
  wire         sel_gap;
  wire [255:0] sel_sample;

  thp_select u_select (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_gap    (cand_gap),
    .cand_offset (cand_offset),
    .cand_low    (cand_low),
    .cand_term   (cand_term),
    .sel_valid   (sel_valid),
    .sel_gap     (sel_gap),
    .sel_sample  (sel_sample)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  thp_output #(
    .TAPS (TAPS)
  ) u_output (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sel_valid     (sel_valid),
    .sel_gap       (sel_gap),
    .sel_sample    (sel_sample),
    .tap_sign      (tap_sign),
    .tap_use       (tap_use),
    .dac_valid     (dac_valid),
    .dac_sample    (dac_sample),
    .rgr_lag1      (rgr_lag1),
    .rgr_lag2      (rgr_lag2),
    .rgr_refl      (rgr_refl),
    .rgr_use       (rgr_use),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
