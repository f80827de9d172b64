// Epoch sums and table derivation of one lane

module mlsd_adapt_update (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         active_i,
  input  logic         start_i,
  input  logic         word_valid_i,
  input  logic [63:0]  word_i,
  input  logic [159:0] levels_i,
  input  logic [11:0]  coef_i,
  output logic         level_we_o,
  output logic [3:0]   level_entry_o,
  output logic [9:0]   level_o,
  output logic         coef_we_o,
  output logic [11:0]  coef_o,
  output logic         done_o
);

  logic clk_gated;

  // Stop the clock outside the update
  mlsd_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (active_i | ~rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (clk_gated)
  );

  logic [7:0]  context_q;
  logic        entry_done_q;
  logic [3:0]  entry_q;
  logic        product_valid_q;
  logic        last_product_q;
  logic        totals_final_q;
  logic        coef_written_q;
  logic        division_pending_q;
  logic        done_q;
  logic        level_we_q;
  logic        coef_we_q;

  logic [35:0] sum_total_q;
  logic [35:0] count_total_q;
  logic [33:0] west_product_q;
  logic [33:0] east_product_q;
  logic        west_carry_q;
  logic        east_carry_q;
  logic [41:0] west_total_q;
  logic [41:0] east_total_q;
  logic [3:0]  division_entry_q;
  logic [3:0]  level_entry_q;
  logic [9:0]  level_q;
  logic [11:0] coef_q;

  logic [31:0] word_sum;
  logic [31:0] word_count;
  logic        first_word;
  logic [33:0] sum_wide;
  logic [33:0] sum_times3;
  logic [1:0]  west_decision;
  logic [1:0]  east_decision;
  logic [33:0] west_weighted;
  logic [33:0] east_weighted;

  assign word_sum      = word_i[31:0];
  assign word_count    = word_i[63:32];
  assign first_word    = context_q[3:0] == 4'd0;
  assign west_decision = context_q[3:2];
  assign east_decision = context_q[1:0];

  // Weight the sum by 1 or 3 for the crosstalk correlations
  assign sum_wide   = {{2{word_sum[31]}}, word_sum};
  assign sum_times3 = {sum_wide[32:0], 1'b0} + sum_wide;

  // Complement for the negative weights here, and add the carry-in of the negation in the next stage
  assign west_weighted = ((west_decision == 2'd0 || west_decision == 2'd3) ? sum_times3 : sum_wide)
                         ^ {34{~west_decision[1]}};
  assign east_weighted = ((east_decision == 2'd0 || east_decision == 2'd3) ? sum_times3 : sum_wide)
                         ^ {34{~east_decision[1]}};

  // Count words and mark entry boundaries
  always_ff @(posedge clk_gated) begin
    if (!rst_ni || start_i) begin
      context_q       <= '0;
      entry_done_q    <= 1'b0;
      product_valid_q <= 1'b0;
      last_product_q  <= 1'b0;
      totals_final_q  <= 1'b0;
    end else begin
      entry_done_q    <= word_valid_i && context_q[3:0] == 4'd15;
      product_valid_q <= word_valid_i;
      last_product_q  <= word_valid_i && context_q == 8'd255;
      totals_final_q  <= last_product_q;
      if (word_valid_i) begin
        context_q <= context_q + 8'd1;
      end
    end
  end

  // Sum each entry and weight the products
  always_ff @(posedge clk_gated) begin
    if (word_valid_i) begin
      sum_total_q     <= (first_word ? 36'd0 : sum_total_q) + {{4{word_sum[31]}}, word_sum};
      count_total_q   <= (first_word ? 36'd0 : count_total_q) + {4'd0, word_count};
      entry_q         <= context_q[7:4];
      west_product_q  <= west_weighted;
      east_product_q  <= east_weighted;
      west_carry_q    <= ~west_decision[1];
      east_carry_q    <= ~east_decision[1];
    end
  end

  // Accumulate the crosstalk correlations
  always_ff @(posedge clk_gated) begin
    if (!rst_ni || start_i) begin
      west_total_q <= '0;
      east_total_q <= '0;
    end else if (product_valid_q) begin
      west_total_q <= west_total_q + {{8{west_product_q[33]}}, west_product_q} + {41'd0, west_carry_q};
      east_total_q <= east_total_q + {{8{east_product_q[33]}}, east_product_q} + {41'd0, east_carry_q};
    end
  end

  // Divide the entry sum by its count
  logic        divider_start;
  logic        divider_busy;
  logic        divider_valid;
  logic        divider_negative;
  logic [11:0] divider_magnitude;

  assign divider_start = entry_done_q && count_total_q != 36'd0;

  mlsd_adapt_divider u_divider (
    .clk_i       (clk_gated),
    .rst_ni      (rst_ni),
    .start_i     (divider_start),
    .dividend_i  (sum_total_q),
    .divisor_i   (count_total_q),
    .busy_o      (divider_busy),
    .valid_o     (divider_valid),
    .negative_o  (divider_negative),
    .magnitude_o (divider_magnitude)
  );

  always_ff @(posedge clk_gated) begin
    if (divider_start) begin
      division_entry_q <= entry_q;
    end
  end

  // Form the new level, saturated to 10 bits
  logic [9:0]  old_level;
  logic [13:0] new_level;

  assign old_level = levels_i[10*division_entry_q +: 10];
  assign new_level = {{4{old_level[9]}}, old_level}
                     + ({2'd0, divider_magnitude} ^ {14{divider_negative}})
                     + {13'd0, divider_negative};

  always_ff @(posedge clk_gated) begin
    if (divider_valid) begin
      level_entry_q <= division_entry_q;
      if (new_level[13] && new_level[12:9] != 4'b1111) begin
        level_q <= 10'h200;
      end else if (!new_level[13] && new_level[12:9] != 4'b0000) begin
        level_q <= 10'h1FF;
      end else begin
        level_q <= new_level[9:0];
      end
    end
  end

  // Step each coefficient by the sign of its correlation
  function automatic logic [5:0] step_coef(input logic [5:0] coef, input logic [41:0] total);
    logic down;
    logic up;
    down = total[41];
    up   = !total[41] && total != 42'd0;
    if (down && coef != 6'h20) begin
      return coef - 6'd1;
    end else if (up && coef != 6'h1F) begin
      return coef + 6'd1;
    end else begin
      return coef;
    end
  endfunction

  always_ff @(posedge clk_gated) begin
    if (totals_final_q) begin
      coef_q <= {step_coef(coef_i[11:6], east_total_q), step_coef(coef_i[5:0], west_total_q)};
    end
  end

  // Write the tables and report completion
  always_ff @(posedge clk_gated) begin
    if (!rst_ni || start_i) begin
      level_we_q         <= 1'b0;
      coef_we_q          <= 1'b0;
      coef_written_q     <= 1'b0;
      division_pending_q <= 1'b0;
      done_q             <= 1'b0;
    end else begin
      level_we_q         <= divider_valid;
      coef_we_q          <= totals_final_q;
      coef_written_q     <= coef_written_q | coef_we_q;
      division_pending_q <= divider_start | divider_busy | divider_valid;
      done_q             <= coef_written_q && !division_pending_q && !divider_busy && !level_we_q;
    end
  end

  assign level_we_o    = level_we_q;
  assign level_entry_o = level_entry_q;
  assign level_o       = level_q;
  assign coef_we_o     = coef_we_q;
  assign coef_o        = coef_q;
  assign done_o        = done_q;

endmodule
