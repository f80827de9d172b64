// Modulo add-compare-select of one state

module mlsd_acs (
  input  logic [3:0][9:0] metric_i,
  input  logic [3:0][6:0] branch_i,
  output logic [9:0]      metric_o
);

  logic [3:0][9:0] candidate;
  logic            one_below_zero;
  logic            two_below_zero;
  logic            three_below_zero;
  logic            two_below_one;
  logic            three_below_one;
  logic            three_below_two;
  logic [3:0]      winner;

  // Return 1 when a is below b modulo 1024
  function automatic logic below(input logic [9:0] a, input logic [9:0] b);
    return (a - b) >= 10'd512;
  endfunction

  // Add branch metrics
  for (genvar i = 0; i < 4; i++) begin : g_add
    assign candidate[i] = metric_i[i] + 10'(branch_i[i]);
  end

  // Compare every pair
  assign one_below_zero = below(candidate[1], candidate[0]);
  assign two_below_zero = below(candidate[2], candidate[0]);
  assign three_below_zero = below(candidate[3], candidate[0]);
  assign two_below_one = below(candidate[2], candidate[1]);
  assign three_below_one = below(candidate[3], candidate[1]);
  assign three_below_two = below(candidate[3], candidate[2]);

  // Pick the first least candidate
  assign winner[0] = !one_below_zero & !two_below_zero & !three_below_zero;
  assign winner[1] = one_below_zero & !two_below_one & !three_below_one;
  assign winner[2] = two_below_zero & two_below_one & !three_below_two;
  assign winner[3] = three_below_zero & three_below_one & three_below_two;

  always_comb begin
    metric_o = '0;
    for (int i = 0; i < 4; i++) begin
      metric_o = metric_o | ({10{winner[i]}} & candidate[i]);
    end
  end

endmodule
