// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 5.0;
  localparam int MARGIN = 200;

  logic        clk = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  int          chain_count;
  int          chain_in[64];
  int          chain_out[64];
  int          chain_flops[64];
  int          chain_inversions[64];
  int          cycles;
  bit          sent[64][];
  bit          seen[64][];

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Read the traced chains
  task automatic read_chains();
    string file_name;
    int    file;
    int    longest;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", file_name);
    end
    chain_count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d %d", chain_in[chain_count], chain_out[chain_count],
                   chain_flops[chain_count], chain_inversions[chain_count]) == 4) begin
      if (chain_flops[chain_count] > longest) begin
        longest = chain_flops[chain_count];
      end
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "scan: no chain in %s", file_name);
    end
    cycles = longest + MARGIN;
    $display("scan: %0d chains, the longest of %0d flops, %0d shift cycles", chain_count, longest, cycles);
  endtask

  // Delay and inversion at which the output repeats the input to the end
  function automatic void measure(int k, output int delay, output int inverted);
    delay = -1;
    inverted = 0;
    for (int d = 1; d + MARGIN / 2 <= cycles; d++) begin
      for (int p = 0; p < 2; p++) begin
        bit same = 1'b1;
        for (int t = d; t < cycles && same; t++) begin
          same = seen[k][t] == (sent[k][t - d] ^ p[0]);
        end
        if (same) begin
          delay = d;
          inverted = p;
          return;
        end
      end
    end
  endfunction

  initial begin
    int failures;
    int seed;
    read_chains();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < chain_count; k++) begin
      sent[k] = new[cycles];
      seen[k] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        sent[k][t] = 1'($urandom);
      end
    end

    // Shift with scan enable held, one bit per chain on each falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < chain_count; k++) begin
        seen[k][t] = scan_out[chain_out[k]];
        scan_in[chain_in[k]] = sent[k][t];
      end
      if (t % 256 == 0) begin
        $display("scan: cycle %0d of %0d", t, cycles);
      end
    end

    // Compare each chain with its traced length and inversions
    failures = 0;
    for (int k = 0; k < chain_count; k++) begin
      int    delay;
      int    inverted;
      int    expected_inverted;
      string measured_sense;
      string traced_sense;
      expected_inverted = chain_inversions[k] % 2;
      measure(k, delay, inverted);
      measured_sense = inverted ? "inverted" : "true";
      traced_sense = expected_inverted ? "inverted" : "true";
      if (delay == chain_flops[k] && inverted == expected_inverted) begin
        $display("scan: chain %0d -> %0d: %0d flops, out after %0d cycles, %s as traced: ok",
                 chain_in[k], chain_out[k], chain_flops[k], delay, measured_sense);
      end else begin
        failures++;
        if (delay < 0) begin
          $display("scan: chain %0d -> %0d: %0d flops traced, the pattern never comes out: FAIL",
                   chain_in[k], chain_out[k], chain_flops[k]);
        end else begin
          $display("scan: chain %0d -> %0d: %0d flops traced (%s), out after %0d cycles (%s): FAIL",
                   chain_in[k], chain_out[k], chain_flops[k], traced_sense, delay, measured_sense);
        end
      end
    end
    $display("scan: %0d of %0d chains shift as traced", chain_count - failures, chain_count);
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
