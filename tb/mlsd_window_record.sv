// Window record of the slice testbench

class mlsd_window_record;

  int index;
  int engine;
  bit restart;
  int version;
  bit deferred;
  int samples[mlsd_model_pkg::LANES][mlsd_model_pkg::SYMBOLS];
  int expected_msb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
  int expected_lsb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
  int seen_msb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
  int seen_lsb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
  bit lane_failed[mlsd_model_pkg::LANES];
  int emitted;
  longint last_beat_cycle;
  longint first_llr_cycle;
  longint first_beat_cycle;
  longint last_llr_cycle;

  function new(int index, int engine, bit restart, int version);
    this.index = index;
    this.engine = engine;
    this.restart = restart;
    this.version = version;
    this.deferred = 1'b0;
    this.emitted = 0;
    this.last_beat_cycle = 0;
    this.first_llr_cycle = 0;
    this.first_beat_cycle = 0;
    this.last_llr_cycle = 0;
    for (int l = 0; l < mlsd_model_pkg::LANES; l++) begin
      this.lane_failed[l] = 1'b0;
    end
  endfunction

  // Compute the LLRs of every lane with one bank per lane
  function void predict(mlsd_model_pkg::bank_t banks[mlsd_model_pkg::LANES]);
    int msb[mlsd_model_pkg::DECODED];
    int lsb[mlsd_model_pkg::DECODED];
    for (int l = 0; l < mlsd_model_pkg::LANES; l++) begin
      mlsd_model_pkg::decode_lane(samples, l, banks[l], msb, lsb);
      for (int j = 0; j < mlsd_model_pkg::DECODED; j++) begin
        expected_msb[l][j] = msb[j];
        expected_lsb[l][j] = lsb[j];
      end
    end
  endfunction

  // Compare what one lane gave with a bank, returning the first differing symbol or -1
  function int first_difference(int lane, mlsd_model_pkg::bank_t bank);
    int msb[mlsd_model_pkg::DECODED];
    int lsb[mlsd_model_pkg::DECODED];
    mlsd_model_pkg::decode_lane(samples, lane, bank, msb, lsb);
    for (int j = mlsd_model_pkg::DECODED - 1; j >= 0; j--) begin
      if (msb[j] != seen_msb[lane][j] || lsb[j] != seen_lsb[lane][j]) begin
        return j + mlsd_model_pkg::FIRST_DECODED;
      end
    end
    return -1;
  endfunction

endclass
