// ----------------------------------------------------------------------------
// clock_gate_tb.sv
// Clock gate rules of the design specification (section 6.3), at each gate
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A checker bound into every clock gate cell of the design. It reads the
// gate's enable half a cycle before the edge that the gate passes or holds,
// after the inputs of the cycle have settled.
module clock_gate_rule (
  input logic CLK,
  input logic ENA
);

  always begin
    @(negedge clock_gate_tb.core_clk);
    #0.1;
    clock_gate_tb.gates_seen++;
    if (CLK !== clock_gate_tb.core_clk)
      clock_gate_tb.note_error($sformatf("%m: the gate's clock is not core_clk"));
    if (clock_gate_tb.reset_sure) begin
      clock_gate_tb.reset_checks++;
      if (ENA !== 1'b1)
        clock_gate_tb.note_error($sformatf("%m: enable %b while the synchronized core reset is high", ENA));
    end
    if (clock_gate_tb.idle_sure) begin
      clock_gate_tb.idle_checks++;
      if (ENA !== 1'b0) clock_gate_tb.idle_open++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_rule u_clock_gate_rule (.CLK(CLK), .ENA(ENA));

module clock_gate_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #0.3521 core_clk = ~core_clk;
  always #2.0    reg_clk  = ~reg_clk;

  // Stimulus
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         sym_valid  = 1'b0;
  logic [63:0]  sym_level  = '0;
  logic         err_valid  = 1'b0;
  logic [31:0]  err_sign   = '0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          dac_valid;
  wire  [255:0] dac_sample;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [63:0]  scan_out;

  thp_tributary dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sym_valid  (sym_valid),
    .sym_level  (sym_level),
    .dac_valid  (dac_valid),
    .dac_sample (dac_sample),
    .err_valid  (err_valid),
    .err_sign   (err_sign),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (64'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // The core reset as the pin shows it
  // ==========================================================================

  // The synchronizer raises the core reset at the second rising edge after
  // core_rst_n falls (the third if it resolves late) and drops it at the
  // second or third after core_rst_n rises. reset_sure holds from the third
  // edge after the fall while the pin is low. idle_sure holds from the third
  // edge after the rise until a block, an error word or a register access
  // comes, none of which this bench sends in that time.
  int edges_low   = 0;
  int edges_high  = 0;
  bit traffic_on  = 1'b0;
  bit reset_sure  = 1'b0;
  bit idle_sure   = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      edges_low++;
      edges_high = 0;
    end else begin
      edges_high++;
      edges_low = 0;
    end
    reset_sure = core_rst_n === 1'b0 && edges_low >= 3;
    idle_sure  = core_rst_n === 1'b1 && edges_high >= 3 && !traffic_on;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors        = 0;
  int gates_seen    = 0;
  int reset_checks  = 0;
  int idle_checks   = 0;
  int idle_open     = 0;
  int idle_cycles   = 0;
  int reset_cycles  = 0;
  int most_open     = 0;

  function automatic void note_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns %s", $realtime, text);
  endfunction

  // Out of reset and idle, only the error delay line is clocked: one slot
  // gate a cycle (design specification, section 6.3).
  always begin
    @(negedge core_clk);
    #0.2;
    if (reset_sure) reset_cycles++;
    if (idle_sure) begin
      idle_cycles++;
      if (idle_open > most_open) most_open = idle_open;
      if (idle_open > 1)
        note_error($sformatf("%0d clock gates open in an idle cycle, at most 1 allowed", idle_open));
    end
    idle_open = 0;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic traffic(int cycles);
    traffic_on = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      sym_valid = $urandom_range(0, 3) != 0;
      sym_level = {$urandom, $urandom};
      err_valid = $urandom_range(0, 1);
      err_sign  = $urandom;
    end
    @(negedge core_clk);
    sym_valid = 1'b0;
    err_valid = 1'b0;
  endtask

  // Symbols are random while sym_valid is low, in reset and in idle cycles.
  task automatic quiet(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      sym_valid = 1'b0;
      sym_level = {$urandom, $urandom};
      err_valid = 1'b0;
      err_sign  = $urandom;
    end
  endtask

  // A core reset of the given length in mid-traffic, then idle cycles.
  task automatic core_reset(int length, int idle);
    fork
      traffic(20);
      begin
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    quiet(length - 11);
    core_rst_n = 1'b1;
    traffic_on = 1'b0;
    quiet(idle);
  endtask

  task automatic read_register(logic [15:0] address);
    @(negedge reg_clk);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  initial begin
    // Both resets from power-up at their minimum lengths, then idle cycles.
    repeat (48) @(posedge core_clk);
    repeat (8) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    quiet(30);
    traffic(200);
    read_register(16'h0004);

    // Core resets alone in mid-traffic, at the minimum length and longer.
    core_reset(48, 20);
    traffic(150);
    core_reset(60, 8);
    traffic(100);

    $display("CHECK clock gates %0d, %0d reset cycles, %0d idle cycles, %0d gates open at most in an idle cycle",
             gates_per_cycle(), reset_cycles, idle_cycles, most_open);
    if (errors == 0 && reset_checks > 0 && idle_checks > 0 && gates_per_cycle() > 0)
      $display("GATECHECK PASS");
    else
      $display("GATECHECK FAIL");
    $finish;
  end

  // Gates seen in each cycle, from the checkers' count
  int core_cycles = 0;
  always @(negedge core_clk) core_cycles++;

  function automatic int gates_per_cycle();
    return core_cycles > 0 ? gates_seen / core_cycles : 0;
  endfunction

  // Watchdog
  initial begin
    #20000;
    $error("watchdog");
    $display("GATECHECK FAIL");
    $finish;
  end

endmodule
