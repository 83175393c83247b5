// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state reset check under the interface's input rules
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          CORE_RESET_CYCLES = 48;
  localparam int          REG_RESET_CYCLES  = 8;
  localparam realtime     REG_PERIOD        = 4.0;
  localparam int          QUIET_EDGES       = 4;
  localparam int          LATENCY           = 20;
  localparam int          ACCESS_LIMIT      = 12;
  localparam int          ACK_LIMIT         = 32;
  localparam int          SETTLE_EDGES      = 16;
  localparam int          SYNC_EDGES        = 3;
  localparam int          TAPS              = 4;
  localparam int          TRAFFIC_CYCLES    = 1500;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_ERR_DELAY    = 16'h0002;
  localparam logic [15:0] ADDR_STATUS       = 16'h0003;
  localparam logic [15:0] ADDR_BLOCK_COUNT  = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT       = 16'h0005;
  localparam logic [15:0] ADDR_C1           = 16'h0010;
  localparam logic [15:0] ADDR_C2           = 16'h0011;
  localparam logic [15:0] ADDR_R0           = 16'h0020;
  localparam logic [15:0] ADDR_D0           = 16'h0030;
  localparam logic [15:0] ADDR_UNMAPPED     = 16'h0006;

  // Release 1.0.1's ID unless +id=HEX names another release's
  logic      [31:0] id_value                = 32'h5448_0001;
  localparam logic [31:0] DELAY_RESET       = 32'd448;
  localparam logic [31:0] ADAPT_ALL         = 32'h0000_0101;

  // The core periods are 704 and 676 ps (704.2 ps and 675.6 ps in the
  // specification), so core edges fall on even picoseconds, and the
  // register clock's on odd ones. No edge of one clock then meets an edge
  // of the other, and no stimulus races a sampling edge.
  localparam realtime     BASE_HALF         = 0.352;
  localparam realtime     ECO_HALF          = 0.338;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    core_clk  = 1'b0;
  logic    reg_clk   = 1'b1;
  realtime core_half = BASE_HALF;

  always #core_half core_clk = ~core_clk;

  initial begin
    #0.001;
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Inputs that no valid or request qualifies are driven unknown.
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         sym_valid  = 1'b0;
  logic [63:0]  sym_level  = 'x;
  logic         err_valid  = 1'b0;
  logic [31:0]  err_sign   = 'x;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'bx;
  logic [15:0]  reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;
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
  // Second design: core reset over before the register reset
  // ==========================================================================

  // dut_late shares the core pins and both clocks with dut. Its register
  // reset is high from time zero and asserted only after the core reset has
  // ended, so its register domain stays unknown through the core reset.
  logic         late_reg_rst_n = 1'b1;
  logic         late_reg_req   = 1'b0;
  logic         late_reg_write = 1'bx;
  logic [15:0]  late_reg_addr  = 'x;
  logic [31:0]  late_reg_wdata = 'x;
  wire          late_dac_valid;
  wire  [255:0] late_dac_sample;
  wire          late_reg_ack;
  wire  [31:0]  late_reg_rdata;
  wire  [63:0]  late_scan_out;

  thp_tributary dut_late (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sym_valid  (sym_valid),
    .sym_level  (sym_level),
    .dac_valid  (late_dac_valid),
    .dac_sample (late_dac_sample),
    .err_valid  (err_valid),
    .err_sign   (err_sign),
    .reg_clk    (reg_clk),
    .reg_rst_n  (late_reg_rst_n),
    .reg_req    (late_reg_req),
    .reg_write  (late_reg_write),
    .reg_addr   (late_reg_addr),
    .reg_wdata  (late_reg_wdata),
    .reg_ack    (late_reg_ack),
    .reg_rdata  (late_reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (64'd0),
    .scan_out   (late_scan_out)
  );

  // ==========================================================================
  // Failures and coverage
  // ==========================================================================

  int checks      = 0;
  int failures    = 0;
  int rule_breaks = 0;

  int first_blocks_sent   = 0;
  int first_blocks_out    = 0;
  int latency_checks      = 0;
  int acks                = 0;
  int acks_in_core_reset  = 0;
  int accesses_timed      = 0;
  int access_fastest      = 1000;
  int access_slowest      = 0;
  int requests_in_reset   = 0;
  int requests_at_release = 0;
  int withdrawn           = 0;
  int reads_checked       = 0;
  int late_reads          = 0;
  int held_starts         = 0;
  int held_acks           = 0;

  function automatic void fail(string message);
    failures++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void rule_broken(string message);
    rule_breaks++;
    $error("%0.3f ns: input rule broken: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Input rules
  // ==========================================================================

  // Rising edges of core_clk since core_rst_n was last seen low, counted
  // from the pins alone
  int core_edges_high = 0;

  always @(posedge core_clk)
    core_edges_high <= core_rst_n ? core_edges_high + 1 : 0;

  symbols_off_in_reset: assert property (
    @(posedge core_clk) !core_rst_n |-> !sym_valid)
    else rule_broken("sym_valid high while core_rst_n is low");

  symbols_off_after_release: assert property (
    @(posedge core_clk) core_rst_n && core_edges_high < QUIET_EDGES |-> !sym_valid)
    else rule_broken($sformatf("sym_valid high at rising edge %0d of core_clk after core_rst_n rose",
                               $sampled(core_edges_high) + 1));

  core_controls_known: assert property (
    @(posedge core_clk) !$isunknown({core_rst_n, sym_valid, err_valid}))
    else rule_broken("core_rst_n, sym_valid or err_valid unknown");

  symbols_known: assert property (
    @(posedge core_clk) sym_valid |-> !$isunknown(sym_level))
    else rule_broken("sym_level unknown with sym_valid high");

  errors_known: assert property (
    @(posedge core_clk) err_valid |-> !$isunknown(err_sign))
    else rule_broken("err_sign unknown with err_valid high");

  register_controls_known: assert property (
    @(posedge reg_clk) !$isunknown({reg_rst_n, reg_req}))
    else rule_broken("reg_rst_n or reg_req unknown");

  request_known: assert property (
    @(posedge reg_clk) reg_req |-> !$isunknown({reg_write, reg_addr, reg_wdata}))
    else rule_broken("reg_write, reg_addr or reg_wdata unknown with reg_req high");

  request_low_in_reset: assert property (
    @(posedge reg_clk) !reg_rst_n |-> !reg_req)
    else rule_broken("reg_req high while reg_rst_n is low");

  request_held: assert property (
    @(posedge reg_clk) (reg_req && reg_ack !== 1'b1 && reg_rst_n)
      |=> (!reg_rst_n || (reg_req && $stable({reg_write, reg_addr, reg_wdata}))))
    else rule_broken("reg_req, reg_write, reg_addr or reg_wdata changed before reg_ack");

  // Register port of dut_late
  late_register_controls_known: assert property (
    @(posedge reg_clk) !$isunknown({late_reg_rst_n, late_reg_req}))
    else rule_broken("late_reg_rst_n or late_reg_req unknown");

  late_request_known: assert property (
    @(posedge reg_clk) late_reg_req |-> !$isunknown({late_reg_write, late_reg_addr, late_reg_wdata}))
    else rule_broken("late_reg_write, late_reg_addr or late_reg_wdata unknown with late_reg_req high");

  late_request_low_in_reset: assert property (
    @(posedge reg_clk) !late_reg_rst_n |-> !late_reg_req)
    else rule_broken("late_reg_req high while late_reg_rst_n is low");

  late_request_held: assert property (
    @(posedge reg_clk) (late_reg_req && late_reg_ack !== 1'b1 && late_reg_rst_n)
      |=> (!late_reg_rst_n || (late_reg_req && $stable({late_reg_write, late_reg_addr, late_reg_wdata}))))
    else rule_broken("late_reg_req, late_reg_write, late_reg_addr or late_reg_wdata changed before late_reg_ack");

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  bit                 core_watch = 1'b0;
  bit                 sym_first  = 1'b0;
  logic [LATENCY-1:0] sent       = '0;
  logic [LATENCY-1:0] sent_first = '0;
  int                 core_low   = 0;

  // Blocks taken since the last core reset, gap blocks included
  bit                 blocks_started = 1'b0;
  int                 blocks_taken   = 0;

  // dac_valid is compared with sym_valid LATENCY edges earlier only where
  // core_rst_n was high at every edge between them, because blocks in flight
  // at a reset are lost.
  always @(posedge core_clk) begin
    core_low = core_rst_n ? 0 : core_low + 1;

    if (core_watch) begin
      checks++;
      if ($isunknown({dac_valid, dac_sample}))
        fail("dac_valid or dac_sample unknown");
      else if (!dac_valid && dac_sample != '0)
        fail("dac_sample not zero with dac_valid low");
      else if (core_low > SYNC_EDGES && dac_valid)
        fail("dac_valid high in a core reset");

      if (core_rst_n && core_edges_high >= LATENCY) begin
        latency_checks++;
        if (dac_valid !== sent[LATENCY-1])
          fail($sformatf("dac_valid %b, but sym_valid was %b %0d edges earlier",
                         dac_valid, sent[LATENCY-1], LATENCY));
        else if (sent_first[LATENCY-1])
          first_blocks_out++;
      end
    end

    sent       = {sent[LATENCY-2:0], sym_valid};
    sent_first = {sent_first[LATENCY-2:0], sym_valid && sym_first};

    if (!core_rst_n) begin
      blocks_started = 1'b0;
      blocks_taken   = 0;
    end else if (blocks_started || sym_valid) begin
      blocks_started = 1'b1;
      blocks_taken++;
    end
  end

  // ==========================================================================
  // Register port outputs
  // ==========================================================================

  bit          reg_watch     = 1'b0;
  bit          request_open  = 1'b0;
  bit          request_quiet = 1'b0;
  bit          last_req      = 1'b0;
  bit          held_open     = 1'b0;
  bit          held_acked    = 1'b0;
  int          open_edges    = 0;
  int          reset_edges   = 0;
  int          settled_edges = 0;
  logic [31:0] last_rdata;

  // A request is open from the edge that first sees reg_req high until its
  // reg_ack, or until a register reset has acted on it. An acknowledge due
  // before the reset acts may still come. The access time is held to its
  // limit only for requests that meet neither reset and are raised
  // SETTLE_EDGES after the last one, so that no withdrawn access is pending.
  always @(posedge reg_clk) begin
    settled_edges = (reg_rst_n && core_rst_n) ? settled_edges + 1 : 0;

    if (reg_watch) begin
      checks++;
      if ($isunknown({reg_ack, reg_rdata}))
        fail("reg_ack or reg_rdata unknown");

      // A request left in the register domain may get its one reg_ack
      // until the register reset acts, and none after.
      if (reg_ack === 1'b1 && held_open && !request_open) begin
        held_acks++;
        if (held_acked)
          fail("second reg_ack for a request left in the register domain");
        held_acked = 1'b1;
      end else if (reg_ack === 1'b1) begin
        acks++;
        if (!request_open)
          fail("reg_ack with no open request");
        else if (request_quiet) begin
          accesses_timed++;
          if (open_edges < access_fastest) access_fastest = open_edges;
          if (open_edges > access_slowest) access_slowest = open_edges;
          if (open_edges > ACCESS_LIMIT)
            fail($sformatf("reg_ack %0d reg_clk cycles after the request", open_edges));
        end
        if (!core_rst_n)
          acks_in_core_reset++;
        request_open = 1'b0;
      end else if (reg_rdata !== last_rdata && !(reg_rst_n === 1'b0 && reg_rdata === '0)) begin
        fail($sformatf("reg_rdata changed to 0x%08h without reg_ack", reg_rdata));
      end
      last_rdata = reg_rdata;

      reset_edges = reg_rst_n ? 0 : reset_edges + 1;
      if (reset_edges >= SYNC_EDGES)
        held_open = 1'b0;
      if (reset_edges >= SYNC_EDGES && request_open) begin
        withdrawn++;
        request_open = 1'b0;
      end

      if (settled_edges == 0)
        request_quiet = 1'b0;

      if (reg_req && !last_req) begin
        request_open  = 1'b1;
        request_quiet = settled_edges > SETTLE_EDGES;
        open_edges    = 0;
      end else if (request_open && ++open_edges > ACK_LIMIT) begin
        fail($sformatf("no reg_ack %0d reg_clk cycles after the request", ACK_LIMIT));
        request_open = 1'b0;
      end
    end
    last_req = reg_req;
  end

  // dut_late's register port is watched once its register reset has acted,
  // and its core outputs from the core release. The two cores take the same
  // inputs and run alike until dut's registers are first written.
  bit late_watch       = 1'b0;
  bit late_open        = 1'b0;
  bit late_compare     = 1'b0;
  int late_reset_edges = 0;

  always @(posedge reg_clk) begin
    late_reset_edges = late_reg_rst_n ? late_reset_edges : late_reset_edges + 1;
    if (late_reset_edges > SYNC_EDGES)
      late_watch = 1'b1;

    if (late_watch) begin
      checks++;
      if ($isunknown({late_reg_ack, late_reg_rdata}))
        fail("late_reg_ack or late_reg_rdata unknown");
      if (late_reg_ack === 1'b1 && !late_open)
        fail("late_reg_ack with no open request");
      if (late_reg_ack === 1'b1)
        late_open = 1'b0;
    end
  end

  always @(posedge core_clk)
    if (core_watch) begin
      checks++;
      if ($isunknown({late_dac_valid, late_dac_sample}))
        fail("late_dac_valid or late_dac_sample unknown");
      else if (late_compare && {late_dac_valid, late_dac_sample} !== {dac_valid, dac_sample})
        fail("dut_late's DAC outputs differ from dut's");
    end

  // scan_out is not checked, because it is tied off until layout stitches
  // the chains and then shows datapath flip-flops that have no reset.

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  // The core driver keeps the symbol rules itself. Error words run at every
  // cycle, resets included, since the core ignores them while in reset.
  bit core_reset_due  = 1'b0;
  bit hold_symbols    = 1'b0;
  int core_low_left   = CORE_RESET_CYCLES;
  int core_quiet_left = 0;
  bit first_due       = 1'b0;

  always @(negedge core_clk) begin
    if (core_reset_due && core_rst_n) begin
      core_reset_due = 1'b0;
      core_rst_n     = 1'b0;
      core_low_left  = CORE_RESET_CYCLES;
    end else if (!core_rst_n) begin
      core_low_left--;
      if (core_low_left == 0) begin
        core_rst_n      = 1'b1;
        core_quiet_left = QUIET_EDGES;
        first_due       = 1'b1;
      end
    end else if (core_quiet_left > 0) begin
      core_quiet_left--;
    end

    if (!core_rst_n || core_quiet_left > 0 || (first_due && hold_symbols)) begin
      sym_valid = 1'b0;
      sym_first = 1'b0;
    end else if (first_due) begin
      sym_valid = 1'b1;
      sym_first = 1'b1;
      first_due = 1'b0;
      first_blocks_sent++;
    end else begin
      sym_valid = $urandom_range(0, 3) != 0;
      sym_first = 1'b0;
    end
    sym_level = sym_valid ? {$urandom, $urandom} : 'x;

    err_valid = $urandom_range(0, 1);
    err_sign  = err_valid ? $urandom : 'x;
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  task automatic raise_request(logic write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    if (!core_rst_n)
      requests_in_reset++;
  endtask

  task automatic drop_request();
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  // Waits for reg_ack and drops the request at the falling edge after it.
  // The block count at the acknowledge bounds what a read may return.
  task automatic finish_request(output logic [31:0] data, output int blocks);
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b1);
    data   = reg_rdata;
    blocks = blocks_taken;
    @(negedge reg_clk);
    drop_request();
  endtask

  // Every read that the test makes has a known answer. No COMMIT is
  // written, so STATUS has only the history bit, which is given a block of
  // slack either side of 64 blocks after the reset.
  function automatic void check_read(logic [15:0] address, logic [31:0] data,
                                     int blocks_before, int blocks_after,
                                     logic [31:0] expected = 'x, logic [31:0] other = 'x,
                                     string label = "dut");
    reads_checked++;
    case (address)
      ADDR_ID:
        expected = id_value;
      ADDR_STATUS: begin
        expected = '0;
        if (blocks_before > 65)
          expected[2] = 1'b1;
        else if (blocks_after >= 63)
          other = 32'h4;
      end
      ADDR_BLOCK_COUNT:
        if (data[31:16] === '0 && data[15:0] + 1 >= blocks_before && data[15:0] <= blocks_after)
          expected = data;
        else
          fail($sformatf("BLOCK_COUNT read %0d, %0d to %0d blocks were taken during the access",
                         data, blocks_before, blocks_after));
      default: ;
    endcase
    if (!$isunknown(expected) && data !== expected && data !== other)
      fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h%s", label, address, data, expected,
                     $isunknown(other) ? "" : $sformatf(" or 0x%08h", other)));
  endfunction

  // A request is raised at the next falling edge of reg_clk, or at once.
  task automatic read_register(logic [15:0] address, logic [31:0] expected = 'x,
                               logic [31:0] other = 'x, bit now = 1'b0);
    logic [31:0] data;
    int          blocks_before;
    int          blocks_after;
    if (!now)
      @(negedge reg_clk);
    raise_request(1'b0, address, $urandom);
    blocks_before = blocks_taken;
    finish_request(data, blocks_after);
    check_read(address, data, blocks_before, blocks_after, expected, other);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, bit now = 1'b0);
    logic [31:0] data;
    int          blocks;
    if (!now)
      @(negedge reg_clk);
    raise_request(1'b1, address, value);
    finish_request(data, blocks);
    if (data !== '0)
      fail($sformatf("write of 0x%04h returned 0x%08h, not zero", address, data));
  endtask

  task automatic register_traffic(int accesses);
    repeat (accesses)
      case ($urandom_range(0, 4))
        0: read_register(ADDR_ID);
        1: read_register(ADDR_BLOCK_COUNT);
        2: read_register(ADDR_STATUS);
        3: read_register(ADDR_UNMAPPED, '0);
        4: write_register(ADDR_UNMAPPED, $urandom);
      endcase
  endtask

  // Every register of the core at its reset value
  task automatic read_reset_values(logic [31:0] err_delay = '0);
    read_register(ADDR_STATUS);
    read_register(ADDR_BLOCK_COUNT);
    read_register(ADDR_CONTROL, '0);
    read_register(ADDR_ERR_DELAY, err_delay);
    read_register(ADDR_COMMIT, '0);
    read_register(ADDR_C1, '0);
    read_register(ADDR_C2, '0);
    for (int tap = 0; tap < TAPS; tap++) begin
      read_register(ADDR_R0 + tap, '0);
      read_register(ADDR_D0 + tap, DELAY_RESET);
    end
  endtask

  task automatic set_registers(logic [31:0] err_delay);
    write_register(ADDR_CONTROL, ADAPT_ALL);
    write_register(ADDR_ERR_DELAY, err_delay);
    read_register(ADDR_CONTROL, ADAPT_ALL);
    read_register(ADDR_ERR_DELAY, err_delay);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  // Both resets from the all-unknown start
  task automatic power_up();
    #(REG_RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
    requests_at_release++;
    read_register(ADDR_ID, .now(1'b1));
    read_reset_values();
    register_traffic(4);
  endtask

  // Core reset alone. One read is in flight as core_rst_n falls and the
  // next is raised in the reset, so that it meets the core in reset.
  task automatic core_reset_in_flight();
    logic [31:0] data;
    int          blocks_before;
    int          blocks_after;
    set_registers(32'd3);
    register_traffic(3);

    @(negedge reg_clk);
    raise_request(1'b0, ADDR_ID, $urandom);
    blocks_before = blocks_taken;
    repeat (2) @(posedge reg_clk);
    core_reset_due = 1'b1;
    finish_request(data, blocks_after);
    check_read(ADDR_ID, data, blocks_before, blocks_after);

    if (core_rst_n)
      fail("core reset over before the read meant to meet it");
    read_register(ADDR_STATUS);
    read_reset_values();
    register_traffic(3);
  endtask

  // Register reset alone, withdrawing a write. The read at the first edge
  // after the release sees the write done once or not at all.
  task automatic register_reset_alone();
    write_register(ADDR_ERR_DELAY, 32'd2);
    register_traffic(2);

    @(negedge reg_clk);
    raise_request(1'b1, ADDR_ERR_DELAY, 32'd7);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    drop_request();
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    if (reg_rdata !== '0)
      fail("reg_rdata not cleared by the register reset");

    reg_rst_n = 1'b1;
    requests_at_release++;
    read_register(ADDR_ERR_DELAY, 32'd2, 32'd7, .now(1'b1));
    register_traffic(3);
  endtask

  // Core reset alone, meeting a write that the core has taken, so the reset
  // clears it. The master is idle at the release and raises its next
  // request at once.
  task automatic core_reset_then_request();
    logic [31:0] data;
    int          blocks;
    set_registers(32'd9);

    @(negedge reg_clk);
    raise_request(1'b1, ADDR_CONTROL, ADAPT_ALL);
    repeat (2) @(posedge reg_clk);
    core_reset_due = 1'b1;
    finish_request(data, blocks);
    if (data !== '0)
      fail($sformatf("write of CONTROL returned 0x%08h, not zero", data));

    if (core_rst_n)
      fail("CONTROL write not acknowledged within the core reset");
    else
      @(posedge core_rst_n);
    requests_at_release++;
    write_register(ADDR_ERR_DELAY, 32'd6, .now(1'b1));
    read_reset_values(32'd6);
    register_traffic(3);
  endtask

  // Core reset alone with the symbols held back, so that reads show that
  // no block is counted before the first
  task automatic core_reset_held_back();
    hold_symbols = 1'b1;
    @(negedge reg_clk);
    core_reset_due = 1'b1;
    @(posedge core_rst_n);
    core_wait(QUIET_EDGES + 2);
    read_register(ADDR_BLOCK_COUNT);
    read_register(ADDR_STATUS);
    if (blocks_taken != 0)
      fail("symbols not held back");
    hold_symbols = 1'b0;
    register_traffic(3);
  endtask

  // Both resets together, withdrawing a write
  task automatic both_resets();
    set_registers(32'd4);

    @(negedge reg_clk);
    raise_request(1'b1, ADDR_ERR_DELAY, 32'd11);
    @(posedge reg_clk);
    core_reset_due = 1'b1;
    @(negedge core_rst_n);
    reg_rst_n = 1'b0;
    drop_request();
    #(REG_RESET_CYCLES * REG_PERIOD);

    reg_rst_n = 1'b1;
    requests_at_release++;
    read_register(ADDR_ERR_DELAY, '0, .now(1'b1));
    read_reset_values();
    register_traffic(3);
  endtask

  // A write left in the register domain as power-up or a scan shift leaves
  // it, placed once the core reset has acted, with the core reset over
  // before the register reset acts. The write must never be carried out,
  // and with CONTROL never written the core must not adapt.
  task automatic held_request(logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    core_reset_due = 1'b1;
    @(negedge core_rst_n);
    core_wait(SYNC_EDGES + 1);

    @(negedge reg_clk);
    dut.u_regs.xfer_req          = 1'b1;
    dut.u_regs.xfer_write        = 1'b1;
    dut.u_regs.xfer_addr         = address;
    dut.u_regs.xfer_wdata        = data;
    dut.u_regs.reg_ack           = 1'b0;
    dut.u_regs.u_sync_ack.first  = 1'b0;
    dut.u_regs.u_sync_ack.second = 1'b0;
    dut.u_reg_cdc.xfer_ack       = 1'b0;
    dut.u_reg_cdc.reading        = 1'b0;
    held_open  = 1'b1;
    held_acked = 1'b0;
    held_starts++;

    if (!core_rst_n)
      @(posedge core_rst_n);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    read_reset_values();
    core_wait(TRAFFIC_CYCLES);
    read_register(ADDR_CONTROL, '0);
    read_register(ADDR_C1, '0);
    read_register(ADDR_C2, '0);
    for (int tap = 0; tap < TAPS; tap++)
      read_register(ADDR_R0 + tap, '0);
  endtask

  task automatic held_requests();
    held_request(ADDR_CONTROL, 32'h0000_0F01);
    core_wait(60);
    held_request(ADDR_COMMIT, 32'h0000_7FFF);
    core_wait(60);
    held_request(ADDR_ERR_DELAY, 32'h0000_000F);
    core_wait(60);
  endtask

  task automatic mid_traffic_resets();
    core_reset_in_flight();
    core_wait(60);
    register_reset_alone();
    core_wait(60);
    core_reset_then_request();
    core_wait(60);
    core_reset_held_back();
    core_wait(60);
    both_resets();
    core_wait(60);
    held_requests();
  endtask

  // dut_late's register master, one read at a time
  task automatic late_read(logic [15:0] address, logic [31:0] expected = 'x);
    logic [31:0] data;
    int          blocks_before;
    int          edges;
    @(negedge reg_clk);
    late_reg_write = 1'b0;
    late_reg_addr  = address;
    late_reg_wdata = $urandom;
    late_reg_req   = 1'b1;
    late_open      = 1'b1;
    blocks_before  = blocks_taken;
    late_reads++;

    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (late_reg_ack !== 1'b1 && edges <= ACK_LIMIT);
    data = late_reg_rdata;
    if (late_reg_ack !== 1'b1)
      fail($sformatf("no late_reg_ack %0d reg_clk cycles after the request", ACK_LIMIT));
    else
      check_read(address, data, blocks_before, blocks_taken, expected, 'x, "dut_late");

    @(negedge reg_clk);
    late_reg_req   = 1'b0;
    late_reg_write = 1'bx;
    late_reg_addr  = 'x;
    late_reg_wdata = 'x;
  endtask

  // Both resets of dut_late from the all-unknown start, the register reset
  // asserted after the core reset ends, then traffic with adaptation off
  task automatic late_power_up();
    @(posedge core_rst_n);
    late_compare = 1'b1;
    @(negedge reg_clk);
    late_reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    late_reg_rst_n = 1'b1;

    late_read(ADDR_ID);
    late_read(ADDR_STATUS);
    late_read(ADDR_BLOCK_COUNT);
    late_read(ADDR_CONTROL, '0);
    late_read(ADDR_ERR_DELAY, '0);
    late_read(ADDR_COMMIT, '0);
    late_read(ADDR_C1, '0);
    late_read(ADDR_C2, '0);
    for (int tap = 0; tap < TAPS; tap++) begin
      late_read(ADDR_R0 + tap, '0);
      late_read(ADDR_D0 + tap, DELAY_RESET);
    end

    core_wait(TRAFFIC_CYCLES);
    late_read(ADDR_CONTROL, '0);
    late_read(ADDR_C1, '0);
    late_read(ADDR_C2, '0);
    for (int tap = 0; tap < TAPS; tap++)
      late_read(ADDR_R0 + tap, '0);
    late_compare = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("id=%h", id_value));
    fork
      begin
        wait (core_rst_n);
        core_watch = 1'b1;
      end
      begin
        wait (reg_rst_n);
        last_rdata = reg_rdata;
        reg_watch  = 1'b1;
      end
    join_none

    fork
      power_up();
      late_power_up();
    join
    core_wait(100);
    mid_traffic_resets();

    @(negedge core_clk);
    core_half = ECO_HALF;
    core_wait(100);
    mid_traffic_resets();

    @(negedge reg_clk);
    if (request_open)
      fail("request still open at the end");
    if (first_blocks_sent != 15 || first_blocks_out != first_blocks_sent)
      fail($sformatf("%0d first blocks sent, %0d seen at the latency, 15 expected",
                     first_blocks_sent, first_blocks_out));
    if (withdrawn != 4)
      fail($sformatf("%0d requests withdrawn by a register reset, 4 expected", withdrawn));
    if (requests_in_reset < 2 || requests_at_release != 7 || acks_in_core_reset < 2)
      fail($sformatf("%0d requests raised in a core reset, %0d at a release, %0d acknowledged in a core reset",
                     requests_in_reset, requests_at_release, acks_in_core_reset));
    if (latency_checks == 0 || reads_checked == 0 || accesses_timed == 0)
      fail("no latency, read data or access time checked");
    if (late_reads != 23 || held_starts != 6)
      fail($sformatf("%0d reads of dut_late, 23 expected, %0d requests left in the register domain, 6 expected",
                     late_reads, held_starts));

    $display("XCHECK %0d checks, %0d output errors, %0d input rules broken", checks, failures, rule_breaks);
    $display("XCHECK %0d first blocks out, %0d latency checks, %0d reads checked, %0d accesses timed (%0d to %0d reg_clk cycles)",
             first_blocks_out, latency_checks, reads_checked, accesses_timed, access_fastest, access_slowest);
    $display("XCHECK %0d acknowledges, %0d in a core reset, %0d requests raised in a core reset, %0d at a release, %0d withdrawn",
             acks, acks_in_core_reset, requests_in_reset, requests_at_release, withdrawn);
    $display("XCHECK core reset ended first: %0d reads of dut_late, %0d requests left in the register domain, %0d reg_ack for them",
             late_reads, held_starts, held_acks);
    if (failures == 0 && rule_breaks == 0 && checks > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #30000;
    fail("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
