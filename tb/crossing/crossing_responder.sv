// Adapt register bus responder

module crossing_responder (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        req_i,
  input  logic        write_i,
  input  logic [11:2] addr_i,
  input  logic [31:0] wdata_i,
  input  logic        hold_long_i,
  output logic        ack_o,
  output logic [31:0] rdata_o,
  output logic        holding_o
);

  import crossing_random_pkg::*;

  localparam int SHORT_MIN = 1;
  localparam int SHORT_MAX = 12;
  localparam int LONG_MIN = 300;
  localparam int LONG_MAX = 900;

  logic [31:0] registers [1024];
  int unsigned state;
  logic        busy;
  logic        write;
  logic [11:2] address;
  logic [31:0] wdata;
  int          remaining;
  int          overlaps;
  int          long_holds;

  function automatic int draw(int low, int high);
    state = next_random(state);
    return low + int'(state % (high - low + 1));
  endfunction

  initial begin
    state = seed_for($sformatf("%m"));
    busy = 1'b0;
    holding_o = 1'b0;
    ack_o = 1'b0;
    rdata_o = '0;
    overlaps = 0;
    long_holds = 0;
  end

  // Answer one access at a time, after a short delay or, when asked, a long one
  always @(posedge clk_i) begin
    ack_o <= 1'b0;
    if (!rst_ni) begin
      busy = 1'b0;
      holding_o <= 1'b0;
      rdata_o <= '0;
      for (int a = 0; a < 1024; a++) begin
        registers[a] = adapt_reset_value(10'(a));
      end
    end else begin
      if (busy) begin
        remaining--;
        if (remaining == 0) begin
          ack_o <= 1'b1;
          rdata_o <= write ? 32'd0 : registers[address];
          if (write) begin
            registers[address] = wdata;
          end
          busy = 1'b0;
          holding_o <= 1'b0;
        end
      end
      if (req_i === 1'b1) begin
        if (busy) begin
          overlaps++;
          $display("ERROR %.3f ns: adapt request at 0x%03h while the access at 0x%03h is unanswered",
                   $realtime, {addr_i, 2'b00}, {address, 2'b00});
        end else begin
          busy = 1'b1;
          write = write_i;
          address = addr_i;
          wdata = wdata_i;
          remaining = hold_long_i ? draw(LONG_MIN, LONG_MAX) : draw(SHORT_MIN, SHORT_MAX);
          holding_o <= hold_long_i;
          long_holds += hold_long_i;
        end
      end
    end
  end

endmodule
