// Table bus write-out

module mlsd_adapt_writeout (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         start_i,
  input  logic [3:0]   busy_i,
  input  logic [639:0] levels_i,
  input  logic [47:0]  coefs_i,
  output logic [3:0]   tbl_valid_o,
  output logic [3:0]   tbl_commit_o,
  output logic [4:0]   tbl_addr_o,
  output logic [11:0]  tbl_data_o,
  output logic         landed_o
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE,
    COMMIT
  } phase_e;

  phase_e      phase_q;
  logic [1:0]  lane_q;
  logic [4:0]  entry_q;
  logic [3:0]  tbl_valid_q;
  logic [3:0]  tbl_commit_q;
  logic [4:0]  tbl_addr_q;
  logic [11:0] tbl_data_q;
  logic        landed_q;

  logic [3:0]  lane_select;
  logic [11:0] entry_data;

  assign lane_select = 4'b0001 << lane_q;

  // Serve lanes 0 to 3 in turn, each once its busy is low
  // Busy rises only after a commit from here, so the registered busy cannot be stale for the lane served next.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      phase_q <= IDLE;
      lane_q  <= '0;
      entry_q <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start_i) begin
            phase_q <= WAIT;
            lane_q  <= '0;
          end
        end
        WAIT: begin
          if (!busy_i[lane_q]) begin
            phase_q <= WRITE;
            entry_q <= '0;
          end
        end
        WRITE: begin
          entry_q <= entry_q + 5'd1;
          if (entry_q == 5'd16) begin
            phase_q <= COMMIT;
          end
        end
        default: begin
          lane_q  <= lane_q + 2'd1;
          phase_q <= lane_q == 2'd3 ? IDLE : WAIT;
        end
      endcase
    end
  end

  // Put both coefficients in entry 16
  always_comb begin
    if (entry_q[4]) begin
      entry_data = coefs_i[12*lane_q +: 12];
    end else begin
      entry_data = {2'd0, levels_i[160*lane_q + 10*entry_q[3:0] +: 10]};
    end
  end

  // Register the bus
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      tbl_valid_q  <= '0;
      tbl_commit_q <= '0;
      tbl_addr_q   <= '0;
      tbl_data_q   <= '0;
      landed_q     <= 1'b0;
    end else begin
      tbl_valid_q  <= phase_q == WRITE ? lane_select : 4'd0;
      tbl_commit_q <= phase_q == COMMIT ? lane_select : 4'd0;
      landed_q     <= phase_q == COMMIT && lane_q == 2'd3;
      if (phase_q == WRITE) begin
        tbl_addr_q <= entry_q;
        tbl_data_q <= entry_data;
      end
    end
  end

  assign tbl_valid_o  = tbl_valid_q;
  assign tbl_commit_o = tbl_commit_q;
  assign tbl_addr_o   = tbl_addr_q;
  assign tbl_data_o   = tbl_data_q;
  assign landed_o     = landed_q;

endmodule
