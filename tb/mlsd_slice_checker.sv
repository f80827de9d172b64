// Stimulus and checks of the slice testbench

class mlsd_slice_checker;

  localparam int ENGINES = mlsd_pkg::ENGINES;
  localparam int LANES = mlsd_model_pkg::LANES;
  localparam int SYMBOLS = mlsd_model_pkg::SYMBOLS;
  localparam int DECODED = mlsd_model_pkg::DECODED;
  localparam int CONTEXTS = mlsd_model_pkg::CONTEXTS;
  localparam int BEATS = mlsd_model_pkg::BEATS_PER_WINDOW;
  localparam int FIRST = mlsd_model_pkg::FIRST_DECODED;
  localparam int LAST = mlsd_model_pkg::LAST_DECODED;
  localparam int RESET_GRACE_CYCLES = 12;
  localparam int READY_LOW_AFTER_RELEASE = 3;
  localparam int MAX_HYPOTHESES = 64;
  localparam int MAX_ERRORS_SHOWN = 40;

  localparam int CHANNEL_RANDOM = 0;
  localparam int CHANNEL_NOISELESS = 1;
  localparam int CHANNEL_CONSTANT = 2;
  localparam int CHANNEL_UNIFORM = 3;
  localparam int CHANNEL_BOUNDED = 4;

  // Noise bound of the bounded channel, below half the level spacing of 64
  localparam int BOUNDED_NOISE = 20;

  // Log
  int error_count;
  longint cycle;
  real time_ns;

  // Table versions of LANES banks each, version 0 being the nominal set
  mlsd_model_pkg::bank_t version_bank[$];
  int current_version;
  bit deferred_mode;
  bit sign_check;

  // LLRs that each engine must hold between windows: 0 after a core reset, else its last ones
  logic [47:0] held_llr[ENGINES];

  // Beat source
  logic [127:0] beat_queue[$];
  int valid_percent;
  int hold_cycles;
  int gap_beat;
  int gap_length;
  int sync_beat;
  bit sync_without_beat;
  bit steady_valid_check;
  int ready_low_cycles;
  int sync_ready_low_cycles;
  int cycles_since_sync;

  // Sync pulse some cycles after a core reset release, whatever smp_ready_o shows
  int early_sync_cycle;
  bit early_sync_sent;
  bit early_sync_ready;
  int ready_since_release;
  bit keep_finished;
  int beat_one_taps;

  // Window tracking
  bit judging;
  bit core_in_reset;
  int reset_cycles;
  int since_release;
  bit ready_risen;
  int window_beat;
  int turn;
  bit restart_pending;
  int windows_done;
  int drops_done;
  int window_index;
  int windows_checked;
  int last_sync_window;
  int early_drops;
  longint llr_count;
  longint soft_llr_count;
  mlsd_window_record current;
  mlsd_window_record engine_queue[ENGINES][$];
  mlsd_window_record finished[$];

  // Statistic prediction, one hypothesis per tap phase and first position
  bit stat_track;
  int stat_decim;
  int hypotheses;
  longint stat_beats;
  longint hyp_sum[MAX_HYPOTHESES][LANES][CONTEXTS];
  longint hyp_count[MAX_HYPOTHESES][LANES][CONTEXTS];
  bit hyp_consistent[MAX_HYPOTHESES];
  int hyp_fits[MAX_HYPOTHESES];
  string hyp_miss[MAX_HYPOTHESES];

  // Channel
  int channel_mode;
  real noise_rms;
  real isi_gain;
  real xt_from_west[LANES];
  real xt_from_east[LANES];

  function new();
    mlsd_model_pkg::bank_t banks[LANES];
    error_count = 0;
    cycle = 0;
    time_ns = 0.0;
    current_version = 0;
    deferred_mode = 1'b0;
    sign_check = 1'b0;
    valid_percent = 100;
    hold_cycles = 0;
    gap_beat = -1;
    gap_length = 0;
    sync_beat = -1;
    sync_without_beat = 1'b0;
    steady_valid_check = 1'b0;
    ready_low_cycles = 0;
    sync_ready_low_cycles = 0;
    cycles_since_sync = 1000;
    early_sync_cycle = -1;
    early_sync_sent = 1'b0;
    early_sync_ready = 1'b0;
    ready_since_release = -1;
    keep_finished = 1'b1;
    beat_one_taps = 0;
    judging = 1'b0;
    core_in_reset = 1'b0;
    reset_cycles = 0;
    since_release = -1;
    window_index = 0;
    windows_checked = 0;
    last_sync_window = 0;
    early_drops = 0;
    llr_count = 0;
    soft_llr_count = 0;
    stat_track = 1'b0;
    stat_decim = 4;
    hypotheses = 0;
    stat_beats = 0;
    reset_tracker();
    set_channel(CHANNEL_RANDOM, 6.0, 0.1, 0.1);
    for (int l = 0; l < LANES; l++) begin
      banks[l] = mlsd_model_pkg::nominal_bank();
    end
    void'(add_version(banks));
  endfunction

  function void report_error(string text);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR core cycle %0d, %0.3f ns: %s", cycle, time_ns, text);
    end
  endfunction

  function void note(string text);
    $display("[%0.1f ns] %s", time_ns, text);
  endfunction

  // Versions

  function int add_version(mlsd_model_pkg::bank_t banks[LANES]);
    for (int l = 0; l < LANES; l++) begin
      version_bank.push_back(banks[l]);
    end
    return version_bank.size() / LANES - 1;
  endfunction

  function int versions();
    return version_bank.size() / LANES;
  endfunction

  function void version_banks(int version, output mlsd_model_pkg::bank_t banks[LANES]);
    for (int l = 0; l < LANES; l++) begin
      banks[l] = version_bank[version * LANES + l];
    end
  endfunction

  function void reset_tracker();
    for (int e = 0; e < ENGINES; e++) begin
      held_llr[e] = '0;
    end
    window_beat = 0;
    turn = 0;
    restart_pending = 1'b1;
    ready_risen = 1'b0;
    windows_done = 0;
    drops_done = 0;
    current = null;
    current_version = 0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_queue[e].delete();
    end
  endfunction

  // Gray bits of each level as the interface gives them
  function int transmitted_bit(int level, bit msb);
    int bits;
    case (level)
      0: bits = 2'b00;
      1: bits = 2'b01;
      2: bits = 2'b11;
      default: bits = 2'b10;
    endcase
    return msb ? (bits >> 1) : (bits & 1);
  endfunction

  function int noiseless_level(int sample);
    case (sample)
      -96: return 0;
      -32: return 1;
      32: return 2;
      96: return 3;
      default: return -1;
    endcase
  endfunction

  // Return the level sent, from a sample of the noiseless or the bounded channel
  function int sent_level(int sample);
    if (channel_mode != CHANNEL_BOUNDED) begin
      return noiseless_level(sample);
    end
    for (int level = 0; level < 4; level++) begin
      if (sample - mlsd_model_pkg::nominal_level(level) <= BOUNDED_NOISE
          && mlsd_model_pkg::nominal_level(level) - sample <= BOUNDED_NOISE) begin
        return level;
      end
    end
    return -1;
  endfunction

  // Check one cycle of LLRs of one engine
  function void check_llr(int e, logic first, logic last, logic restart, logic [47:0] data);
    mlsd_window_record rec;
    int position;
    int k;
    int seen_msb;
    int seen_lsb;
    int level;
    rec = engine_queue[e][0];
    position = rec.emitted;
    k = LAST - position;
    if (first !== (position == 0)) begin
      report_error($sformatf("engine %0d window %0d symbol %0d: llr_first_o %b", e, rec.index, k, first));
    end
    if (last !== (position == DECODED - 1)) begin
      report_error($sformatf("engine %0d window %0d symbol %0d: llr_last_o %b", e, rec.index, k, last));
    end
    if (position == 0) begin
      rec.first_llr_cycle = cycle;
      if (restart !== rec.restart) begin
        report_error($sformatf("engine %0d window %0d: llr_restart_o %b, expected %b", e, rec.index, restart,
                               rec.restart));
      end
    end else if (restart !== 1'b0) begin
      report_error($sformatf("engine %0d window %0d symbol %0d: llr_restart_o %b away from llr_first_o", e, rec.index,
                             k, restart));
    end
    for (int l = 0; l < LANES; l++) begin
      seen_msb = int'($signed(data[12*l + 6 +: 6]));
      seen_lsb = int'($signed(data[12*l +: 6]));
      rec.seen_msb[l][k-FIRST] = seen_msb;
      rec.seen_lsb[l][k-FIRST] = seen_lsb;
      llr_count += 2;
      soft_llr_count += (seen_msb > -32 && seen_msb < 31) + (seen_lsb > -32 && seen_lsb < 31);
      if ($isunknown(data[12*l +: 12])) begin
        report_error($sformatf("engine %0d window %0d lane %0d symbol %0d: unknown LLR", e, rec.index, l, k));
      end
      if (!rec.deferred && !rec.lane_failed[l]) begin
        if (seen_msb != rec.expected_msb[l][k-FIRST] || seen_lsb != rec.expected_lsb[l][k-FIRST]) begin
          rec.lane_failed[l] = 1'b1;
          report_error($sformatf("engine %0d window %0d lane %0d symbol %0d: LLR (MSB, LSB) expected (%0d, %0d), seen (%0d, %0d)",
                                 e, rec.index, l, k, rec.expected_msb[l][k-FIRST], rec.expected_lsb[l][k-FIRST],
                                 seen_msb, seen_lsb));
        end
      end
      if (sign_check) begin
        level = sent_level(rec.samples[l][k]);
        if (level < 0) begin
          report_error($sformatf("window %0d lane %0d symbol %0d: sample %0d is not near a level", rec.index, l,
                                 k, rec.samples[l][k]));
        end else if (channel_mode == CHANNEL_BOUNDED && (seen_msb < 16 && seen_msb > -16 || seen_lsb < 16 && seen_lsb > -16)) begin
          // Every other level is at least 44 away, so the scaled metric must keep both LLRs confident
          report_error($sformatf("window %0d lane %0d symbol %0d: sample %0d, LLRs (%0d, %0d) not confident", rec.index,
                                 l, k, rec.samples[l][k], seen_msb, seen_lsb));
        end else if ((transmitted_bit(level, 1) == 0) != (seen_msb > 0)
                     || (transmitted_bit(level, 0) == 0) != (seen_lsb > 0)) begin
          report_error($sformatf("window %0d lane %0d symbol %0d: level %0d sent, LLR signs (%0d, %0d) disagree",
                                 rec.index, l, k, level, seen_msb, seen_lsb));
        end
      end
    end
    rec.emitted++;
    if (rec.emitted == DECODED) begin
      rec.last_llr_cycle = cycle;
      void'(engine_queue[e].pop_front());
      windows_checked++;
    end
  endfunction

  // Check the LLR outputs of one cycle
  function void check_outputs(logic [ENGINES-1:0] valid, logic [ENGINES-1:0] first, logic [ENGINES-1:0] last,
                              logic [ENGINES-1:0] restart, logic [48*ENGINES-1:0] data);
    bit in_grace;
    in_grace = core_in_reset && reset_cycles < RESET_GRACE_CYCLES;
    for (int e = 0; e < ENGINES; e++) begin
      if (valid[e] !== 1'b1 && !in_grace && {first[e], last[e], restart[e]} !== 3'b000) begin
        report_error($sformatf("engine %0d: llr_first_o, llr_last_o, llr_restart_o %b%b%b with llr_valid_o at 0", e,
                               first[e], last[e], restart[e]));
      end
      if (valid[e] === 1'b1) begin
        held_llr[e] = data[48*e +: 48];
        if (engine_queue[e].size() == 0) begin
          if (!in_grace) begin
            report_error($sformatf("engine %0d: llr_valid_o with no window due", e));
          end
        end else begin
          check_llr(e, first[e], last[e], restart[e], data[48*e +: 48]);
        end
      end else if (valid[e] !== 1'b0) begin
        report_error($sformatf("engine %0d: llr_valid_o unknown", e));
      end else if (!in_grace && data[48*e +: 48] !== held_llr[e]) begin
        report_error($sformatf("engine %0d: llr_data_o %h between LLRs, %h held", e, data[48*e +: 48], held_llr[e]));
        held_llr[e] = data[48*e +: 48];
      end else if (engine_queue[e].size() > 0 && !in_grace) begin
        if (engine_queue[e][0].emitted > 0) begin
          report_error($sformatf("engine %0d window %0d: llr_valid_o fell after %0d symbols", e,
                                 engine_queue[e][0].index, engine_queue[e][0].emitted));
          engine_queue[e][0].emitted = 0;
        end
      end
    end
  endfunction

  // Predict the statistics of one beat under every tap hypothesis
  function void track_statistics(mlsd_window_record rec, int beat);
    int phase;
    int first_position;
    longint tap;
    int k;
    int context_id;
    int error;
    mlsd_model_pkg::bank_t bank;
    for (int h = 0; h < hypotheses; h++) begin
      phase = h / 4;
      first_position = h % 4;
      if ((stat_beats % stat_decim) == phase) begin
        tap = stat_beats / stat_decim;
        k = 4 * beat + int'((first_position + tap) % 4);
        for (int l = 0; l < LANES; l++) begin
          bank = version_bank[rec.version * LANES + l];
          if (mlsd_model_pkg::statistic(rec.samples, l, k, bank, context_id, error)) begin
            mlsd_model_pkg::accumulate(hyp_sum[h][l][context_id], hyp_count[h][l][context_id], error);
          end
        end
      end
    end
    stat_beats++;
  endfunction

  // Take one transferred beat into the current window
  function void take_beat(logic [127:0] data);
    mlsd_model_pkg::bank_t banks[LANES];
    if (window_beat == 0) begin
      current = new(window_index, turn, restart_pending, current_version);
      current.deferred = deferred_mode;
      current.first_beat_cycle = cycle;
      window_index++;
      restart_pending = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++) begin
        current.samples[l][4*window_beat + j] = int'($signed(data[32*l + 8*j +: 8]));
      end
    end
    if (stat_track) begin
      track_statistics(current, window_beat);
    end
    window_beat++;
    if (window_beat == BEATS) begin
      current.last_beat_cycle = cycle;
      if (!current.deferred) begin
        version_banks(current.version, banks);
        current.predict(banks);
      end
      engine_queue[current.engine].push_back(current);
      if (keep_finished) begin
        finished.push_back(current);
      end
      turn = (turn + 1) % ENGINES;
      window_beat = 0;
      windows_done++;
      current = null;
    end
  endfunction

  function void take_sync();
    mlsd_window_record previous;

    // Count the syncs at beat 1 that come while the engine has given no LLRs of its previous window
    if (window_beat == 1 && engine_queue[turn].size() > 0) begin
      previous = engine_queue[turn][$];
      if (previous.emitted == 0) begin
        early_drops++;
        note($sformatf("sync drops window %0d on engine %0d while window %0d there has given no LLRs", window_index - 1,
                       turn, previous.index));
      end
    end
    // Count the drops at beat 1 whose beat 0 sent a statistic at the literal tap
    if (window_beat == 1 && stat_track && stat_beats % stat_decim == 0 && (stat_beats / stat_decim - 1) % 4 != 0) begin
      beat_one_taps++;
    end
    if (window_beat > 0) begin
      drops_done++;
      window_beat = 0;
      current = null;
    end
    restart_pending = 1'b1;
    last_sync_window = window_index;
    cycles_since_sync = 0;
  endfunction

  // Check the outputs of one core cycle and choose the inputs for the coming edge
  function void core_step(logic rst_core_n, logic ready, logic [ENGINES-1:0] llr_valid,
                          logic [ENGINES-1:0] llr_first, logic [ENGINES-1:0] llr_last,
                          logic [ENGINES-1:0] llr_restart, logic [48*ENGINES-1:0] llr_data,
                          output logic valid, output logic [127:0] data, output logic sync);
    bit ready_now;
    cycle++;

    // Follow the core reset
    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_cycles = 0;
      end
      reset_cycles++;
      since_release = -1;
      if (reset_cycles == RESET_GRACE_CYCLES) begin
        reset_tracker();
        judging = 1'b1;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      since_release = 0;
      reset_tracker();
    end else if (since_release >= 0 && since_release < 1000) begin
      since_release++;
    end

    if (judging) begin
      check_outputs(llr_valid, llr_first, llr_last, llr_restart, llr_data);
    end

    // Choose the inputs of this cycle
    sync = 1'b0;
    if (sync_beat >= 0 && window_beat == sync_beat && !core_in_reset && ready_risen) begin
      sync = 1'b1;
      sync_beat = -1;
      if (sync_without_beat) begin
        hold_cycles = 1;
      end
    end
    if (early_sync_cycle >= 0 && since_release == early_sync_cycle && !core_in_reset) begin
      sync = 1'b1;
      early_sync_cycle = -1;
      early_sync_sent = 1'b1;
      early_sync_ready = (ready === 1'b1);
    end
    if (gap_beat >= 0 && window_beat == gap_beat && beat_queue.size() > 0) begin
      hold_cycles = gap_length;
      gap_beat = -1;
    end
    valid = beat_queue.size() > 0 && hold_cycles == 0 && ($urandom_range(99) < valid_percent);
    if (hold_cycles > 0) begin
      hold_cycles--;
    end
    data = valid ? beat_queue[0] : {$urandom, $urandom, $urandom, $urandom};

    // Check the ready rules
    ready_now = (ready === 1'b1);
    if (judging) begin
      if (ready !== 1'b0 && ready !== 1'b1) begin
        report_error("smp_ready_o unknown");
      end
      if (core_in_reset && reset_cycles >= RESET_GRACE_CYCLES && ready_now) begin
        report_error("smp_ready_o high during core reset");
      end
      if (since_release >= 0 && since_release < READY_LOW_AFTER_RELEASE && ready_now) begin
        report_error($sformatf("smp_ready_o high %0d cycles after core reset release", since_release));
      end
      if (!core_in_reset && window_beat > 0 && !ready_now) begin
        report_error($sformatf("smp_ready_o low ahead of beat %0d", window_beat));
      end
      if (!core_in_reset && ready_risen && valid && !ready_now) begin
        if (steady_valid_check) begin
          ready_low_cycles++;
        end
        if (cycles_since_sync < 400) begin
          sync_ready_low_cycles++;
        end
      end
    end
    cycles_since_sync++;

    // Follow the transfer at the coming edge
    if (!core_in_reset) begin
      if (ready_now && !ready_risen) begin
        ready_since_release = since_release;
      end
      if (ready_now) begin
        ready_risen = 1'b1;
      end

      // A pulse before smp_ready_o has risen after a core reset is ignored
      if (sync && ready_risen) begin
        take_sync();
      end
      if (valid && ready_now) begin
        take_beat(data);
        void'(beat_queue.pop_front());
      end
    end else if (valid && ready_now) begin
      void'(beat_queue.pop_front());
    end
  endfunction

  function bit pending();
    if (beat_queue.size() > 0) begin
      return 1'b1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_queue[e].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function int find_window(int index);
    foreach (finished[w]) begin
      if (finished[w].index == index) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Keep only the beats that complete the window in progress
  function void stop_at_window_end();
    while (beat_queue.size() > (BEATS - window_beat) % BEATS) begin
      void'(beat_queue.pop_back());
    end
  endfunction

  // Channel model

  function void set_channel(int mode, real noise, real isi, real xt);
    channel_mode = mode;
    noise_rms = noise;
    isi_gain = isi;
    for (int l = 0; l < LANES; l++) begin
      xt_from_west[l] = (l > 0) ? xt : 0.0;
      xt_from_east[l] = (l < LANES - 1) ? xt : 0.0;
    end
  endfunction

  function real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function real gaussian();
    return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
  endfunction

  function int clip8(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 127) begin
      return 127;
    end
    if (rounded < -128) begin
      return -128;
    end
    return rounded;
  endfunction

  function void make_window(output int samples[LANES][SYMBOLS]);
    int symbols[LANES][SYMBOLS];
    int leading[LANES];
    real value;
    int previous;
    for (int l = 0; l < LANES; l++) begin
      leading[l] = $urandom_range(3);
      for (int k = 0; k < SYMBOLS; k++) begin
        symbols[l][k] = $urandom_range(3);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SYMBOLS; k++) begin
        case (channel_mode)
          CHANNEL_NOISELESS: samples[l][k] = mlsd_model_pkg::nominal_level(symbols[l][k]);
          CHANNEL_CONSTANT: samples[l][k] = 70 + $urandom_range(50);
          CHANNEL_UNIFORM: samples[l][k] = int'($urandom_range(255)) - 128;
          CHANNEL_BOUNDED: samples[l][k] = mlsd_model_pkg::nominal_level(symbols[l][k])
                                           + int'($urandom_range(2 * BOUNDED_NOISE)) - BOUNDED_NOISE;
          default: begin
            previous = (k == 0) ? leading[l] : symbols[l][k-1];
            value = real'(mlsd_model_pkg::nominal_level(symbols[l][k]))
                    + isi_gain * real'(mlsd_model_pkg::nominal_level(previous));
            if (l > 0) begin
              value += xt_from_west[l] * real'(mlsd_model_pkg::nominal_level(symbols[l-1][k]));
            end
            if (l < LANES - 1) begin
              value += xt_from_east[l] * real'(mlsd_model_pkg::nominal_level(symbols[l+1][k]));
            end
            value += noise_rms * gaussian();
            samples[l][k] = clip8(value);
          end
        endcase
      end
    end
  endfunction

  function void queue_windows(int count);
    int samples[LANES][SYMBOLS];
    logic [127:0] beat;
    for (int w = 0; w < count; w++) begin
      make_window(samples);
      for (int b = 0; b < BEATS; b++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int j = 0; j < 4; j++) begin
            beat[32*l + 8*j +: 8] = 8'(samples[l][4*b + j]);
          end
        end
        beat_queue.push_back(beat);
      end
    end
  endfunction

  // Tables that match the channel
  function mlsd_model_pkg::bank_t channel_bank(int lane);
    mlsd_model_pkg::bank_t bank;
    bank = mlsd_model_pkg::nominal_bank();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        bank.level[4*p + c] = 10'(int'(real'(mlsd_model_pkg::nominal_level(c))
                                       + isi_gain * real'(mlsd_model_pkg::nominal_level(p))));
      end
    end
    bank.c_west = 6'(mlsd_model_pkg::saturate(int'(32.0 * xt_from_west[lane]), 6));
    bank.c_east = 6'(mlsd_model_pkg::saturate(int'(32.0 * xt_from_east[lane]), 6));
    return bank;
  endfunction

  function string bank_text(mlsd_model_pkg::bank_t bank);
    string text;
    text = "levels";
    for (int i = 0; i < mlsd_model_pkg::ENTRIES; i++) begin
      text = {text, $sformatf(" %0d", mlsd_model_pkg::level_of(bank, i))};
    end
    return {text, $sformatf(", coefficients %0d %0d", mlsd_model_pkg::c_west_of(bank),
                            mlsd_model_pkg::c_east_of(bank))};
  endfunction

  // Statistics

  function void start_statistics(int decim);
    stat_track = 1'b1;
    stat_decim = mlsd_model_pkg::effective_decim(decim);
    hypotheses = 4 * stat_decim;
    stat_beats = 0;
    for (int h = 0; h < MAX_HYPOTHESES; h++) begin
      hyp_consistent[h] = (h < hypotheses);
      hyp_fits[h] = 0;
      hyp_miss[h] = "";
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          hyp_sum[h][l][c] = 0;
          hyp_count[h][l][c] = 0;
        end
      end
    end
  endfunction

  function int literal_hypothesis();
    return 4 * (stat_decim - 1);
  endfunction

  function bit listed(int items[$], int item);
    foreach (items[i]) begin
      if (items[i] == item) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick the busiest contexts under any hypothesis, then some at random
  function void pick_contexts(int lane, int busiest, int empty, output int chosen[$]);
    int best;
    longint most;
    int context_id;
    chosen.delete();
    for (int n = 0; n < busiest; n++) begin
      best = -1;
      most = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (listed(chosen, c)) begin
          continue;
        end
        for (int h = 0; h < hypotheses; h++) begin
          if (hyp_count[h][lane][c] > most) begin
            most = hyp_count[h][lane][c];
            best = c;
          end
        end
      end
      if (best >= 0) begin
        chosen.push_back(best);
      end
    end
    for (int n = 0; n < empty; n++) begin
      context_id = $urandom_range(CONTEXTS - 1);
      if (!listed(chosen, context_id)) begin
        chosen.push_back(context_id);
      end
    end
  endfunction

  function void compare_statistic(int lane, int context_id, longint sum, longint count);
    for (int h = 0; h < hypotheses; h++) begin
      if (longint'($signed(hyp_sum[h][lane][context_id][31:0])) == sum && hyp_count[h][lane][context_id] == count) begin
        hyp_fits[h]++;
      end else begin
        if (hyp_miss[h] == "") begin
          hyp_miss[h] = $sformatf("lane %0d context 0x%02h: expected sum %0d count %0d, read sum %0d count %0d", lane,
                                  context_id, hyp_sum[h][lane][context_id], hyp_count[h][lane][context_id], sum, count);
        end
        hyp_consistent[h] = 1'b0;
      end
    end
  endfunction

  // Report the fitting tap hypotheses and return the first, else the literal one
  function int conclude_statistics();
    int found;
    int best;
    int literal;
    int first_fit;
    found = 0;
    best = 0;
    first_fit = -1;
    literal = literal_hypothesis();
    for (int h = 0; h < hypotheses; h++) begin
      if (hyp_consistent[h]) begin
        found++;
        if (first_fit < 0) begin
          first_fit = h;
        end
      end
      if (hyp_fits[h] > hyp_fits[best]) begin
        best = h;
      end
    end
    if (found == 0) begin
      report_error($sformatf("statistics fit no tap phase; closest (phase %0d, first position %0d): %s", best / 4,
                             best % 4, hyp_miss[best]));
      report_error($sformatf("statistics at the literal tap (D-th beat, position 0): %s", hyp_miss[literal]));
      return literal;
    end
    if (hyp_consistent[literal]) begin
      note($sformatf("statistics fit the literal tap sequence (%0d hypotheses fit)", found));
      return literal;
    end
    note($sformatf("statistics fit tap phase %0d (beat count modulo %0d), first position %0d, not the literal one",
                   first_fit / 4, stat_decim, first_fit % 4));
    return first_fit;
  endfunction

  // Derive the banks of every lane from the statistics of one hypothesis
  function void derive_banks(int h, mlsd_model_pkg::bank_t old[LANES], output mlsd_model_pkg::bank_t next[LANES]);
    longint sums[CONTEXTS];
    longint counts[CONTEXTS];
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        sums[c] = hyp_sum[h][l][c];
        counts[c] = hyp_count[h][l][c];
      end
      next[l] = mlsd_model_pkg::derive_bank(old[l], sums, counts);
    end
  endfunction

  // Match every deferred window to a table version, in order per lane
  function void match_deferred();
    int floor_version[LANES];
    int moves[LANES];
    int choice;
    bit started;
    started = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      floor_version[l] = 0;
      moves[l] = 0;
    end
    foreach (finished[w]) begin
      if (!finished[w].deferred) begin
        continue;
      end
      if (!started) begin
        started = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          floor_version[l] = finished[w].version;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        choice = -1;
        for (int v = floor_version[l]; v < versions() && choice < 0; v++) begin
          if (finished[w].first_difference(l, version_bank[v * LANES + l]) < 0) begin
            choice = v;
          end
        end
        if (choice < 0) begin
          report_error($sformatf("window %0d lane %0d fits no table version from %0d on (first difference at symbol %0d)",
                                 finished[w].index, l, floor_version[l],
                                 finished[w].first_difference(l, version_bank[floor_version[l] * LANES + l])));
        end else begin
          if (choice != floor_version[l]) begin
            moves[l]++;
          end
          floor_version[l] = choice;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("lane %0d took a newer bank %0d times, last version %0d", l, moves[l], floor_version[l]));
    end
  endfunction

endclass
