// Core reset synchronizer

module mlsd_reset (
  input  logic clk_core,
  input  logic rst_core_ni,
  input  logic scan_mode_i,
  output logic core_rst_no,
  output logic core_active_o
);

  logic selected_n;
  logic retime_n_q;
  logic partition_n_q;
  logic active_q;

  // Synchronize the release, or follow the pin in scan mode
  mlsd_reset_sync u_reset_sync (
    .clk_i       (clk_core),
    .rst_ni      (rst_core_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (selected_n)
  );

  // Retime for the partitions and the top
  always_ff @(posedge clk_core) begin
    retime_n_q <= selected_n;
  end

  // Track the pin registers of the partitions
  always_ff @(posedge clk_core) begin
    partition_n_q <= retime_n_q;
  end

  // Rise once every stage has left reset
  always_ff @(posedge clk_core) begin
    if (!retime_n_q) begin
      active_q <= 1'b0;
    end else begin
      active_q <= partition_n_q;
    end
  end

  assign core_rst_no = retime_n_q;
  assign core_active_o = active_q;

endmodule
