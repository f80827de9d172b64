// Synchronizer with a spread arrival time

module mlsd_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic [WIDTH-1:0] d_i,
  output logic [WIDTH-1:0] q_o
);

  import crossing_random_pkg::*;

  logic [3:0]       timeline [WIDTH];
  int               last_slot [WIDTH];
  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] q_q;
  int unsigned      state;
  int               changes;
  int               early;
  int               late;

  function automatic int draw(int low, int high);
    state = next_random(state);
    return low + int'(state % (high - low + 1));
  endfunction

  initial begin
    state = seed_for($sformatf("%m"));
    taken = 'x;
    for (int b = 0; b < WIDTH; b++) begin
      timeline[b] = 'x;
      last_slot[b] = -1;
    end
    changes = 0;
    early = 0;
    late = 0;
  end

  // Keep each bit's output values for this edge and the next three. A change that the first stage takes at
  // this edge reaches the output at this edge (one stage), the next (two stages) or the one after (three),
  // drawn for each change of each bit, and never ahead of the bit's previous change.
  always @(posedge clk_i) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (!rst_ni) begin
        timeline[b] = {4{RESET_VALUE[b]}};
        taken[b] = RESET_VALUE[b];
        last_slot[b] = -1;
      end else begin
        timeline[b] = {timeline[b][3], timeline[b][3:1]};
        if (last_slot[b] >= 0) begin
          last_slot[b]--;
        end
        if (d_i[b] !== taken[b]) begin
          int slot;
          slot = draw(0, 2);
          if (slot <= last_slot[b]) begin
            slot = last_slot[b] + 1;
          end
          for (int s = slot; s < 4; s++) begin
            timeline[b][s] = d_i[b];
          end
          taken[b] = d_i[b];
          last_slot[b] = slot;
          changes++;
          early += slot == 0;
          late += slot >= 2;
        end
      end
      q_q[b] <= timeline[b][0];
    end
  end

  assign q_o = q_q;

  // Report the spread that this instance saw
  final begin
    if (changes > 0) begin
      $display("sync %m: %0d changes, %0d a stage early, %0d a stage late", changes, early, late);
    end
  end

endmodule
