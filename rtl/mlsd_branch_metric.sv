// Branch metric

module mlsd_branch_metric (
  input  logic signed [9:0] sample_i,
  input  logic signed [9:0] level_i,
  output logic        [6:0] metric_o
);

  logic signed [10:0] above;
  logic        [9:0]  below;
  logic               negative;
  logic        [9:0]  distance;
  logic        [7:0]  quotient;
  logic        [6:0]  square;

  // Form |d| + 2 for both signs of d in parallel, so only one adder sits before the select
  assign above = 11'(sample_i) - 11'(level_i) + 11'sd2;
  assign below = level_i - sample_i + 10'sd2;
  assign negative = above[10] | (above[9:1] == 9'd0);
  assign distance = negative ? below : above[9:0];

  // Round to a quarter
  assign quotient = 8'(distance >> 2);

  // Square below saturation
  always_comb begin
    case (quotient[3:0])
      4'd0:    square = 7'd0;
      4'd1:    square = 7'd1;
      4'd2:    square = 7'd4;
      4'd3:    square = 7'd9;
      4'd4:    square = 7'd16;
      4'd5:    square = 7'd25;
      4'd6:    square = 7'd36;
      4'd7:    square = 7'd49;
      4'd8:    square = 7'd64;
      4'd9:    square = 7'd81;
      4'd10:   square = 7'd100;
      4'd11:   square = 7'd121;
      default: square = 7'd127;
    endcase
  end

  assign metric_o = (quotient >= 8'd12) ? 7'd127 : square;

endmodule
