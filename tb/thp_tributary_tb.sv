// ----------------------------------------------------------------------------
// thp_tributary_tb.sv
// Self-checking testbench of the tributary precoder
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_tributary_tb;

  import thp_reference_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          sym_valid  = 1'b0;
  logic [63:0]   sym_level  = '0;
  logic          err_valid  = 1'b0;
  logic [31:0]   err_sign   = '0;
  logic          reg_clk    = 1'b0;
  logic          reg_rst_n  = 1'b0;
  logic          reg_req    = 1'b0;
  logic          reg_write  = 1'b0;
  logic [15:0]   reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  logic          scan_en    = 1'b0;
  logic [63:0]   scan_in    = '0;
  wire           dac_valid;
  wire  [255:0]  dac_sample;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [63:0]   scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int NEVER          = 32'h3FFF_FFFF;
  localparam int CORE_RESET_MIN = 48;
  localparam int REG_RESET_MIN  = 8;
  localparam int OUTPUT_WINDOW  = 4;
  localparam int MAX_LATENCY    = 31;
  localparam int ACCESS_LIMIT   = 12;
  localparam int REQUESTS       = 4096;
  localparam int VECTOR_BLOCKS  = 256;
  localparam int MIN_TAPS       = 4;
  localparam int COUNT_SPAN     = 65536;
  localparam int COMMIT_LEAD    = 40;
  localparam int FIXED_BLOCK    = 160;

  // sym_valid is low at the first four rising edges after core_rst_n rises,
  // so the first block may be sent at the fifth (+send_edge). Each release
  // raises the pin at the nominal time or, standing in for a synchronizer
  // that resolves one edge late, one core cycle later (+late_release, in
  // percent); the send rule is counted from the nominal time in both cases.
  // +request_in_reset makes the register master break its reset rule.
  int    send_edge        = 5;
  int    late_percent     = 50;
  bit    request_in_reset = 1'b0;

  string test_name   = "workload";
  int    seed        = 1;
  int    phase_step  = 0;
  real   core_period = 0.7042;
  real   reg_half    = 2.0;
  int    taps        = 0;

  thp_reference model = new();

  // ==========================================================================
  // Checks
  // ==========================================================================

  string group_order [$];
  int    group_checks [string];
  int    group_errors [string];
  int    total_errors  = 0;
  int    printed       = 0;

  function automatic void note_group(string group);
    if (!group_checks.exists(group)) begin
      group_order.push_back(group);
      group_checks[group] = 0;
      group_errors[group] = 0;
    end
  endfunction

  function automatic void check(bit ok, string group, string message);
    note_group(group);
    group_checks[group]++;
    if (!ok) begin
      group_errors[group]++;
      total_errors++;
      if (printed < 60) begin
        $display("ERROR %0.1f ns [%s] %s", $realtime, group, message);
        printed++;
      end
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic logic [63:0] random_word64();
    return {random_next(), random_next()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  realign_request = 1'b0;
  real realign_offset  = 0.0;

  initial begin : clocks
    real offset;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("phase=%d", phase_step));
    offset = 0.013 + core_period * (phase_step % 16) / 16.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(offset);
        forever begin
          #(reg_half) reg_clk = 1'b1;
          #(reg_half) reg_clk = 1'b0;
          // A realignment only stretches the low phase, so reg_clk never
          // runs faster than its period.
          if (realign_request) begin
            @(posedge core_clk);
            #(realign_offset);
            realign_request = 1'b0;
          end
        end
      end
    join
  end

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  typedef enum int {SYMBOLS_OFF, SYMBOLS_RANDOM, SYMBOLS_CONSTANT, SYMBOLS_VECTORS} symbol_mode_t;
  typedef enum int {ERRORS_OFF, ERRORS_CHANNEL, ERRORS_FORCED, ERRORS_RANDOM} error_mode_t;

  symbol_mode_t symbol_mode     = SYMBOLS_OFF;
  int           gap_percent     = 0;
  int           gap_longest     = 1;
  int           gap_left        = 0;
  bit           hold_traffic    = 1'b0;
  bit           gap_at [int];
  logic [63:0]  pattern_at [int];
  int           background_code = 1;
  logic [31:0]  impulse_lanes [int];

  error_mode_t  error_mode      = ERRORS_OFF;
  int           drop_percent    = 0;
  int           junk_percent    = 0;
  int           random_percent  = 50;
  int           channel_g1      = 0;
  int           channel_g2      = 0;
  int           channel_rho     = 0;
  int           channel_delay   = 448;
  int           forced_tap      = 0;
  bit           forced_up       = 1'b1;
  int           forced_from     = NEVER;
  int           forced_to       = -1;
  bit           error_hold      = 1'b0;
  int           error_quiet     = 0;

  logic [319:0] vectors [VECTOR_BLOCKS];
  bit           vector_check    = 1'b0;

  // impulse runs
  bit           impulse_check   = 1'b0;
  int           impulse_at [int];
  int           phase_first [5];
  int           phase_delay [4];

  // ==========================================================================
  // Core side: reset, model, outputs and inputs
  // ==========================================================================

  int           cycle              = 0;
  int           epoch              = 0;
  int           latency            = -1;
  int           first_accept_cycle = -1;
  int           first_epoch        = 0;
  int           accept_from        = NEVER;
  bit           core_low           = 1'b1;
  int           core_reset_left    = CORE_RESET_MIN;
  int           core_reset_length  = CORE_RESET_MIN;
  int           core_reset_countdown = -1;
  int           core_reset_count   = 0;
  int           pin_rise_cycle     = -1;
  bit           release_late       = 1'b0;
  int           releases_nominal   = 0;
  int           releases_late      = 0;
  real          core_assert_time   = 0.0;
  real          core_release_time  = 1.0e9;
  int           window_end         = OUTPUT_WINDOW + 2;
  bit           window_initial     = 1'b1;
  int           last_symbols_cycle = -100;

  int           ring_block   [64];
  int           ring_epoch   [64];
  int           ring_cycle   [64];
  bit           ring_gap     [64];
  logic [63:0]  ring_symbols [64];
  int           shown_block  [64];
  int           shown_cycle  [64];
  bit           word_valid   [64];
  int           word_block   [64];
  int           word_cycle   [64];
  int           word_epoch   [64];
  int           word_enables [64];
  logic [31:0]  word_signs   [64];
  bit           pending_valid [64];
  int           pending_cycle [64];
  logic [31:0]  pending_signs [64];
  logic [255:0] expected [RECORDS];

  int           accepted_total   = 0;
  int           epoch_accepted   = 0;
  int           epoch_shown      = 0;
  int           shown_total      = 0;
  int           gaps_sent        = 0;
  int           gaps_shown       = 0;
  int           first_shown_cycle = -1;
  int           last_shown_cycle  = -1;
  int           words_used       = 0;
  int           sample_reports   = 0;

  // read window of the register master, filled with model values
  bit           window_open  = 1'b0;
  int           window_address;
  int           window_values [$];

  initial begin
    for (int i = 0; i < 64; i++) begin
      ring_block[i]    = -1;
      ring_epoch[i]    = -1;
      ring_cycle[i]    = -100;
      ring_gap[i]      = 1'b0;
      ring_symbols[i]  = '0;
      shown_block[i]   = -1;
      shown_cycle[i]   = -100;
      word_valid[i]    = 1'b0;
      word_block[i]    = -1;
      word_cycle[i]    = -100;
      word_epoch[i]    = -1;
      word_enables[i]  = 0;
      word_signs[i]    = '0;
      pending_valid[i] = 1'b0;
      pending_cycle[i] = -100;
      pending_signs[i] = '0;
    end
    for (int r = 0; r < RECORDS; r++) expected[r] = '0;
  end

  function automatic void add_window_value(int value);
    foreach (window_values[i])
      if (window_values[i] == value) return;
    window_values.push_back(value);
  endfunction

  function automatic int impulse_value(int n);
    int b;
    int p;
    b = n / LANES;
    p = -1;
    for (int q = 0; q < 4; q++)
      if (b >= phase_first[q] && b < phase_first[q + 1]) p = q;
    if (impulse_at.exists(n)) return -96;
    if (p >= 0 && impulse_at.exists(n - phase_delay[p])) return -31;
    return -32;
  endfunction

  function automatic void report_samples(int b, logic [255:0] want, logic [255:0] got);
    int shown;
    shown = 0;
    if (sample_reports >= 6) return;
    sample_reports++;
    for (int i = 0; i < LANES && shown < 6; i++)
      if (got[8*i +: 8] !== want[8*i +: 8]) begin
        $display("       block %0d lane %0d: expected %0d, got %0d", b, i,
                 $signed(want[8*i +: 8]), $signed(got[8*i +: 8]));
        shown++;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Model at the edge that starts the cycle
  // --------------------------------------------------------------------------

  function automatic void model_edge();
    int slot;
    slot = (cycle - 4) & 63;
    if (word_valid[slot] && word_cycle[slot] == cycle - 4) begin
      word_valid[slot] = 1'b0;
      if (word_epoch[slot] == epoch) begin
        model.adapt(word_block[slot], word_signs[slot], word_enables[slot]);
        words_used++;
      end
    end
    slot = (cycle - 2) & 63;
    if (ring_block[slot] >= 0 && ring_cycle[slot] == cycle - 2 && ring_epoch[slot] == epoch)
      expected[ring_block[slot] % RECORDS] = model.process_block(ring_block[slot], ring_symbols[slot],
                                                                 ring_gap[slot]);
  endfunction

  // --------------------------------------------------------------------------
  // Outputs of the cycle
  // --------------------------------------------------------------------------

  function automatic int check_outputs();
    int slot;
    int shown;
    int stale;
    bit gap;
    bit stale_gap;
    logic [255:0] want;
    logic [255:0] independent;
    string text;

    shown     = -1;
    stale     = -1;
    gap       = 1'b0;
    stale_gap = 1'b0;
    if (latency >= 0) begin
      slot = (cycle - latency) & 63;
      if (ring_cycle[slot] == cycle - latency && ring_block[slot] >= 0) begin
        if (ring_epoch[slot] == epoch) begin
          shown = ring_block[slot];
          gap   = ring_gap[slot];
        end
        if (ring_epoch[slot] == epoch - 1) begin
          stale     = ring_block[slot];
          stale_gap = ring_gap[slot];
        end
      end
    end

    // reset window: in-flight blocks may still leave or be dropped
    if (cycle <= window_end) begin
      if (!window_initial) begin
        check((dac_valid === 1'b0 && dac_sample === '0) ||
              (dac_valid === 1'b1 && stale >= 0 && !stale_gap && dac_sample === expected[stale % RECORDS]),
              "reset", $sformatf("cycle %0d: output in the reset window is neither zero nor an in-flight block", cycle));
      end
      return -1;
    end

    // latency from the first block
    if (latency < 0 && dac_valid === 1'b1) begin
      if (first_accept_cycle >= 0 && epoch == first_epoch) begin
        latency = cycle - first_accept_cycle;
        check(latency >= 2 && latency <= MAX_LATENCY, "latency",
              $sformatf("latency %0d cycles is outside 2 to %0d", latency, MAX_LATENCY));
        $display("INFO latency %0d core cycles", latency);
        if (latency < 2 || latency > MAX_LATENCY) latency = -1;
        else shown = 0;
      end else begin
        check(1'b0, "latency", "dac_valid high before any block was accepted");
      end
    end

    // gap blocks leave as zero samples with dac_valid low
    if (shown >= 0 && gap) begin
      check(dac_valid === 1'b0 && dac_sample === '0, "gaps",
            $sformatf("block %0d is a gap: dac_valid %b, dac_sample %0s", shown, dac_valid,
                      dac_sample === '0 ? "zero" : "not zero"));
      gaps_shown++;
      return -1;
    end

    if (shown >= 0) begin
      want = expected[shown % RECORDS];
      if (dac_valid !== 1'b1 || dac_sample !== want) begin
        text = dac_valid !== 1'b1 ? $sformatf("block %0d expected in cycle %0d, dac_valid %b", shown, cycle, dac_valid)
                                  : $sformatf("block %0d: samples differ from the reference", shown);
        check(1'b0, "samples", text);
        if (dac_valid === 1'b1) report_samples(shown, want, dac_sample);
      end else begin
        check(1'b1, "samples", "");
      end
      epoch_shown++;
      shown_total++;
      if (first_shown_cycle < 0) first_shown_cycle = cycle;
      last_shown_cycle = cycle;

      if (vector_check && shown < VECTOR_BLOCKS) begin
        check(want === vectors[shown][255:0], "vectors",
              $sformatf("block %0d: SV reference differs from the vector file", shown));
        if (want !== vectors[shown][255:0]) report_samples(shown, vectors[shown][255:0], want);
        check(dac_sample === vectors[shown][255:0], "vectors",
              $sformatf("block %0d: design differs from the vector file", shown));
      end

      if (impulse_check && shown < phase_first[4]) begin
        for (int i = 0; i < LANES; i++) independent[8*i +: 8] = 8'(impulse_value(LANES * shown + i));
        check(dac_sample === independent, "impulse",
              $sformatf("block %0d differs from the impulse pattern", shown));
        if (dac_sample !== independent) report_samples(shown, independent, dac_sample);
      end
    end else begin
      check(dac_valid === 1'b0 && dac_sample === '0, "samples",
            $sformatf("cycle %0d: with no block, dac_valid %b and dac_sample must be zero", cycle, dac_valid));
    end
    return shown;
  endfunction

  // --------------------------------------------------------------------------
  // Reset pin
  // --------------------------------------------------------------------------

  function automatic void assert_core_reset();
    core_rst_n        = 1'b0;
    core_low          = 1'b1;
    core_reset_left   = core_reset_length;
    pin_rise_cycle    = -1;
    epoch++;
    model.reset();
    window_end        = cycle + OUTPUT_WINDOW;
    window_initial    = 1'b0;
    accept_from       = NEVER;
    core_assert_time  = $realtime;
    core_reset_count++;
    epoch_accepted    = 0;
    epoch_shown       = 0;
  endfunction

  function automatic void update_core_reset();
    if (core_reset_countdown == 0) begin
      core_reset_countdown = -1;
      assert_core_reset();
    end else if (core_reset_countdown > 0) begin
      core_reset_countdown--;
    end else if (pin_rise_cycle == cycle) begin
      core_rst_n        = 1'b1;
      core_release_time = $realtime;
      pin_rise_cycle    = -1;
    end else if (core_low) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        core_low     = 1'b0;
        accept_from  = cycle + send_edge - 1;
        release_late = chance(late_percent);
        if (release_late) begin
          pin_rise_cycle = cycle + 1;
          releases_late++;
        end else begin
          core_rst_n        = 1'b1;
          core_release_time = $realtime;
          releases_nominal++;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Inputs of the cycle
  // --------------------------------------------------------------------------

  function automatic bit next_is_gap(int block);
    if (gap_at.exists(block)) return 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if (chance(gap_percent)) begin
      gap_left = chance(50) ? 0 : random_range(1, gap_longest) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_inputs(int shown);
    bit          accepting;
    int          next_block;
    logic        valid;
    logic [63:0] level;
    logic        word;
    logic [31:0] signs;
    int          delay;
    int          slot;
    int          target;
    int          b;
    bit          quiet;

    accepting  = !core_low && cycle >= accept_from;
    next_block = model.count;

    // symbols
    valid = 1'b0;
    level = random_word64();
    case (symbol_mode)
      SYMBOLS_RANDOM: valid = !next_is_gap(next_block);
      SYMBOLS_CONSTANT: begin
        valid = !next_is_gap(next_block);
        for (int i = 0; i < LANES; i++) level[2*i +: 2] = 2'(background_code);
        if (impulse_lanes.exists(next_block))
          for (int i = 0; i < LANES; i++)
            if (impulse_lanes[next_block][i]) level[2*i +: 2] = 2'd0;
      end
      SYMBOLS_VECTORS: begin
        if (next_block < VECTOR_BLOCKS) begin
          valid = 1'b1;
          level = vectors[next_block][319:256];
        end
      end
      default: valid = 1'b0;
    endcase
    if (pattern_at.exists(next_block)) begin
      valid = 1'b1;
      level = pattern_at[next_block];
    end
    if (hold_traffic) valid = 1'b0;

    // Quiet from the nominal release of core_rst_n up to the send edge.
    // While the pin is low, sym_valid runs on and must be ignored.
    if (!core_low && !accepting) valid = 1'b0;
    sym_valid = valid;
    sym_level = level;

    slot = cycle & 63;
    ring_cycle[slot] = cycle;
    ring_block[slot] = -1;
    b = accepting ? model.accept(valid) : -1;
    if (b >= 0) begin
      ring_block[slot]   = b;
      ring_epoch[slot]   = epoch;
      ring_gap[slot]     = !valid;
      ring_symbols[slot] = level;
      if (valid) begin
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
          first_epoch        = epoch;
        end
        last_symbols_cycle = cycle;
        accepted_total++;
        epoch_accepted++;
      end else begin
        gaps_sent++;
      end
    end

    // error words
    delay = 8 + model.err_delay;
    if (shown >= 0 && error_mode == ERRORS_CHANNEL) begin
      target = (cycle + delay) & 63;
      pending_valid[target] = 1'b1;
      pending_cycle[target] = cycle + delay;
      pending_signs[target] = model.channel(shown, channel_g1, channel_g2, channel_rho, channel_delay);
    end

    word  = 1'b0;
    signs = random_next();
    quiet = error_hold || error_quiet > 0;
    if (error_quiet > 0) error_quiet--;
    if (!quiet) begin
      case (error_mode)
        ERRORS_CHANNEL: begin
          if (pending_valid[slot] && pending_cycle[slot] == cycle) begin
            if (!chance(drop_percent)) begin
              word  = 1'b1;
              signs = pending_signs[slot];
            end
          end else if (chance(junk_percent)) begin
            word = 1'b1;
          end
        end
        ERRORS_FORCED: begin
          target = (cycle - delay) & 63;
          if (next_block >= forced_from && next_block <= forced_to &&
              shown_cycle[target] == cycle - delay && shown_block[target] >= 0) begin
            word  = 1'b1;
            signs = model.forced(shown_block[target], forced_tap, forced_up);
          end
        end
        ERRORS_RANDOM: word = chance(random_percent);
        default: word = 1'b0;
      endcase
    end
    pending_valid[slot] = 1'b0;
    err_valid = word;
    err_sign  = signs;

    // a word counts only for a block with symbols, so gaps drop theirs
    word_valid[slot] = 1'b0;
    if (accepting && word) begin
      target = (cycle - delay) & 63;
      if (shown_cycle[target] == cycle - delay && shown_block[target] >= 0) begin
        word_valid[slot]   = 1'b1;
        word_block[slot]   = shown_block[target];
        word_cycle[slot]   = cycle;
        word_epoch[slot]   = epoch;
        word_enables[slot] = model.control;
        word_signs[slot]   = signs;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // One core cycle, at the falling edge
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin : core_cycle
    int shown;
    model_edge();
    shown = check_outputs();
    shown_block[cycle & 63] = shown;
    shown_cycle[cycle & 63] = cycle;
    update_core_reset();
    drive_inputs(shown);
    if (window_open) add_window_value(model.read(window_address));
    cycle++;
  end

  // ==========================================================================
  // Register master and port monitor
  // ==========================================================================

  typedef struct {
    int id;
    bit write;
    int address;
    int data;
    int reset_after;
    int core_reset_after;
    bit both_resets;
    bit in_reset;
    bit after_release;
    bit check_read;
    int ahead;
    bit resolve;
    bit expect_late;
  } request_t;

  typedef enum int {PORT_IDLE, PORT_WAIT, PORT_HOLD} port_state_t;

  request_t     request_queue [$];
  request_t     current;
  port_state_t  port_state        = PORT_IDLE;
  int           next_id           = 0;
  int           reg_cycle         = 0;
  int           raise_cycle       = 0;
  real          raise_time        = 0.0;
  bit           reg_low           = 1'b1;
  int           reg_reset_left    = REG_RESET_MIN;
  int           reg_reset_length  = REG_RESET_MIN;
  int           reg_reset_at      = -1;
  int           reg_assert_cycle  = -100;
  int           reg_release_cycle = 0;
  int           reg_reset_count   = 0;
  int           cancelled_id      = -1;
  bit           previous_ack      = 1'b0;
  logic [31:0]  last_rdata        = '0;
  bit           rdata_may_clear   = 1'b1;
  bit           monitor_on        = 1'b0;
  bit           held_errors       = 1'b0;
  int           raise_applied     = 0;
  bit           raise_in_core_reset = 1'b0;
  int           late_acks         = 0;

  bit           request_done      [REQUESTS];
  bit           request_cancelled [REQUESTS];
  int           request_acks      [REQUESTS];
  logic [31:0]  request_rdata     [REQUESTS];
  int           request_count     [REQUESTS];
  int           request_raise_count [REQUESTS];
  int           request_data      [REQUESTS];
  bit           request_met_apply [REQUESTS];
  bit           request_armed_at_raise [REQUESTS];
  bit           request_armed_at_ack   [REQUESTS];
  real          request_ack_time  [REQUESTS];
  real          request_raise_time [REQUESTS];

  initial begin
    for (int i = 0; i < REQUESTS; i++) begin
      request_done[i]       = 1'b0;
      request_cancelled[i]  = 1'b0;
      request_acks[i]       = 0;
      request_rdata[i]      = '0;
      request_count[i]      = 0;
      request_raise_count[i] = 0;
      request_data[i]       = 0;
      request_met_apply[i]  = 1'b0;
      request_ack_time[i]   = 0.0;
      request_raise_time[i] = 0.0;
    end
  end

  function automatic void finish_request(bit cancelled);
    int id;
    bit disturbed;
    int taken;
    string text;
    id = current.id % REQUESTS;
    disturbed = core_assert_time >= raise_time;
    request_done[id]      = 1'b1;
    request_cancelled[id] = cancelled;
    request_count[id]     = model.count;
    request_ack_time[id]  = $realtime;
    if (held_errors) begin
      held_errors = 1'b0;
      error_hold  = 1'b0;
      error_quiet = 8;
    end
    window_open = 1'b0;
    if (cancelled) return;

    request_acks[id]++;
    request_rdata[id] = reg_rdata;
    if (current.write) begin
      check(reg_rdata === 32'h0, "protocol",
            $sformatf("write of 0x%04h acknowledged with reg_rdata 0x%08h", current.address, reg_rdata));
      if (!disturbed && current.address == ADDR_COMMIT) finish_commit(id);
      else if (!disturbed) model.write(current.address, current.data);
    end else if (current.check_read && !disturbed) begin
      add_window_value(model.read(current.address));
      text = "";
      foreach (window_values[i]) text = {text, $sformatf(" 0x%08h", window_values[i])};
      check(reg_rdata inside {window_values}, "registers",
            $sformatf("read of 0x%04h returned 0x%08h, expected one of%s", current.address, reg_rdata, text));
    end

    // access time, only when neither reset has been near the access
    taken = reg_cycle - (raise_cycle + 1);
    if (!disturbed && !current.in_reset && !raise_in_core_reset && raise_time > core_release_time + 8.0 * core_period &&
        raise_cycle > reg_release_cycle + 3 && reg_assert_cycle < raise_cycle) begin
      check(taken <= ACCESS_LIMIT, "protocol",
            $sformatf("access to 0x%04h took %0d reg_clk cycles from acceptance", current.address, taken));
    end
  endfunction

  // The model takes a COMMIT at its acknowledge, after the core did. The
  // two agree only while no commit applied during the access and the named
  // block had not been reached, so the bench insists on both; a test that
  // writes COMMIT into an apply resolves the outcome itself. A commit meant
  // to be late runs only over gaps, where its exact block does not show.
  function automatic void finish_commit(int id);
    int ahead;
    request_met_apply[id]    = model.applied != raise_applied;
    request_armed_at_ack[id] = model.armed;
    if (current.resolve) return;
    check(!request_met_apply[id], "bench",
          $sformatf("COMMIT %0d met an apply during its access", current.data & 'hFFFF));
    ahead = ((current.data & 'hFFFF) - (model.count & 'hFFFF)) & 'hFFFF;
    if (current.expect_late) begin
      check(!model.armed && ahead >= 32768 && hold_traffic && last_symbols_cycle < cycle - 2 * MAX_LATENCY - 24,
            "bench", $sformatf("COMMIT %0d meant to be late was not written over gaps", current.data & 'hFFFF));
    end else begin
      check(model.armed || ahead < 32768, "bench",
            $sformatf("COMMIT %0d acknowledged %0d blocks after its block", current.data & 'hFFFF, 65536 - ahead));
    end
    model.write(ADDR_COMMIT, current.data);
  endfunction

  function automatic void assert_reg_reset();
    reg_rst_n        = 1'b0;
    reg_low          = 1'b1;
    reg_reset_left   = reg_reset_length;
    reg_assert_cycle = reg_cycle;
    rdata_may_clear  = 1'b1;
    reg_reset_count++;
    if (port_state == PORT_WAIT) begin
      cancelled_id = current.id % REQUESTS;
      finish_request(1'b1);
      if (current.both_resets && core_reset_countdown < 0 && !core_low) core_reset_countdown = 0;
    end
    if (port_state != PORT_IDLE) begin
      reg_req    = 1'b0;
      port_state = PORT_IDLE;
    end
  endfunction

  function automatic void raise_request();
    current = request_queue.pop_front();
    if (current.ahead >= 0) current.data = (model.count + current.ahead) & 'hFFFF;
    request_data[current.id % REQUESTS]           = current.data;
    request_raise_count[current.id % REQUESTS]    = model.count;
    request_armed_at_raise[current.id % REQUESTS] = model.armed;
    raise_applied       = model.applied;
    raise_in_core_reset = core_rst_n !== 1'b1;
    reg_req   = 1'b1;
    reg_write = current.write;
    reg_addr  = 16'(current.address);
    reg_wdata = current.write ? 32'(current.data) : random_next();
    raise_cycle = reg_cycle;
    raise_time  = $realtime;
    request_raise_time[current.id % REQUESTS] = raise_time;
    port_state  = PORT_WAIT;
    if (current.write && (current.address == ADDR_CONTROL || current.address == ADDR_ERR_DELAY)) begin
      held_errors = 1'b1;
      error_hold  = 1'b1;
    end
    if (!current.write && current.check_read) begin
      window_values.delete();
      window_address = current.address;
      add_window_value(model.read(current.address));
      window_open = 1'b1;
    end
    if (current.core_reset_after >= 0) core_reset_countdown = current.core_reset_after;
    if (current.reset_after > 0) reg_reset_at = reg_cycle + current.reset_after;
    if (current.reset_after == 0) assert_reg_reset();
  endfunction

  function automatic bit may_raise();
    if (request_queue.size() == 0) return 1'b0;
    if (request_queue[0].after_release && reg_release_cycle != reg_cycle) return 1'b0;
    return !reg_low || (request_queue[0].in_reset && request_in_reset);
  endfunction

  // The master keeps reg_req low through a register reset.
  always @(posedge reg_clk) begin
    request_low_in_reset: assert (reg_rst_n !== 1'b0 || reg_req === 1'b0)
      else check(1'b0, "protocol", "reg_req high while reg_rst_n is low");
  end

  always @(negedge reg_clk) begin : reg_cycle_step
    reg_cycle++;

    // monitor
    if (!monitor_on && reg_cycle >= 5 && !reg_low) begin
      monitor_on = 1'b1;
      last_rdata = reg_rdata;
    end
    if (monitor_on) begin
      check(!$isunknown(reg_ack) && !$isunknown(reg_rdata), "protocol", "reg_ack or reg_rdata unknown");
      if (reg_ack === 1'b1) begin
        check(!previous_ack, "protocol", "reg_ack high for more than one cycle");
        check(!reg_low || reg_cycle <= reg_assert_cycle + 2, "protocol", "reg_ack while the register port is in reset");
        if (port_state != PORT_WAIT) begin
          if (cancelled_id >= 0 && reg_cycle <= reg_assert_cycle + 2) begin
            request_acks[cancelled_id]++;
            late_acks++;
            check(request_acks[cancelled_id] <= 1, "protocol", "second reg_ack for a cancelled access");
          end else begin
            check(1'b0, "protocol", $sformatf("reg_ack without a request in reg cycle %0d", reg_cycle));
          end
        end
        last_rdata = reg_rdata;
      end else if (reg_rdata !== last_rdata) begin
        if (rdata_may_clear && reg_rdata === 32'h0) begin
          last_rdata = '0;
        end else begin
          check(1'b0, "protocol", $sformatf("reg_rdata changed to 0x%08h without reg_ack", reg_rdata));
          last_rdata = reg_rdata;
        end
      end
    end
    previous_ack = reg_ack === 1'b1;
    if (rdata_may_clear && !reg_low && reg_cycle > reg_release_cycle + 4) rdata_may_clear = 1'b0;

    // acknowledge
    if (port_state == PORT_WAIT) begin
      if (reg_ack === 1'b1) begin
        finish_request(1'b0);
        port_state = PORT_HOLD;
      end else if (reg_cycle - raise_cycle > 400) begin
        check(1'b0, "protocol", $sformatf("no reg_ack for the access to 0x%04h", current.address));
        finish_request(1'b1);
        reg_req    = 1'b0;
        port_state = PORT_IDLE;
      end
    end

    // register reset pin
    if (reg_reset_at == reg_cycle) begin
      reg_reset_at = -1;
      assert_reg_reset();
    end else if (reg_low) begin
      reg_reset_left--;
      if (reg_reset_left <= 0) begin
        reg_rst_n         = 1'b1;
        reg_low           = 1'b0;
        reg_release_cycle = reg_cycle;
      end
    end

    // next request; the old one is held through the edge after reg_ack
    if (port_state == PORT_HOLD) begin
      if (may_raise()) raise_request();
      else begin
        reg_req    = 1'b0;
        port_state = PORT_IDLE;
      end
    end else if (port_state == PORT_IDLE) begin
      if (may_raise()) raise_request();
      else reg_req = 1'b0;
    end
  end

  // ==========================================================================
  // Register access tasks
  // ==========================================================================

  function automatic int issue(bit write, int address, int data, int reset_after = -1,
                               int core_reset_after = -1, bit in_reset = 1'b0,
                               bit after_release = 1'b0, bit check_read = 1'b1,
                               bit both_resets = 1'b0);
    request_t request;
    request.id               = next_id;
    request.write            = write;
    request.address          = address;
    request.data             = data;
    request.reset_after      = reset_after;
    request.core_reset_after = core_reset_after;
    request.both_resets      = both_resets;
    request.in_reset         = in_reset;
    request.after_release    = after_release;
    request.check_read       = check_read;
    request.ahead            = -1;
    request.resolve          = 1'b0;
    request.expect_late      = 1'b0;
    request_done[next_id % REQUESTS]      = 1'b0;
    request_cancelled[next_id % REQUESTS] = 1'b0;
    request_acks[next_id % REQUESTS]      = 0;
    request_queue.push_back(request);
    next_id++;
    return request.id;
  endfunction

  task automatic wait_request(int id);
    while (!request_done[id % REQUESTS]) @(posedge reg_clk);
  endtask

  task automatic write_register(int address, int data);
    int id;
    id = issue(1'b1, address, data);
    wait_request(id);
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    int id;
    id = issue(1'b0, address, 0, -1, -1, 1'b0, 1'b0, 1'b0);
    wait_request(id);
    data = request_rdata[id % REQUESTS];
  endtask

  task automatic check_register(int address);
    int id;
    id = issue(1'b0, address, 0);
    wait_request(id);
  endtask

  task automatic expect_register(int address, logic [31:0] value, string group, string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === value, group, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, value));
  endtask

  // COMMIT for a block, or for the block a lead ahead of the count at the
  // request. The bench checks that the acknowledge came before the block.
  function automatic int issue_commit(int block, int ahead = -1, bit resolve = 1'b0, bit expect_late = 1'b0);
    int id;
    id = issue(1'b1, ADDR_COMMIT, block);
    request_queue[$].ahead       = ahead;
    request_queue[$].resolve     = resolve;
    request_queue[$].expect_late = expect_late;
    return id;
  endfunction

  task automatic commit_at(int block);
    int id;
    id = issue_commit(block);
    wait_request(id);
  endtask

  task automatic commit_ahead(output int block, input int ahead = COMMIT_LEAD);
    int id;
    id = issue_commit(0, ahead);
    wait_request(id);
    block = request_data[id % REQUESTS];
  endtask

  // A late commit applies at once, at a block that only the core knows, so
  // the traffic is held to gaps around it.
  task automatic commit_late(int block, int ahead = -1);
    int id;
    hold_traffic = 1'b1;
    core_wait(2 * MAX_LATENCY + 30);
    id = issue_commit(block, ahead, 1'b0, 1'b1);
    wait_request(id);
    core_wait(8);
    hold_traffic = 1'b0;
  endtask

  // Shadow writes go back to back; the master keeps reg_req high between them.
  // Taps beyond the end of the lists are written with R = 0 and D = 448.
  task automatic write_fields(int c1, int c2, int refl [], int delays []);
    int id;
    id = issue(1'b1, ADDR_C1, c1);
    id = issue(1'b1, ADDR_C2, c2);
    for (int t = 0; t < taps; t++) begin
      id = issue(1'b1, ADDR_REFL + t, t < refl.size() ? refl[t] : 0);
      id = issue(1'b1, ADDR_DELAY + t, t < delays.size() ? delays[t] : DELAY_MIN);
    end
    wait_request(id);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_count(int blocks);
    while (model.count < blocks) @(posedge core_clk);
  endtask

  task automatic drain();
    symbol_mode = SYMBOLS_OFF;
    error_mode  = ERRORS_OFF;
    core_wait(MAX_LATENCY + 8);
  endtask

  task automatic start_up();
    while (core_low || reg_low) @(posedge core_clk);
    core_wait(4);
    find_taps();
  endtask

  // An existing tap reads D = 448 after reset, an unmapped address reads 0.
  task automatic find_taps();
    int id [MAX_TAPS];
    logic [31:0] data;
    bit ended;

    for (int t = 0; t < MAX_TAPS; t++) id[t] = issue(1'b0, ADDR_DELAY + t, 0, -1, -1, 1'b0, 1'b0, 1'b0);
    wait_request(id[MAX_TAPS - 1]);
    taps  = 0;
    ended = 1'b0;
    for (int t = 0; t < MAX_TAPS; t++) begin
      data = request_rdata[id[t] % REQUESTS];
      if (data == DELAY_MIN && !ended) taps++;
      else if (data == 0) ended = 1'b1;
      else check(1'b0, "registers", $sformatf("D_%0d read 0x%08h after reset, expected 448 or 0", t, data));
    end
    model.taps = taps;
    $display("INFO %0d taps", taps);
    check(taps >= MIN_TAPS, "bench", $sformatf("%0d taps found, the tests need %0d", taps, MIN_TAPS));
  endtask

  function automatic int every_enable();
    return 1 | (((1 << taps) - 1) << 8);
  endfunction

  task automatic realign(int step);
    realign_offset  = core_period * step / 16.0;
    realign_request = 1'b1;
    while (realign_request) @(posedge core_clk);
    @(posedge reg_clk);
  endtask

  task automatic core_reset_now(int length = CORE_RESET_MIN);
    core_reset_length    = length;
    core_reset_countdown = 0;
    while (core_reset_countdown >= 0) @(posedge core_clk);
    while (core_low) @(posedge core_clk);
  endtask

  task automatic reg_reset_now(int length = REG_RESET_MIN);
    reg_reset_length = length;
    @(posedge reg_clk);
    reg_reset_at = reg_cycle + 1;
    while (reg_reset_at >= 0) @(posedge reg_clk);
    while (reg_low) @(posedge reg_clk);
  endtask

  task automatic standard_channel(int g1, int g2, int rho, int rho_delay);
    channel_g1    = g1;
    channel_g2    = g2;
    channel_rho   = rho;
    channel_delay = rho_delay;
    error_mode    = ERRORS_CHANNEL;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int refl   [] = '{4, -3, 2, -2, 1, 3, -1, 2, -1, 1};
    int delays [] = '{448, 1984, 479, 1000, 449, 1983, 480, 1500, 700, 1200};
    int id;
    int n;
    real figure;

    write_fields(-40, 12, refl, delays);
    commit_at(0);
    write_register(ADDR_CONTROL, every_enable());
    write_register(ADDR_ERR_DELAY, 6);
    standard_channel(-36, 10, 5, 448);
    symbol_mode = SYMBOLS_RANDOM;

    // reads while adapting
    while (model.count < 300) begin
      check_register(ADDR_BLOCK_COUNT);
      check_register(ADDR_C1);
      check_register(ADDR_C2);
      check_register(ADDR_REFL + (model.count % taps));
      check_register(ADDR_STATUS);
    end

    // commits under full traffic, moving every tap through the lane offsets
    for (int set = 0; set < 2; set++) begin
      for (int t = 0; t < taps; t++)
        id = issue(1'b1, ADDR_DELAY + t, 448 + 160 * t + (set == 0 ? 2 : 3) + 4 * t + set * 32);
      id = issue(1'b1, ADDR_REFL + taps - 1, set == 0 ? -2 : 3);
      wait_request(id);
      commit_ahead(n);
      repeat (4) begin
        check_register(ADDR_REFL + taps - 3);
        check_register(ADDR_DELAY + taps - 3);
        check_register(ADDR_C1);
      end
    end
    wait_count(model.count + 100);
    drain();

    figure = (last_shown_cycle > first_shown_cycle)
           ? 32.0 * shown_total / (last_shown_cycle - first_shown_cycle + 1) : 0.0;
    check(shown_total == accepted_total, "workload",
          $sformatf("%0d blocks sent, %0d left", accepted_total, shown_total));
    $display("FIGURE symbols_per_cycle %0.2f", figure);
    check(figure >= 32.0, "workload", $sformatf("throughput %0.2f symbols a cycle", figure));
  endtask

  // ==========================================================================
  // Test: impulses at single delays, then every tap at 448
  // ==========================================================================

  // Four phases of 100 blocks, one tap each at R = 1/64, with impulses of
  // code 0 (-3) on a background of code 1 (-1), checked against the pattern
  // that they must give. With gaps, the impulses are three blocks apart and
  // gaps fall after them, on the block of one echo and before another, and
  // for 16 blocks from block 40 of each phase.
  task automatic impulse_phases(bit with_gaps);
    int tested [4] = '{448, 449, 479, 1984};
    int lanes  [4] = '{0, 31, 1, 17};
    int spacing;
    int start;
    int landing;
    int id;

    for (int p = 0; p < 4; p++) phase_delay[p] = tested[p];
    phase_first[0] = 70;
    phase_first[1] = 170;
    phase_first[2] = 270;
    phase_first[3] = 370;
    phase_first[4] = 470;
    spacing = with_gaps ? 3 : 1;

    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        start = phase_first[p] + 2 + spacing * k;
        impulse_lanes[start] = 32'h1 << lanes[k];
        impulse_at[LANES * start + lanes[k]] = p;
      end
      if (with_gaps) begin
        gap_at[phase_first[p] + 3] = 1'b1;
        gap_at[phase_first[p] + 6] = 1'b1;
        gap_at[phase_first[p] + 7] = 1'b1;
        landing = (LANES * (phase_first[p] + 2 + 2 * spacing) + lanes[2] + tested[p]) / LANES;
        gap_at[landing] = 1'b1;
        landing = (LANES * (phase_first[p] + 2 + 3 * spacing) + lanes[3] + tested[p]) / LANES;
        gap_at[landing - 1] = 1'b1;
        for (int b = 40; b < 56; b++) gap_at[phase_first[p] + b] = 1'b1;
      end
    end

    // The taps are masked up to block 64, so R_0 is in use from block 0.
    // The fields of each phase are written while the commit of the phase
    // before is still armed, and are kept for the next COMMIT.
    for (int t = 0; t < 4; t++) id = issue(1'b1, ADDR_DELAY + t, tested[t]);
    id = issue(1'b1, ADDR_REFL + 0, 1);
    wait_request(id);
    commit_at(0);
    background_code = 1;
    symbol_mode     = SYMBOLS_CONSTANT;
    impulse_check   = 1'b1;

    for (int p = 1; p < 4; p++) begin
      id = issue(1'b1, ADDR_REFL + p - 1, 0);
      id = issue(1'b1, ADDR_REFL + p, 1);
      wait_request(id);
      wait_count(phase_first[p - 1] + 1);
      commit_at(phase_first[p]);
    end
    wait_count(phase_first[3] + 42);
    if (with_gaps) check_register(ADDR_BLOCK_COUNT);
  endtask

  task automatic test_impulse();
    int id;
    int n;

    impulse_phases(1'b0);

    // every tap at 448 with random weights (design review finding B2)
    id = issue(1'b1, ADDR_C1, -50);
    id = issue(1'b1, ADDR_C2, 25);
    for (int t = 0; t < taps; t++) id = issue(1'b1, ADDR_REFL + t, random_range(-16, 15));
    for (int t = 1; t < 4; t++) id = issue(1'b1, ADDR_DELAY + t, 448);
    wait_request(id);
    phase_first[4] = model.count + 60;
    commit_at(phase_first[4]);
    wait_count(phase_first[4]);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(phase_first[4] + 140);

    // delays read back
    for (int t = 0; t < taps; t++) check_register(ADDR_DELAY + t);
    drain();
    n = 0;
    foreach (impulse_at[i]) n++;
    $display("INFO %0d impulses at delays 448, 449, 479 and 1984", n);
  endtask

  // ==========================================================================
  // Test: delay changes and commits that meet in the pipeline
  // ==========================================================================

  task automatic test_delays();
    int refl   [] = '{6, -5, 4, -6, 5, -4, 3, -3};
    int delays [] = '{448, 480, 449, 1984, 479, 1000, 700, 1200};
    int tap;
    int low_tap;
    int high_tap;
    int id;
    int n;

    write_fields(-30, 10, refl, delays);
    commit_at(0);
    write_register(ADDR_CONTROL, every_enable());
    write_register(ADDR_ERR_DELAY, 2);
    standard_channel(-34, 8, 4, 700);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(80);

    // four delay changes in one commit, then back
    id = issue(1'b1, ADDR_DELAY + 0, 1000);
    id = issue(1'b1, ADDR_DELAY + 1, 479);
    id = issue(1'b1, ADDR_DELAY + 2, 1983);
    id = issue(1'b1, ADDR_DELAY + 3, 448);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n + 20);
    for (int t = 0; t < 4; t++) check_register(ADDR_DELAY + t);
    id = issue(1'b1, ADDR_DELAY + 0, 448);
    id = issue(1'b1, ADDR_DELAY + 1, 480);
    id = issue(1'b1, ADDR_DELAY + 2, 449);
    id = issue(1'b1, ADDR_DELAY + 3, 1984);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n + 20);

    // 479 to 480 together with C1 and R_t (design review finding G1). With
    // four taps the case runs on tap 0, which is moved to 479 first.
    tap = 4 % taps;
    if (model.delay[tap] != 479) begin
      id = issue(1'b1, ADDR_DELAY + tap, 479);
      wait_request(id);
      commit_ahead(n, 50);
      wait_count(n + 20);
    end
    id = issue(1'b1, ADDR_DELAY + tap, 480);
    id = issue(1'b1, ADDR_C1, -60);
    id = issue(1'b1, ADDR_REFL + tap, -7);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n + 20);
    id = issue(1'b1, ADDR_DELAY + tap, 479);
    id = issue(1'b1, ADDR_C2, -5);
    id = issue(1'b1, ADDR_REFL + tap, 7);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n + 20);

    // Commits one after the other, each written once the last has applied.
    // The fields of the next are written while the last is still armed.
    tap = 5 % taps;
    id = issue(1'b1, ADDR_DELAY + tap, 1001);
    id = issue(1'b1, ADDR_C1, -20);
    wait_request(id);
    commit_ahead(n);
    for (int k = 1; k <= 3; k++) begin
      id = issue(1'b1, ADDR_DELAY + tap, 1001 - 2 * k);
      id = issue(1'b1, ADDR_REFL + tap, k);
      id = issue(1'b1, ADDR_C1, -20 - 8 * k);
      wait_count(n + 1);
      wait_request(id);
      commit_ahead(n);
    end
    wait_count(n + 40);

    // a delay committed with the value in use does not mask its tap
    id = issue(1'b1, ADDR_DELAY + 0, model.delay[0]);
    id = issue(1'b1, ADDR_DELAY + 2, model.delay[2]);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n + 20);

    // delays outside the range are stored as the nearer end
    low_tap  = 6 % taps;
    high_tap = 7 % taps;
    id = issue(1'b1, ADDR_DELAY + low_tap, 100);
    id = issue(1'b1, ADDR_DELAY + high_tap, 2040);
    wait_request(id);
    commit_ahead(n);
    wait_count(n + 2);
    expect_register(ADDR_DELAY + low_tap, 448, "registers", $sformatf("D_%0d written as 100", low_tap));
    expect_register(ADDR_DELAY + high_tap, 1984, "registers", $sformatf("D_%0d written as 2040", high_tap));
    id = issue(1'b1, ADDR_DELAY + low_tap, 32'hFFFF_F9C4);
    id = issue(1'b1, ADDR_DELAY + high_tap, 0);
    wait_request(id);
    commit_ahead(n);
    wait_count(n + 2);
    expect_register(ADDR_DELAY + low_tap, 452, "registers", $sformatf("D_%0d written as 0xFFFFF9C4", low_tap));
    expect_register(ADDR_DELAY + high_tap, 448, "registers", $sformatf("D_%0d written as 0", high_tap));
    wait_count(n + 70);

    // every tap through all 32 lane rotations, at delays spread over the range
    for (int t = 0; t < taps; t++) id = issue(1'b1, ADDR_REFL + t, (t % 2 == 0) ? 8 : -8);
    for (int step = 0; step < 32; step++) begin
      for (int t = 0; t < taps; t++)
        id = issue(1'b1, ADDR_DELAY + t, 448 + 32 * ((5 * step + 11 * t) % 48) + (step + 8 * t) % 32);
      wait_request(id);
      commit_ahead(n);
    end

    // every tap through all 32 coefficient values
    for (int step = 0; step < 32; step++) begin
      for (int t = 0; t < taps; t++)
        id = issue(1'b1, ADDR_REFL + t, (7 * step + 9 * t) % 32 - 16);
      wait_request(id);
      commit_ahead(n);
    end
    wait_count(n + 70);
    drain();
  endtask

  // ==========================================================================
  // Test: register map, commits, late commits, commits while adapting
  // ==========================================================================

  task automatic test_commits();
    int unmapped [8] = '{'h0006, 'h000F, 'h0012, 'h0013, 'h001F, 'h0040, 'h0101, 'h8001};
    int n;
    int id;

    // the first address past the last tap
    if (taps < MAX_TAPS) begin
      unmapped[3] = ADDR_REFL + taps;
      unmapped[4] = ADDR_DELAY + taps;
    end

    // map after reset
    expect_register(ADDR_ID, ID_VALUE, "registers", "ID");
    expect_register(ADDR_CONTROL, 0, "registers", "CONTROL after reset");
    expect_register(ADDR_ERR_DELAY, 0, "registers", "ERR_DELAY after reset");
    expect_register(ADDR_STATUS, 0, "registers", "STATUS after reset");
    expect_register(ADDR_BLOCK_COUNT, 0, "registers", "BLOCK_COUNT after reset");
    expect_register(ADDR_COMMIT, 0, "registers", "COMMIT after reset");
    expect_register(ADDR_C1, 0, "registers", "C1 after reset");
    expect_register(ADDR_C2, 0, "registers", "C2 after reset");
    for (int t = 0; t < taps; t++) begin
      expect_register(ADDR_REFL + t, 0, "registers", $sformatf("R_%0d after reset", t));
      expect_register(ADDR_DELAY + t, 448, "registers", $sformatf("D_%0d after reset", t));
    end
    foreach (unmapped[i]) expect_register(unmapped[i], 0, "registers", $sformatf("unmapped 0x%04h", unmapped[i]));

    // field widths, read-only and unmapped writes
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, every_enable(), "registers", "CONTROL written with ones");
    write_register(ADDR_ERR_DELAY, 32'hFFFF_FFFA);
    expect_register(ADDR_ERR_DELAY, 32'h0000_000A, "registers", "ERR_DELAY written with 0xFFFFFFFA");
    write_register(ADDR_ID, 0);
    write_register(ADDR_BLOCK_COUNT, 32'h1234);
    foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
    write_register(32'h8011, 32'h0000_0055);
    write_register(32'h0111, 32'h0000_0055);
    expect_register(ADDR_ID, ID_VALUE, "registers", "ID after a write");
    expect_register(ADDR_BLOCK_COUNT, 0, "registers", "BLOCK_COUNT after a write");
    expect_register(ADDR_CONTROL, every_enable(), "registers", "CONTROL after unmapped writes");
    foreach (unmapped[i]) expect_register(unmapped[i], 0, "registers", $sformatf("unmapped 0x%04h after a write", unmapped[i]));
    write_register(ADDR_CONTROL, 0);
    write_register(ADDR_ERR_DELAY, 3);

    // shadows are not visible before the commit
    write_register(ADDR_C1, 100);
    write_register(ADDR_C1, 32'hFFFF_FFB3);
    write_register(ADDR_REFL + 2, 32'h0000_001F);
    write_register(ADDR_DELAY + 2, 1000);
    expect_register(ADDR_C1, 0, "registers", "C1 before the commit");
    expect_register(ADDR_REFL + 2, 0, "registers", "R_2 before the commit");
    expect_register(ADDR_DELAY + 2, 448, "registers", "D_2 before the commit");

    symbol_mode = SYMBOLS_RANDOM;
    wait_count(20);

    // the last of two writes is committed; aliased writes commit nothing
    commit_at(90);
    expect_register(ADDR_COMMIT, 32'h0001_005A, "registers", "COMMIT while armed");
    check_register(ADDR_STATUS);
    wait_count(92);
    expect_register(ADDR_C1, 32'hFFFF_FFB3, "registers", "C1 after the commit");
    expect_register(ADDR_REFL + 2, 32'hFFFF_FFFF, "registers", "R_2 after the commit");
    expect_register(ADDR_DELAY + 2, 1000, "registers", "D_2 after the commit");
    expect_register(ADDR_C2, 0, "registers", "C2 after the commit");
    expect_register(ADDR_COMMIT, 32'h0000_005A, "registers", "COMMIT after the commit");
    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after the commit");

    // COMMIT while armed is refused and the armed commit keeps its fields
    commit_refusal();

    // late commit, applied at once
    write_register(ADDR_REFL + 0, 3);
    write_register(ADDR_DELAY + 0, 600);
    commit_late((model.count - 5) & 'hFFFF);
    expect_register(ADDR_REFL + 0, 3, "registers", "R_0 after a late commit");
    expect_register(ADDR_STATUS, 32'h5, "registers", "STATUS after a late commit");
    write_register(ADDR_STATUS, 32'hFFFF_FFF6);
    expect_register(ADDR_STATUS, 32'h5, "registers", "STATUS after writing 0 to bits 0 and 3");
    write_register(ADDR_STATUS, 32'h0000_0001);
    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after clearing late");

    // commit with nothing written
    commit_ahead(n, 60);
    wait_count(n + 2);
    expect_register(ADDR_COMMIT, n & 'hFFFF, "registers", "COMMIT with no field written");

    // adaptation running; a commit of D_3 leaves the others adapted
    write_register(ADDR_ERR_DELAY, 11);
    write_register(ADDR_CONTROL, 32'h0000_0F01);
    standard_channel(-60, 6, 5, 1000);
    wait_count(model.count + 120);
    check_register(ADDR_C1);
    write_register(ADDR_DELAY + 3, 700);
    commit_ahead(n, 60);
    wait_count(n + 30);
    check_register(ADDR_C1);
    check_register(ADDR_C2);
    check_register(ADDR_REFL + 0);
    check_register(ADDR_DELAY + 3);

    // a shadow write leaves the adapted value in use until the commit
    write_register(ADDR_C1, -90);
    wait_count(model.count + 60);
    check_register(ADDR_C1);
    commit_ahead(n, 60);
    wait_count(n + 1);
    check_register(ADDR_C1);

    // R_3 written and stepped in one block. The 63 steps up after the commit
    // stop one step short of the next LSB, so a step that was not dropped shows.
    error_mode = ERRORS_OFF;
    write_register(ADDR_CONTROL, 32'h0000_0901);
    write_register(ADDR_REFL + 3, 2);
    n = model.count + 60;
    forced_tap  = 3;
    forced_up   = 1'b1;
    forced_from = n - 12;
    forced_to   = n + 61;
    error_mode  = ERRORS_FORCED;
    commit_at(n);
    wait_count(n + 64);
    error_mode = ERRORS_OFF;
    core_wait(12);
    check(model.refl_acc[3] == (2 << FRACTION) + 63 * 4, "bench",
          $sformatf("R_3 accumulator %0d after 63 steps up", model.refl_acc[3]));
    expect_register(ADDR_REFL + 3, 2, "registers", "R_3 after a commit met by a step");

    // and down, with the last step landing at the commit edge
    write_register(ADDR_REFL + 3, -2);
    n = model.count + 60;
    forced_up   = 1'b0;
    forced_from = n - 12;
    forced_to   = n - 2;
    error_mode  = ERRORS_FORCED;
    commit_at(n);
    wait_count(n + 12);
    error_mode = ERRORS_OFF;
    core_wait(12);
    check(model.refl_acc[3] == -(2 << FRACTION), "bench",
          $sformatf("R_3 accumulator %0d after a dropped step", model.refl_acc[3]));
    expect_register(ADDR_REFL + 3, 32'hFFFF_FFFE, "registers", "R_3 after a step dropped at the commit");
    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after the dropped step");

    // coefficients at the ends of their ranges, weights saturated
    write_extremes();
    commit_ahead(n, 60);
    wait_count(n + 40);

    // Every tap sits at 448, where the forced words of tap 0 step all of
    // them to both ends of their range.
    write_register(ADDR_CONTROL, every_enable());
    for (int side = 0; side < 2; side++) begin
      for (int t = 0; t < taps; t++) begin
        id = issue(1'b1, ADDR_REFL + t, side == 0 ? 14 : -15);
        id = issue(1'b1, ADDR_DELAY + t, 448);
      end
      wait_request(id);
      commit_ahead(n);
      wait_count(n + 40);

      forced_up   = side == 0;
      forced_tap  = 0;
      forced_from = model.count + 2;
      forced_to   = model.count + 140;
      error_mode  = ERRORS_FORCED;
      wait_count(forced_to + 1);
      error_mode  = ERRORS_OFF;
      core_wait(12);
      for (int t = 0; t < taps; t++) begin
        check(model.refl_acc[t] == (side == 0 ? (1 << (REFL_BITS - 1)) - 1 : -(1 << (REFL_BITS - 1))), "bench",
              $sformatf("R_%0d accumulator %0d after saturating steps", t, model.refl_acc[t]));
        expect_register(ADDR_REFL + t, side == 0 ? 15 : 32'hFFFF_FFF0, "registers", $sformatf("R_%0d saturated", t));
      end

      forced_tap  = -1;
      forced_from = model.count + 2;
      forced_to   = model.count + (side == 0 ? 40 : 300);
      error_mode  = ERRORS_FORCED;
      wait_count(forced_to + 1);
      error_mode = ERRORS_OFF;
      core_wait(12);
      check(side == 0 || model.c1_acc == -(1 << (DENSE_BITS - 1)), "bench",
            $sformatf("C1 accumulator %0d after saturating steps", model.c1_acc));
      check_register(ADDR_C1);
      check_register(ADDR_C2);
    end
    wait_count(model.count + 20);

    commit_edge_sweep();
    count_wrap();
    drain();
  endtask

  // R_1 = 3 committed some thousands of blocks ahead, then R_1 = 7 and a
  // second COMMIT while the first is armed. The second is refused, 3 applies
  // exactly at the first N, and 7 only through a commit written after it.
  task automatic commit_refusal();
    int first;
    int later;
    int id;

    write_register(ADDR_REFL + 1, 3);
    commit_ahead(first, 3000);
    write_register(ADDR_REFL + 1, 7);
    id = issue_commit((first + 500) & 'hFFFF);
    wait_request(id);
    expect_register(ADDR_STATUS, 32'hE, "commits", "STATUS after a COMMIT while armed");
    expect_register(ADDR_COMMIT, 32'h0001_0000 | first, "commits", "COMMIT after a refused write");
    expect_register(ADDR_REFL + 1, 0, "commits", "R_1 while the first commit is armed");

    // gaps for most of the wait, symbols around the block
    hold_traffic = 1'b1;
    wait_count(first - 200);
    hold_traffic = 1'b0;
    wait_count(first - 40);
    expect_register(ADDR_REFL + 1, 0, "commits", "R_1 just before the first N");
    wait_count(first + 2);
    expect_register(ADDR_REFL + 1, 3, "commits", "R_1 at the first N");
    expect_register(ADDR_STATUS, 32'hC, "commits", "STATUS after the first commit");
    commit_ahead(later);
    wait_count(later + 2);
    expect_register(ADDR_REFL + 1, 7, "commits", "R_1 after the later commit");
    write_register(ADDR_STATUS, 32'h8);
    expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS after clearing refused");
  endtask

  // A second COMMIT raised from about 15 blocks before to 5 blocks after the
  // block of the armed one, one core cycle later in each step, so that it
  // reaches the core before, at and after the edge at which that one applies.
  // The request is placed by stretching a low phase of reg_clk, first onto a
  // core edge and then by the step's number of core cycles. Up to
  // and including that edge it must be refused, after it it must arm. Where
  // the access spans the apply, STATUS tells which it was, and the model
  // follows. The outcome may change with the lead only once, give or take
  // the one cycle of the synchronizer.
  task automatic commit_edge_sweep();
    int first;
    int second;
    int later;
    int ahead;
    int id;
    int refusals;
    int arms;
    int last_armed;
    int first_refused;
    bit refused;
    logic [31:0] status;

    refusals      = 0;
    arms          = 0;
    last_armed    = -100;
    first_refused = 100;
    for (int trial = 0; trial < 20; trial++) begin
      write_register(ADDR_REFL + 2, (trial % 2 != 0) ? 6 : -6);
      commit_ahead(first, 120);
      write_register(ADDR_REFL + 3, trial - 8);
      wait_count(first - 24);
      realign(0);
      realign(16 * trial + 5);
      id = issue_commit((first + 300) & 'hFFFF, -1, 1'b1);
      wait_request(id);
      second = request_data[id % REQUESTS];
      ahead  = ((first - request_raise_count[id % REQUESTS] + 32768) & 'hFFFF) - 32768;
      read_register(ADDR_STATUS, status);
      refused = status[3];
      check(!(request_armed_at_ack[id % REQUESTS] && !refused), "commits",
            $sformatf("COMMIT raised %0d blocks ahead and acknowledged before the apply was not refused", ahead));
      check(!(!request_armed_at_raise[id % REQUESTS] && refused), "commits",
            $sformatf("COMMIT raised after the apply, %0d blocks late, was refused", -ahead));
      model.write_commit(second, refused);
      $display("INFO COMMIT raised %0d blocks before the armed one applies: %0s", ahead,
               refused ? "refused" : "armed");
      if (refused) begin
        refusals++;
        if (ahead < first_refused) first_refused = ahead;
        expect_register(ADDR_COMMIT, first & 'hFFFF, "commits", "COMMIT after a refusal at the apply");
        commit_ahead(later);
        wait_count(later + 2);
      end else begin
        arms++;
        if (ahead > last_armed) last_armed = ahead;
        expect_register(ADDR_COMMIT, 32'h0001_0000 | second, "commits", "COMMIT armed just after the apply");
        wait_count(model.count + ((second - model.count) & 'hFFFF) + 2);
      end
      expect_register(ADDR_REFL + 2, (trial % 2 != 0) ? 6 : 32'hFFFF_FFFA, "commits", "R_2 of the first commit");
      expect_register(ADDR_REFL + 3, 32'(trial - 8), "commits", "R_3 of the second commit");
      write_register(ADDR_STATUS, 32'h8);
      expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS at the end of a sweep step");
    end
    $display("INFO COMMIT at the apply edge: %0d refused from %0d blocks ahead, %0d armed up to %0d blocks ahead",
             refusals, first_refused, arms, last_armed);
    check(refusals > 0 && arms > 0, "commits", "the sweep did not reach both sides of the apply edge");
    check(last_armed <= first_refused + 1, "commits",
          $sformatf("armed at %0d blocks ahead but refused at %0d", last_armed, first_refused));
  endtask

  // Gaps carry the count from about 20,000 to the wrap at 65,536, with a
  // commit 32,000 ahead on the way and symbols around each named block.
  task automatic count_wrap();
    int refl   [] = '{5, -4, 3, -2};
    int delays [] = '{448, 479, 1000, 1984};
    int far;
    int id;
    int n;

    write_register(ADDR_CONTROL, 0);
    error_mode = ERRORS_OFF;
    write_fields(-50, 18, refl, delays);
    commit_ahead(n);
    wait_count(n + 100);

    // 32,000 ahead waits and applies on time
    write_register(ADDR_C2, -12);
    id = issue_commit(0, 32000);
    wait_request(id);
    far = request_raise_count[id % REQUESTS] + 32000;
    expect_register(ADDR_COMMIT, 32'h0001_0000 | (far & 'hFFFF), "commits", "COMMIT 32,000 ahead");
    hold_traffic = 1'b1;
    wait_count(far - 20000);
    check_register(ADDR_BLOCK_COUNT);
    check_register(ADDR_STATUS);
    wait_count(far - 200);
    hold_traffic = 1'b0;
    wait_count(far - 40);
    expect_register(ADDR_C2, 18, "commits", "C2 before the commit 32,000 ahead");
    wait_count(far + 2);
    expect_register(ADDR_C2, 32'hFFFF_FFF4, "commits", "C2 at the commit 32,000 ahead");
    expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS after the commit 32,000 ahead");

    // named 4 blocks past the wrap and written some 20 blocks before it
    hold_traffic = 1'b1;
    wait_count(COUNT_SPAN - 400);
    hold_traffic = 1'b0;
    write_register(ADDR_DELAY + 1, 1001);
    write_register(ADDR_REFL + 1, -6);
    wait_count(COUNT_SPAN - 48);
    id = issue_commit(4);
    wait_request(id);
    check(request_count[id % REQUESTS] < COUNT_SPAN, "commits",
          $sformatf("COMMIT 4 acknowledged at block %0d, after the wrap", request_count[id % REQUESTS]));
    check_register(ADDR_BLOCK_COUNT);
    check_register(ADDR_BLOCK_COUNT);
    wait_count(COUNT_SPAN + 6);
    expect_register(ADDR_DELAY + 1, 1001, "commits", "D_1 after the commit past the wrap");
    expect_register(ADDR_REFL + 1, 32'hFFFF_FFFA, "commits", "R_1 after the commit past the wrap");
    expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS after the commit past the wrap");
    expect_register(ADDR_COMMIT, 4, "commits", "COMMIT after the commit past the wrap");
    wait_count(COUNT_SPAN + 150);
    check_register(ADDR_BLOCK_COUNT);

    // more than 32,767 ahead is taken as passed
    write_register(ADDR_REFL + 0, -7);
    commit_late(0, 40000);
    expect_register(ADDR_STATUS, 32'h5, "commits", "STATUS after a commit 40,000 ahead");
    expect_register(ADDR_REFL + 0, 32'hFFFF_FFF9, "commits", "R_0 after a commit 40,000 ahead");
    write_register(ADDR_STATUS, 32'h1);
    wait_count(model.count + 80);
    $display("INFO count wrapped: %0d blocks, %0d of them gaps", model.count, gaps_sent);
  endtask

  task automatic write_extremes();
    int id;
    id = issue(1'b1, ADDR_C1, 32'h0000_0100);
    id = issue(1'b1, ADDR_C2, 32'h0000_0100);
    id = issue(1'b1, ADDR_REFL + 1, 14);
    id = issue(1'b1, ADDR_REFL + 2, -16);
    wait_request(id);
  endtask

  // ==========================================================================
  // Test: commit block with the reg_clk phase swept over a core period
  // ==========================================================================

  task automatic test_phase();
    int refl   [] = '{5, -4};
    int delays [] = '{448, 1000};
    int n;
    int id;

    // Dense pairs far outside the supported range give long runs of nonzero
    // offsets, which reach most paths of the selection network.
    int dense_c1 [16] = '{224, -192, 224, -224, 160, -192,   0, -256, 224, -256, -128, -256, 224, 192, 160, 192};
    int dense_c2 [16] = '{-96, -128, -64, -128, -224, -96, 224, -192, -192, 224, -224,    0, -256, -256, -160, -128};

    write_fields(-40, 0, refl, delays);
    commit_at(0);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(70);

    for (int step = 0; step < 16; step++) begin
      realign(step);
      id = issue(1'b1, ADDR_C1, dense_c1[step]);
      id = issue(1'b1, ADDR_C2, dense_c2[step]);
      id = issue(1'b1, ADDR_REFL + 0, (step % 2 != 0) ? 5 : -5);
      id = issue(1'b1, ADDR_DELAY + 0, (step % 2 != 0) ? 449 : 448);
      wait_request(id);

      // Each commit is named a fixed lead ahead of the count at its request,
      // so the write meets the core at a new phase in each step.
      commit_ahead(n);
      wait_count(n + 16);
    end
    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after the phase sweep");
    check_register(ADDR_C1);

    // Blocks after a gap, with no reflections, in which lane 24 selects the
    // pair (+1, +1) at V = 127 while K(+1, +1) is even, so that the lowest
    // bit of that constant decides the offset of lane 24.
    offset_parity_blocks(-192, -256, '{64'hEA25_5E71_0B51_1A10, 64'h3E24_5D86_47F7_F4D9, 64'hD188_5D85_8337_EE46});
    offset_parity_blocks(192, -96, '{64'hC1DB_AFD3_CBEB_B0DD, 64'hB6A5_001F_5B4B_3D5C, 64'hB397_1547_FE09_9288});
    offset_parity_blocks(224, -96, '{64'h6688_FF12_CB1C_FE66, 64'h8F1A_364A_9A53_4081});
    drain();
  endtask

  task automatic offset_parity_blocks(int c1, int c2, logic [63:0] patterns []);
    int id;
    int n;
    int b;

    id = issue(1'b1, ADDR_C1, c1);
    id = issue(1'b1, ADDR_C2, c2);
    for (int t = 0; t < taps; t++) id = issue(1'b1, ADDR_REFL + t, 0);
    wait_request(id);
    commit_ahead(n);
    foreach (patterns[i]) begin
      b = n + 4 + 3 * i;
      gap_at[b - 1] = 1'b1;
      pattern_at[b] = patterns[i];
    end
    wait_count(b + 2);
  endtask

  // ==========================================================================
  // Test: adaptation settling
  // ==========================================================================

  task automatic test_settle();
    int refl   [] = '{4};
    int delays [] = '{448};
    int low;
    int high;
    int n;
    int id;
    logic [31:0] value;

    // one reflection of 3/32 at 448 symbols
    write_fields(0, 0, refl, delays);
    commit_at(0);
    write_register(ADDR_CONTROL, 32'h0000_0100);
    write_register(ADDR_ERR_DELAY, 5);
    standard_channel(0, 0, 6, 448);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(400);
    low  = 100;
    high = -100;
    repeat (200) begin
      @(posedge core_clk);
      if (model.refl_value(0) < low)  low  = model.refl_value(0);
      if (model.refl_value(0) > high) high = model.refl_value(0);
    end
    read_register(ADDR_REFL + 0, value);
    $display("INFO R_0 settled between %0d and %0d (64ths), read %0d", low, high, $signed(value));
    check(low >= 5 && high <= 7, "settle", $sformatf("R_0 moved between %0d and %0d, not within 6 +- 1", low, high));
    check($signed(value) >= 5 && $signed(value) <= 7, "settle", $sformatf("R_0 read %0d", $signed(value)));

    // C1 on a 1 - 0.5 z^-1 channel
    error_mode = ERRORS_OFF;
    write_register(ADDR_CONTROL, 32'h0000_0001);
    id = issue(1'b1, ADDR_C1, -126);
    id = issue(1'b1, ADDR_C2, 0);
    id = issue(1'b1, ADDR_REFL + 0, 0);
    wait_request(id);
    commit_ahead(n, 50);
    wait_count(n);
    standard_channel(-128, 0, 0, 448);
    wait_count(n + 500);
    low  = 1000;
    high = -1000;
    repeat (200) begin
      @(posedge core_clk);
      if (model.c1_value() < low)  low  = model.c1_value();
      if (model.c1_value() > high) high = model.c1_value();
    end
    read_register(ADDR_C1, value);
    $display("INFO C1 settled between %0d and %0d (256ths), read %0d", low, high, $signed(value));
    check(low >= -129 && high <= -127, "settle", $sformatf("C1 moved between %0d and %0d, not within -128 +- 1", low, high));
    check($signed(value) >= -129 && $signed(value) <= -127, "settle", $sformatf("C1 read %0d", $signed(value)));
    drain();
  endtask

  // ==========================================================================
  // Test: core resets
  // ==========================================================================

  task automatic measure_access(output int core_cycles);
    int  id;
    id = issue(1'b1, ADDR_ERR_DELAY, 4);
    wait_request(id);
    core_cycles = int'((request_ack_time[id % REQUESTS] - request_raise_time[id % REQUESTS]) / core_period) + 1;
    $display("INFO a write takes %0d core cycles from request to acknowledge", core_cycles);
  endtask

  task automatic configure_traffic();
    int id;
    id = issue(1'b1, ADDR_C1, -30);
    id = issue(1'b1, ADDR_C2, 10);
    id = issue(1'b1, ADDR_REFL + 0, 5);
    id = issue(1'b1, ADDR_REFL + 1, -4);
    id = issue(1'b1, ADDR_REFL + 2, 3);
    id = issue(1'b1, ADDR_REFL + taps - 1, -2);
    id = issue(1'b1, ADDR_DELAY + 1, 479);
    id = issue(1'b1, ADDR_DELAY + 2, 1000);
    id = issue(1'b1, ADDR_DELAY + taps - 1, 1984);
    wait_request(id);
  endtask

  task automatic test_core_resets();
    int duration;
    int id;
    int read_id;
    int value;
    int low;
    int high;
    int n;
    logic [31:0] data;

    configure_traffic();
    commit_at(0);
    write_register(ADDR_CONTROL, every_enable());
    write_register(ADDR_ERR_DELAY, 4);
    standard_channel(-30, 12, 4, 1000);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(120);

    // mid-traffic reset at the minimum length, traffic through it
    core_reset_now();
    configure_traffic();
    write_register(ADDR_CONTROL, every_enable());
    commit_ahead(n, 50);
    expect_register(ADDR_ERR_DELAY, 0, "reset", "ERR_DELAY after a core reset");
    wait_count(n + 110);
    check(model.count >= 170 && latency > 0, "reset", "traffic after the core reset");

    // core reset at every core cycle offset of one write (design review finding L5)
    error_mode = ERRORS_OFF;
    measure_access(duration);
    for (int k = 0; k <= duration + 10; k++) begin
      value = (k % 2 != 0) ? 32'h0000_0301 : 32'h0000_0C01;
      n = core_reset_count;
      id = issue(1'b1, ADDR_CONTROL, value, -1, k);
      while (core_reset_count == n) @(posedge core_clk);
      while (core_low) @(posedge core_clk);
      read_id = issue(1'b0, ADDR_CONTROL, 0, -1, -1, 1'b0, 1'b0, 1'b0);
      wait_request(id);
      wait_request(read_id);
      data = request_rdata[read_id % REQUESTS];
      check(request_acks[id % REQUESTS] == 1, "reset",
            $sformatf("offset %0d: %0d reg_ack for the write", k, request_acks[id % REQUESTS]));
      if (core_assert_time > request_ack_time[id % REQUESTS]) begin
        check(data == 0, "reset", $sformatf("offset %0d: CONTROL 0x%08h, reset after the acknowledge must clear it", k, data));
      end else begin
        check(data == 0 || data == value, "reset",
              $sformatf("offset %0d: CONTROL 0x%08h, expected 0 or 0x%08h", k, data, value));
      end
      model.write(ADDR_CONTROL, data);
    end

    // a write raised while the core is in reset, carried out after it
    n = core_reset_count;
    core_reset_length    = CORE_RESET_MIN;
    core_reset_countdown = 0;
    while (core_reset_count == n) @(posedge core_clk);
    core_wait(8);
    id = issue(1'b1, ADDR_CONTROL, 32'h0000_0301);
    wait_request(id);
    while (core_low) @(posedge core_clk);
    expect_register(ADDR_CONTROL, 32'h0000_0301, "reset", "CONTROL written while the core was in reset");

    // a block and an access in the first cycle after the reset
    check_register(ADDR_BLOCK_COUNT);
    core_reset_now();
    read_id = issue(1'b0, ADDR_ID, 0);
    wait_request(read_id);
    configure_traffic();
    commit_ahead(n, 50);
    wait_count(n + 100);
    check_register(ADDR_STATUS);

    // Releases on time and one cycle late, with symbols from the first edge
    // that the rule allows and C1 committed for block 160 from within the
    // reset. The first block sent must be block 0 in both cases.
    error_mode = ERRORS_OFF;
    for (int k = 0; k < 8; k++) begin
      n = core_reset_count;
      core_reset_length    = CORE_RESET_MIN;
      core_reset_countdown = 0;
      while (core_reset_count == n) @(posedge core_clk);
      core_wait(4);
      id = issue(1'b1, ADDR_C1, -20 - 10 * k);
      id = issue_commit(FIXED_BLOCK);
      while (core_low) @(posedge core_clk);
      wait_request(id);
      wait_count(FIXED_BLOCK - 80);
      expect_register(ADDR_C1, 0, "reset", "C1 before the commit for block 160");
      read_id = issue(1'b0, ADDR_BLOCK_COUNT, 0, -1, -1, 1'b0, 1'b0, 1'b0);
      wait_request(read_id);
      low  = request_raise_count[read_id % REQUESTS];
      high = request_count[read_id % REQUESTS];
      data = request_rdata[read_id % REQUESTS];
      $display("INFO core reset %0d released %0s: BLOCK_COUNT %0d, reference %0d to %0d", core_reset_count,
               release_late ? "one cycle late" : "on time", data, low, high);
      check(data >= low && data <= high, "reset",
            $sformatf("BLOCK_COUNT %0d after a release %0s, reference %0d to %0d", data,
                      release_late ? "one cycle late" : "on time", low, high));
      wait_count(FIXED_BLOCK + 2);
      expect_register(ADDR_C1, 32'(-20 - 10 * k), "reset", "C1 after the commit for block 160");
      expect_register(ADDR_STATUS, 32'h4, "reset", "STATUS after the commit for block 160");
    end
    $display("INFO %0d core resets released on time, %0d one cycle late", releases_nominal, releases_late);
    check(releases_nominal > 0 && releases_late > 0, "reset", "core resets did not cover both release times");

    // No traffic before the reset and nonzero weights from block 0, so that
    // a symbol history kept through the reset shows in lanes 0 to 8.
    symbol_mode = SYMBOLS_OFF;
    core_wait(16);
    core_reset_now();
    configure_traffic();
    commit_at(0);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(100);
    drain();
  endtask

  // ==========================================================================
  // Test: register resets and both resets together
  // ==========================================================================

  task automatic test_reg_resets();
    int duration;
    int id;
    int read_id;
    int value;
    int previous;
    int cycles;
    logic [31:0] data;

    configure_traffic();
    commit_at(0);
    symbol_mode = SYMBOLS_RANDOM;
    wait_count(70);
    measure_access(duration);
    cycles = int'(duration * core_period / (2.0 * reg_half)) + 3;

    // register reset at every reg_clk cycle of a write, at three phases
    previous = 0;
    for (int turn = 0; turn < 3; turn++) begin
      realign(5 * turn + 2);
      for (int j = 0; j <= cycles; j++) begin
        value = 32'h0000_0100 << (j % taps) | 1;
        reg_reset_length = REG_RESET_MIN;
        id      = issue(1'b1, ADDR_CONTROL, value, j);
        read_id = issue(1'b0, ADDR_CONTROL, 0, -1, -1, 1'b0, 1'b1, 1'b0);
        wait_request(read_id);
        data = request_rdata[read_id % REQUESTS];
        check(request_acks[read_id % REQUESTS] == 1, "reset", $sformatf("reg reset at %0d: read not acknowledged once", j));
        check(request_acks[id % REQUESTS] <= 1, "reset", $sformatf("reg reset at %0d: write acknowledged twice", j));
        if (!request_cancelled[id % REQUESTS]) begin
          check(data == value, "reset", $sformatf("reg reset at %0d after the acknowledge: CONTROL 0x%08h", j, data));
        end else if (request_acks[id % REQUESTS] == 1) begin
          check(data == value, "reset",
                $sformatf("reg reset at %0d, acknowledged before it acted: CONTROL 0x%08h, expected 0x%08h", j, data, value));
        end else begin
          check(data == value || data == previous, "reset",
                $sformatf("reg reset at %0d: CONTROL 0x%08h, expected 0x%08h or 0x%08h", j, data, previous, value));
        end
        model.write(ADDR_CONTROL, data);
        previous = data;
        core_wait(4);
      end
    end

    // A read queued during a register reset is raised in the first cycle
    // after it. With +request_in_reset it is raised during the reset.
    reg_reset_length = REG_RESET_MIN;
    @(posedge reg_clk);
    reg_reset_at = reg_cycle + 1;
    while (!reg_low) @(posedge reg_clk);
    repeat (3) @(posedge reg_clk);
    read_id = issue(1'b0, ADDR_ID, 0, -1, -1, request_in_reset, !request_in_reset);
    wait_request(read_id);
    check(request_rdata[read_id % REQUESTS] == ID_VALUE, "reset",
          $sformatf("ID read in the first cycle after a register reset returned 0x%08h",
                    request_rdata[read_id % REQUESTS]));

    // register reset alone under adapting traffic
    write_register(ADDR_CONTROL, every_enable());
    write_register(ADDR_ERR_DELAY, 9);
    standard_channel(-30, 12, 4, 1000);
    wait_count(model.count + 40);
    reg_reset_now();
    check_register(ADDR_C1);
    wait_count(model.count + 100);
    error_mode = ERRORS_OFF;
    core_wait(40);

    // both resets together during a write
    reg_reset_length = 12;
    id      = issue(1'b1, ADDR_CONTROL, 32'h0000_0301, 1, -1, 1'b0, 1'b0, 1'b1, 1'b1);
    read_id = issue(1'b0, ADDR_CONTROL, 0, -1, -1, 1'b0, 1'b1, 1'b0);
    wait_request(read_id);
    check(request_cancelled[id % REQUESTS] && request_acks[id % REQUESTS] <= 1, "reset",
          "write under both resets acknowledged more than once");
    check(request_rdata[read_id % REQUESTS] == 0, "reset",
          $sformatf("CONTROL 0x%08h after both resets", request_rdata[read_id % REQUESTS]));
    reg_reset_length = REG_RESET_MIN;
    while (core_low) @(posedge core_clk);
    configure_traffic();
    commit_ahead(id, 60);
    wait_count(model.count + 150);
    check_register(ADDR_C1);
    $display("INFO %0d acknowledges in the two cycles after a register reset was asserted", late_acks);
    drain();
  endtask

  // ==========================================================================
  // Test: gaps in sym_valid and err_valid
  // ==========================================================================

  task automatic test_gaps();
    int refl   [] = '{4, -3, -2, 2};
    int delays [] = '{448, 460, 1984, 1300};
    int n;

    // echoes of impulses across gaps, against the pattern they must give
    impulse_phases(1'b1);
    wait_count(phase_first[4]);

    // nonzero coefficients, adaptation and gaps of one to three blocks
    write_fields(-44, 14, refl, delays);
    commit_ahead(n);
    write_register(ADDR_CONTROL, every_enable());
    standard_channel(-40, 12, 4, 460);
    drop_percent = 25;
    junk_percent = 15;
    gap_percent  = 30;
    gap_longest  = 3;
    symbol_mode  = SYMBOLS_RANDOM;
    wait_count(n + 160);

    // longest error delay, then a gap longer than the history
    write_register(ADDR_ERR_DELAY, 15);
    wait_count(model.count + 150);
    hold_traffic = 1'b1;
    check_register(ADDR_BLOCK_COUNT);
    check_register(ADDR_BLOCK_COUNT);
    core_wait(20);
    hold_traffic = 1'b0;
    write_register(ADDR_ERR_DELAY, 9);
    wait_count(model.count + 150);

    // single-cycle gaps, then gaps of up to 20 blocks
    gap_percent = 40;
    gap_longest = 1;
    wait_count(model.count + 150);
    check_register(ADDR_BLOCK_COUNT);
    gap_percent = 8;
    gap_longest = 20;
    wait_count(model.count + 250);
    check_register(ADDR_STATUS);

    // words in random cycles
    error_mode     = ERRORS_RANDOM;
    random_percent = 60;
    gap_percent    = 50;
    gap_longest    = 3;
    wait_count(model.count + 100);
    check_register(ADDR_C1);
    check_register(ADDR_REFL + 0);
    check_register(ADDR_BLOCK_COUNT);
    drain();
    $display("INFO %0d gap blocks sent, %0d checked at the output", gaps_sent, gaps_shown);
    check(gaps_shown > 500, "gaps", $sformatf("only %0d gap blocks checked", gaps_shown));
  endtask

  // ==========================================================================
  // Test: vectors of the reference model
  // ==========================================================================

  task automatic test_vectors();
    int refl   [] = '{6, -3, 2, 0, 0, 0, 0, 0};
    int delays [] = '{448, 479, 1000, 449, 1984, 600, 700, 800};
    int missing;

    for (int b = 0; b < VECTOR_BLOCKS; b++) vectors[b] = '1;
    $readmemh("tests/cases/vectors.hex", vectors);
    missing = 0;
    for (int b = 0; b < VECTOR_BLOCKS; b++)
      if (vectors[b] === '1 || $isunknown(vectors[b])) missing++;
    check(missing == 0, "vectors", $sformatf("tests/cases/vectors.hex: %0d of %0d blocks missing", missing, VECTOR_BLOCKS));
    if (missing != 0) return;

    write_fields(-77, 20, refl, delays);
    commit_at(0);
    write_register(ADDR_CONTROL, 0);
    write_register(ADDR_ERR_DELAY, 0);
    vector_check = 1'b1;
    symbol_mode  = SYMBOLS_VECTORS;
    wait_count(VECTOR_BLOCKS);
    drain();
    check(shown_total == VECTOR_BLOCKS, "vectors", $sformatf("%0d of %0d blocks compared", shown_total, VECTOR_BLOCKS));
  endtask

  // ==========================================================================
  // Sequence and summary
  // ==========================================================================

  initial begin : main
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("send_edge=%d", send_edge));
    void'($value$plusargs("late_release=%d", late_percent));
    request_in_reset = $test$plusargs("request_in_reset");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("INFO test %s, seed %0d, reg_clk phase step %0d", test_name, seed, phase_step);

    // watchdog, about three times the longest test
    void'($value$plusargs("period_ns=%f", core_period));
    limit = test_name == "commits" ? 150000.0 : 60000.0;
    fork
      begin
        #(limit);
        check(1'b0, "watchdog", $sformatf("test %s still running at %0.0f ns", test_name, limit));
        summary();
      end
    join_none

    start_up();
    if (taps >= MIN_TAPS) case (test_name)
      "workload":    test_workload();
      "impulse":     test_impulse();
      "delays":      test_delays();
      "commits":     test_commits();
      "phase":       test_phase();
      "settle":      test_settle();
      "core_resets": test_core_resets();
      "reg_resets":  test_reg_resets();
      "gaps":        test_gaps();
      "vectors":     test_vectors();
      default:       check(1'b0, "bench", $sformatf("unknown test %s", test_name));
    endcase

    check(latency > 0 || accepted_total == 0, "latency", "no block left the design");
    check(epoch_shown == epoch_accepted, "samples",
          $sformatf("%0d blocks with symbols sent since the last reset, %0d left", epoch_accepted, epoch_shown));
    check(request_queue.size() == 0 && port_state != PORT_WAIT, "protocol", "register accesses still open at the end");
    summary();
  end

  function automatic string pad(string text);
    string padded;
    padded = text;
    while (padded.len() < 10) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void summary();
    $display("INFO %0d blocks, %0d gaps, %0d error words, %0d core resets, %0d register resets, %0d accesses",
             accepted_total, gaps_sent, words_used, core_reset_count, reg_reset_count, next_id);
    foreach (group_order[i])
      $display("CHECK %s %d checks %d errors", pad(group_order[i]),
               group_checks[group_order[i]], group_errors[group_order[i]]);
    if (total_errors == 0) $display("BENCH PASS");
    else                   $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
