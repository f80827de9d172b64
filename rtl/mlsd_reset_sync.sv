// Reset synchronizer with scan bypass

module mlsd_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic scan_mode_i,
  output logic rst_no
);

  logic synchronized_n;
  logic scan_mode_n;

  // Synchronize the release
  mlsd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk_i  (clk_i),
    .rst_ni (1'b1),
    .d_i    (rst_ni),
    .q_o    (synchronized_n)
  );

  assign scan_mode_n = !scan_mode_i;

  // Select the pin in scan mode. The select is one kit cell so that, with scan mode held at 0,
  // the raw reset stops at a gate whose side input is constant and reaches no register.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_ni),
    .A2 (scan_mode_i),
    .B1 (synchronized_n),
    .B2 (scan_mode_n),
    .Y  (rst_no)
  );

endmodule
