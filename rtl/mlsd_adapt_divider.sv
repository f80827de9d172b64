// Level update divider

module mlsd_adapt_divider (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        start_i,
  input  logic [35:0] dividend_i,
  input  logic [35:0] divisor_i,
  output logic        busy_o,
  output logic        valid_o,
  output logic        negative_o,
  output logic [11:0] magnitude_o
);

  typedef enum logic [2:0] {
    IDLE,
    ABSOLUTE_LOW,
    ABSOLUTE_HIGH,
    ALIGN,
    STEP
  } phase_e;

  phase_e      phase_q;
  logic        valid_q;
  logic [3:0]  step_q;
  logic        negative_q;
  logic        carry_q;
  logic [35:0] dividend_q;
  logic [35:0] divisor_q;
  logic [37:0] partial_q;
  logic [12:0] quotient_q;

  logic        subtract;
  logic [37:0] partial_next;

  // Step the phases
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      phase_q <= IDLE;
      valid_q <= 1'b0;
      step_q  <= '0;
    end else begin
      valid_q <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (start_i) begin
            phase_q <= ABSOLUTE_LOW;
          end
        end
        ABSOLUTE_LOW: begin
          phase_q <= ABSOLUTE_HIGH;
        end
        ABSOLUTE_HIGH: begin
          phase_q <= ALIGN;
        end
        ALIGN: begin
          phase_q <= STEP;
          step_q  <= 4'd12;
        end
        default: begin
          step_q <= step_q - 4'd1;
          if (step_q == 4'd0) begin
            phase_q <= IDLE;
            valid_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Add or subtract by the sign of the partial remainder, which keeps the select off the adder output
  assign subtract     = ~partial_q[37];
  assign partial_next = {partial_q[36:0], dividend_q[12]}
                        + ({2'd0, divisor_q} ^ {38{subtract}})
                        + {37'd0, subtract};

  // Negate in two halves to keep the carry chain short
  always_ff @(posedge clk_i) begin
    case (phase_q)
      IDLE: begin
        if (start_i) begin
          negative_q <= dividend_i[35];
          dividend_q <= dividend_i;
          divisor_q  <= divisor_i;
        end
      end
      ABSOLUTE_LOW: begin
        if (negative_q) begin
          {carry_q, dividend_q[17:0]} <= {1'b0, ~dividend_q[17:0]} + 19'd1;
        end else begin
          carry_q <= 1'b0;
        end
      end
      ABSOLUTE_HIGH: begin
        if (negative_q) begin
          dividend_q[35:18] <= ~dividend_q[35:18] + {17'd0, carry_q};
        end
      end
      ALIGN: begin
        partial_q <= {15'd0, dividend_q[35:13]};
      end
      default: begin
        partial_q  <= partial_next;
        dividend_q <= {dividend_q[34:0], 1'b0};
        quotient_q <= {quotient_q[11:0], ~partial_next[37]};
      end
    endcase
  end

  // Saturate when the top quotient bit shows 4096 or more
  assign busy_o      = phase_q != IDLE;
  assign valid_o     = valid_q;
  assign negative_o  = negative_q;
  assign magnitude_o = quotient_q[12] ? 12'hFFF : quotient_q[11:0];

endmodule
