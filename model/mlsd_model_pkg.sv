// Slice reference model

package mlsd_model_pkg;

  localparam int LANES = 4;
  localparam int SAMPLES_PER_BEAT = 4;
  localparam int BEATS_PER_WINDOW = 20;
  localparam int SYMBOLS = 80;
  localparam int FIRST_DECODED = 8;
  localparam int LAST_DECODED = 71;
  localparam int DECODED = 64;
  localparam int ENTRIES = 16;
  localparam int CONTEXTS = 256;
  localparam int METRIC_MODULUS = 1024;
  localparam int BRANCH_LIMIT = 127;

  // One table bank of a lane
  typedef struct packed {
    logic [5:0] c_east;
    logic [5:0] c_west;
    logic [ENTRIES-1:0][9:0] level;
  } bank_t;

  function automatic int nominal_level(int c);
    case (c)
      0: return -96;
      1: return -32;
      2: return 32;
      default: return 96;
    endcase
  endfunction

  function automatic bank_t nominal_bank();
    bank_t bank;
    bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank.level[i] = 10'(nominal_level(i % 4));
    end
    return bank;
  endfunction

  function automatic int level_of(bank_t bank, int entry);
    return int'($signed(bank.level[entry]));
  endfunction

  function automatic int c_west_of(bank_t bank);
    return int'($signed(bank.c_west));
  endfunction

  function automatic int c_east_of(bank_t bank);
    return int'($signed(bank.c_east));
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint saturate_long(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Front end

  function automatic int estimate(int sample);
    return sample >>> 2;
  endfunction

  function automatic int decision(int sample);
    if (sample < -64) begin
      return 0;
    end
    if (sample < 0) begin
      return 1;
    end
    if (sample < 64) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int estimate_decision(int est);
    if (est < -16) begin
      return 0;
    end
    if (est < 0) begin
      return 1;
    end
    if (est < 16) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int cancel(int sample, int west_est, int east_est, bank_t bank);
    return sample - ((c_west_of(bank) * west_est + c_east_of(bank) * east_est) >>> 3);
  endfunction

  // Estimates from the neighbors, 0 on the outer inputs of lanes 0 and 3
  function automatic int west_estimate(input int samples[LANES][SYMBOLS], input int lane, input int k);
    if (lane == 0) begin
      return 0;
    end
    return estimate(samples[lane-1][k]);
  endfunction

  function automatic int east_estimate(input int samples[LANES][SYMBOLS], input int lane, input int k);
    if (lane == LANES - 1) begin
      return 0;
    end
    return estimate(samples[lane+1][k]);
  endfunction

  function automatic void cancel_window(input int samples[LANES][SYMBOLS], input int lane, input bank_t bank,
                                        output int y[SYMBOLS]);
    for (int k = 0; k < SYMBOLS; k++) begin
      y[k] = cancel(samples[lane][k], west_estimate(samples, lane, k), east_estimate(samples, lane, k), bank);
    end
  endfunction

  // Branch metric and modulo metrics

  function automatic int branch_metric(int y, int level);
    int distance;
    int magnitude;
    int quarter;
    distance = y - level;
    magnitude = (distance < 0) ? -distance : distance;
    quarter = (magnitude + 2) >> 2;
    if (quarter >= 12) begin
      return BRANCH_LIMIT;
    end
    return quarter * quarter;
  endfunction

  function automatic int wrap_metric(int value);
    return value & (METRIC_MODULUS - 1);
  endfunction

  function automatic int minmod(int a, int b);
    if (wrap_metric(b - a) >= METRIC_MODULUS / 2) begin
      return b;
    end
    return a;
  endfunction

  function automatic int signed_metric(int value);
    int wrapped;
    wrapped = wrap_metric(value);
    if (wrapped >= METRIC_MODULUS / 2) begin
      return wrapped - METRIC_MODULUS;
    end
    return wrapped;
  endfunction

  // Gray map

  function automatic int gray_msb(int level);
    return (level >= 2) ? 1 : 0;
  endfunction

  function automatic int gray_lsb(int level);
    return (level == 1 || level == 2) ? 1 : 0;
  endfunction

  function automatic int level_of_bits(int msb, int lsb);
    if (msb == 0) begin
      return lsb ? 1 : 0;
    end
    return lsb ? 2 : 3;
  endfunction

  function automatic int llr_of(int m1, int m0);
    return saturate(signed_metric(m1 - m0), 6);
  endfunction

  // Forward and backward recursions over one window
  function automatic void decode_window(input int y[SYMBOLS], input bank_t bank,
                                        output int llr_msb[DECODED], output int llr_lsb[DECODED]);
    int alpha[SYMBOLS][4];
    int beta[SYMBOLS][4];
    int bm[4][4];
    int previous[4];
    int best;
    int candidate;
    int t[4];

    // Run the forward recursion
    for (int s = 0; s < 4; s++) begin
      previous[s] = 0;
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 4; p++) begin
          bm[p][c] = branch_metric(y[k], level_of(bank, 4 * p + c));
        end
        best = wrap_metric(previous[0] + bm[0][c]);
        for (int p = 1; p < 4; p++) begin
          candidate = wrap_metric(previous[p] + bm[p][c]);
          best = minmod(best, candidate);
        end
        alpha[k][c] = best;
      end
      for (int s = 0; s < 4; s++) begin
        previous[s] = alpha[k][s];
      end
    end

    // Run the backward recursion
    for (int s = 0; s < 4; s++) begin
      beta[SYMBOLS-1][s] = 0;
    end
    for (int k = SYMBOLS - 1; k >= FIRST_DECODED + 1; k--) begin
      for (int p = 0; p < 4; p++) begin
        best = wrap_metric(branch_metric(y[k], level_of(bank, 4 * p)) + beta[k][0]);
        for (int c = 1; c < 4; c++) begin
          candidate = wrap_metric(branch_metric(y[k], level_of(bank, 4 * p + c)) + beta[k][c]);
          best = minmod(best, candidate);
        end
        beta[k-1][p] = best;
      end
    end

    // Form the LLRs of the decoded symbols
    for (int k = LAST_DECODED; k >= FIRST_DECODED; k--) begin
      for (int s = 0; s < 4; s++) begin
        t[s] = wrap_metric(alpha[k][s] + beta[k][s]);
      end
      llr_msb[k-FIRST_DECODED] = llr_of(minmod(t[2], t[3]), minmod(t[0], t[1]));
      llr_lsb[k-FIRST_DECODED] = llr_of(minmod(t[1], t[2]), minmod(t[0], t[3]));
    end
  endfunction

  function automatic void decode_lane(input int samples[LANES][SYMBOLS], input int lane, input bank_t bank,
                                      output int llr_msb[DECODED], output int llr_lsb[DECODED]);
    int y[SYMBOLS];
    cancel_window(samples, lane, bank, y);
    decode_window(y, bank, llr_msb, llr_lsb);
  endfunction

  // Statistic tap

  function automatic int effective_decim(int d);
    return (d < 4) ? 4 : d;
  endfunction

  // Tap the D-th, 2D-th, ... beat after reset at positions 0, 1, 2, 3, 0, ...
  function automatic bit tap_hit(longint beat, int decim);
    return ((beat + 1) % longint'(effective_decim(decim))) == 0;
  endfunction

  function automatic int tap_position(longint beat, int decim);
    return int'(((beat + 1) / longint'(effective_decim(decim)) - 1) % 4);
  endfunction

  function automatic int statistic_context(int h_prev, int h_own, int h_west, int h_east);
    return (h_prev << 6) | (h_own << 4) | (h_west << 2) | h_east;
  endfunction

  // Statistic of symbol k of a window, none for symbol 0, which has no previous symbol
  function automatic bit statistic(input int samples[LANES][SYMBOLS], input int lane, input int k, input bank_t bank,
                                   output int context_id, output int error);
    int west_est;
    int east_est;
    int y;
    int h_prev;
    int h_own;
    context_id = 0;
    error = 0;
    if (k == 0) begin
      return 1'b0;
    end
    west_est = west_estimate(samples, lane, k);
    east_est = east_estimate(samples, lane, k);
    y = cancel(samples[lane][k], west_est, east_est, bank);
    h_prev = decision(samples[lane][k-1]);
    h_own = decision(samples[lane][k]);
    context_id = statistic_context(h_prev, h_own, estimate_decision(west_est), estimate_decision(east_est));
    error = saturate(y - level_of(bank, 4 * h_prev + h_own), 10);
    return 1'b1;
  endfunction

  // Adaptation

  function automatic int effective_epoch(int e);
    if (e < 10) begin
      return 10;
    end
    if (e > 20) begin
      return 20;
    end
    return e;
  endfunction

  function automatic int decision_weight(int h);
    return 2 * h - 3;
  endfunction

  function automatic longint sign_of(longint value);
    if (value > 0) begin
      return 1;
    end
    if (value < 0) begin
      return -1;
    end
    return 0;
  endfunction

  // Accumulate one statistic into a memory word
  function automatic void accumulate(inout longint sum, inout longint count, input int error);
    sum = longint'($signed(32'(sum + longint'(error))));
    count = longint'(32'(count + 1));
  endfunction

  // Derive the next bank from one epoch's sums and counts (sums are 32-bit two's complement)
  function automatic bank_t derive_bank(input bank_t old, input longint sums[CONTEXTS],
                                        input longint counts[CONTEXTS]);
    bank_t next;
    longint entry_sum[ENTRIES];
    longint entry_count[ENTRIES];
    longint r_west;
    longint r_east;
    longint word_sum;
    int entry;
    int w;
    int n;

    for (int i = 0; i < ENTRIES; i++) begin
      entry_sum[i] = 0;
      entry_count[i] = 0;
    end
    r_west = 0;
    r_east = 0;

    // Sum over the neighbor decisions
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      entry = ctx >> 4;
      w = (ctx >> 2) & 3;
      n = ctx & 3;
      word_sum = longint'($signed(sums[ctx][31:0]));
      entry_sum[entry] += word_sum;
      entry_count[entry] += longint'(counts[ctx][31:0]);
      r_west += word_sum * decision_weight(w);
      r_east += word_sum * decision_weight(n);
    end

    // Move the levels and step the coefficients
    next = old;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_count[i] > 0) begin
        next.level[i] = 10'(saturate_long(longint'(level_of(old, i)) + entry_sum[i] / entry_count[i], 10));
      end
    end
    next.c_west = 6'(saturate_long(longint'(c_west_of(old)) + sign_of(r_west), 6));
    next.c_east = 6'(saturate_long(longint'(c_east_of(old)) + sign_of(r_east), 6));
    return next;
  endfunction

endpackage
