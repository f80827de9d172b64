// Register crossing testbench

`timescale 1ns/1ps

module crossing_tb;

  import mlsd_reg_pkg::*;
  import crossing_random_pkg::*;

  localparam int          FABRIC_PERIOD_PS = 2500;
  localparam int          MAX_TRANSFERS = 65536;
  localparam int          TOP_LATENCY_LIMIT = 16;
  localparam int          TRANSFER_LIMIT = 2000;
  localparam int          SHOWN_ERRORS = 20;
  localparam logic [11:0] ADDR_STAT_SEL = 12'h038;

  // Transfer classes, transfer states and master commands
  localparam int FABRIC = 0;
  localparam int TOP = 1;
  localparam int ADAPT = 2;
  localparam int REFUSED = 3;
  localparam int WAITING = 0;
  localparam int OKAY = 1;
  localparam int ERROR_RESPONSE = 2;
  localparam int CUT = 3;
  localparam int DROPPED = 4;
  localparam int OP_TRANSFER = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_RESET = 2;

  typedef struct packed {
    int   op;
    int   id;
    int   length;
    logic pipelined;
  } command_t;

  // Clocks and resets
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        core_rst_n;
  logic        core_active;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Register crossing
  logic        cross_req;
  logic        cross_link;
  logic [11:2] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  // Core-domain inputs and outputs of the register block
  logic        window_done = 1'b0;
  logic        window_drop = 1'b0;
  logic        lockstep_error = 1'b0;
  logic [3:1]  lockstep_lanes = '0;
  logic        stat_ready = 1'b1;
  logic        adapt_busy = 1'b0;
  logic        cfg_stat_en;
  logic [7:0]  cfg_decim;
  logic        cfg_adapt_en;
  logic [4:0]  cfg_epoch;
  logic        cfg_commit;
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        hold_long = 1'b0;
  logic        responder_holding;

  // Settings of the run
  real         period_ns;
  int          core_high_ps;
  int          core_low_ps;
  int          fabric_phase_ps;
  int          transfers_wanted;
  int          long_holds;
  int unsigned state;
  int unsigned core_state;

  // Transfers, by number
  logic [11:0] t_addr [MAX_TRANSFERS];
  logic        t_write [MAX_TRANSFERS];
  logic [31:0] t_data [MAX_TRANSFERS];
  logic [2:0]  t_size [MAX_TRANSFERS];
  int          t_class [MAX_TRANSFERS];
  int          t_cut [MAX_TRANSFERS];
  int          t_state [MAX_TRANSFERS];
  int          t_request [MAX_TRANSFERS];
  longint      t_accepted [MAX_TRANSFERS];
  bit          t_core_reset [MAX_TRANSFERS];
  bit          t_beside [MAX_TRANSFERS];
  logic [31:0] t_rdata [MAX_TRANSFERS];
  int          transfers = 0;

  // Request toggles of the fabric side, by number
  logic [11:0] r_addr [MAX_TRANSFERS];
  logic        r_write [MAX_TRANSFERS];
  logic [31:0] r_data [MAX_TRANSFERS];
  int          r_transfer [MAX_TRANSFERS];
  int          r_performed [MAX_TRANSFERS];
  logic [31:0] r_expected [MAX_TRANSFERS];
  real         r_time [MAX_TRANSFERS];
  int          requests = 0;
  int          latest_request = -1;

  // Reference of the core-domain registers
  logic        ref_adapt_en;
  logic        ref_stat_en;
  logic [7:0]  ref_decim;
  logic [4:0]  ref_epoch;
  logic        ref_lockstep;
  logic [3:1]  ref_lanes;
  logic [31:0] ref_windows;
  logic [31:0] ref_drops;
  logic [31:0] ref_adapt [1024];
  logic        expect_commit = 1'b0;
  logic        expect_reg_req = 1'b0;
  logic        expect_reg_write;
  logic [11:2] expect_reg_addr;
  logic [31:0] expect_reg_wdata;

  // Master state
  command_t    commands [$];
  int          addr_id = -1;
  int          data_id = -1;
  int          data_cycles = 0;
  int          idle_left = 0;
  int          reset_left = 0;
  longint      fabric_cycle = 0;
  bit          core_window = 1'b1;
  bit          started = 1'b0;
  bit          abandoned_hold = 1'b0;
  bit          core_reset_done;
  bit          link_dropped;
  int          cut_id = -1;
  longint      cut_cycle = -1;
  logic        last_req;

  // Counts
  int          completed = 0;
  int          completed_okay = 0;
  int          completed_error = 0;
  int          cut_transfers = 0;
  int          performances = 0;
  int          fabric_resets = 0;
  int          resets_request_high = 0;
  int          resets_mid_transfer = 0;
  int          resets_abandoning = 0;
  int          core_resets = 0;
  int          commits = 0;
  int          beside_accesses = 0;
  int          worst_top_latency = 0;
  int          replays = 0;
  int          replayed_writes = 0;
  int          replayed_commits = 0;
  int          replayed_clears = 0;
  int          unrequested = 0;
  int          stuck_top = 0;
  int          other_errors = 0;

  mlsd_reset u_reset (
    .clk_core      (clk_core),
    .rst_core_ni   (rst_core_n),
    .scan_mode_i   (1'b0),
    .core_rst_no   (core_rst_n),
    .core_active_o (core_active)
  );

  mlsd_ahb u_ahb (
    .clk_fabric      (clk_fabric),
    .rst_fabric_ni   (rst_fabric_n),
    .ahb_hsel_i      (ahb_hsel),
    .ahb_haddr_i     (ahb_haddr),
    .ahb_htrans_i    (ahb_htrans),
    .ahb_hwrite_i    (ahb_hwrite),
    .ahb_hsize_i     (ahb_hsize),
    .ahb_hwdata_i    (ahb_hwdata),
    .ahb_hready_i    (ahb_hreadyout),
    .ahb_hrdata_o    (ahb_hrdata),
    .ahb_hreadyout_o (ahb_hreadyout),
    .ahb_hresp_o     (ahb_hresp),
    .core_active_i   (core_active),
    .cross_ack_i     (cross_ack),
    .cross_rdata_i   (cross_rdata),
    .cross_req_o     (cross_req),
    .cross_link_o    (cross_link),
    .cross_addr_o    (cross_addr),
    .cross_write_o   (cross_write),
    .cross_wdata_o   (cross_wdata)
  );

  mlsd_reg u_reg (
    .clk_core         (clk_core),
    .rst_ni           (core_rst_n),
    .active_i         (core_active),
    .cross_req_i      (cross_req),
    .cross_link_i     (cross_link),
    .cross_addr_i     (cross_addr),
    .cross_write_i    (cross_write),
    .cross_wdata_i    (cross_wdata),
    .cross_ack_o      (cross_ack),
    .cross_rdata_o    (cross_rdata),
    .window_done_i    (window_done),
    .window_drop_i    (window_drop),
    .lockstep_error_i (lockstep_error),
    .lockstep_lanes_i (lockstep_lanes),
    .cfg_stat_en_o    (cfg_stat_en),
    .cfg_decim_o      (cfg_decim),
    .cfg_adapt_en_o   (cfg_adapt_en),
    .cfg_epoch_o      (cfg_epoch),
    .cfg_commit_o     (cfg_commit),
    .reg_req_o        (reg_req),
    .reg_write_o      (reg_write),
    .reg_addr_o       (reg_addr),
    .reg_wdata_o      (reg_wdata),
    .reg_ack_i        (reg_ack),
    .reg_rdata_i      (reg_rdata),
    .stat_ready_i     (stat_ready),
    .adapt_busy_i     (adapt_busy)
  );

  crossing_responder u_responder (
    .clk_i       (clk_core),
    .rst_ni      (core_rst_n),
    .req_i       (reg_req),
    .write_i     (reg_write),
    .addr_i      (reg_addr),
    .wdata_i     (reg_wdata),
    .hold_long_i (hold_long),
    .ack_o       (reg_ack),
    .rdata_o     (reg_rdata),
    .holding_o   (responder_holding)
  );

  function automatic int draw(int low, int high);
    state = next_random(state);
    return low + int'(state % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    state = next_random(state);
    return state;
  endfunction

  function automatic int draw_core(int low, int high);
    core_state = next_random(core_state);
    return low + int'(core_state % (high - low + 1));
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_DOMAIN: return "DOMAIN";
      ADDR_CTRL: return "CTRL";
      ADDR_DECIM: return "DECIM";
      ADDR_EPOCH: return "EPOCH";
      ADDR_COMMIT: return "COMMIT";
      ADDR_STATUS: return "STATUS";
      ADDR_WINDOWS: return "WINDOWS";
      ADDR_DROPS: return "DROPS";
      ADDR_EPOCHS: return "EPOCHS";
      ADDR_STAT_DROPS: return "STAT_DROPS";
      ADDR_STAT_SEL: return "STAT_SEL";
      ADDR_STAT_SUM: return "STAT_SUM";
      ADDR_STAT_COUNT: return "STAT_COUNT";
      default: begin
        if (address[11:8] == 4'h1) begin
          return $sformatf("LEVEL[%0d][%0d]", address[7:6], address[5:2]);
        end
        if (address[11:4] == 8'h20) begin
          return $sformatf("COEF[%0d]", address[3:2]);
        end
        return $sformatf("0x%03h", address);
      end
    endcase
  endfunction

  function automatic string access_text(logic [11:0] address, logic write, logic [31:0] data);
    if (write === 1'b1) begin
      return $sformatf("write of 0x%08h to %s", data, register_name(address));
    end
    return $sformatf("read of %s", register_name(address));
  endfunction

  // Count an error by kind and show the first ones of each kind
  function automatic void report(string kind, string text);
    int count;
    case (kind)
      "replay": count = ++replays;
      "unrequested": count = ++unrequested;
      "stuck": count = ++stuck_top;
      default: count = ++other_errors;
    endcase
    if (count <= SHOWN_ERRORS) begin
      $display("ERROR %.3f ns: %s", $realtime, text);
    end else if (count == SHOWN_ERRORS + 1) begin
      $display("ERROR %.3f ns: further errors of this kind are counted and not shown", $realtime);
    end
  endfunction

  // Settings, clocks and the watchdog
  initial begin
    state = seed_for("crossing_tb sequence");
    core_state = seed_for("crossing_tb core inputs");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR: no core period, give +period_ns=NS");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("transfers=%d", transfers_wanted)) begin
      transfers_wanted = 4000;
    end
    if (!$value$plusargs("long_holds=%d", long_holds)) begin
      long_holds = 1;
    end
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    fabric_phase_ps = draw(0, FABRIC_PERIOD_PS - 1);
    $display("crossing: core period %0d ps, fabric period %0d ps starting %0d ps later, %0d transfers, long adapt holds %0d",
             core_high_ps + core_low_ps, FABRIC_PERIOD_PS, fabric_phase_ps, transfers_wanted, long_holds);
    fork
      forever begin
        #(core_low_ps / 1000.0) clk_core = 1'b1;
        #(core_high_ps / 1000.0) clk_core = 1'b0;
      end
      begin
        #(fabric_phase_ps / 1000.0);
        forever begin
          #(FABRIC_PERIOD_PS / 2000.0) clk_fabric = 1'b1;
          #(FABRIC_PERIOD_PS / 2000.0) clk_fabric = 1'b0;
        end
      end
      begin
        #(1000.0 * transfers_wanted + 200000.0);
        report("other", "watchdog: the run did not end in time");
        finish_run();
      end
    join_none
  end

  // Drive the other core-domain inputs of the register block
  always @(posedge clk_core) begin
    window_done <= draw_core(0, 99) < 5;
    window_drop <= draw_core(0, 99) < 2;
    if (draw_core(0, 999) < 4) begin
      lockstep_error <= 1'b1;
      lockstep_lanes <= 3'(draw_core(1, 7));
    end else begin
      lockstep_error <= 1'b0;
      lockstep_lanes <= '0;
    end
    if (draw_core(0, 999) < 3) begin
      stat_ready <= !stat_ready;
    end
    if (draw_core(0, 999) < 5) begin
      adapt_busy <= !adapt_busy;
    end
  end

  // Take a long hold once, for the next adapt access that reaches the responder
  always @(posedge responder_holding) begin
    hold_long = 1'b0;
  end

  always @(negedge responder_holding) begin
    abandoned_hold = 1'b0;
  end

  // Read value of a top register from the reference, before this core edge
  function automatic logic [31:0] top_value(logic [11:0] address);
    case (address)
      ADDR_CTRL: return {30'b0, ref_stat_en, ref_adapt_en};
      ADDR_DECIM: return {24'b0, ref_decim};
      ADDR_EPOCH: return {27'b0, ref_epoch};
      ADDR_STATUS: return {25'b0, ref_lanes, 1'b0, adapt_busy, stat_ready, ref_lockstep};
      ADDR_WINDOWS: return ref_windows;
      ADDR_DROPS: return ref_drops;
      default: return '0;
    endcase
  endfunction

  // Match an access that the core performs with the fabric side's latest request
  function automatic void perform(bit local_register);
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
    logic [31:0] expected;
    int          r;
    bit          same;
    address = {cross_addr, 2'b00};
    write = cross_write;
    data = cross_wdata;
    expected = local_register ? top_value(address) : ref_adapt[address[11:2]];
    performances++;
    r = latest_request;
    same = r >= 0 && r_addr[r] === address && r_write[r] === write && (write !== 1'b1 || r_data[r] === data);
    if (same && r_performed[r] == 0) begin
      r_performed[r] = 1;
      r_expected[r] = expected;
      r_time[r] = $realtime;
    end else if (same) begin
      r_performed[r]++;
      replayed_writes += write === 1'b1;
      replayed_commits += write === 1'b1 && address == ADDR_COMMIT && data[0] === 1'b1;
      replayed_clears += write === 1'b1 && address == ADDR_STATUS && data[0] === 1'b1;
      report("replay", $sformatf("replayed %s: request %0d (transfer %0d) was performed at %.3f ns, now %0d times",
                                 access_text(address, write, data), r, r_transfer[r], r_time[r], r_performed[r]));
    end else if (r >= 0 && r_performed[r] == 0) begin
      report("unrequested", $sformatf("the core performed a %s, where request %0d holds a %s", access_text(address, write, data),
                                      r, access_text(r_addr[r], r_write[r], r_data[r])));
    end else begin
      report("unrequested", $sformatf("the core performed a %s with no request waiting", access_text(address, write, data)));
    end

    // Expect the one-cycle outputs at the next edge, unless the core reset takes them at this one
    if (!local_register && core_rst_n === 1'b1) begin
      expect_reg_req = 1'b1;
      expect_reg_write = write;
      expect_reg_addr = address[11:2];
      expect_reg_wdata = data;
      if (write === 1'b1) begin
        ref_adapt[address[11:2]] = data;
      end
    end
    if (local_register && core_rst_n === 1'b1 && write === 1'b1 && address == ADDR_COMMIT && data[0] === 1'b1) begin
      expect_commit = 1'b1;
      commits++;
    end
  endfunction

  // Watch what the core performs, and follow the registers in the reference
  always @(posedge clk_core) begin : core_side
    logic local_access;
    logic adapt_start;
    logic local_write;
    logic [11:0] address;
    local_access = u_reg.local_access;
    adapt_start = u_reg.adapt_start;
    address = {cross_addr, 2'b00};
    local_write = local_access === 1'b1 && cross_write === 1'b1;

    // Check the outputs that the previous edge's access set
    if (started && cfg_commit !== expect_commit) begin
      report("other", $sformatf("cfg_commit_o is %b where %b is expected", cfg_commit, expect_commit));
    end
    if (started && (reg_req !== expect_reg_req ||
                    (expect_reg_req && (reg_write !== expect_reg_write || reg_addr !== expect_reg_addr ||
                                        (expect_reg_write && reg_wdata !== expect_reg_wdata))))) begin
      report("other", $sformatf("adapt request %b (0x%03h, write %b) where %b (0x%03h, write %b) is expected",
                                reg_req, {reg_addr, 2'b00}, reg_write, expect_reg_req, {expect_reg_addr, 2'b00},
                                expect_reg_write));
    end
    expect_commit = 1'b0;
    expect_reg_req = 1'b0;

    if (started && core_active === 1'b1 && $isunknown({local_access, adapt_start})) begin
      report("other", $sformatf("unknown access decode (local %b, adapt %b)", local_access, adapt_start));
    end
    if (local_access === 1'b1 || adapt_start === 1'b1) begin
      perform(local_access === 1'b1);
    end

    // Follow the top registers
    if (core_rst_n === 1'b0) begin
      ref_adapt_en = 1'b0;
      ref_stat_en = 1'b0;
      ref_decim = DECIM_RESET;
      ref_epoch = EPOCH_RESET;
      ref_lockstep = 1'b0;
      ref_lanes = '0;
      ref_windows = '0;
      ref_drops = '0;
      for (int a = 0; a < 1024; a++) begin
        ref_adapt[a] = adapt_reset_value(10'(a));
      end
    end else begin
      if (local_write && address == ADDR_CTRL) begin
        ref_adapt_en = cross_wdata[0];
        ref_stat_en = cross_wdata[1];
      end
      if (local_write && address == ADDR_DECIM) begin
        ref_decim = cross_wdata[7:0];
      end
      if (local_write && address == ADDR_EPOCH) begin
        ref_epoch = cross_wdata[4:0];
      end
      if (lockstep_error) begin
        ref_lockstep = 1'b1;
      end else if (local_write && address == ADDR_STATUS && cross_wdata[0]) begin
        ref_lockstep = 1'b0;
      end
      for (int l = 1; l <= 3; l++) begin
        if (lockstep_lanes[l]) begin
          ref_lanes[l] = 1'b1;
        end else if (local_write && address == ADDR_STATUS && cross_wdata[0]) begin
          ref_lanes[l] = 1'b0;
        end
      end
      ref_windows += 32'(window_done);
      ref_drops += 32'(window_drop);
    end
  end

  // Take every request toggle of the fabric side just after its edge
  always @(posedge clk_fabric) begin : fabric_side
    #0.001;
    link_dropped |= core_window && cross_link === 1'b0;
    if (cross_req !== last_req && cross_link === 1'b1) begin
      int r;
      int id;
      // A reset asserted at this edge acts from the next one, so the transfer that it cut can still make its request
      id = data_id >= 0 ? data_id : cut_cycle == fabric_cycle ? cut_id : -1;
      r = requests++;
      r_addr[r] = {cross_addr, 2'b00};
      r_write[r] = cross_write;
      r_data[r] = cross_wdata;
      r_transfer[r] = id;
      r_performed[r] = 0;
      latest_request = r;
      if (id < 0 || t_class[id] == FABRIC || t_class[id] == REFUSED || t_request[id] >= 0) begin
        report("other", $sformatf("request %0d (%s) with no core-domain transfer waiting for one", r,
                                  access_text(r_addr[r], r_write[r], r_data[r])));
      end else begin
        t_request[id] = r;
        if (r_addr[r] !== t_addr[id] || r_write[r] !== t_write[id] || (t_write[id] && r_data[r] !== t_data[id])) begin
          report("other", $sformatf("request %0d holds a %s for transfer %0d, a %s", r,
                                    access_text(r_addr[r], r_write[r], r_data[r]), id,
                                    access_text(t_addr[id], t_write[id], t_data[id])));
        end
      end
    end
    last_req = cross_req;
  end

  // Check a transfer that ends on the bus
  function automatic void complete(int id, logic response, logic [31:0] rdata);
    int latency;
    int r;
    latency = int'(fabric_cycle - t_accepted[id]);
    t_rdata[id] = rdata;
    t_state[id] = response === 1'b1 ? ERROR_RESPONSE : OKAY;
    completed++;
    completed_okay += response === 1'b0;
    completed_error += response === 1'b1;
    if (response !== 1'b0 && response !== 1'b1) begin
      report("other", $sformatf("transfer %0d, a %s, ends with HRESP %b", id, access_text(t_addr[id], t_write[id], t_data[id]),
                                response));
      return;
    end
    case (t_class[id])
      FABRIC: begin
        if (response) begin
          report("other", $sformatf("transfer %0d, a read of %s, ends with ERROR", id, register_name(t_addr[id])));
        end else if (t_addr[id] == ADDR_ID && rdata !== ID_VALUE) begin
          report("other", $sformatf("ID reads 0x%08h", rdata));
        end else if (t_addr[id] == ADDR_DOMAIN && (rdata[31:1] !== '0 || (!t_core_reset[id] && rdata[0] !== 1'b0))) begin
          report("other", $sformatf("DOMAIN reads 0x%08h with the core running", rdata));
        end
      end
      REFUSED: begin
        if (!response) begin
          report("other", $sformatf("transfer %0d, a %s of size %0d, ends with OKAY", id,
                                    access_text(t_addr[id], t_write[id], t_data[id]), t_size[id]));
        end
      end
      default: begin
        r = t_request[id];
        if (response) begin
          if (!t_core_reset[id]) begin
            report("other", $sformatf("transfer %0d, a %s, ends with ERROR while the core runs", id,
                                      access_text(t_addr[id], t_write[id], t_data[id])));
          end
        end else if (r < 0) begin
          report("other", $sformatf("transfer %0d, a %s, ends with OKAY and made no request", id,
                                    access_text(t_addr[id], t_write[id], t_data[id])));
        end else if (r_performed[r] != 1) begin
          report("other", $sformatf("transfer %0d, a %s, ends with OKAY after %0d performances", id,
                                    access_text(t_addr[id], t_write[id], t_data[id]), r_performed[r]));
        end else if (!t_write[id] && rdata !== r_expected[r]) begin
          report("other", $sformatf("transfer %0d, a read of %s, returns 0x%08h where the core held 0x%08h", id,
                                    register_name(t_addr[id]), rdata, r_expected[r]));
        end
        if (!response && t_class[id] == TOP && !t_core_reset[id]) begin
          if (latency > worst_top_latency) begin
            worst_top_latency = latency;
          end
          if (latency > TOP_LATENCY_LIMIT) begin
            string where;
            where = "";
            if (t_beside[id]) begin
              where = " beside an abandoned adapt access";
            end
            report("stuck", $sformatf("transfer %0d, a %s, took %0d fabric cycles%s", id,
                                      access_text(t_addr[id], t_write[id], t_data[id]), latency, where));
          end else if (t_beside[id]) begin
            beside_accesses++;
          end
        end
      end
    endcase
  endfunction

  // Assert the fabric reset at this edge, giving up the transfers on the bus
  function automatic void start_fabric_reset(int length);
    rst_fabric_n <= 1'b0;
    reset_left = length;
    fabric_resets++;
    resets_request_high += cross_req === 1'b1;
    if (data_id >= 0) begin
      cut_id = data_id;
      cut_cycle = fabric_cycle;
      t_state[data_id] = CUT;
      cut_transfers++;
      resets_mid_transfer++;
      if (t_class[data_id] == ADAPT && responder_holding === 1'b1) begin
        abandoned_hold = 1'b1;
        resets_abandoning++;
      end
      data_id = -1;
    end
    if (addr_id >= 0) begin
      t_state[addr_id] = DROPPED;
      addr_id = -1;
    end
  endfunction

  // Present the next address phase, or idle
  function automatic void next_command();
    command_t command;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (commands.size() == 0) begin
      return;
    end
    command = commands[0];
    case (command.op)
      OP_TRANSFER: begin
        if (!command.pipelined && data_id >= 0) begin
          return;
        end
        void'(commands.pop_front());
        addr_id = command.id;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= t_addr[command.id];
        ahb_hwrite <= t_write[command.id];
        ahb_hsize <= t_size[command.id];
      end
      OP_IDLE: begin
        void'(commands.pop_front());
        idle_left = command.length - 1;
      end
      default: begin
        if (data_id >= 0) begin
          return;
        end
        void'(commands.pop_front());
        start_fabric_reset(command.length);
      end
    endcase
  endfunction

  // AHB-Lite master and fabric reset, one step a fabric edge
  always @(posedge clk_fabric) begin : master
    logic ready;
    logic response;
    logic [31:0] rdata;
    fabric_cycle++;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_fabric_n <= 1'b1;
      end
    end else begin
      if (data_id >= 0) begin
        data_cycles++;
        if (ready === 1'b1) begin
          complete(data_id, response, rdata);
          data_id = -1;
        end else if (t_cut[data_id] >= 0 && data_cycles >= t_cut[data_id]) begin
          start_fabric_reset(draw(8, 12));
        end else if (data_cycles > TRANSFER_LIMIT) begin
          report("other", $sformatf("transfer %0d, a %s, has waited %0d fabric cycles", data_id,
                                    access_text(t_addr[data_id], t_write[data_id], t_data[data_id]), data_cycles));
          finish_run();
        end
      end
      if (reset_left == 0 && addr_id >= 0 && ready === 1'b1) begin
        data_id = addr_id;
        addr_id = -1;
        data_cycles = 0;
        t_accepted[data_id] = fabric_cycle;
        t_core_reset[data_id] |= core_window;
        t_beside[data_id] = abandoned_hold && responder_holding === 1'b1;
        ahb_hwdata <= t_data[data_id];
      end
    end
    if (reset_left == 0 && addr_id < 0) begin
      next_command();
    end else if (reset_left > 0) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end

  // Queue one transfer
  function automatic int add_transfer(int transfer_class, logic [11:0] address, logic write, logic [31:0] data,
                                      logic [2:0] size, int cut, logic pipelined);
    int id;
    id = transfers++;
    if (id >= MAX_TRANSFERS) begin
      report("other", $sformatf("more than %0d transfers, the most that the testbench records", MAX_TRANSFERS));
      finish_run();
      return 0;
    end
    t_addr[id] = address;
    t_write[id] = write;
    t_data[id] = data;
    t_size[id] = size;
    t_class[id] = transfer_class;
    t_cut[id] = cut;
    t_state[id] = WAITING;
    t_request[id] = -1;
    t_core_reset[id] = 1'b0;
    t_beside[id] = 1'b0;
    commands.push_back('{op: OP_TRANSFER, id: id, length: 0, pipelined: pipelined});
    return id;
  endfunction

  function automatic void add_idle(int cycles);
    commands.push_back('{op: OP_IDLE, id: -1, length: cycles, pipelined: 1'b0});
  endfunction

  function automatic void add_fabric_reset(int cycles);
    commands.push_back('{op: OP_RESET, id: -1, length: cycles, pipelined: 1'b0});
  endfunction

  // Draw a top register access
  function automatic int add_top(int cut, logic pipelined, bit reads_only);
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
    case (draw(0, 7))
      0: address = ADDR_CTRL;
      1: address = ADDR_DECIM;
      2: address = ADDR_EPOCH;
      3: address = ADDR_COMMIT;
      4, 5: address = ADDR_STATUS;
      6: address = ADDR_WINDOWS;
      default: address = ADDR_DROPS;
    endcase
    write = !reads_only && !is_read_only(address) && draw(0, 1) == 1;
    data = random_word();
    return add_transfer(TOP, address, write, data, 3'd2, cut, pipelined);
  endfunction

  // Draw an adapt register access
  function automatic int add_adapt(int cut, logic pipelined);
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
    case (draw(0, 5))
      0: address = 12'h100 + 12'(draw(0, 3) * 64 + draw(0, 15) * 4);
      1: address = 12'h100 + 12'(draw(0, 3) * 64 + draw(0, 15) * 4);
      2: address = 12'h200 + 12'(draw(0, 3) * 4);
      3: address = ADDR_STAT_SEL;
      4: address = draw(0, 1) ? ADDR_STAT_SUM : ADDR_STAT_COUNT;
      default: address = draw(0, 1) ? ADDR_EPOCHS : ADDR_STAT_DROPS;
    endcase
    write = !is_read_only(address) && draw(0, 1) == 1;
    data = random_word();
    return add_transfer(ADAPT, address, write, data, 3'd2, cut, pipelined);
  endfunction

  // Draw any transfer: core-domain, fabric-domain or one that the slave refuses
  function automatic int add_any(logic pipelined);
    int choice;
    choice = draw(0, 99);
    if (choice < 45) begin
      return add_top(-1, pipelined, 1'b0);
    end
    if (choice < 80) begin
      return add_adapt(-1, pipelined);
    end
    if (choice < 90) begin
      return add_transfer(FABRIC, draw(0, 1) ? ADDR_ID : ADDR_DOMAIN, 1'b0, '0, 3'd2, -1, pipelined);
    end
    case (draw(0, 4))
      0: return add_transfer(REFUSED, ADDR_WINDOWS, 1'b1, 32'h1, 3'd2, -1, pipelined);
      1: return add_transfer(REFUSED, ADDR_EPOCHS, 1'b1, 32'h1, 3'd2, -1, pipelined);
      2: return add_transfer(REFUSED, ADDR_ID, 1'b1, 32'h1, 3'd2, -1, pipelined);
      3: return add_transfer(REFUSED, ADDR_CTRL, 1'b0, '0, 3'd1, -1, pipelined);
      default: return add_transfer(REFUSED, 12'h02C, 1'b0, '0, 3'd2, -1, pipelined);
    endcase
  endfunction

  // Wait until the master has run every command
  task automatic wait_idle();
    do begin
      @(posedge clk_fabric);
    end while (commands.size() != 0 || addr_id >= 0 || data_id >= 0 || reset_left != 0 || idle_left != 0);
  endtask

  task automatic wait_done(int id);
    while (t_state[id] == WAITING) begin
      @(posedge clk_fabric);
    end
  endtask

  // Poll DOMAIN until the core is seen out of reset
  task automatic wait_core_up();
    int id;
    for (int poll = 0; poll < 400; poll++) begin
      id = add_transfer(FABRIC, ADDR_DOMAIN, 1'b0, '0, 3'd2, -1, 1'b0);
      wait_done(id);
      if (t_state[id] == OKAY && t_rdata[id] === 32'd0) begin
        if (!link_dropped) begin
          report("other", "the fabric side kept its link up through a core reset");
        end
        core_window = 1'b0;
        return;
      end
    end
    report("other", "DOMAIN still reads 1 after 400 polls");
    finish_run();
  endtask

  // Core reset at a random moment while transfers go on, sometimes with a fabric reset inside it
  task automatic core_reset_step();
    int delay_ps;
    int length_ps;
    delay_ps = draw(0, 20000);
    length_ps = draw(0, 3) == 0 ? 32000 : draw(32000, 64000);
    core_resets++;
    core_reset_done = 1'b0;
    link_dropped = 1'b0;
    fork
      begin
        #(delay_ps / 1000.0);
        core_window = 1'b1;
        if (data_id >= 0) begin
          t_core_reset[data_id] = 1'b1;
        end
        if (addr_id >= 0) begin
          t_core_reset[addr_id] = 1'b1;
        end
        rst_core_n = 1'b0;
        #(length_ps / 1000.0);
        rst_core_n = 1'b1;
        core_reset_done = 1'b1;
      end
    join_none
    for (int i = draw(1, 5); i > 0; i--) begin
      void'(add_any(draw(0, 1) == 1));
    end
    if (draw(0, 2) == 0) begin
      add_idle(draw(1, 6));
      add_fabric_reset(draw(8, 12));
    end
    wait (core_reset_done);
    wait_idle();
    wait_core_up();
  endtask

  // An adapt access held long and given up by a fabric reset, then top register accesses beside it
  task automatic abandon_step();
    hold_long = 1'b1;
    void'(add_adapt(draw(10, 40), 1'b0));
    for (int i = draw(1, 3); i > 0; i--) begin
      void'(add_top(-1, draw(0, 1) == 1, draw(0, 2) != 0));
    end
    if (draw(0, 1) == 1) begin
      void'(add_adapt(-1, 1'b0));
    end
    wait_idle();
    hold_long = 1'b0;
  endtask

  function automatic void report_progress();
    $display("crossing: %0d transfers, %0d fabric resets (%0d with the request at 1), %0d core resets, %0d errors at %.0f ns",
             completed, fabric_resets, resets_request_high, core_resets, replays + unrequested + stuck_top + other_errors,
             $realtime);
  endfunction

  // Sequence of the run
  initial begin : run
    int next_progress;
    reset_left = 12;
    #40.0;
    rst_core_n = 1'b1;
    wait_core_up();
    started = 1'b1;
    next_progress = 500;
    while (transfers < transfers_wanted) begin
      int choice;
      while (commands.size() > 6) begin
        @(posedge clk_fabric);
      end
      choice = draw(0, 99);
      if (!long_holds && choice >= 86 && choice < 95) begin
        choice = 0;
      end
      if (choice < 58) begin
        for (int i = draw(1, 7); i > 0; i--) begin
          if (draw(0, 3) == 0) begin
            add_idle(draw(1, 4));
          end
          void'(add_any(draw(0, 1) == 1));
        end
      end else if (choice < 74) begin
        add_fabric_reset(draw(8, 12));
        if (draw(0, 1) == 1) begin
          void'(add_any(1'b0));
        end
      end else if (choice < 86) begin
        if (draw(0, 1) == 1) begin
          void'(add_top(draw(0, 10), draw(0, 1) == 1, 1'b0));
        end else begin
          void'(add_adapt(draw(0, 10), draw(0, 1) == 1));
        end
      end else if (choice < 93) begin
        wait_idle();
        abandon_step();
      end else if (choice < 95) begin
        wait_idle();
        hold_long = 1'b1;
        void'(add_adapt(-1, 1'b0));
        wait_idle();
        hold_long = 1'b0;
      end else if (choice < 97) begin
        wait_idle();
        core_reset_step();
      end else begin
        add_idle(draw(1, 30));
      end
      if (completed >= next_progress) begin
        report_progress();
        next_progress += 500;
      end
    end
    wait_idle();

    // Let the responder answer the last access
    for (int i = 0; i < 2000 && u_responder.busy; i++) begin
      @(posedge clk_core);
    end
    repeat (8) @(posedge clk_fabric);
    finish_run();
  end

  // Summary and verdict
  function automatic void finish_run();
    int errors;
    errors = replays + unrequested + stuck_top + other_errors + u_responder.overlaps;
    report_progress();
    $display("crossing: %0d transfers done (%0d OKAY, %0d ERROR), %0d cut by a fabric reset, %0d requests, %0d performed",
             completed, completed_okay, completed_error, cut_transfers, requests, performances);
    $display("crossing: fabric resets %0d (%0d in mid-transfer, %0d abandoning a held adapt access, %0d with the request at 1)",
             fabric_resets, resets_mid_transfer, resets_abandoning, resets_request_high);
    $display("crossing: core resets %0d, commits %0d, long adapt holds %0d", core_resets, commits, u_responder.long_holds);
    $display("crossing: top accesses beside an abandoned adapt access %0d, worst top latency %0d fabric cycles (limit %0d)",
             beside_accesses, worst_top_latency, TOP_LATENCY_LIMIT);
    $display("crossing: replayed writes %0d, of which %0d to COMMIT with a commit pulse and %0d clearing STATUS",
             replayed_writes, replayed_commits, replayed_clears);
    $display("crossing: replays %0d, accesses without a request %0d, slow top accesses %0d, other errors %0d",
             replays, unrequested, stuck_top, other_errors + u_responder.overlaps);
    if (errors == 0 && (resets_request_high == 0 || core_resets == 0 || (long_holds && beside_accesses == 0))) begin
      $display("ERROR: the run lacks fabric resets with the request at 1, core resets or top accesses beside a held one");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
