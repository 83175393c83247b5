// ----------------------------------------------------------------------------
// thp_reference.sv
// Reference model of the tributary precoder function
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package thp_reference_pkg;

  localparam int MAX_TAPS   = 16;
  localparam int LANES      = 32;
  localparam int WINDOW     = 10;
  localparam int WINDOW_RS  = 7;
  localparam int HISTORY    = 8192;
  localparam int RECORDS    = 256;
  localparam int FILL       = 64;
  localparam int DELAY_MIN  = 448;
  localparam int DELAY_MAX  = 1984;
  localparam int ID_VALUE   = 32'h5448_0001;
  localparam int COUNT_MASK = 'hFFFF;
  localparam int HORIZON    = 32768;

  // Accumulators
  localparam int FRACTION   = 8;
  localparam int DENSE_BITS = 17;
  localparam int REFL_BITS  = 13;

  // Register addresses
  localparam int ADDR_ID          = 'h0000;
  localparam int ADDR_CONTROL     = 'h0001;
  localparam int ADDR_ERR_DELAY   = 'h0002;
  localparam int ADDR_STATUS      = 'h0003;
  localparam int ADDR_BLOCK_COUNT = 'h0004;
  localparam int ADDR_COMMIT      = 'h0005;
  localparam int ADDR_C1          = 'h0010;
  localparam int ADDR_C2          = 'h0011;
  localparam int ADDR_REFL        = 'h0020;
  localparam int ADDR_DELAY       = 'h0030;

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int field;
    field = value & ((1 << bits) - 1);
    if (field >= (1 << (bits - 1))) return field - (1 << bits);
    return field;
  endfunction

  function automatic int clamp_delay(int value);
    if (value < DELAY_MIN) return DELAY_MIN;
    if (value > DELAY_MAX) return DELAY_MAX;
    return value;
  endfunction

  function automatic int sign_of(int value);
    return value >= 0 ? 1 : -1;
  endfunction

  class thp_reference;

    // ========================================================================
    // State
    // ========================================================================

    // tap count, read from the design
    int taps = MAX_TAPS;

    // coefficients in use, held as accumulators
    int c1_acc;
    int c2_acc;
    int refl_acc     [MAX_TAPS];
    int delay        [MAX_TAPS];
    int last_delay   [MAX_TAPS];

    // shadow fields and marks
    int c1_shadow;
    int c2_shadow;
    int refl_shadow  [MAX_TAPS];
    int delay_shadow [MAX_TAPS];
    bit c1_marked;
    bit c2_marked;
    bit refl_marked  [MAX_TAPS];
    bit delay_marked [MAX_TAPS];

    // fields taken by the armed commit
    int c1_set;
    int c2_set;
    int refl_set     [MAX_TAPS];
    int delay_set    [MAX_TAPS];
    bit c1_taken;
    bit c2_taken;
    bit refl_taken   [MAX_TAPS];
    bit delay_taken  [MAX_TAPS];

    // commit and settings
    bit armed;
    bit claimed;
    bit late;
    bit refused;
    int commit_block;
    int applied;
    int control;
    int err_delay;

    // blocks and history; count runs on through the wrap
    bit started;
    int count;
    int seed_k1;
    int seed_k2;
    int x_history    [HISTORY];
    int a_history    [HISTORY];
    int rs_history   [HISTORY];
    int block_delay  [RECORDS][MAX_TAPS];
    bit block_use    [RECORDS][MAX_TAPS];
    bit block_commit [RECORDS];

    function new();
      reset();
    endfunction

    function void reset();
      c1_acc    = 0;
      c2_acc    = 0;
      c1_shadow = 0;
      c2_shadow = 0;
      c1_marked = 0;
      c2_marked = 0;
      c1_set    = 0;
      c2_set    = 0;
      c1_taken  = 0;
      c2_taken  = 0;
      for (int t = 0; t < MAX_TAPS; t++) begin
        refl_acc[t]     = 0;
        delay[t]        = DELAY_MIN;
        last_delay[t]   = DELAY_MIN;
        refl_shadow[t]  = 0;
        delay_shadow[t] = DELAY_MIN;
        refl_marked[t]  = 0;
        delay_marked[t] = 0;
        refl_set[t]     = 0;
        delay_set[t]    = DELAY_MIN;
        refl_taken[t]   = 0;
        delay_taken[t]  = 0;
      end
      armed         = 0;
      claimed       = 0;
      late          = 0;
      refused       = 0;
      commit_block  = 0;
      applied       = 0;
      control       = 0;
      err_delay     = 0;
      started       = 0;
      count         = 0;
      seed_k1      = 0;
      seed_k2      = 0;
      for (int n = 0; n < HISTORY; n++) begin
        x_history[n]  = 0;
        a_history[n]  = 0;
        rs_history[n] = 0;
      end
      for (int r = 0; r < RECORDS; r++) begin
        block_commit[r] = 0;
        for (int t = 0; t < MAX_TAPS; t++) begin
          block_delay[r][t] = DELAY_MIN;
          block_use[r][t]   = 0;
        end
      end
    endfunction

    // ========================================================================
    // History access
    // ========================================================================

    function int x_at(int n);
      if (n < 0) return 0;
      return x_history[n & (HISTORY - 1)];
    endfunction

    function int a_at(int n);
      if (n < 0) return 0;
      return a_history[n & (HISTORY - 1)];
    endfunction

    function int rs_at(int n);
      if (n < 0) return 0;
      return rs_history[n & (HISTORY - 1)];
    endfunction

    function int c1_value();
      return c1_acc >>> FRACTION;
    endfunction

    function int c2_value();
      return c2_acc >>> FRACTION;
    endfunction

    function int refl_value(int t);
      return refl_acc[t] >>> FRACTION;
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    function void write(int address, int data);
      int t;
      case (address)
        ADDR_CONTROL:   control   = data & (1 | (((1 << taps) - 1) << 8));
        ADDR_ERR_DELAY: err_delay = data & 'hF;
        ADDR_STATUS: begin
          if ((data & 1) != 0) late = 0;
          if ((data & 8) != 0) refused = 0;
        end
        ADDR_COMMIT:    write_commit(data, armed);
        ADDR_C1: begin
          c1_shadow = sign_extend(data, 9);
          c1_marked = 1;
        end
        ADDR_C2: begin
          c2_shadow = sign_extend(data, 9);
          c2_marked = 1;
        end
        default: begin
          if (address >= ADDR_REFL && address < ADDR_REFL + taps) begin
            t = address - ADDR_REFL;
            refl_shadow[t] = sign_extend(data, 5);
            refl_marked[t] = 1;
          end else if (address >= ADDR_DELAY && address < ADDR_DELAY + taps) begin
            t = address - ADDR_DELAY;
            delay_shadow[t] = clamp_delay(data & 'h7FF);
            delay_marked[t] = 1;
          end
        end
      endcase
    endfunction

    // A COMMIT that meets an armed commit, up to the edge at which that one
    // applies, is refused. The testbench passes refuse = 1 where the write
    // may have reached the core before an apply that the model has already
    // made.
    function void write_commit(int data, bit refuse);
      if (refuse) begin
        refused = 1;
        return;
      end
      c1_set   = c1_shadow;
      c2_set   = c2_shadow;
      c1_taken = c1_marked;
      c2_taken = c2_marked;
      for (int t = 0; t < MAX_TAPS; t++) begin
        refl_set[t]     = refl_shadow[t];
        delay_set[t]    = delay_shadow[t];
        refl_taken[t]   = refl_marked[t];
        delay_taken[t]  = delay_marked[t];
        refl_marked[t]  = 0;
        delay_marked[t] = 0;
      end
      c1_marked    = 0;
      c2_marked    = 0;
      commit_block = data & COUNT_MASK;
      armed        = 1;
      claimed      = 0;
    endfunction

    function int read(int address);
      case (address)
        ADDR_ID:          return ID_VALUE;
        ADDR_CONTROL:     return control;
        ADDR_ERR_DELAY:   return err_delay;
        ADDR_STATUS:      return (int'(refused) << 3) | (int'(count >= FILL) << 2) |
                                 (int'(armed) << 1) | int'(late);
        ADDR_BLOCK_COUNT: return count & COUNT_MASK;
        ADDR_COMMIT:      return (int'(armed) << 16) | commit_block;
        ADDR_C1:          return c1_value();
        ADDR_C2:          return c2_value();
        default: begin
          if (address >= ADDR_REFL && address < ADDR_REFL + taps)
            return refl_value(address - ADDR_REFL);
          if (address >= ADDR_DELAY && address < ADDR_DELAY + taps)
            return delay[address - ADDR_DELAY];
          return 0;
        end
      endcase
    endfunction

    // ========================================================================
    // Block acceptance and commit
    // ========================================================================

    // Called in the cycle that presents a block. The core is idle until the
    // first block with symbols, and from then on every cycle is a block, a
    // gap when it has none. Returns -1 for an idle cycle. The commit is
    // claimed here and applied when the block is processed, so that a block
    // presented before the COMMIT write never takes it.
    function int accept(bit valid);
      int b;
      if (!valid && !started) return -1;
      started = 1;
      b = count;
      block_commit[b % RECORDS] = 0;
      if (armed && !claimed && ((((b & COUNT_MASK) - commit_block) & COUNT_MASK) < HORIZON)) begin
        block_commit[b % RECORDS] = 1;
        claimed = 1;
      end
      count++;
      return b;
    endfunction

    function void apply_commit(int b);
      if (c1_taken) c1_acc = c1_set << FRACTION;
      if (c2_taken) c2_acc = c2_set << FRACTION;
      for (int t = 0; t < taps; t++) begin
        if (refl_taken[t])  refl_acc[t] = refl_set[t] << FRACTION;
        if (delay_taken[t]) delay[t]    = delay_set[t];
        refl_taken[t]  = 0;
        delay_taken[t] = 0;
      end
      c1_taken      = 0;
      c2_taken      = 0;
      armed         = 0;
      claimed       = 0;
      applied++;
      if ((b & COUNT_MASK) != commit_block) late = 1;
    endfunction

    // ========================================================================
    // Function of one block
    // ========================================================================

    // Called at the edge that ends the cycle after the block is taken, after
    // the adaptation steps landing at that edge. A gap writes zero symbols,
    // RS values, samples and offsets.
    function logic [LANES*8-1:0] process_block(int b, logic [2*LANES-1:0] symbols, bit gap = 0);
      int c1, c2;
      int weight [WINDOW];
      int refl   [MAX_TAPS];
      bit use_tap[MAX_TAPS];
      int base   [LANES];
      int n0, n, sum, rs, pa, pr, p;
      int k1, k2, k, v, x, kk;
      logic [LANES*8-1:0] samples;

      if (block_commit[b % RECORDS]) apply_commit(b);

      // weights
      c1 = c1_value();
      c2 = c2_value();
      weight[0] = 512;
      weight[1] = saturate(-2 * c1, 12);
      for (int j = 2; j < WINDOW; j++)
        weight[j] = saturate((-c1 * weight[j-1] - c2 * weight[j-2] + 128) >>> 8, 12);

      // taps and masks
      for (int t = 0; t < taps; t++) begin
        refl[t]    = refl_value(t);
        use_tap[t] = (b >= FILL) && (delay[t] == last_delay[t]);
        block_delay[b % RECORDS][t] = delay[t];
        block_use[b % RECORDS][t]   = use_tap[t];
        last_delay[t] = delay[t];
      end

      n0 = LANES * b;
      if (gap) begin
        for (int i = 0; i < LANES; i++) begin
          n = n0 + i;
          a_history[n & (HISTORY - 1)]  = 0;
          rs_history[n & (HISTORY - 1)] = 0;
          x_history[n & (HISTORY - 1)]  = 0;
        end
        seed_k1 = 0;
        seed_k2 = 0;
        return '0;
      end

      // symbols and reflection sums
      for (int i = 0; i < LANES; i++) begin
        n = n0 + i;
        a_history[n & (HISTORY - 1)] = 2 * int'(symbols[2*i +: 2]) - 3;
        sum = 0;
        for (int t = 0; t < taps; t++)
          if (use_tap[t]) sum += refl[t] * x_at(n - delay[t]);
        rs = saturate((sum + 32) >>> 6, 6);
        rs_history[n & (HISTORY - 1)] = rs;
      end

      // base values
      for (int i = 0; i < LANES; i++) begin
        n  = n0 + i;
        pa = 0;
        for (int j = 0; j < WINDOW; j++)
          pa += weight[j] * a_at(n - j);
        pr = 0;
        for (int j = 0; j < WINDOW_RS; j++)
          pr += weight[j] * rs_at(n - j);
        p = 32 * pa - pr;
        base[i] = (p + 256) >>> 9;
      end

      // candidates along the lane chain
      k1 = seed_k1;
      k2 = seed_k2;
      for (int i = 0; i < LANES; i++) begin
        n  = n0 + i;
        kk = (weight[1] * k1 + weight[2] * k2 + 1) >>> 1;
        v  = base[i] + kk;
        x  = ((v + 128) & 255) - 128;
        k  = -((v + 128) >>> 8);
        if (k > 1)  k = 1;
        if (k < -1) k = -1;
        x_history[n & (HISTORY - 1)] = x;
        samples[8*i +: 8] = x[7:0];
        k2 = k1;
        k1 = k;
      end
      seed_k1 = k1;
      seed_k2 = k2;
      return samples;
    endfunction

    // ========================================================================
    // Adaptation
    // ========================================================================

    // Step of one error word for block b, landing at the current edge.
    function void adapt(int b, logic [LANES-1:0] signs, int enables);
      int lanes [4];
      int g1, g2, e, n, r;
      int gr [MAX_TAPS];
      lanes = '{4, 12, 20, 28};
      r  = b % RECORDS;
      g1 = 0;
      g2 = 0;
      for (int t = 0; t < taps; t++) gr[t] = 0;
      foreach (lanes[m]) begin
        n  = LANES * b + lanes[m];
        e  = signs[lanes[m]] ? -1 : 1;
        g1 += e * sign_of(x_at(n - 1));
        g2 += e * sign_of(x_at(n - 2));
        for (int t = 0; t < taps; t++)
          if (block_use[r][t]) gr[t] += e * sign_of(x_at(n - block_delay[r][t]));
      end
      if ((enables & 1) != 0) begin
        c1_acc = saturate(c1_acc + g1, DENSE_BITS);
        c2_acc = saturate(c2_acc + g2, DENSE_BITS);
      end
      for (int t = 0; t < taps; t++)
        if (((enables >> (8 + t)) & 1) != 0 && block_use[r][t])
          refl_acc[t] = saturate(refl_acc[t] + gr[t], REFL_BITS);
    endfunction

    // ========================================================================
    // Channel and forced error words
    // ========================================================================

    // Received value y[n] = x[n] + g1 x[n-1] + g2 x[n-2] + rho x[n-D], in
    // units of 1/8192 (g in 1/256, rho in 1/64), reduced modulo 8.
    function logic [LANES-1:0] channel(int b, int g1, int g2, int rho, int rho_delay);
      logic [LANES-1:0] signs;
      int n, y, err;
      for (int i = 0; i < LANES; i++) begin
        n   = LANES * b + i;
        y   = 256 * x_at(n) + g1 * x_at(n - 1) + g2 * x_at(n - 2) + 4 * rho * x_at(n - rho_delay);
        err = y - 8192 * a_at(n);
        err = ((err + 32768) & 65535) - 32768;
        signs[i] = err < 0;
      end
      return signs;
    endfunction

    // Signs that make every correlated lane step tap t up (or down). Tap -1
    // and -2 stand for the lags of C1 and C2.
    function logic [LANES-1:0] forced(int b, int t, bit up);
      logic [LANES-1:0] signs;
      int n;
      int lag;
      for (int i = 0; i < LANES; i++) begin
        n   = LANES * b + i;
        lag = t < 0 ? -t : block_delay[b % RECORDS][t];
        signs[i] = (x_at(n - lag) < 0) ^ !up;
      end
      return signs;
    endfunction

  endclass

endpackage
