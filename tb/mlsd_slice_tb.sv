// Slice testbench

module mlsd_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlsd_model_pkg::*;

  // Loops below carry unroll_disable because the simulator expands every task at each call site, and an
  // unrolled loop of bus accesses would multiply that code by its trip count.

  localparam int ENGINES = mlsd_pkg::ENGINES;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real CORE_RESET_NS = 32.0;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int AHB_TIMEOUT_CYCLES = 3000;
  localparam real WATCHDOG_NS = 100000.0;
  localparam real RATE_GOAL = 3.163;
  localparam int COMMIT_AT_REST_READS = 60;

  // Input stop in mid-window
  localparam int STOP_CYCLES = 12000;

  // Cycles allowed on either side of a timed epoch for the registers at the adaptation partition's pins and at STATUS
  localparam int EPOCH_REGISTER_CYCLES = 4;

  // Statistics per context of the carry test, past the 16-bit carry of the count
  localparam int CARRY_BELOW = 65000;
  localparam int CARRY_ABOVE = 70000;

  // Starts of the timed core resets within the time after which both clock phases repeat, so that the reset meets
  // each clock at four different phases
  localparam int RESET_PHASES = 4;
  localparam real RESET_PHASE_STEP_NS = 0.7;

  // Table level beyond every cancelled sample of the constant channel with the coefficients at a limit (at most 360)
  localparam int FAR_LEVEL = 400;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DOMAIN = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_DECIM = 12'h014;
  localparam logic [11:0] REG_EPOCH = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_WINDOWS = 12'h024;
  localparam logic [11:0] REG_DROPS = 12'h028;
  localparam logic [11:0] REG_EPOCHS = 12'h030;
  localparam logic [11:0] REG_STAT_DROPS = 12'h034;
  localparam logic [11:0] REG_STAT_SEL = 12'h038;
  localparam logic [11:0] REG_STAT_SUM = 12'h03C;
  localparam logic [11:0] REG_STAT_COUNT = 12'h040;
  localparam logic [11:0] REG_LEVEL = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5344;

  localparam int CTRL_ADAPT_EN = 1;
  localparam int CTRL_STAT_EN = 2;
  localparam int STATUS_STAT_READY = 2;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_CUT = 2;
  localparam int RESP_HANG = 3;

  localparam int HTRANS_IDLE = 0;
  localparam int HTRANS_BUSY = 1;
  localparam int HTRANS_NONSEQ = 2;
  localparam int HTRANS_SEQ = 3;

  // Ports of the slice
  logic clk_core;
  logic clk_fabric;
  logic rst_core_ni;
  logic rst_fabric_ni;
  logic [127:0] smp_data_i;
  logic smp_valid_i;
  logic smp_ready_o;
  logic win_sync_i;
  logic [48*ENGINES-1:0] llr_data_o;
  logic [ENGINES-1:0] llr_valid_o;
  logic [ENGINES-1:0] llr_first_o;
  logic [ENGINES-1:0] llr_last_o;
  logic [ENGINES-1:0] llr_restart_o;
  logic ahb_hsel_i;
  logic [11:0] ahb_haddr_i;
  logic [1:0] ahb_htrans_i;
  logic ahb_hwrite_i;
  logic [2:0] ahb_hsize_i;
  logic [2:0] ahb_hburst_i;
  logic [3:0] ahb_hprot_i;
  logic [31:0] ahb_hwdata_i;
  logic ahb_hready_i;
  logic [31:0] ahb_hrdata_o;
  logic ahb_hreadyout_o;
  logic ahb_hresp_o;
  logic scan_en_i;
  logic scan_mode_i;
  logic [39:0] scan_in_i;
  logic [39:0] scan_out_o;

  mlsd_slice dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_ni     (rst_core_ni),
    .rst_fabric_ni   (rst_fabric_ni),
    .smp_data_i      (smp_data_i),
    .smp_valid_i     (smp_valid_i),
    .smp_ready_o     (smp_ready_o),
    .win_sync_i      (win_sync_i),
    .llr_data_o      (llr_data_o),
    .llr_valid_o     (llr_valid_o),
    .llr_first_o     (llr_first_o),
    .llr_last_o      (llr_last_o),
    .llr_restart_o   (llr_restart_o),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (ahb_hsize_i),
    .ahb_hburst_i    (ahb_hburst_i),
    .ahb_hprot_i     (ahb_hprot_i),
    .ahb_hwdata_i    (ahb_hwdata_i),
    .ahb_hready_i    (ahb_hready_i),
    .ahb_hrdata_o    (ahb_hrdata_o),
    .ahb_hreadyout_o (ahb_hreadyout_o),
    .ahb_hresp_o     (ahb_hresp_o),
    .scan_en_i       (scan_en_i),
    .scan_mode_i     (scan_mode_i),
    .scan_in_i       (scan_in_i),
    .scan_out_o      (scan_out_o)
  );

  // The slice is the only slave on its bus
  assign ahb_hready_i = ahb_hreadyout_o;

  // Clocks
  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.31;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // Checker and beat source
  mlsd_slice_checker bench;
  string test_name;

  // Drive the inputs and sample the outputs at the falling edge, half a period clear of the slice's edges
  always @(negedge clk_core) begin
    logic valid;
    logic [127:0] data;
    logic sync;
    bench.time_ns = $realtime;
    bench.core_step(rst_core_ni, smp_ready_o, llr_valid_o, llr_first_o, llr_last_o, llr_restart_o, llr_data_o, valid,
                    data, sync);
    smp_valid_i = valid;
    smp_data_i = data;
    win_sync_i = sync;
  end

  function automatic void report_error(string text);
    bench.time_ns = $realtime;
    bench.report_error(text);
  endfunction

  function automatic void note(string text);
    bench.time_ns = $realtime;
    bench.note(text);
  endfunction

  // AHB-Lite master

  typedef struct {
    bit select;
    int trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int resp;
    int waits;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  int ahb_timeout_cycles = AHB_TIMEOUT_CYCLES;

  function automatic ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_op_t op;
    op.select = 1'b1;
    op.trans = HTRANS_NONSEQ;
    op.write = write;
    op.addr = addr;
    op.size = 3'd2;
    op.wdata = wdata;
    op.rdata = '0;
    op.resp = RESP_HANG;
    op.waits = 0;
    return op;
  endfunction

  function automatic void drive_idle();
    ahb_hsel_i = 1'b0;
    ahb_htrans_i = 2'(HTRANS_IDLE);
    ahb_haddr_i = 12'($urandom);
    ahb_hwrite_i = 1'($urandom);
    ahb_hsize_i = 3'd2;
    ahb_hburst_i = 3'd0;
    ahb_hprot_i = 4'd3;
  endfunction

  function automatic void drive_address(ahb_op_t op);
    ahb_hsel_i = op.select;
    ahb_htrans_i = 2'(op.trans);
    ahb_haddr_i = op.addr;
    ahb_hwrite_i = op.write;
    ahb_hsize_i = op.size;
    ahb_hburst_i = 3'd0;
    ahb_hprot_i = 4'd3;
  endfunction

  // Run the transfers of ahb_ops back to back, from this falling edge if aligned
  task automatic ahb_execute(bit aligned);
    int address_op;
    int data_op;
    int count;
    int waits;
    bit error_first;
    bit ready;
    count = ahb_ops.size();
    address_op = 0;
    data_op = -1;
    waits = 0;
    error_first = 1'b0;
    if (!aligned) begin
      @(negedge clk_fabric);
    end
    forever begin
      if (rst_fabric_ni !== 1'b1) begin
        for (int i = (data_op >= 0) ? data_op : address_op; i < count; i++) begin
          /*verilator unroll_disable*/
          ahb_ops[i].resp = RESP_CUT;
        end
        drive_idle();
        return;
      end
      ready = ahb_hreadyout_o;
      if (address_op < count) begin
        drive_address(ahb_ops[address_op]);
      end else begin
        drive_idle();
      end
      ahb_hwdata_i = (data_op >= 0) ? ahb_ops[data_op].wdata : 32'($urandom);
      if (ahb_hreadyout_o !== 1'b0 && ahb_hreadyout_o !== 1'b1) begin
        report_error("ahb_hreadyout_o unknown");
      end
      if (data_op >= 0) begin
        if (ready) begin
          if (ahb_hresp_o) begin
            if (!error_first) begin
              report_error($sformatf("AHB 0x%03h: ERROR without its first cycle", ahb_ops[data_op].addr));
            end
            ahb_ops[data_op].resp = RESP_ERROR;
          end else begin
            if (error_first) begin
              report_error($sformatf("AHB 0x%03h: ERROR first cycle followed by OKAY", ahb_ops[data_op].addr));
            end
            ahb_ops[data_op].resp = RESP_OKAY;
            ahb_ops[data_op].rdata = ahb_hrdata_o;
          end
          ahb_ops[data_op].waits = waits;
          waits = 0;
          error_first = 1'b0;
        end else begin
          if (ahb_hresp_o) begin
            if (error_first) begin
              report_error($sformatf("AHB 0x%03h: ERROR first cycle repeated", ahb_ops[data_op].addr));
            end
            error_first = 1'b1;
          end else if (error_first) begin
            report_error($sformatf("AHB 0x%03h: HRESP fell during ERROR", ahb_ops[data_op].addr));
          end
          waits++;
          if (waits > ahb_timeout_cycles) begin
            report_error($sformatf("AHB 0x%03h: no response after %0d cycles", ahb_ops[data_op].addr, waits));
            for (int i = data_op; i < count; i++) begin
              /*verilator unroll_disable*/
              ahb_ops[i].resp = RESP_HANG;
            end
            drive_idle();
            return;
          end
        end
      end else if (!ready) begin
        report_error("AHB: HREADYOUT low with no transfer in its data phase");
      end
      if (ready) begin
        data_op = (address_op < count) ? address_op : -1;
        if (address_op < count) begin
          address_op++;
        end
      end
      if (data_op < 0 && address_op >= count) begin
        return;
      end
      @(negedge clk_fabric);
    end
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_CUT: return "cut by reset";
      default: return "no response";
    endcase
  endfunction

  // One process runs the bus and checks single accesses, so that their code exists once
  int ahb_requests;
  int ahb_completions;
  bit ahb_aligned;
  bit single_request;
  bit single_write;
  logic [11:0] single_addr;
  logic [31:0] single_wdata;
  logic [2:0] single_size;
  int single_expected_resp;
  bit single_check_data;
  logic [31:0] single_expected_data;
  string single_name;
  logic [31:0] single_rdata;
  int single_resp;

  task automatic run_single();
    ahb_op_t op;
    string what;
    ahb_ops.delete();
    op = make_op(single_write, single_addr, single_wdata);
    op.size = single_size;
    ahb_ops.push_back(op);
    ahb_execute(1'b0);
    single_rdata = ahb_ops[0].rdata;
    single_resp = ahb_ops[0].resp;
    what = (single_name == "") ? $sformatf("0x%03h", single_addr) : $sformatf("%s (0x%03h)", single_name, single_addr);
    if (single_expected_resp >= 0 && single_resp != single_expected_resp) begin
      report_error($sformatf("%s of %s, size %0d: %s, expected %s", single_write ? "write" : "read", what, single_size,
                             resp_name(single_resp), resp_name(single_expected_resp)));
    end else if (single_check_data && single_resp == RESP_OKAY && single_rdata !== single_expected_data) begin
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h", what, single_rdata, single_expected_data));
    end
  endtask

  initial begin
    ahb_requests = 0;
    ahb_completions = 0;
    single_request = 1'b0;
    forever begin
      wait (ahb_requests != ahb_completions);
      if (single_request) begin
        run_single();
      end else begin
        ahb_execute(ahb_aligned);
      end
      ahb_completions = ahb_requests;
    end
  end

  task automatic ahb_run(bit aligned);
    ahb_aligned = aligned;
    single_request = 1'b0;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic bus_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, int expected_resp,
                            bit check_data, logic [31:0] expected_data, string name);
    single_write = write;
    single_addr = addr;
    single_wdata = wdata;
    single_size = size;
    single_expected_resp = expected_resp;
    single_check_data = check_data;
    single_expected_data = expected_data;
    single_name = name;
    single_request = 1'b1;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic ahb_single(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output int resp);
    bus_access(write, addr, wdata, 3'd2, -1, 1'b0, '0, "");
    rdata = single_rdata;
    resp = single_resp;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, '0, 3'd2, RESP_OKAY, 1'b0, '0, "");
    data = single_rdata;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    bus_access(1'b1, addr, data, 3'd2, RESP_OKAY, 1'b0, '0, "");
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string name);
    bus_access(1'b0, addr, '0, 3'd2, RESP_OKAY, 1'b1, expected, name);
  endtask

  task automatic expect_response(bit write, logic [11:0] addr, logic [2:0] size, int expected, string why);
    bus_access(write, addr, 32'($urandom), size, expected, 1'b0, '0, why);
  endtask

  function automatic logic [11:0] level_addr(int lane, int entry);
    return REG_LEVEL + 12'(64 * lane + 4 * entry);
  endfunction

  function automatic logic [11:0] coef_addr(int lane);
    return REG_COEF + 12'(4 * lane);
  endfunction

  function automatic logic [31:0] level_word(bank_t bank, int entry);
    return 32'(level_of(bank, entry));
  endfunction

  function automatic logic [31:0] coef_word(bank_t bank);
    return {18'b0, bank.c_east, 2'b0, bank.c_west};
  endfunction

  // Core state as seen over the bus

  task automatic wait_core_up();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_DOMAIN, data);
      if (data == 32'h0) begin
        return;
      end
    end
    report_error("DOMAIN.CORE_RESET still 1 after 400 reads");
  endtask

  task automatic wait_stat_ready();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_STATUS, data);
      if (data[1]) begin
        return;
      end
    end
    report_error("STATUS.STAT_READY still 0 after 400 reads");
  endtask

  task automatic wait_adapt_idle();
    logic [31:0] data;
    for (int i = 0; i < 2000; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_STATUS, data);
      if (!data[2]) begin
        return;
      end
    end
    report_error("STATUS.ADAPT_BUSY still 1 after 2000 reads");
  endtask

  // Read the register copy of every lane's tables
  task automatic read_tables(output bank_t banks[LANES]);
    logic [31:0] data;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        /*verilator unroll_disable*/
        read_reg(level_addr(l, i), data);
        if (data !== {{22{data[9]}}, data[9:0]}) begin
          report_error($sformatf("LEVEL[%0d][%0d] reads 0x%08h, not sign-extended", l, i, data));
        end
        banks[l].level[i] = data[9:0];
      end
      read_reg(coef_addr(l), data);
      if (data[31:14] != 0 || data[7:6] != 0) begin
        report_error($sformatf("COEF[%0d] reads 0x%08h with unlisted bits set", l, data));
      end
      banks[l].c_west = data[5:0];
      banks[l].c_east = data[13:8];
    end
  endtask

  // Write the register copy of every lane's tables
  task automatic write_tables(bank_t banks[LANES]);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < ENTRIES; i++) begin
        /*verilator unroll_disable*/
        write_reg(level_addr(l, i), level_word(banks[l], i));
      end
      write_reg(coef_addr(l), coef_word(banks[l]));
    end
  endtask

  // Write tables and commit them while no window is in flight, then make them current
  task automatic commit_tables(bank_t banks[LANES]);
    write_tables(banks);
    write_reg(REG_COMMIT, 32'h1);
    wait_adapt_idle();
    bench.current_version = bench.add_version(banks);
  endtask

  // Commit the register copy with no window in flight, so the write-out has nothing to wait for
  task automatic commit_at_rest(bank_t banks[LANES], logic [31:0] epochs, string when, output bit landed);
    logic [31:0] data;
    int reads;
    write_reg(REG_COMMIT, 32'h1);
    data = '0;
    reads = 0;
    while (reads < COMMIT_AT_REST_READS) begin
      /*verilator unroll_disable*/
      read_reg(REG_STATUS, data);
      reads++;
      if (!data[2]) begin
        break;
      end
    end
    note($sformatf("STATUS.ADAPT_BUSY read %0d times after the COMMIT", reads));
    landed = !data[2];
    if (!landed) begin
      report_error($sformatf("COMMIT %s: STATUS.ADAPT_BUSY still 1 after %0d reads", when, COMMIT_AT_REST_READS));
      return;
    end
    expect_reg(REG_EPOCHS, epochs, {"EPOCHS after a COMMIT ", when});
    bench.current_version = bench.add_version(banks);
  endtask

  // Poll STATUS until ADAPT_BUSY reads the wanted value, keeping the core cycle of that read and the longest gap
  // between two reads
  task automatic poll_adapt_busy(bit wanted, int limit, output longint seen_cycle, inout longint longest_gap);
    logic [31:0] data;
    longint last_cycle;
    last_cycle = bench.cycle;
    seen_cycle = -1;
    for (int i = 0; i < limit; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_STATUS, data);
      if (bench.cycle - last_cycle > longest_gap) begin
        longest_gap = bench.cycle - last_cycle;
      end
      last_cycle = bench.cycle;
      if (data[2] == wanted) begin
        seen_cycle = bench.cycle;
        return;
      end
    end
  endtask

  // Measure the core cycles from the landing of a commit to the end of the next epoch, with ADAPT_EN at 1
  task automatic check_epoch_length(int setting, int exponent);
    longint rise;
    longint fall;
    longint end_cycle;
    longint gap;
    longint length;
    longint expected;
    gap = 0;
    expected = longint'(1) << exponent;
    poll_adapt_busy(1'b1, 2 * int'(expected), rise, gap);
    poll_adapt_busy(1'b0, 2000, fall, gap);
    gap = 0;
    poll_adapt_busy(1'b1, 2 * int'(expected), end_cycle, gap);
    if (rise < 0 || fall < 0 || end_cycle < 0) begin
      report_error($sformatf("EPOCH %0d: no epoch ended and landed with ADAPT_EN at 1", setting));
      return;
    end
    length = end_cycle - fall;
    note($sformatf("EPOCH %0d: ADAPT_BUSY low for %0d core cycles after a landing, reads %0d cycles apart", setting,
                   length, gap));
    if (length > expected + gap + 4 || length < expected - gap - 4) begin
      report_error($sformatf("EPOCH %0d: epoch of %0d core cycles, expected %0d (2**%0d)", setting, length, expected,
                             exponent));
    end
  endtask

  // Wait until every queued beat is sent and every window's LLRs are seen
  task automatic drain(int timeout_cycles);
    for (int i = 0; i < timeout_cycles; i++) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
      if (!bench.pending()) begin
        return;
      end
    end
    report_error($sformatf("traffic not drained after %0d cycles (%0d beats left, window beat %0d)", timeout_cycles,
                           bench.beat_queue.size(), bench.window_beat));
  endtask

  task automatic wait_windows(int count);
    for (int i = 0; i < 200000 && bench.windows_done < count; i++) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
    end
  endtask

  task automatic check_counters(string when);
    expect_reg(REG_WINDOWS, 32'(bench.windows_done), {"WINDOWS ", when});
    expect_reg(REG_DROPS, 32'(bench.drops_done), {"DROPS ", when});
  endtask

  task automatic check_lockstep();
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if (data[0]) begin
      report_error("STATUS.LOCKSTEP_ERR is set");
    end
  endtask

  // Resets

  task automatic initial_reset(real core_ns);
    rst_core_ni = 1'b0;
    rst_fabric_ni = 1'b0;
    fork
      begin
        #(core_ns);
        rst_core_ni = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_ni = 1'b1;
      end
    join
  endtask

  task automatic core_reset_pulse();
    rst_core_ni = 1'b0;
    #(CORE_RESET_NS);
    rst_core_ni = 1'b1;
  endtask

  // Hold the fabric reset for its minimum length and return at the falling edge of the release
  task automatic fabric_reset_pulse(bit aligned);
    if (!aligned) begin
      @(negedge clk_fabric);
    end
    rst_fabric_ni = 1'b0;
    drive_idle();
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_ni = 1'b1;
  endtask

  // Time after which both clocks repeat their phase, from the two periods in picoseconds
  function automatic realtime phase_repeat();
    longint core_ps;
    longint fabric_ps;
    longint a;
    longint b;
    longint rest;
    core_ps = longint'(period_ns * 1000.0);
    fabric_ps = longint'(FABRIC_PERIOD_NS * 1000.0);
    a = core_ps;
    b = fabric_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return real'(core_ps / a * fabric_ps) / 1000.0;
  endfunction

  // Time a STAT_SUM read issued some fabric cycles after the release of a core reset, the reset starting at the same
  // phase of both clocks every time, an offset after the point where both phases repeat
  task automatic time_statistic_read(int lane, int delay_cycles, realtime offset_ns, output realtime taken);
    realtime repeat_ns;
    realtime start;
    realtime issue;
    logic [31:0] data;
    repeat_ns = phase_repeat();
    start = repeat_ns * $floor($realtime / repeat_ns + 1.0) + offset_ns;
    #(start - $realtime);
    core_reset_pulse();
    wait_core_up();
    write_reg(REG_STAT_SEL, 32'(lane << 8));
    issue = start + CORE_RESET_NS + FABRIC_PERIOD_NS * real'(delay_cycles);
    if ($realtime > issue) begin
      report_error($sformatf("STAT_SUM read planned %0d fabric cycles after the reset, too early", delay_cycles));
    end else begin
      #(issue - $realtime);
    end
    read_reg(REG_STAT_SUM, data);
    taken = $realtime - start;
    if (data != 32'h0) begin
      report_error($sformatf("STAT_SUM of lane %0d reads 0x%08h with no statistic since reset", lane, data));
    end
  endtask

  // Compare two times that were formed by different sums of reals
  function automatic bit same_time(realtime a, realtime b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // Expect ERROR after a core reset until DOMAIN.CORE_RESET reads 0, and OKAY from then on
  task automatic follow_core_release(bit first_must_fail);
    logic [31:0] domain;
    logic [31:0] data;
    int resp;
    bit seen_up;
    ahb_single(1'b0, REG_DECIM, '0, data, resp);
    if (first_must_fail && resp != RESP_ERROR) begin
      report_error($sformatf("core-domain read in the first cycle after core reset: %s, expected ERROR",
                             resp_name(resp)));
    end
    seen_up = 1'b0;
    for (int i = 0; i < 200; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_DOMAIN, domain);
      if (domain[0] == 1'b0) begin
        seen_up = 1'b1;
      end
      ahb_single(1'b0, REG_DECIM, '0, data, resp);
      if (seen_up && resp != RESP_OKAY) begin
        report_error($sformatf("DECIM read after DOMAIN.CORE_RESET read 0: %s", resp_name(resp)));
      end
      if (resp == RESP_OKAY) begin
        if (data != 32'h8) begin
          report_error($sformatf("DECIM reads 0x%08h after core reset, expected 0x8", data));
        end
        read_reg(REG_DOMAIN, domain);
        if (domain != 32'h0) begin
          report_error("DOMAIN.CORE_RESET reads 1 after a core-domain access got OKAY");
        end
        return;
      end
      if (resp != RESP_ERROR) begin
        report_error($sformatf("DECIM read while the core leaves reset: %s", resp_name(resp)));
        return;
      end
    end
    report_error("core-domain access still ERROR 200 polls after core reset");
  endtask

  // Statistics read-back

  task automatic read_statistic(int lane, int context_id, output longint sum, output longint count);
    logic [31:0] data;
    write_reg(REG_STAT_SEL, 32'((lane << 8) | context_id));
    read_reg(REG_STAT_SUM, data);
    sum = longint'($signed(data));
    read_reg(REG_STAT_COUNT, data);
    count = longint'(data);
  endtask

  // Read the busiest contexts of each lane and some empty ones, and keep the tap hypotheses that fit
  task automatic compare_statistics(int busiest, int empty, output int hypothesis);
    int chosen[$];
    longint sum;
    longint count;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      bench.pick_contexts(l, busiest, empty, chosen);
      foreach (chosen[i]) begin
        read_statistic(l, chosen[i], sum, count);
        bench.compare_statistic(l, chosen[i], sum, count);
      end
    end
    hypothesis = bench.conclude_statistics();
  endtask

  // Tests

  task automatic start_up();
    initial_reset(CORE_RESET_NS);
    wait_core_up();
  endtask

  task automatic test_workload();
    bank_t banks[LANES];
    longint start_cycle;
    longint end_cycle;
    longint latency;
    int first_window;
    int last_window;
    real rate;
    start_up();
    wait_stat_ready();
    bench.set_channel(bench.CHANNEL_RANDOM, 14.0, 0.12, 0.08);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = bench.channel_bank(l);
    end
    commit_tables(banks);
    write_reg(REG_EPOCH, 32'd20);
    write_reg(REG_DECIM, 32'd8);
    write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN | CTRL_STAT_EN));
    note("streaming 200 windows with smp_valid_i held at 1");
    bench.valid_percent = 100;
    bench.queue_windows(200);
    @(negedge clk_core);
    bench.steady_valid_check = 1'b1;
    drain(20000);
    bench.steady_valid_check = 1'b0;

    // Measure the steady rate between the first LLRs of two windows
    first_window = 8;
    last_window = 190;
    start_cycle = bench.finished[first_window].first_llr_cycle;
    end_cycle = bench.finished[last_window].first_llr_cycle;
    rate = 64.0 * real'(last_window - first_window) / real'(end_cycle - start_cycle);
    $display("FIGURE lane_symbols_per_cycle %0.4f", rate);
    $display("FIGURE steady_start_ns %0.1f", real'(start_cycle) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(end_cycle) * period_ns);
    $display("FIGURE ready_low_cycles %0d", bench.ready_low_cycles);
    $display("FIGURE soft_llr_percent %0.1f", 100.0 * real'(bench.soft_llr_count) / real'(bench.llr_count));
    latency = bench.finished[first_window].first_llr_cycle - bench.finished[first_window].last_beat_cycle;
    $display("FIGURE llr_latency_cycles %0d", latency);
    for (int w = 1; w < bench.finished.size(); w++) begin
      /*verilator unroll_disable*/
      if (bench.finished[w].first_llr_cycle - bench.finished[w].last_beat_cycle != latency && w > 4) begin
        report_error($sformatf("window %0d: latency %0d cycles, others %0d", w,
                               bench.finished[w].first_llr_cycle - bench.finished[w].last_beat_cycle, latency));
        break;
      end
    end
    check_counters("after the workload");
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS");
    check_lockstep();
  endtask

  // Check that the windows closed on the bank that a commit leaves are no multiple of 16, the depth of a lane's
  // window count, so that a count that missed every opening on that bank is not back at 0
  function automatic void expect_bank_windows(int closed, string bank);
    note($sformatf("%0d windows closed on %s before the COMMIT", closed, bank));
    if (closed % 16 == 0) begin
      report_error($sformatf("%0d windows on %s, a multiple of 16, would hide a lane count that missed them", closed,
                             bank));
    end
  endfunction

  task automatic test_signs();
    bank_t banks[LANES];
    bit landed;
    int windows_before;
    start_up();
    bench.set_channel(bench.CHANNEL_NOISELESS, 0.0, 0.0, 0.0);
    bench.sign_check = 1'b1;
    bench.valid_percent = 100;
    note("noiseless windows at the nominal levels");
    bench.queue_windows(40);
    drain(20000);

    // Every window so far took bank 0, and a lane that closed one on the wrong bank stays busy
    note("COMMIT after the windows on the first bank are done");
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = nominal_bank();
    end
    expect_bank_windows(bench.windows_done, "bank 0");
    commit_at_rest(banks, 32'h1, "after windows on bank 0", landed);
    if (!landed) begin
      return;
    end
    note("windows with noise bounded below half the level spacing");
    bench.set_channel(bench.CHANNEL_BOUNDED, 0.0, 0.0, 0.0);
    windows_before = bench.windows_done;
    bench.queue_windows(20);
    drain(20000);

    // Commit twice more, so that each write-out waits on the count of the bank that the windows before it used
    note("COMMIT after the windows on bank 1 are done");
    expect_bank_windows(bench.windows_done - windows_before, "bank 1");
    commit_at_rest(banks, 32'h2, "after windows on bank 1", landed);
    if (!landed) begin
      return;
    end
    bench.set_channel(bench.CHANNEL_NOISELESS, 0.0, 0.0, 0.0);
    windows_before = bench.windows_done;
    bench.queue_windows(10);
    drain(20000);
    note("COMMIT after the windows on bank 0 are done again");
    expect_bank_windows(bench.windows_done - windows_before, "bank 0");
    commit_at_rest(banks, 32'h3, "after windows on bank 0 again", landed);
    check_counters("after noiseless and bounded windows");
    check_lockstep();
  endtask

  task automatic test_gaps();
    bank_t banks[LANES];
    start_up();
    bench.set_channel(bench.CHANNEL_RANDOM, 16.0, 0.1, 0.1);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = bench.channel_bank(l);
    end
    commit_tables(banks);
    note("random gaps in smp_valid_i");
    bench.valid_percent = 55;
    bench.queue_windows(20);
    drain(40000);
    note("uniformly random samples with random gaps");
    bench.set_channel(bench.CHANNEL_UNIFORM, 0.0, 0.0, 0.0);
    bench.queue_windows(10);
    drain(40000);
    bench.set_channel(bench.CHANNEL_RANDOM, 16.0, 0.1, 0.1);
    note("long gaps after beats 0, 1, 10 and 19");
    bench.valid_percent = 100;
    bench.queue_windows(12);
    bench.gap_beat = 1;
    bench.gap_length = 150;
    wait_windows(bench.windows_done + 2);
    bench.gap_beat = 2;
    bench.gap_length = 37;
    wait_windows(bench.windows_done + 2);
    bench.gap_beat = 11;
    bench.gap_length = 5;
    wait_windows(bench.windows_done + 2);
    bench.gap_beat = 19;
    bench.gap_length = 90;
    drain(40000);
    bench.valid_percent = 30;
    bench.queue_windows(10);
    drain(40000);
    check_counters("after gaps");
    check_lockstep();
  endtask

  task automatic issue_sync(int beat, bit without_beat, string what);
    note($sformatf("win_sync_i %s", what));
    bench.sync_without_beat = without_beat;
    bench.sync_beat = beat;
    for (int i = 0; i < 2000 && bench.sync_beat >= 0; i++) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
    end
    if (bench.sync_beat >= 0) begin
      report_error($sformatf("sync at beat %0d never issued", beat));
      bench.sync_beat = -1;
    end
  endtask

  // Check the latency of a finished window whose beats came in consecutive cycles
  function automatic void expect_latency(int position, longint latency, string what);
    mlsd_window_record rec;
    if (position < 0) begin
      report_error($sformatf("window %s not found", what));
      return;
    end
    rec = bench.finished[position];
    if (rec.last_beat_cycle - rec.first_beat_cycle != BEATS_PER_WINDOW - 1) begin
      note($sformatf("window %0d, %s: beats over %0d cycles, latency not compared", rec.index, what,
                     rec.last_beat_cycle - rec.first_beat_cycle + 1));
    end else if (rec.first_llr_cycle - rec.last_beat_cycle != latency) begin
      report_error($sformatf("window %0d, %s, engine %0d: first LLRs %0d cycles after its last beat, expected %0d",
                             rec.index, what, rec.engine, rec.first_llr_cycle - rec.last_beat_cycle, latency));
    end else begin
      note($sformatf("window %0d, %s, engine %0d: latency %0d cycles", rec.index, what, rec.engine, latency));
    end
  endfunction

  task automatic test_sync();
    bank_t banks[LANES];
    bit landed;
    int sync_window;
    int position;
    real rate;
    longint span;
    int beat_one_windows[$];
    longint latency;
    int hypothesis;
    start_up();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.08);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = bench.channel_bank(l);
    end
    commit_tables(banks);

    // Follow the statistics through every drop, whose beats before the pulse are still tapped
    write_reg(REG_DECIM, 32'd4);
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    bench.start_statistics(4);
    bench.valid_percent = 100;
    bench.queue_windows(90);
    wait_windows(6);
    issue_sync(7, 1'b0, "mid-window with beat 7");
    wait_windows(bench.windows_done + 3);
    issue_sync(0, 1'b0, "on a window boundary with beat 0");
    wait_windows(bench.windows_done + 3);
    issue_sync(19, 1'b0, "with beat 19");
    wait_windows(bench.windows_done + 3);
    issue_sync(11, 1'b1, "in a cycle with no transfer, ahead of beat 11");
    wait_windows(bench.windows_done + 3);
    bench.valid_percent = 70;
    issue_sync(3, 1'b0, "mid-window with random gaps");
    wait_windows(bench.windows_done + 3);
    bench.valid_percent = 100;
    wait_windows(bench.windows_done + 4);

    // Drop each engine's window right after its beat 0, while the engine takes it or ends the one before
    for (int e = 0; e < ENGINES; e++) begin
      /*verilator unroll_disable*/
      wait_windows(bench.windows_done + 2);
      while (bench.turn != e || bench.window_beat > 0) begin
        @(negedge clk_core);
      end
      issue_sync(1, 1'b0, $sformatf("with beat 1 of a window on engine %0d", e));
      beat_one_windows.push_back(bench.last_sync_window);
    end
    note($sformatf("%0d of %0d windows dropped at beat 1 sent a statistic from their beat 0", bench.beat_one_taps,
                   ENGINES));
    if (bench.early_drops != ENGINES) begin
      report_error($sformatf("%0d of %0d syncs at beat 1 came before the engine's previous window gave its first LLRs",
                             bench.early_drops, ENGINES));
    end
    wait_windows(bench.windows_done + 4);
    bench.sync_ready_low_cycles = 0;
    issue_sync(13, 1'b0, "mid-window with beat 13, then held input");
    sync_window = bench.last_sync_window;
    drain(40000);

    // Compare the latency of each window after a drop at beat 1, and of the one before it on that engine, with the
    // latency of the last window before the first sync
    latency = bench.finished[5].first_llr_cycle - bench.finished[5].last_beat_cycle;
    $display("FIGURE sync_llr_latency_cycles %0d", latency);
    foreach (beat_one_windows[i]) begin
      position = bench.find_window(beat_one_windows[i]);
      expect_latency(position, latency, "after a drop at beat 1");
      for (int w = position - 1; w >= 0; w--) begin
        if (bench.finished[w].engine == bench.finished[position].engine) begin
          expect_latency(w, latency, "before a drop at beat 1 on the same engine");
          break;
        end
      end
    end

    // Measure the rate of the windows that follow the last sync
    position = -1;
    foreach (bench.finished[w]) begin
      if (bench.finished[w].index == sync_window) begin
        position = w;
      end
    end
    if (position < 0 || position + 16 >= bench.finished.size()) begin
      report_error("windows after the last sync not found");
      return;
    end
    span = bench.finished[position + 16].first_llr_cycle - bench.finished[position].first_llr_cycle;
    rate = 64.0 * 16.0 / real'(span);
    $display("FIGURE sync_lane_symbols_per_cycle %0.4f", rate);
    $display("FIGURE sync_ready_low_cycles %0d", bench.sync_ready_low_cycles);
    if (rate < RATE_GOAL) begin
      report_error($sformatf("rate after a sync %0.4f symbols per cycle, below %0.3f", rate, RATE_GOAL));
    end
    if (bench.drops_done != 5 + ENGINES) begin
      report_error($sformatf("testbench dropped %0d windows, expected %0d", bench.drops_done, 5 + ENGINES));
    end
    check_counters("after syncs");
    check_lockstep();

    // Complete the window that the drops left open, then commit twice. Every lane must count no window on either
    // bank, so that both write-outs land.
    note("two COMMITs after the drops, with no window in flight");
    bench.queue_windows(1);
    bench.stop_at_window_end();
    drain(20000);
    commit_at_rest(banks, 32'h2, "after the drops", landed);
    if (landed) begin
      commit_at_rest(banks, 32'h3, "after the drops and a COMMIT", landed);
    end
    check_counters("after syncs and COMMITs");
    repeat (50) @(negedge clk_core);
    bench.stat_track = 1'b0;
    compare_statistics(4, 2, hypothesis);
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS after syncs");
  endtask

  // Sweep one reset kind across a core-domain transfer
  task automatic sweep_transfer_reset(bit core, bit fabric, bit write, int steps);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    int resp;
    int offset;
    for (int step = 0; step < steps; step++) begin
      /*verilator unroll_disable*/
      wait_core_up();
      read_reg(REG_STAT_SEL, old_value);
      value = 32'((old_value + 37 + step) & 32'h3FF);
      offset = step;
      fork
        begin
          ahb_single(write, write ? REG_STAT_SEL : REG_EPOCH, value, data, resp);
        end
        begin
          if (fabric) begin
            repeat (offset) @(negedge clk_fabric);
            if (core) begin
              fork
                core_reset_pulse();
                fabric_reset_pulse(1'b1);
              join
            end else begin
              fabric_reset_pulse(1'b1);
            end
          end else begin
            repeat (offset) @(negedge clk_core);
            #(period_ns * real'($urandom_range(99)) / 100.0);
            core_reset_pulse();
          end
        end
      join
      if (resp == RESP_HANG) begin
        report_error($sformatf("reset sweep step %0d: transfer hung", step));
        return;
      end
      if (resp == RESP_CUT && !fabric) begin
        report_error($sformatf("reset sweep step %0d: transfer cut with no fabric reset", step));
      end
      if (!write && resp == RESP_OKAY && data != 32'hC) begin
        report_error($sformatf("reset sweep step %0d: EPOCH read 0x%08h", step, data));
      end
      if (core) begin
        follow_core_release(1'b0);
        expect_reg(REG_STAT_SEL, 32'h0, $sformatf("STAT_SEL after core reset at sweep step %0d", step));
        expect_reg(REG_DECIM, 32'h8, $sformatf("DECIM after core reset at sweep step %0d", step));
      end else begin
        read_reg(REG_STAT_SEL, data);
        if (write && resp == RESP_OKAY && data != value) begin
          report_error($sformatf("fabric reset sweep step %0d: completed write lost (0x%08h)", step, data));
        end
        if (data != old_value && data != value) begin
          report_error($sformatf("fabric reset sweep step %0d: STAT_SEL 0x%08h is neither old 0x%08h nor new 0x%08h",
                                 step, data, old_value, value));
        end
      end
    end
  endtask

  function automatic int fabric_cycles(int core_cycles);
    return int'(real'(core_cycles) * period_ns / FABRIC_PERIOD_NS + 0.5);
  endfunction

  // Length of a core-domain write in core cycles
  task automatic measure_transfer(output int cycles);
    longint start;
    start = bench.cycle;
    write_reg(REG_STAT_SEL, 32'h0);
    cycles = int'(bench.cycle - start);
    note($sformatf("a core-domain write takes %0d core cycles", cycles));
  endtask

  // Count core cycles from the release of a minimum core reset to smp_ready_o
  task automatic release_latency(bit scan_mode, output int cycles);
    @(negedge clk_core);
    rst_core_ni = 1'b0;
    scan_mode_i = scan_mode;
    #(CORE_RESET_NS);
    @(negedge clk_core);
    rst_core_ni = 1'b1;
    cycles = 0;
    while (smp_ready_o !== 1'b1 && cycles < 100) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
      cycles++;
    end
  endtask

  task automatic test_core_reset();
    bank_t banks[LANES];
    bank_t read_back[LANES];
    int transfer_cycles;
    int resp;
    logic [31:0] data;
    int functional_cycles;
    int scan_cycles;
    int first_delay;
    int last_delay;
    int edge_delay;
    realtime floor_ns;
    realtime late_ns;
    realtime before_ns;
    realtime edge_ns;
    realtime taken_ns;
    realtime offset_ns;
    start_up();

    // Compare the release with the synchronizer and with its scan bypass
    release_latency(1'b0, functional_cycles);
    release_latency(1'b1, scan_cycles);
    note($sformatf("smp_ready_o rises %0d cycles after the reset, %0d with scan_mode_i at 1", functional_cycles,
                   scan_cycles));
    if (scan_cycles != functional_cycles - 2) begin
      report_error($sformatf("the scan bypass of the reset synchronizer saves %0d cycles, not 2",
                             functional_cycles - scan_cycles));
    end
    release_latency(1'b0, functional_cycles);
    wait_core_up();
    wait_stat_ready();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.15, 0.1);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = bench.channel_bank(l);
    end
    commit_tables(banks);
    write_reg(REG_DECIM, 32'd4);
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    bench.valid_percent = 100;
    bench.queue_windows(40);
    wait_windows(12);
    while (bench.window_beat < 5 || bench.window_beat > 14) begin
      @(negedge clk_core);
    end
    #(period_ns * real'($urandom_range(99)) / 100.0);
    note("core reset in mid-traffic");
    core_reset_pulse();
    follow_core_release(1'b1);
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != nominal_bank()) begin
        report_error($sformatf("lane %0d tables after core reset: %s", l, bench.bank_text(read_back[l])));
      end
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after core reset");
    wait_stat_ready();
    drain(40000);
    check_counters("after core reset");
    expect_reg(REG_STAT_COUNT, 32'h0, "STAT_COUNT after core reset");
    check_lockstep();

    // Sweep the reset across a transfer
    measure_transfer(transfer_cycles);
    note("core reset swept across a write");
    sweep_transfer_reset(1'b1, 1'b0, 1'b1, transfer_cycles + 3);
    note("core reset swept across a read");
    sweep_transfer_reset(1'b1, 1'b0, 1'b0, transfer_cycles + 3);
    wait_core_up();
    write_reg(REG_DECIM, 32'h11);
    expect_reg(REG_DECIM, 32'h11, "DECIM after the sweep");
    bench.queue_windows(6);
    drain(20000);
    check_counters("after the sweep");

    // Read STAT_SUM of each lane where such reads stop waiting for the clear after reset, at the same clock phases.
    // The four memories are alike, so every lane must answer after the same time. Repeat it with the reset starting
    // at other phases of the two clocks.
    first_delay = fabric_cycles(80);
    last_delay = fabric_cycles(CONTEXTS + 64);
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      /*verilator unroll_disable*/
      offset_ns = RESET_PHASE_STEP_NS * real'(phase);
      note($sformatf("STAT_SUM read of each lane as the clear after reset ends, reset %0.3f ns after the phase repeat",
                     offset_ns));
      time_statistic_read(0, first_delay, offset_ns, floor_ns);
      time_statistic_read(0, last_delay, offset_ns, late_ns);
      edge_delay = last_delay - int'((late_ns - floor_ns) / FABRIC_PERIOD_NS) + 1;
      time_statistic_read(0, edge_delay - 1, offset_ns, before_ns);
      time_statistic_read(0, edge_delay, offset_ns, edge_ns);
      if (!same_time(before_ns, floor_ns) || edge_ns < floor_ns + 0.5 * period_ns) begin
        report_error($sformatf("STAT_SUM reads issued %0d and %0d fabric cycles after reset took %0.3f and %0.3f ns",
                               edge_delay - 1, edge_delay, before_ns, edge_ns));
        report_error($sformatf("expected %0.3f ns, as for early reads, and then more", floor_ns));
      end
      for (int l = 1; l < LANES; l++) begin
        /*verilator unroll_disable*/
        time_statistic_read(l, edge_delay, offset_ns, taken_ns);
        if (!same_time(taken_ns, edge_ns)) begin
          report_error($sformatf("STAT_SUM read of lane %0d, %0d fabric cycles after reset: %0.3f ns, lane 0 %0.3f ns",
                                 l, edge_delay, taken_ns, edge_ns));
        end
      end
    end
  endtask

  task automatic test_fabric_reset();
    int transfer_cycles;
    start_up();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.1);
    write_reg(REG_DECIM, 32'd5);
    write_reg(REG_STAT_SEL, 32'h123);
    bench.valid_percent = 100;
    bench.queue_windows(80);
    wait_windows(8);
    note("fabric reset in mid-traffic, write and read in the first cycle after it");
    fabric_reset_pulse(1'b0);
    ahb_ops.delete();
    ahb_ops.push_back(make_op(1'b1, REG_STAT_SEL, 32'h2A5));
    ahb_ops.push_back(make_op(1'b0, REG_STAT_SEL, '0));
    ahb_ops.push_back(make_op(1'b0, REG_ID, '0));
    ahb_run(1'b1);
    if (ahb_ops[0].resp != RESP_OKAY || ahb_ops[1].resp != RESP_OKAY || ahb_ops[2].resp != RESP_OKAY) begin
      report_error($sformatf("transfers after fabric reset: %s, %s, %s", resp_name(ahb_ops[0].resp),
                             resp_name(ahb_ops[1].resp), resp_name(ahb_ops[2].resp)));
    end
    if (ahb_ops[1].rdata != 32'h2A5) begin
      report_error($sformatf("STAT_SEL reads 0x%08h after the first write, expected 0x2A5", ahb_ops[1].rdata));
    end
    if (ahb_ops[2].rdata != ID_VALUE || ahb_ops[2].waits != 0) begin
      report_error($sformatf("ID reads 0x%08h with %0d wait states", ahb_ops[2].rdata, ahb_ops[2].waits));
    end
    expect_reg(REG_DECIM, 32'd5, "DECIM kept through fabric reset");
    measure_transfer(transfer_cycles);
    note("fabric reset swept across a write");
    sweep_transfer_reset(1'b0, 1'b1, 1'b1, fabric_cycles(transfer_cycles) + 3);
    note("fabric reset swept across a read");
    sweep_transfer_reset(1'b0, 1'b1, 1'b0, fabric_cycles(transfer_cycles) + 3);
    drain(40000);
    check_counters("after fabric resets");
    check_lockstep();
  endtask

  task automatic test_both_resets();
    int transfer_cycles;
    start_up();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.1);
    bench.valid_percent = 100;
    bench.queue_windows(50);
    wait_windows(10);
    note("both resets together in mid-traffic");
    @(negedge clk_fabric);
    fork
      core_reset_pulse();
      begin
        fabric_reset_pulse(1'b1);
        ahb_ops.delete();
        ahb_ops.push_back(make_op(1'b0, REG_ID, '0));
        ahb_ops.push_back(make_op(1'b0, REG_DOMAIN, '0));
        ahb_ops.push_back(make_op(1'b1, REG_DECIM, 32'h9));
        ahb_run(1'b1);
        if (ahb_ops[0].resp != RESP_OKAY || ahb_ops[0].rdata != ID_VALUE) begin
          report_error($sformatf("ID after fabric reset: %s 0x%08h", resp_name(ahb_ops[0].resp), ahb_ops[0].rdata));
        end
        if (ahb_ops[1].resp != RESP_OKAY || ahb_ops[1].rdata != 32'h1) begin
          report_error($sformatf("DOMAIN during core reset: %s 0x%08h", resp_name(ahb_ops[1].resp), ahb_ops[1].rdata));
        end
        if (ahb_ops[2].resp != RESP_ERROR) begin
          report_error($sformatf("core-domain write during core reset: %s", resp_name(ahb_ops[2].resp)));
        end
      end
    join
    follow_core_release(1'b1);
    drain(40000);
    check_counters("after both resets");
    measure_transfer(transfer_cycles);
    note("both resets swept across a write");
    sweep_transfer_reset(1'b1, 1'b1, 1'b1, fabric_cycles(transfer_cycles) + 3);
    note("both resets swept across a read");
    sweep_transfer_reset(1'b1, 1'b1, 1'b0, fabric_cycles(transfer_cycles) + 3);
    bench.queue_windows(6);
    drain(20000);
    check_counters("after the sweep");
    check_lockstep();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    bank_t banks[LANES];
    bank_t read_back[LANES];
    ahb_op_t op;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = nominal_bank();
    end

    // Fabric side while the core is held in reset
    fork
      initial_reset(400.0);
      begin
        wait (rst_fabric_ni === 1'b1);
        @(negedge clk_fabric);
        note("registers while the core is in reset");
        ahb_ops.delete();
        ahb_ops.push_back(make_op(1'b0, REG_ID, '0));
        ahb_ops.push_back(make_op(1'b0, REG_DOMAIN, '0));
        ahb_ops.push_back(make_op(1'b0, REG_CTRL, '0));
        ahb_ops.push_back(make_op(1'b1, REG_DECIM, 32'h20));
        ahb_ops.push_back(make_op(1'b0, REG_EPOCHS, '0));
        ahb_ops.push_back(make_op(1'b1, REG_STATUS, 32'h1));
        ahb_ops.push_back(make_op(1'b0, level_addr(2, 5), '0));
        ahb_run(1'b1);
        if (ahb_ops[0].resp != RESP_OKAY || ahb_ops[0].rdata != ID_VALUE || ahb_ops[0].waits != 0) begin
          report_error($sformatf("ID: %s 0x%08h, %0d wait states", resp_name(ahb_ops[0].resp), ahb_ops[0].rdata,
                                 ahb_ops[0].waits));
        end
        if (ahb_ops[1].resp != RESP_OKAY || ahb_ops[1].rdata != 32'h1 || ahb_ops[1].waits != 0) begin
          report_error($sformatf("DOMAIN in core reset: %s 0x%08h, %0d wait states", resp_name(ahb_ops[1].resp),
                                 ahb_ops[1].rdata, ahb_ops[1].waits));
        end
        for (int i = 2; i < ahb_ops.size(); i++) begin
          /*verilator unroll_disable*/
          if (ahb_ops[i].resp != RESP_ERROR) begin
            report_error($sformatf("access to 0x%03h in core reset: %s", ahb_ops[i].addr, resp_name(ahb_ops[i].resp)));
          end
        end
        expect_response(1'b1, REG_ID, 3'd2, RESP_ERROR, "read-only");
        expect_response(1'b0, REG_ID, 3'd1, RESP_ERROR, "halfword");
        expect_response(1'b0, 12'h008, 3'd2, RESP_ERROR, "unmapped");
      end
    join
    wait_core_up();
    wait_stat_ready();

    // Reset values
    note("reset values");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_DOMAIN, 32'h0, "DOMAIN");
    expect_reg(REG_CTRL, 32'h0, "CTRL");
    expect_reg(REG_DECIM, 32'h8, "DECIM");
    expect_reg(REG_EPOCH, 32'hC, "EPOCH");
    expect_reg(REG_COMMIT, 32'h0, "COMMIT");
    expect_reg(REG_STATUS, 32'(STATUS_STAT_READY), "STATUS");
    expect_reg(REG_WINDOWS, 32'h0, "WINDOWS");
    expect_reg(REG_DROPS, 32'h0, "DROPS");
    expect_reg(REG_EPOCHS, 32'h0, "EPOCHS");
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS");
    expect_reg(REG_STAT_SEL, 32'h0, "STAT_SEL");
    expect_reg(REG_STAT_SUM, 32'h0, "STAT_SUM");
    expect_reg(REG_STAT_COUNT, 32'h0, "STAT_COUNT");
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != nominal_bank()) begin
        report_error($sformatf("lane %0d reset tables: %s", l, bench.bank_text(read_back[l])));
      end
    end

    // Read and write every writable field
    note("read and write");
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      value = {$urandom};
      write_reg(REG_CTRL, value & 32'hFFFF_FFFC);
      expect_reg(REG_CTRL, 32'h0, "CTRL");
      write_reg(REG_DECIM, value);
      expect_reg(REG_DECIM, value & 32'hFF, "DECIM");
      write_reg(REG_EPOCH, value);
      expect_reg(REG_EPOCH, value & 32'h1F, "EPOCH");
      write_reg(REG_STAT_SEL, value);
      expect_reg(REG_STAT_SEL, value & 32'h3FF, "STAT_SEL");
    end
    write_reg(REG_DECIM, 32'h8);
    write_reg(REG_EPOCH, 32'hC);
    write_reg(REG_STAT_SEL, 32'h0);

    // Write the coefficients ahead of the levels, so that a level write that also changes a coefficient shows
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      value = {$urandom};
      write_reg(coef_addr(l), value);
      banks[l].c_west = value[5:0];
      banks[l].c_east = value[13:8];
    end
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < ENTRIES; i++) begin
        /*verilator unroll_disable*/
        value = {$urandom};
        write_reg(level_addr(l, i), value);
        banks[l].level[i] = value[9:0];
      end
    end
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != banks[l]) begin
        report_error($sformatf("lane %0d tables read %s, written %s", l, bench.bank_text(read_back[l]), bench.bank_text(banks[l])));
      end
    end

    // Responses
    note("error responses");
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h044, 12'h048, 12'h0FC, 12'h210, 12'h214, 12'h3F0, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_response(1'b0, unmapped[i], 3'd2, RESP_ERROR, "unmapped");
      expect_response(1'b1, unmapped[i], 3'd2, RESP_ERROR, "unmapped");
    end
    read_only = '{REG_ID, REG_DOMAIN, REG_WINDOWS, REG_DROPS, REG_EPOCHS, REG_STAT_DROPS, REG_STAT_SUM, REG_STAT_COUNT};
    foreach (read_only[i]) begin
      expect_response(1'b1, read_only[i], 3'd2, RESP_ERROR, "read-only");
    end
    foreach (read_only[i]) begin
      expect_response(1'b0, read_only[i], 3'd2, RESP_OKAY, "read-only");
    end
    for (int size = 0; size < 8; size++) begin
      /*verilator unroll_disable*/
      if (size != 2) begin
        expect_response(1'b0, REG_ID, 3'(size), RESP_ERROR, "size");
        expect_response(1'b1, REG_CTRL, 3'(size), RESP_ERROR, "size");
        expect_response(1'b0, level_addr(1, 3), 3'(size), RESP_ERROR, "size");
      end
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after refused writes");

    // Idle, busy and unselected transfers
    note("idle, busy and unselected transfers");
    ahb_ops.delete();
    op = make_op(1'b1, REG_CTRL, 32'h3);
    op.trans = HTRANS_IDLE;
    ahb_ops.push_back(op);
    op.trans = HTRANS_BUSY;
    ahb_ops.push_back(op);
    op.trans = HTRANS_NONSEQ;
    op.select = 1'b0;
    ahb_ops.push_back(op);
    op = make_op(1'b1, 12'h008, 32'h0);
    ahb_ops.push_back(op);
    op = make_op(1'b0, REG_ID, '0);
    op.trans = HTRANS_SEQ;
    ahb_ops.push_back(op);
    op = make_op(1'b1, REG_STAT_SEL, 32'h155);
    ahb_ops.push_back(op);
    op = make_op(1'b0, REG_STAT_SEL, '0);
    ahb_ops.push_back(op);
    ahb_run(1'b0);
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      if (ahb_ops[i].resp != RESP_OKAY || ahb_ops[i].waits != 0) begin
        report_error($sformatf("idle, busy or unselected transfer %0d: %s after %0d wait states", i,
                               resp_name(ahb_ops[i].resp), ahb_ops[i].waits));
      end
    end
    if (ahb_ops[3].resp != RESP_ERROR) begin
      report_error("pipelined unmapped write not refused");
    end
    if (ahb_ops[4].resp != RESP_OKAY || ahb_ops[4].rdata != ID_VALUE) begin
      report_error("SEQ read of ID after an ERROR failed");
    end
    if (ahb_ops[5].resp != RESP_OKAY || ahb_ops[6].resp != RESP_OKAY || ahb_ops[6].rdata != 32'h155) begin
      report_error($sformatf("pipelined write and read of STAT_SEL: %s, %s, 0x%08h", resp_name(ahb_ops[5].resp),
                             resp_name(ahb_ops[6].resp), ahb_ops[6].rdata));
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after idle, busy and unselected writes");

    // Status write-one-to-clear and commit
    note("status and commit");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'(STATUS_STAT_READY), "STATUS after a write of ones");
    write_reg(REG_COMMIT, 32'h0);
    expect_reg(REG_EPOCHS, 32'h0, "EPOCHS after a write of 0 to COMMIT");
    write_reg(REG_COMMIT, 32'h1);
    wait_adapt_idle();
    expect_reg(REG_COMMIT, 32'h0, "COMMIT");
    expect_reg(REG_EPOCHS, 32'h1, "EPOCHS after a commit");
    bench.current_version = bench.add_version(banks);

    // A second COMMIT during a write-out is kept and follows it, and its write-out must wait until no window in
    // flight uses the bank that it writes
    note("COMMIT written again during its write-out, with windows in flight");
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l].c_west ^= 6'h30;
      banks[l].c_east ^= 6'h30;
      write_reg(coef_addr(l), coef_word(banks[l]));
    end
    bench.set_channel(bench.CHANNEL_RANDOM, 10.0, 0.1, 0.1);
    bench.valid_percent = 100;
    bench.deferred_mode = 1'b1;
    bench.queue_windows(30);
    wait_windows(4);
    write_reg(REG_COMMIT, 32'h1);
    write_reg(REG_COMMIT, 32'h1);
    wait_adapt_idle();
    expect_reg(REG_EPOCHS, 32'h3, "EPOCHS after a COMMIT during a write-out");
    void'(bench.add_version(banks));
    bench.current_version = bench.add_version(banks);
    bench.stop_at_window_end();
    drain(20000);
    bench.deferred_mode = 1'b0;
    bench.match_deferred();

    // A read of STAT_SEL leaves it as written, whatever data the bus last carried
    note("STAT_SEL across reads");
    read_reg(REG_DECIM, value);
    write_reg(REG_STAT_SEL, 32'h1A5);
    write_reg(REG_DECIM, value);
    expect_reg(REG_STAT_SEL, 32'h1A5, "STAT_SEL after a write elsewhere");
    expect_reg(REG_STAT_SEL, 32'h1A5, "STAT_SEL read again");

    // Time the epochs with no traffic, while no lane holds a window, below the clamp and above it
    note("epoch length against EPOCH");
    write_reg(REG_EPOCH, 32'd3);
    write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN));
    check_epoch_length(3, 10);
    write_reg(REG_EPOCH, 32'd11);
    check_epoch_length(11, 11);
    write_reg(REG_CTRL, 32'h0);
    wait_adapt_idle();
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != banks[l]) begin
        report_error($sformatf("lane %0d tables after epochs with no statistics read %s", l,
                               bench.bank_text(read_back[l])));
      end
    end

    // Windows decoded with the committed random tables, and the counters
    bench.set_channel(bench.CHANNEL_RANDOM, 10.0, 0.1, 0.1);
    bench.valid_percent = 80;
    bench.queue_windows(10);
    wait_windows(bench.windows_done + 4);
    issue_sync(9, 1'b0, "mid-window for DROPS");
    drain(20000);
    check_counters("after windows");
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != banks[l]) begin
        report_error($sformatf("lane %0d tables after commit read %s", l, bench.bank_text(read_back[l])));
      end
    end
    expect_reg(REG_STAT_COUNT, 32'h0, "STAT_COUNT with STAT_EN at 0");
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS with STAT_EN at 0");
    check_lockstep();
  endtask

  task automatic test_statistics();
    int hypothesis;
    longint sum;
    longint count;
    longint last_count;
    logic [31:0] epochs_before;
    logic [31:0] data;
    bank_t limits[LANES];
    bank_t derived[LANES];
    bank_t read_back[LANES];
    int far;
    start_up();
    wait_stat_ready();

    // Put the coefficients of lanes 0 to 2 at -32 with entry 15 above every cancelled sample, and those of lane 3 at 31
    // with entry 15 below every sample. The errors and correlations then push every coefficient against its limit.
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      far = (l < LANES - 1) ? FAR_LEVEL : -FAR_LEVEL;
      limits[l] = nominal_bank();
      limits[l].c_west = (l < LANES - 1) ? 6'h20 : 6'h1F;
      limits[l].c_east = limits[l].c_west;
      limits[l].level[15] = 10'(far);
    end
    commit_tables(limits);
    write_reg(REG_DECIM, 32'd4);
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    bench.set_channel(bench.CHANNEL_CONSTANT, 0.0, 0.0, 0.0);
    bench.start_statistics(4);
    note("constant context at D = 4");
    bench.valid_percent = 100;
    bench.queue_windows(40);

    // Read a busy context while statistics arrive
    last_count = 0;
    for (int i = 0; i < 12; i++) begin
      /*verilator unroll_disable*/
      read_statistic(1, 8'hFF, sum, count);
      if (count < last_count) begin
        report_error($sformatf("STAT_COUNT fell from %0d to %0d", last_count, count));
      end
      last_count = count;
    end
    drain(40000);
    repeat (50) @(negedge clk_core);
    bench.stat_track = 1'b0;
    compare_statistics(2, 6, hypothesis);
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS");
    expect_reg(REG_EPOCHS, 32'h1, "EPOCHS after one COMMIT with ADAPT_EN at 0");
    check_counters("after statistics");

    // Run one epoch on these statistics and compare the derived tables
    note("one epoch with every coefficient at a limit");
    run_one_epoch(limits[LANES-1]);
    read_tables(read_back);
    bench.derive_banks(hypothesis, limits, derived);
    compare_derived(read_back, derived);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      far = level_of(limits[l], 15);
      if (far > 0 ? level_of(derived[l], 15) >= far : level_of(derived[l], 15) <= far) begin
        report_error($sformatf("lane %0d: entry 15 did not move toward the samples, so no coefficient was pushed", l));
      end
    end

    // Again from coefficients of 0, so that every correlation moves its coefficient by one step
    note("constant context again, then one epoch with every coefficient at 0");
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      limits[l].c_west = '0;
      limits[l].c_east = '0;
    end
    commit_tables(limits);
    bench.start_statistics(4);
    bench.queue_windows(20);
    drain(40000);
    repeat (50) @(negedge clk_core);
    bench.stat_track = 1'b0;
    compare_statistics(2, 2, hypothesis);
    run_one_epoch(limits[LANES-1]);
    read_tables(read_back);
    bench.derive_banks(hypothesis, limits, derived);
    compare_derived(read_back, derived);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (derived[l].c_west == 6'd0 || derived[l].c_east == 6'd0) begin
        report_error($sformatf("lane %0d: the model leaves a coefficient at 0, so no step is shown", l));
      end
    end
    check_lockstep();
  endtask

  function automatic void compare_derived(bank_t read_back[LANES], bank_t derived[LANES]);
    for (int l = 0; l < LANES; l++) begin
      if (read_back[l] != derived[l]) begin
        report_error($sformatf("lane %0d derived tables: read %s", l, bench.bank_text(read_back[l])));
        report_error($sformatf("lane %0d derived tables: model %s", l, bench.bank_text(derived[l])));
      end
    end
  endfunction

  // Let one epoch end and land with no traffic. The last register write before it goes to COEF of lane 3, with the
  // value that it holds, so that a table write left pending there cannot reach another lane unseen.
  task automatic run_one_epoch(bank_t last_lane);
    logic [31:0] epochs_before;
    logic [31:0] data;
    read_reg(REG_EPOCHS, epochs_before);
    write_reg(REG_EPOCH, 32'd10);
    write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN | CTRL_STAT_EN));
    write_reg(coef_addr(LANES - 1), coef_word(last_lane));
    data = epochs_before;
    for (int i = 0; i < 2000; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_EPOCHS, data);
      if (data != epochs_before) begin
        break;
      end
    end
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    if (data == epochs_before) begin
      report_error("no epoch ended with ADAPT_EN at 1");
    end
    wait_adapt_idle();
  endtask

  // Read the tables after each commit that EPOCHS reports, while traffic goes on
  task automatic follow_epochs(int epochs_wanted, int first_epochs);
    logic [31:0] epochs;
    logic [31:0] again;
    bank_t banks[LANES];
    int seen;
    seen = first_epochs;
    for (int i = 0; i < 20000 && seen < first_epochs + epochs_wanted; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_EPOCHS, epochs);
      if (epochs != 32'(seen)) begin
        read_tables(banks);
        read_reg(REG_EPOCHS, again);
        if (again != epochs) begin
          report_error("an epoch ended while the testbench read the tables; lengthen EPOCH");
        end
        seen = int'(epochs);
        void'(bench.add_version(banks));
        note($sformatf("epoch %0d committed; lane 0 %s", seen, bench.bank_text(banks[0])));
      end
    end
  endtask

  task automatic test_adaptation();
    bank_t nominal[LANES];
    bank_t banks[LANES];
    bank_t read_back[LANES];
    logic [31:0] data;
    int hypothesis;
    bit differs;
    bank_t extreme[LANES];
    int start_version;
    logic [31:0] epochs_before;
    start_up();
    wait_stat_ready();

    // Start from coefficients at both ends of their range, so that the derivation saturates some of them
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      extreme[l] = nominal_bank();
      extreme[l].c_west = (l % 2 == 0) ? 6'h20 : 6'h1F;
      extreme[l].c_east = (l % 2 == 0) ? 6'h1F : 6'h20;
    end
    commit_tables(extreme);
    start_version = bench.current_version;
    read_reg(REG_EPOCHS, epochs_before);
    write_reg(REG_DECIM, 32'd8);
    write_reg(REG_EPOCH, 32'd10);
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    bench.set_channel(bench.CHANNEL_RANDOM, 8.0, 0.3, 0.1);
    bench.start_statistics(8);
    note("statistics with strong ISI, then an epoch in a quiet gap");
    bench.valid_percent = 100;
    bench.queue_windows(60);
    drain(40000);
    repeat (50) @(negedge clk_core);
    bench.stat_track = 1'b0;
    compare_statistics(20, 6, hypothesis);
    write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN | CTRL_STAT_EN));
    for (int i = 0; i < 2000; i++) begin
      /*verilator unroll_disable*/
      read_reg(REG_EPOCHS, data);
      if (data != epochs_before) begin
        break;
      end
    end
    if (data == epochs_before) begin
      report_error("no epoch ended with ADAPT_EN at 1");
    end
    read_tables(read_back);

    // Derive the tables from the predicted statistics
    bench.version_banks(start_version, nominal);
    bench.derive_banks(hypothesis, nominal, banks);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != banks[l]) begin
        report_error($sformatf("lane %0d derived tables: read %s", l, bench.bank_text(read_back[l])));
        report_error($sformatf("lane %0d derived tables: model %s", l, bench.bank_text(banks[l])));
      end
    end
    differs = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      differs |= banks[l] != nominal[l];
    end
    if (!differs) begin
      report_error("derived tables equal the nominal ones; the ISI case shows nothing");
    end
    note($sformatf("derived lane 1 %s", bench.bank_text(banks[1])));
    expect_reg(REG_STAT_COUNT, 32'h0, "STAT_COUNT after the sweep");
    bench.current_version = bench.add_version(read_back);

    // Two epochs that commit while windows are in flight
    note("two epochs with traffic");
    write_reg(REG_EPOCH, 32'd11);
    read_reg(REG_EPOCHS, data);
    bench.deferred_mode = 1'b1;
    bench.queue_windows(400);
    follow_epochs(2, int'(data));
    bench.stop_at_window_end();
    drain(40000);
    bench.deferred_mode = 1'b0;
    read_reg(REG_STAT_DROPS, data);
    $display("FIGURE stat_drops %0d", data);
    if (data == 0) begin
      report_error("no statistic dropped across epochs that ended in traffic");
    end
    bench.match_deferred();
    check_lockstep();
  endtask

  task automatic test_edge_lanes();
    bank_t banks[LANES];
    start_up();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.05, 0.05);
    bench.xt_from_east[0] = 0.35;
    bench.xt_from_west[3] = 0.35;
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = bench.channel_bank(l);
    end
    banks[0].c_west = 6'sd31;
    banks[3].c_east = -6'sd32;
    commit_tables(banks);
    note("strong crosstalk into lanes 0 and 3 from their inner neighbors");
    bench.valid_percent = 85;
    bench.queue_windows(40);
    drain(40000);
    check_counters("after edge-lane windows");
    check_lockstep();
  endtask

  // Sync before ready

  // Reset the core with windows waiting at the input, and release it a quarter period after a falling edge, so
  // that the checker counts the cycles after the release from the next falling edge
  task automatic timed_core_reset(int windows, int sync_delay);
    @(negedge clk_core);
    rst_core_ni = 1'b0;
    #(CORE_RESET_NS);
    bench.early_sync_sent = 1'b0;
    bench.early_sync_cycle = sync_delay;
    bench.queue_windows(windows);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_ni = 1'b1;
  endtask

  // Check that the first window after a reset carried the restart mark and was decoded in full
  function automatic void expect_restart_window(int index, string when);
    int position;
    position = bench.find_window(index);
    if (position < 0) begin
      report_error($sformatf("%s: first window %0d after the reset not found", when, index));
    end else if (!bench.finished[position].restart || bench.finished[position].emitted != DECODED
                 || bench.finished[position].engine != 0) begin
      report_error($sformatf("%s: first window %0d after the reset on engine %0d, restart mark %b, %0d LLRs", when,
                             index, bench.finished[position].engine, bench.finished[position].restart,
                             bench.finished[position].emitted));
    end
  endfunction

  task automatic test_sync_before_ready();
    int ready_cycles;
    int first_window;
    string when;
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.08);
    bench.valid_percent = 100;

    // Count the cycles from the release to smp_ready_o with no pulse
    timed_core_reset(2, -1);
    first_window = bench.window_index;
    drain(20000);
    ready_cycles = bench.ready_since_release;
    $display("FIGURE sync_before_ready_cycles %0d", ready_cycles);
    if (ready_cycles < 1) begin
      report_error($sformatf("smp_ready_o seen at 1 %0d cycles after the release, no cycle to pulse in", ready_cycles));
      return;
    end
    wait_core_up();
    check_counters("after a core reset with no pulse");
    expect_restart_window(first_window, "no pulse");

    // Pulse in every cycle before smp_ready_o rises, then in the first cycle after it has risen
    for (int delay = 0; delay <= ready_cycles; delay++) begin
      /*verilator unroll_disable*/
      when = $sformatf("win_sync_i %0d cycles after the release", delay);
      note(when);
      timed_core_reset(3, delay);
      first_window = bench.window_index;
      for (int i = 0; i < 200 && !bench.early_sync_sent; i++) begin
        /*verilator unroll_disable*/
        @(negedge clk_core);
      end
      if (!bench.early_sync_sent) begin
        report_error($sformatf("%s: pulse never sent", when));
        return;
      end
      if (bench.early_sync_ready != (delay == ready_cycles)) begin
        report_error($sformatf("%s: smp_ready_o %b at the pulse, expected %b", when, bench.early_sync_ready,
                               delay == ready_cycles));
      end
      drain(20000);
      wait_core_up();
      expect_reg(REG_DROPS, 32'h0, {"DROPS after ", when});
      expect_reg(REG_WINDOWS, 32'(bench.windows_done), {"WINDOWS after ", when});
      expect_restart_window(first_window, when);
    end
    check_lockstep();
  endtask

  // Input stop

  function automatic bank_t shifted_bank(bank_t bank, int shift, logic [5:0] coefficient_flip);
    bank_t next;
    next = bank;
    for (int i = 0; i < ENTRIES; i++) begin
      next.level[i] = 10'(level_of(bank, i) + shift);
    end
    next.c_west ^= coefficient_flip;
    next.c_east ^= coefficient_flip;
    return next;
  endfunction

  // Hold smp_valid_i low in mid-window while a write-out waits for the bank of that window and an adapt register
  // access waits for the write-out
  task automatic test_input_stop();
    bank_t first[LANES];
    bank_t second[LANES];
    bank_t third[LANES];
    bank_t read_back[LANES];
    logic [31:0] data;
    bit landed;
    int stalled;
    int position;
    longint stop_start;
    longint issue;
    longint done;
    int first_version;
    start_up();
    wait_stat_ready();
    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.08);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      first[l] = bench.channel_bank(l);
      second[l] = shifted_bank(first[l], 4, 6'h00);
      third[l] = shifted_bank(first[l], -5, 6'h04);
    end
    commit_tables(first);
    first_version = bench.current_version;
    bench.valid_percent = 100;
    bench.queue_windows(5);
    wait_windows(4);
    bench.gap_length = STOP_CYCLES;
    bench.gap_beat = 10;
    for (int i = 0; i < 200 && bench.gap_beat >= 0; i++) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
    end
    stop_start = bench.cycle;
    stalled = bench.window_index - 1;
    note($sformatf("smp_valid_i held low for %0d cycles at beat %0d of window %0d", STOP_CYCLES, bench.window_beat,
                   stalled));
    if (bench.window_beat != 10) begin
      report_error($sformatf("input stop at beat %0d, planned at beat 10", bench.window_beat));
    end

    // Commit a second set, which lands in the bank that no window uses
    write_tables(second);
    commit_at_rest(second, 32'h2, "during the input stop", landed);
    if (!landed) begin
      return;
    end

    // Commit a third set, whose write-out needs the bank of the stalled window
    note("COMMIT of a third set into the bank of the stalled window");
    write_tables(third);
    write_reg(REG_COMMIT, 32'h1);
    read_reg(REG_STATUS, data);
    if (!data[2]) begin
      report_error("STATUS.ADAPT_BUSY 0 after a COMMIT into the bank of a stalled window");
    end
    if (bench.cycle - stop_start > STOP_CYCLES / 2) begin
      report_error($sformatf("%0d of %0d stop cycles used before the adapt register read", bench.cycle - stop_start,
                             STOP_CYCLES));
    end

    // Read EPOCHS while the write-out waits, with a bus time-out past the stop
    note("EPOCHS read while the write-out waits");
    ahb_timeout_cycles = fabric_cycles(2 * STOP_CYCLES);
    issue = bench.cycle;
    read_reg(REG_EPOCHS, data);
    done = bench.cycle;
    ahb_timeout_cycles = AHB_TIMEOUT_CYCLES;
    $display("FIGURE input_stop_read_cycles %0d", done - issue);
    if (data != 32'h3) begin
      report_error($sformatf("EPOCHS read during the write-out gives 0x%08h, expected 0x3 once it has landed", data));
    end
    if (done < stop_start + STOP_CYCLES) begin
      report_error($sformatf("EPOCHS read done %0d cycles into a stop of %0d", done - stop_start, STOP_CYCLES));
    end
    position = bench.find_window(stalled);
    if (position < 0 || bench.finished[position].last_llr_cycle == 0) begin
      report_error($sformatf("EPOCHS read done before the last LLRs of the stalled window %0d", stalled));
    end else begin
      note($sformatf("window %0d gave its last LLRs %0d cycles after the input resumed, the read ended %0d cycles later",
                     stalled, bench.finished[position].last_llr_cycle - stop_start - STOP_CYCLES,
                     done - bench.finished[position].last_llr_cycle));
      if (done < bench.finished[position].last_llr_cycle) begin
        report_error("EPOCHS read done before the stalled window left its bank");
      end
      if (bench.finished[position].version != first_version || bench.finished[position].emitted != DECODED) begin
        report_error($sformatf("stalled window %0d not decoded in full with the first set", stalled));
      end
    end
    bench.current_version = bench.add_version(third);
    read_reg(REG_STATUS, data);
    if (data[2]) begin
      report_error("STATUS.ADAPT_BUSY 1 after the waiting read");
    end
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != third[l]) begin
        report_error($sformatf("lane %0d tables after the stop read %s", l, bench.bank_text(read_back[l])));
      end
    end

    // Decode on the third set
    note("windows on the third set after the stop");
    bench.queue_windows(8);
    drain(20000);
    expect_reg(REG_EPOCHS, 32'h3, "EPOCHS after the stop");
    check_counters("after the input stop");
    check_lockstep();
  endtask

  // STAT_COUNT carry

  // Busiest context count of the least busy lane under one tap hypothesis
  function automatic longint least_busiest(int hypothesis);
    longint least;
    longint most;
    least = -1;
    for (int l = 0; l < LANES; l++) begin
      most = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (bench.hyp_count[hypothesis][l][c] > most) begin
          most = bench.hyp_count[hypothesis][l][c];
        end
      end
      if (least < 0 || most < least) begin
        least = most;
      end
    end
    return least;
  endfunction

  // Stream windows until every lane's busiest context holds a number of statistics, then drain
  task automatic stream_statistics(longint target);
    int literal;
    longint count;
    longint reported;
    literal = bench.literal_hypothesis();
    reported = 0;
    count = least_busiest(literal);
    while (count < target) begin
      /*verilator unroll_disable*/
      if (bench.beat_queue.size() < 40 * BEATS_PER_WINDOW) begin
        bench.queue_windows(100);
      end
      repeat (200) @(negedge clk_core);
      count = least_busiest(literal);
      if (count >= reported + 10000) begin
        reported = count - count % 10000;
        note($sformatf("%0d statistics in the busiest context of every lane", reported));
      end
    end
    bench.stop_at_window_end();
    drain(40000);
    repeat (50) @(negedge clk_core);
  endtask

  // Compare every touched context and two others of each lane with the literal tap sequence
  task automatic check_stat_counts(string when);
    int literal;
    int chosen[$];
    int context_id;
    longint sum;
    longint count;
    longint model_sum;
    longint model_count;
    int misses;
    literal = bench.literal_hypothesis();
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      chosen.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int h = 0; h < bench.hypotheses; h++) begin
          if (bench.hyp_count[h][l][c] != 0 && !bench.listed(chosen, c)) begin
            chosen.push_back(c);
          end
        end
      end
      for (int n = 0; n < 2; n++) begin
        context_id = $urandom_range(CONTEXTS - 1);
        if (!bench.listed(chosen, context_id)) begin
          chosen.push_back(context_id);
        end
      end
      misses = 0;
      foreach (chosen[i]) begin
        read_statistic(l, chosen[i], sum, count);
        model_sum = longint'($signed(bench.hyp_sum[literal][l][chosen[i]][31:0]));
        model_count = bench.hyp_count[literal][l][chosen[i]];
        if (model_count > 0) begin
          note($sformatf("lane %0d context 0x%02h %s: STAT_COUNT %0d, STAT_SUM %0d, model %0d and %0d", l, chosen[i],
                         when, count, sum, model_count, model_sum));
        end
        if (sum != model_sum || count != model_count) begin
          misses++;
          report_error($sformatf("lane %0d context 0x%02h %s: STAT_COUNT %0d, STAT_SUM %0d, expected %0d and %0d", l,
                                 chosen[i], when, count, sum, model_count, model_sum));
        end
      end
      note($sformatf("lane %0d %s: %0d contexts read, %0d differ from the model: %s", l, when, chosen.size(), misses,
                     (misses == 0) ? "pass" : "FAIL"));
    end
  endtask

  task automatic test_stat_count();
    bank_t banks[LANES];
    longint count;
    start_up();
    wait_stat_ready();

    // Put entry 15 far below the constant channel, so that every error is large and the sums grow fast
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      banks[l] = nominal_bank();
      banks[l].level[15] = 10'(-FAR_LEVEL);
    end
    commit_tables(banks);
    write_reg(REG_DECIM, 32'd4);
    write_reg(REG_CTRL, 32'(CTRL_STAT_EN));
    bench.set_channel(bench.CHANNEL_CONSTANT, 0.0, 0.0, 0.0);
    bench.start_statistics(4);
    bench.keep_finished = 1'b0;
    bench.valid_percent = 100;

    // Stop once below the carry of the count's low half, and once past it
    note($sformatf("constant context at D = 4 up to %0d statistics", CARRY_BELOW));
    stream_statistics(CARRY_BELOW);
    count = least_busiest(bench.literal_hypothesis());
    if (count >= 65536) begin
      report_error($sformatf("%0d statistics in a lane before the first read, past the carry", count));
    end
    check_stat_counts("below the carry");
    note($sformatf("constant context at D = 4 up to %0d statistics", CARRY_ABOVE));
    stream_statistics(CARRY_ABOVE);
    count = least_busiest(bench.literal_hypothesis());
    $display("FIGURE stat_count_least_lane %0d", count);
    check_stat_counts("past the carry");
    expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS");
    expect_reg(REG_EPOCHS, 32'h1, "EPOCHS with ADAPT_EN at 0");
    check_counters("after the statistics");
    check_lockstep();
  endtask

  // Epoch clamp

  // Wait quietly until shortly before an epoch end due some cycles after a start that lies between two core cycles,
  // then poll ADAPT_BUSY. The rise lies between the issue of the last read of 0 and the end of the first read of 1,
  // and the spec's register at each partition pin adds a few cycles on either side.
  task automatic time_epoch_end(string what, longint start_first, longint start_last, longint expected,
                                logic [31:0] epochs, output bit seen);
    logic [31:0] data;
    longint margin;
    longint check_at;
    longint zero_issue;
    longint issue;
    longint earliest;
    longint latest;
    margin = 2000;
    seen = 1'b0;

    // Read EPOCHS now and then during the quiet wait, to catch an epoch that ends far too early
    check_at = bench.cycle + 65536;
    while (bench.cycle < start_first + expected - margin) begin
      /*verilator unroll_disable*/
      @(negedge clk_core);
      if (bench.cycle >= check_at) begin
        read_reg(REG_EPOCHS, data);
        if (data != epochs) begin
          report_error($sformatf("%s: EPOCHS reads %0d after %0d of %0d cycles", what, data, bench.cycle - start_last,
                                 expected));
          return;
        end
        check_at = bench.cycle + 65536;
      end
    end

    // Poll ADAPT_BUSY across the expected end
    zero_issue = bench.cycle;
    read_reg(REG_STATUS, data);
    if (data[2]) begin
      report_error($sformatf("%s: ADAPT_BUSY already 1 %0d cycles after the start, expected %0d", what,
                             bench.cycle - start_last, expected));
      return;
    end
    while (bench.cycle < start_last + expected + margin) begin
      /*verilator unroll_disable*/
      issue = bench.cycle;
      read_reg(REG_STATUS, data);
      if (data[2]) begin
        seen = 1'b1;
        break;
      end
      zero_issue = issue;
    end
    if (!seen) begin
      report_error($sformatf("%s: ADAPT_BUSY still 0 %0d cycles after the start, expected to rise at %0d", what,
                             bench.cycle - start_first, expected));
      return;
    end
    earliest = zero_issue - start_last - EPOCH_REGISTER_CYCLES;
    latest = bench.cycle - start_first + EPOCH_REGISTER_CYCLES;
    note($sformatf("%s: ADAPT_BUSY rose %0d to %0d cycles after the start, expected %0d", what, earliest, latest,
                   expected));
    if (expected < earliest || expected > latest) begin
      report_error($sformatf("%s: epoch end %0d to %0d cycles after the start, expected %0d", what, earliest, latest,
                             expected));
    end
  endtask

  // Poll ADAPT_BUSY until the write-out lands, keeping the cycles between which it fell
  task automatic time_landing(string what, output longint fall_first, output longint fall_last, output bit landed);
    logic [31:0] data;
    longint issue;
    landed = 1'b0;
    fall_first = bench.cycle;
    fall_last = bench.cycle;
    for (int i = 0; i < 2000; i++) begin
      /*verilator unroll_disable*/
      issue = bench.cycle;
      read_reg(REG_STATUS, data);
      if (!data[2]) begin
        fall_last = bench.cycle;
        landed = 1'b1;
        return;
      end
      fall_first = issue;
    end
    report_error($sformatf("%s: STATUS.ADAPT_BUSY still 1 after 2000 reads", what));
  endtask

  task automatic test_epoch_clamp();
    int setting;
    longint expected;
    longint start_first;
    longint start_last;
    longint rise;
    longint fall_first;
    longint fall_last;
    bit seen;
    bit landed;
    bank_t read_back[LANES];
    if (!$value$plusargs("epoch=%d", setting)) begin
      setting = 20;
    end
    start_up();
    wait_stat_ready();
    expected = longint'(1) << effective_epoch(setting);
    write_reg(REG_EPOCH, 32'(setting));
    expect_reg(REG_EPOCH, 32'(setting), "EPOCH");
    note($sformatf("EPOCH %0d, epochs of %0d core cycles with no input", setting, expected));

    // Raise ADAPT_EN, which starts the first epoch
    start_first = bench.cycle;
    write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN));
    start_last = bench.cycle;
    time_epoch_end("first epoch from ADAPT_EN rising", start_first, start_last, expected, 32'h0, seen);
    if (!seen) begin
      return;
    end
    rise = bench.cycle;
    time_landing("first commit", fall_first, fall_last, landed);
    if (!landed) begin
      return;
    end
    $display("FIGURE epoch_%0d_commit_cycles %0d", setting, fall_last - rise);
    expect_reg(REG_EPOCHS, 32'h1, "EPOCHS after the first epoch");

    // Time the second epoch from the landing of the first commit
    time_epoch_end("second epoch from the first landing", fall_first, fall_last, expected, 32'h1, seen);
    if (!seen) begin
      return;
    end
    time_landing("second commit", fall_first, fall_last, landed);
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_EPOCHS, 32'h2, "EPOCHS after the second epoch");

    // Epochs with no statistics leave the tables as they were
    read_tables(read_back);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      if (read_back[l] != nominal_bank()) begin
        report_error($sformatf("lane %0d tables after epochs with no statistics: %s", l, bench.bank_text(read_back[l])));
      end
    end
  endtask

  // Watchdog, which a long run lengthens with +watchdog_ns
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = WATCHDOG_NS;
    end
    #(watchdog_ns);
    $display("ERROR watchdog: %0.0f ns passed", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Hold the design's assertions until the first reset has reached every register
  initial begin
    $assertoff(0, dut);
    repeat (16) @(posedge clk_core);
    $asserton(0, dut);
  end

  initial begin
    int seed;
    bench = new();
    rst_core_ni = 1'b0;
    rst_fabric_ni = 1'b0;
    smp_valid_i = 1'b0;
    smp_data_i = '0;
    win_sync_i = 1'b0;
    ahb_hwdata_i = '0;
    drive_idle();
    scan_en_i = 1'b0;
    scan_mode_i = 1'b0;
    scan_in_i = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "signs": test_signs();
      "gaps": test_gaps();
      "sync": test_sync();
      "core_reset": begin
        test_core_reset();
        test_sync_before_ready();
      end
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "statistics": test_statistics();
      "adaptation": test_adaptation();
      "edge_lanes": test_edge_lanes();
      "sync_before_ready": begin
        start_up();
        test_sync_before_ready();
      end
      "input_stop": test_input_stop();
      "stat_count": test_stat_count();
      "epoch_clamp": test_epoch_clamp();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk_core);
    note($sformatf("%0d windows checked, %0d errors", bench.windows_checked, bench.error_count));
    if (bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
