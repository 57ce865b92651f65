`timescale 1ns/1ps

// Kluang-XCE top-level testbench, one run per +test=NAME, expected values from the reference model
module kluang_xce_tb;

  // Another size is built with -DKLUANG_XCE_AGGRESSORS=N. The default build sets no
  // parameter on the instance, so that a netlist of the block fits it too.
`ifdef KLUANG_XCE_AGGRESSORS
  localparam int AGGRESSORS = `KLUANG_XCE_AGGRESSORS;
`else
  localparam int AGGRESSORS = 7;
`endif
  localparam int BANKS = 2 * AGGRESSORS;
  localparam int LANES = 8;

  localparam int CASE_WORDS = 20;
  localparam int STIM_DEPTH = 10240;
  localparam int CHECK_DEPTH = 4096;
  localparam int CASE_DEPTH = 32 * CASE_WORDS;
  localparam logic [31:0] CASE_TAG = 32'hCA5E0000;
  localparam logic [31:0] NO_INDEX = 32'hFFFFFFFF;

  // case record fields
  localparam int F_TAG = 0;
  localparam int F_VICTIM = 1;
  localparam int F_PRBS = 2;
  localparam int F_SLOT = 3;
  localparam int F_LIMIT = F_SLOT + AGGRESSORS;
  localparam int F_STIM_START = F_LIMIT + 1;
  localparam int F_STIM_LENGTH = F_LIMIT + 2;
  localparam int F_CHECK_START = F_LIMIT + 3;
  localparam int F_CHECK_LENGTH = F_LIMIT + 4;
  localparam int F_EDGES = F_LIMIT + 5;
  localparam int F_AUX0 = F_LIMIT + 6;
  localparam int F_AUX1 = F_LIMIT + 7;
  localparam int F_AUX2 = F_LIMIT + 8;
  localparam int F_AUX3 = F_LIMIT + 9;

  // check entry kinds
  localparam int KIND_BIN_LIMIT = 8'h10;
  localparam int KIND_ERRORS = 8'h40;
  localparam int KIND_LOCK = 8'h41;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] PARAMS = 16'h0001;
  localparam logic [15:0] CTRL = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] EDGE_LIMIT = 16'h0004;
  localparam logic [15:0] EDGE_COUNT = 16'h0005;
  localparam logic [15:0] DROP_COUNT = 16'h0006;
  localparam logic [15:0] LOCK = 16'h0007;
  localparam logic [15:0] VICTIM = 16'h0008;
  localparam logic [15:0] PRBS = 16'h0009;
  localparam logic [15:0] SLOT_BASE = 16'h0010;
  localparam logic [15:0] ERRORS_BASE = 16'h0020;
  localparam logic [15:0] BIN_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4B584345;
  localparam logic [31:0] LAYOUT_REVISION = 32'd3;
  localparam logic [31:0] PARAMS_VALUE = (LAYOUT_REVISION << 8) | AGGRESSORS;
  localparam logic [31:0] EDGE_LIMIT_MAX = 32'h001FFFFF;

  // STATUS bits
  localparam logic [31:0] CLEARING = 32'h001;
  localparam logic [31:0] RUNNING = 32'h002;
  localparam logic [31:0] DONE = 32'h004;
  localparam logic [31:0] LIMIT = 32'h008;
  localparam logic [31:0] STOPPED = 32'h010;
  localparam logic [31:0] ABORTED = 32'h020;
  localparam logic [31:0] READ_REFUSED = 32'h040;
  localparam logic [31:0] CONFIG_READY = 32'h080;
  localparam logic [31:0] FE_RESET_SEEN = 32'h100;
  localparam logic [31:0] PROC_RESET_SEEN = 32'h200;

  // reset sets
  localparam int FE = 1;
  localparam int PROC = 2;
  localparam int HOST = 4;

  localparam int HOST_TIMEOUT = 4000;

  // ports
  logic fe_clk = 1'b0;
  logic proc_clk = 1'b0;
  logic host_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fe_rst_n = 1'b0;
  logic proc_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic [255:0] lane_data = '0;
  logic [39:0] lane_edge = '0;
  logic [63:0] lane_tie = '0;
  logic [63:0] lane_amp = '0;
  logic [47:0] lane_phase = '0;
  logic [7:0] lane_valid = '0;
  wire [7:0] lane_lock;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic host_write = 1'b0;
  logic host_req = 1'b0;
  wire [31:0] host_rdata;
  wire host_ack;
  logic acq_arm = 1'b0;
  logic acq_stop = 1'b0;
  wire acq_done;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_capture_fe = 1'b0;
  logic scan_capture_proc = 1'b0;

`ifdef KLUANG_XCE_AGGRESSORS
  kluang_xce #(.AGGRESSORS(AGGRESSORS)) dut (
`else
  kluang_xce dut (
`endif
    .fe_clk(fe_clk),
    .proc_clk(proc_clk),
    .host_clk(host_clk),
    .scan_clk(scan_clk),
    .fe_rst_n(fe_rst_n),
    .proc_rst_n(proc_rst_n),
    .host_rst_n(host_rst_n),
    .lane_data(lane_data),
    .lane_edge(lane_edge),
    .lane_tie(lane_tie),
    .lane_amp(lane_amp),
    .lane_phase(lane_phase),
    .lane_valid(lane_valid),
    .lane_lock(lane_lock),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_write(host_write),
    .host_req(host_req),
    .host_rdata(host_rdata),
    .host_ack(host_ack),
    .acq_arm(acq_arm),
    .acq_stop(acq_stop),
    .acq_done(acq_done),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_capture_fe(scan_capture_fe),
    .scan_capture_proc(scan_capture_proc)
  );

  // clocks
  int fe_period_ps = 941;
  int fe_slowest_ps = 0;
  int proc_period_ps = 941;
  int proc_nominal_ps = 941;
  int host_period_ps = 8000;
  int fe_phase_ps = 0;
  int proc_phase_ps = 370;
  int host_phase_ps = 1300;
  bit clocks_on = 1'b0;
  bit fe_clock_held = 1'b0;

  // With fe_slowest_ps set, every fe_clk cycle takes its own period between fe_period_ps
  // and fe_slowest_ps, as the CDR clock may.
  initial begin : fe_clock_source
    int cycle_ps;
    wait (clocks_on);
    #(fe_phase_ps / 1000.0);
    forever begin
      wait (!fe_clock_held);
      cycle_ps = fe_slowest_ps > fe_period_ps ? $urandom_range(fe_period_ps, fe_slowest_ps) : fe_period_ps;
      fe_clk = 1'b1;
      #((cycle_ps / 2) / 1000.0);
      fe_clk = 1'b0;
      #((cycle_ps - cycle_ps / 2) / 1000.0);
    end
  end

  initial begin : proc_clock_source
    wait (clocks_on);
    #(proc_phase_ps / 1000.0);
    forever begin
      proc_clk = 1'b1;
      #((proc_period_ps / 2) / 1000.0);
      proc_clk = 1'b0;
      #((proc_period_ps - proc_period_ps / 2) / 1000.0);
    end
  end

  initial begin : host_clock_source
    wait (clocks_on);
    #(host_phase_ps / 1000.0);
    forever begin
      host_clk = 1'b1;
      #((host_period_ps / 2) / 1000.0);
      host_clk = 1'b0;
      #((host_period_ps - host_period_ps / 2) / 1000.0);
    end
  end

  // results
  int errors = 0;
  string test_name = "workload";
  string sweep = "host";
  string case_dir = "tests/cases/bench";
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] signed_field(input logic [63:0] value, input int low, input int width);
    logic [63:0] field;
    field = (value >> low) & ((64'd1 << width) - 1);
    if (field[width - 1])
      field = field | ~((64'd1 << width) - 1);
    return field[31:0];
  endfunction

  function automatic string bin_fields(input int bank, input logic [63:0] value);
    if (bank % 2 == 0)
      return $sformatf("count %0d, TIE sum %0d", value[20:0], $signed(signed_field(value, 21, 29)));
    return $sformatf("amplitude sum %0d, TIE squared sum %0d", $signed(signed_field(value, 0, 29)), value[63:29]);
  endfunction

  function automatic string register_name(input logic [15:0] address);
    if (address >= BIN_BASE && address < 16'h9000)
      return $sformatf("BIN bank %0d bin %0d half %0d", address[11:8], address[7:1], address[0]);
    if (address >= SLOT_BASE && address < SLOT_BASE + AGGRESSORS)
      return $sformatf("SLOT_%0d", address - SLOT_BASE);
    if (address >= ERRORS_BASE && address < ERRORS_BASE + LANES)
      return $sformatf("ERRORS_%0d", address - ERRORS_BASE);
    case (address)
      ID: return "ID";
      PARAMS: return "PARAMS";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      EDGE_LIMIT: return "EDGE_LIMIT";
      EDGE_COUNT: return "EDGE_COUNT";
      DROP_COUNT: return "DROP_COUNT";
      LOCK: return "LOCK";
      VICTIM: return "VICTIM";
      PRBS: return "PRBS";
      default: return $sformatf("address %04h", address);
    endcase
  endfunction

  // expected values from the reference model
  logic [479:0] stimulus [0:STIM_DEPTH-1];
  logic [95:0] checks [0:CHECK_DEPTH-1];
  logic [31:0] cases [0:CASE_DEPTH-1];
  int case_count = 0;

  task automatic load_run_files(input string run);
    string path;
    int handle;
    string suffixes [3];
    suffixes = '{".stim", ".case", ".check"};
    foreach (suffixes[i]) begin
      path = {case_dir, "/", run, suffixes[i]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail({"cannot read ", path});
        $display("BENCH FAIL: missing data");
        $finish;
      end
      $fclose(handle);
    end
    for (int i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < CHECK_DEPTH; i++)
      checks[i] = '0;
    for (int i = 0; i < CASE_DEPTH; i++)
      cases[i] = '0;
    $readmemh({case_dir, "/", run, ".stim"}, stimulus);
    $readmemh({case_dir, "/", run, ".case"}, cases);
    $readmemh({case_dir, "/", run, ".check"}, checks);
    case_count = 0;
    while (case_count < CASE_DEPTH / CASE_WORDS && cases[case_count * CASE_WORDS] == (CASE_TAG | case_count))
      case_count++;
    if (case_count == 0)
      fail({"no case records in ", run});
    $display("%s: %0d cases from %s", run, case_count, case_dir);
  endtask

  function automatic logic [31:0] case_word(input int index, input int field);
    return index < case_count ? cases[index * CASE_WORDS + field] : '0;
  endfunction

  function automatic string case_label(input int index);
    return $sformatf("%s case %0d", test_name, index);
  endfunction

  // lane bus
  int play_pointer = 0;
  int play_end = 0;
  bit play_active = 1'b0;
  int play_victim = 0;
  int played_edges = 0;
  bit noise_on = 1'b0;
  logic [479:0] idle_word = '0;
  logic [479:0] lane_image = '0;

  function automatic logic [479:0] noise_word();
    logic [479:0] image;
    for (int i = 0; i < 15; i++)
      image[32 * i +: 32] = $urandom;
    return image;
  endfunction

  always @(negedge fe_clk) begin
    if (play_active) begin
      lane_image = stimulus[play_pointer];
      if (lane_image[472 + play_victim])
        played_edges++;
      play_pointer++;
      if (play_pointer >= play_end)
        play_active = 1'b0;
    end else if (noise_on) begin
      lane_image = noise_word();
    end else begin
      lane_image = idle_word;
    end
    {lane_valid, lane_phase, lane_amp, lane_tie, lane_edge, lane_data} = lane_image;
  end

  task automatic play(input int start, input int length, input int victim);
    @(posedge fe_clk);
    play_victim = victim;
    play_pointer = start;
    play_end = start + length;
    play_active = 1'b1;
    wait (!play_active);
  endtask

  task automatic play_case(input int index);
    play(case_word(index, F_STIM_START), case_word(index, F_STIM_LENGTH), case_word(index, F_VICTIM));
  endtask

  task automatic play_case_background(input int index);
    fork
      play_case(index);
    join_none
    wait (play_active);
  endtask

  task automatic wait_word(input int index, input int word);
    int target;
    target = case_word(index, F_STIM_START) + word;
    wait (play_pointer == target);
  endtask

  task automatic stop_play();
    play_active = 1'b0;
  endtask

  // reset and request bookkeeping
  int host_reset_count = 0;
  int reset_changes = 0;
  realtime last_reset_change = 0.0;
  int clock_holds = 0;
  realtime last_clock_hold = -1.0e9;
  realtime last_arm_request = -1.0e9;
  realtime last_proc_reset = -1.0e9;
  realtime last_host_reset = -1.0e9;
  bit monitors_on = 1'b0;
  bit in_scan = 1'b0;
  bit watch_scan_out = 1'b0;
  int transfer_cycles = 0;
  int acks_seen = 0;
  realtime last_ack_time = 0.0;

  always @(negedge host_rst_n) begin
    host_reset_count++;
    last_host_reset = $realtime;
  end

  always @(negedge proc_rst_n)
    last_proc_reset = $realtime;

  always @(fe_rst_n or proc_rst_n or host_rst_n) begin
    reset_changes++;
    last_reset_change = $realtime;
  end

  function automatic bit latency_strict();
    return fe_rst_n && proc_rst_n && host_rst_n && !in_scan && ($realtime - last_reset_change > 4000.0) &&
           !fe_clock_held && ($realtime - last_clock_hold > 4000.0);
  endfunction

  // host cycles allowed for a transfer, counted from host_req to the cycle of host_ack
  function automatic int transfer_bound(input bit write, input logic [15:0] address);
    if (address >= BIN_BASE && address < 16'h9000)
      return 12;
    if (address == CTRL || address == STATUS || address == EDGE_COUNT || address == DROP_COUNT || address == LOCK)
      return 12;
    if (address >= ERRORS_BASE && address < ERRORS_BASE + LANES)
      return 12;
    if (write && (address == VICTIM || address == PRBS || address == EDGE_LIMIT ||
                  (address >= SLOT_BASE && address < SLOT_BASE + AGGRESSORS)))
      return 12;
    return 2;
  endfunction

  // register port: one server process runs every transfer, so call sites stay small
  int port_requests = 0;
  int port_served = 0;
  bit port_write = 1'b0;
  logic [15:0] port_address = '0;
  logic [31:0] port_data = '0;
  bit port_now = 1'b0;
  bit port_must_complete = 1'b0;
  bit port_expect = 1'b0;
  logic [31:0] port_expected = '0;
  logic [31:0] port_mask = '0;
  string port_what = "";
  logic [31:0] port_result = '0;
  bit port_completed = 1'b0;
  int acks_taken = 0;

  initial begin : register_port_server
    int resets_at_start;
    int changes_at_start;
    int holds_at_start;
    bit strict;
    forever begin
      wait (port_requests != port_served);
      if (!port_now)
        @(negedge host_clk);
      if (monitors_on && !in_scan && acks_seen != acks_taken)
        fail($sformatf("%0d host_ack pulses without a request, the last at %0.1f ns, host reset at %0.1f ns",
                       acks_seen - acks_taken, last_ack_time, last_host_reset));
      acks_taken = acks_seen;
      resets_at_start = host_reset_count;
      changes_at_start = reset_changes;
      holds_at_start = clock_holds;
      strict = latency_strict();
      host_addr = port_address;
      host_write = port_write;
      host_wdata = port_data;
      host_req = 1'b1;
      if (port_write && port_address == CTRL && port_data[0])
        last_arm_request = $realtime;
      transfer_cycles = 0;
      port_completed = 1'b0;
      port_result = '0;
      while (!port_completed) begin
        @(negedge host_clk);
        transfer_cycles++;
        if (host_reset_count != resets_at_start)
          break;
        if (host_ack) begin
          port_result = host_rdata;
          port_completed = 1'b1;
          if ($realtime - last_host_reset > 3.0 * host_period_ps / 1000.0)
            acks_taken++;
        end else if (transfer_cycles >= HOST_TIMEOUT) begin
          fail($sformatf("%s %s never acknowledged", port_write ? "write of" : "read of",
                         register_name(port_address)));
          break;
        end
      end
      host_req = 1'b0;
      host_write = 1'b0;
      host_wdata = '0;
      if (port_write && port_address == CTRL && port_data[0])
        last_arm_request = $realtime;
      if (port_completed && strict && reset_changes == changes_at_start && clock_holds == holds_at_start &&
          transfer_cycles > transfer_bound(port_write, port_address))
        fail($sformatf("%s %s took %0d host_clk cycles, the limit is %0d", port_write ? "write of" : "read of",
                       register_name(port_address), transfer_cycles, transfer_bound(port_write, port_address)));
      if (port_must_complete && !port_completed)
        fail($sformatf("%s %s was not completed", port_write ? "write of" : "read of", register_name(port_address)));
      if (port_expect && port_completed && (port_result & port_mask) != (port_expected & port_mask))
        fail($sformatf("%s: %s read %08h, expected %08h (mask %08h)", port_what, register_name(port_address),
                       port_result, port_expected, port_mask));
      port_served = port_requests;
    end
  end

  task automatic port_call(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
                           input bit must_complete, input bit check, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    port_write = write;
    port_address = address;
    port_data = data;
    port_now = now;
    port_must_complete = must_complete;
    port_expect = check;
    port_expected = expected;
    port_mask = mask;
    port_what = what;
    port_requests++;
    wait (port_served == port_requests);
  endtask

  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit completed, input bit now = 1'b0);
    port_call(write, address, data, now, 1'b0, 1'b0, '0, '0, "");
    read_data = port_result;
    completed = port_completed;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    port_call(1'b1, address, data, 1'b0, 1'b1, 1'b0, '0, '0, "");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    port_call(1'b0, address, '0, 1'b0, 1'b1, 1'b0, '0, '0, "");
    data = port_result;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    port_call(1'b0, address, '0, 1'b0, 1'b1, 1'b1, expected, mask, what);
  endtask

  function automatic logic [15:0] bin_address(input int bank, input int bin, input int half);
    return BIN_BASE + 16'(bank * 256 + bin * 2 + half);
  endfunction

  task automatic read_bin(input int bank, input int bin, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(bin_address(bank, bin, 0), low);
    read_register(bin_address(bank, bin, 1), high);
    value = {high, low};
  endtask

  // port monitors
  logic ack_previous = 1'b0;
  logic done_previous = 1'b0;
  int proc_reset_cycles = 0;
  int fe_reset_cycles = 0;

  always @(negedge host_clk) begin
    if (monitors_on && !in_scan && host_rst_n && $realtime - last_host_reset > 100.0) begin
      if (!host_ack && host_rdata != '0)
        fail($sformatf("host_rdata is %08h without host_ack", host_rdata));
      if (host_ack && ack_previous)
        fail("host_ack high for two cycles");
    end
    // the pipelined host reset may let the pending acknowledge through in its first cycles
    if (host_ack && $realtime - last_host_reset > 3.0 * host_period_ps / 1000.0) begin
      if (!host_rst_n && monitors_on && !in_scan)
        fail("host_ack in host reset");
      acks_seen++;
      last_ack_time = $realtime;
    end
    ack_previous = host_ack;
  end

  always @(negedge proc_clk) begin
    proc_reset_cycles = proc_rst_n ? 0 : proc_reset_cycles + 1;
    if (monitors_on && !in_scan) begin
      if (done_previous && !acq_done && !acq_arm && proc_rst_n && $realtime - last_arm_request > 400.0 &&
          $realtime - last_proc_reset > 200.0)
        fail("acq_done fell without an arm or a proc reset");
      if (proc_reset_cycles > 8 && acq_done)
        fail("acq_done high in proc reset");
    end
    done_previous = acq_done;
  end

  always @(negedge fe_clk) begin
    fe_reset_cycles = fe_rst_n ? 0 : fe_reset_cycles + 1;
    if (monitors_on && !in_scan && fe_reset_cycles > 8 && lane_lock != '0)
      fail($sformatf("lane_lock is %02h in fe reset", lane_lock));
  end

  // scan_out is tied low only until the chains are stitched, so on the final netlist it
  // carries chain data. The bench asks only that it is known; scripts/scan_shift.sh
  // checks the shift itself.
  always @(negedge host_clk or posedge scan_clk or negedge scan_clk) begin
    if (watch_scan_out && $isunknown(scan_out))
      fail($sformatf("scan_out is %02h", scan_out));
  end

  // acquisition steps
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             input int polls = 400);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_register(STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS never showed %s, last %03h", what, status));
  endtask

  task automatic settle_configuration();
    repeat (24) @(negedge host_clk);
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY");
  endtask

  task automatic write_binning(input int index);
    write_register(VICTIM, case_word(index, F_VICTIM));
    write_register(PRBS, case_word(index, F_PRBS));
    for (int k = 0; k < AGGRESSORS; k++)
      write_register(SLOT_BASE + 16'(k), case_word(index, F_SLOT + k));
  endtask

  task automatic configure(input int index, input int limit = -1);
    logic [31:0] edge_limit;
    edge_limit = limit < 0 ? case_word(index, F_LIMIT) : limit;
    write_binning(index);
    write_register(EDGE_LIMIT, edge_limit);
    expect_register(VICTIM, case_word(index, F_VICTIM), 32'hFFFFFFFF, "configuration");
    expect_register(PRBS, case_word(index, F_PRBS), 32'hFFFFFFFF, "configuration");
    for (int k = 0; k < AGGRESSORS; k++)
      expect_register(SLOT_BASE + 16'(k), case_word(index, F_SLOT + k), 32'hFFFFFFFF, "configuration");
    expect_register(EDGE_LIMIT, edge_limit, 32'hFFFFFFFF, "configuration");
    settle_configuration();
  endtask

  task automatic pulse_arm();
    @(negedge proc_clk);
    acq_arm = 1'b1;
    last_arm_request = $realtime;
    @(negedge proc_clk);
    acq_arm = 1'b0;
    last_arm_request = $realtime;
  endtask

  task automatic pulse_stop();
    @(negedge proc_clk);
    acq_stop = 1'b1;
    @(negedge proc_clk);
    acq_stop = 1'b0;
  endtask

  task automatic arm_by_register();
    write_register(CTRL, 32'h1);
  endtask

  task automatic stop_by_register();
    write_register(CTRL, 32'h2);
  endtask

  task automatic wait_running();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(STATUS, status);
      if (status & RUNNING)
        return;
    end
    fail($sformatf("acquisition never reached RUNNING, STATUS %03h", status));
  endtask

  task automatic wait_done(input realtime timeout_ns = 60000.0);
    realtime deadline;
    logic [31:0] count;
    logic [31:0] status;
    deadline = $realtime + timeout_ns;
    while (!acq_done && $realtime < deadline)
      @(negedge proc_clk);
    if (!acq_done) begin
      read_register(EDGE_COUNT, count);
      read_register(STATUS, status);
      fail($sformatf("acq_done did not rise, EDGE_COUNT %0d, STATUS %03h", count, status));
    end
  endtask

  task automatic drain();
    repeat (48) @(negedge fe_clk);
    repeat (48) @(negedge proc_clk);
  endtask

  task automatic check_end(input logic [31:0] flags, input int edges, input int drops, input string what);
    logic [31:0] status;
    logic [31:0] count;
    read_register(STATUS, status);
    if ((status & 32'hFF) != (DONE | CONFIG_READY | flags))
      fail($sformatf("%s: STATUS %03h at the end, expected %03h in bits 7:0", what, status,
                     DONE | CONFIG_READY | flags));
    if (status[31:10] != '0)
      fail($sformatf("%s: STATUS reserved bits set (%08h)", what, status));
    if (!acq_done)
      fail($sformatf("%s: acq_done low at the end", what));
    if (edges >= 0) begin
      read_register(EDGE_COUNT, count);
      if (count != edges)
        fail($sformatf("%s: EDGE_COUNT %0d, expected %0d", what, count, edges));
    end
    if (drops >= 0) begin
      read_register(DROP_COUNT, count);
      if (count != drops)
        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, count, drops));
    end
  endtask

  task automatic check_bins(input int index);
    int start;
    int length;
    int mismatches;
    int bank;
    int bin;
    logic [95:0] entry;
    logic [63:0] value;
    start = case_word(index, F_CHECK_START);
    length = case_word(index, F_CHECK_LENGTH);
    mismatches = 0;
    for (int i = 0; i < length; i++) begin
      entry = checks[start + i];
      if (entry[95:88] >= 16)
        continue;
      bank = entry[95:88];
      bin = entry[87:80];
      read_bin(bank, bin, value);
      if (value != entry[63:0]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("ERROR %0.3f ns: %s bank %0d bin %0d: expected %016h (%s), got %016h (%s)", $realtime,
                   case_label(index), bank, bin, entry[63:0], bin_fields(bank, entry[63:0]), value,
                   bin_fields(bank, value));
      end
    end
    if (mismatches)
      fail($sformatf("%s: %0d of %0d bins differ from the model", case_label(index), mismatches, length));
  endtask

  task automatic acquire_case(input int index, input bit by_pin, input bit with_checks = 1'b1);
    if (by_pin)
      pulse_arm();
    else
      arm_by_register();
    wait_running();
    play_case(index);
    wait_done();
    check_end(LIMIT, case_word(index, F_EDGES), 0, case_label(index));
    if (with_checks)
      check_bins(index);
  endtask

  task automatic acquire_case_by_stop(input int index, input bit by_pin);
    if (by_pin)
      pulse_arm();
    else
      arm_by_register();
    wait_running();
    play_case(index);
    drain();
    if (by_pin)
      pulse_stop();
    else
      stop_by_register();
    wait_done();
    check_end(STOPPED, case_word(index, F_EDGES), 0, case_label(index));
    check_bins(index);
  endtask

  task automatic apply_resets(input int set, input bit level);
    if (set & FE)
      fe_rst_n = level;
    if (set & PROC)
      proc_rst_n = level;
    if (set & HOST)
      host_rst_n = level;
  endtask

  // fe_clk stays low for the given time, as a CDR clock does without input
  task automatic hold_fe_clock(input realtime length);
    fe_clock_held = 1'b1;
    clock_holds++;
    last_clock_hold = $realtime;
    #(length);
    fe_clock_held = 1'b0;
    last_clock_hold = $realtime;
  endtask

  task automatic clear_reset_seen();
    write_register(STATUS, FE_RESET_SEEN | PROC_RESET_SEEN);
    expect_register(STATUS, 32'h0, FE_RESET_SEEN | PROC_RESET_SEEN, "reset notices after write 1 to clear");
  endtask

  task automatic power_on();
    fe_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    // The resets start low, so no falling edge marks the power-on reset. A netlist
    // from a random state may show host_ack before the first host_clk edge.
    last_host_reset = $realtime;
    last_proc_reset = $realtime;
    clocks_on = 1'b1;
    #(200.0);
    fe_rst_n = 1'b1;
    #(3.3);
    proc_rst_n = 1'b1;
    #(5.1);
    host_rst_n = 1'b1;
    #(100.0);
    monitors_on = 1'b1;
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after power-on");
    clear_reset_seen();
  endtask

  task automatic count_to_done(output int cycles);
    wait (!acq_done);
    cycles = 0;
    while (!acq_done && cycles < 100000) begin
      @(negedge proc_clk);
      cycles++;
    end
  endtask

  // random start state
  task automatic random_activity(input realtime duration);
    realtime deadline;
    logic [31:0] value;
    bit completed;
    logic [15:0] readable [12];
    readable = '{ID, PARAMS, CTRL, STATUS, EDGE_LIMIT, EDGE_COUNT, DROP_COUNT, LOCK, VICTIM, PRBS,
                 SLOT_BASE + 16'd2, ERRORS_BASE + 16'd5};
    deadline = $realtime + duration;
    noise_on = 1'b1;
    while ($realtime < deadline) begin
      case ($urandom_range(0, 15))
        0, 1, 2: host_transfer(1'b0, readable[$urandom_range(0, 11)], '0, value, completed);
        3: host_transfer(1'b0, BIN_BASE + 16'($urandom_range(0, 4095)), '0, value, completed);
        4: host_transfer(1'b1, VICTIM, $urandom, value, completed);
        5: host_transfer(1'b1, PRBS, $urandom, value, completed);
        6: host_transfer(1'b1, SLOT_BASE + 16'($urandom_range(0, AGGRESSORS - 1)), $urandom, value, completed);
        7: host_transfer(1'b1, EDGE_LIMIT, $urandom_range(0, 300), value, completed);
        8: host_transfer(1'b1, CTRL, $urandom_range(0, 3), value, completed);
        9: host_transfer(1'b1, STATUS, $urandom, value, completed);
        10: host_transfer(1'b1, 16'h0018 + 16'($urandom_range(0, 7)), $urandom, value, completed);
        11: pulse_arm();
        12: pulse_stop();
        13: begin
          @(negedge proc_clk);
          acq_arm = 1'b1;
          acq_stop = 1'b1;
          last_arm_request = $realtime;
          @(negedge proc_clk);
          acq_arm = 1'b0;
          acq_stop = 1'b0;
          last_arm_request = $realtime;
        end
        default: repeat ($urandom_range(1, 6)) @(negedge host_clk);
      endcase
    end
  endtask

  task automatic recover_and_check(input int index);
    noise_on = 1'b0;
    pulse_stop();
    wait_status(CLEARING | RUNNING | CONFIG_READY, CONFIG_READY, "an idle block after the reset");
    configure(index);
    acquire_case(index, index % 2 == 0);
  endtask

  task automatic check_reset_notices(input int set);
    logic [31:0] status;
    read_register(STATUS, status);
    if (!(set & HOST)) begin
      if (status[8] != ((set & FE) != 0) || status[9] != ((set & PROC) != 0))
        fail($sformatf("reset set %0d: FE_RESET_SEEN %0d and PROC_RESET_SEEN %0d", set, status[8], status[9]));
    end
    clear_reset_seen();
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] count;
    int figure;
    load_run_files("workload");
    power_on();
    expect_register(ID, ID_VALUE);
    configure(0);
    arm_by_register();
    wait_running();
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    played_edges = 0;
    play_case(0);
    wait_done();
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    check_end(LIMIT, case_word(0, F_EDGES), 0, case_label(0));
    if (played_edges != case_word(0, F_EDGES))
      fail($sformatf("offered %0d victim edges, the case has %0d", played_edges, case_word(0, F_EDGES)));
    read_register(EDGE_COUNT, count);
    figure = played_edges ? 1000 * count / played_edges : 0;
    check_bins(0);
    $display("victim edges offered %0d, accumulated %0d", played_edges, count);
    $display("FIGURE edges_per_kcycle %0d", figure);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    bit write_done;
    realtime released;
    realtime acknowledged;
    load_run_files("resets");
    power_on();
    configure(0);

    // a configuration write waits for fe
    #(3.1);
    fe_rst_n = 1'b0;
    write_done = 1'b0;
    fork
      begin
        host_transfer(1'b1, SLOT_BASE, case_word(0, F_SLOT), value, completed);
        write_done = completed;
        acknowledged = $realtime;
      end
      begin
        #(150.0);
        if (write_done)
          fail("configuration write acknowledged while fe was in reset");
        fe_rst_n = 1'b1;
        released = $realtime;
      end
    join
    if (!write_done || acknowledged < released)
      fail($sformatf("configuration write in fe reset: completed %0d at %0.1f ns, reset ended %0.1f ns", write_done,
                     acknowledged, released));
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after the configuration write in fe reset");
    clear_reset_seen();

    // fe reset, then an fe read in the first host cycle after it
    pulse_arm();
    wait_running();
    play_case_background(0);
    wait_word(0, 300);
    #(0.37);
    fe_rst_n = 1'b0;
    stop_play();
    expect_register(ID, ID_VALUE, 32'hFFFFFFFF, "in fe reset");
    if (transfer_cycles > 2)
      fail($sformatf("ID read took %0d host cycles in fe reset", transfer_cycles));
    #(120.0);
    @(negedge host_clk);
    fe_rst_n = 1'b1;
    host_transfer(1'b0, ERRORS_BASE, '0, value, completed, 1'b1);
    if (!completed || value != '0)
      fail($sformatf("ERRORS_0 read in the first cycle after fe reset: completed %0d value %08h", completed, value));
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after fe reset");
    read_register(STATUS, status);
    if ((status & 32'h3FF) != (DONE | ABORTED | CONFIG_READY | FE_RESET_SEEN))
      fail($sformatf("STATUS %03h after fe reset in an acquisition, expected %03h", status,
                     DONE | ABORTED | CONFIG_READY | FE_RESET_SEEN));
    if (!acq_done)
      fail("acq_done low after the aborted acquisition");
    read_register(EDGE_COUNT, value);
    if (value > 300)
      fail($sformatf("EDGE_COUNT %0d after 300 offered edges", value));
    expect_register(LOCK, 32'h0, 32'hFFFFFFFF, "after fe reset");
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ERRORS_BASE + 16'(lane), 32'h0, 32'hFFFFFFFF, "after fe reset");
    clear_reset_seen();
    acquire_case_by_stop(1, 1'b1);

    // a configuration write waits for proc
    #(1.7);
    proc_rst_n = 1'b0;
    write_done = 1'b0;
    fork
      begin
        host_transfer(1'b1, SLOT_BASE + 16'd1, case_word(0, F_SLOT + 1), value, completed);
        write_done = completed;
        acknowledged = $realtime;
      end
      begin
        #(150.0);
        if (write_done)
          fail("configuration write acknowledged while proc was in reset");
        proc_rst_n = 1'b1;
        released = $realtime;
      end
    join
    if (!write_done || acknowledged < released)
      fail($sformatf("configuration write in proc reset: completed %0d at %0.1f ns, reset ended %0.1f ns", write_done,
                     acknowledged, released));
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after the configuration write in proc reset");
    clear_reset_seen();

    // proc reset, with acq_arm held in it, then a STATUS read in the first host cycle after it
    pulse_arm();
    wait_running();
    play_case_background(2);
    wait_word(2, 300);
    #(0.21);
    proc_rst_n = 1'b0;
    stop_play();
    @(negedge proc_clk);
    acq_arm = 1'b1;
    #(80.0);
    acq_arm = 1'b0;
    last_arm_request = $realtime;
    if (acq_done)
      fail("acq_done high in proc reset");
    #(20.0);
    @(negedge host_clk);
    proc_rst_n = 1'b1;
    host_transfer(1'b0, STATUS, '0, value, completed, 1'b1);
    if (!completed || (value & 32'h37F) != PROC_RESET_SEEN)
      fail($sformatf("STATUS read in the first cycle after proc reset: completed %0d value %03h", completed, value));
    expect_register(EDGE_COUNT, 32'h0, 32'hFFFFFFFF, "after proc reset");
    expect_register(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "after proc reset");
    expect_register(bin_address(3, 17, 1), 32'h0, 32'hFFFFFFFF, "half 1 after proc reset");
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after proc reset");
    expect_register(STATUS, 32'h0, 32'h7F, "no acquisition after proc reset");
    if (acq_done)
      fail("acq_done high after proc reset");
    clear_reset_seen();
    acquire_case_by_stop(3, 1'b0);

    // host reset, then a read in the first host cycle after it
    arm_by_register();
    wait_running();
    play_case_background(4);
    wait_word(4, 300);
    #(0.53);
    host_rst_n = 1'b0;
    stop_play();
    #(100.0);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    host_transfer(1'b0, EDGE_LIMIT, '0, value, completed, 1'b1);
    if (!completed || value != EDGE_LIMIT_MAX)
      fail($sformatf("EDGE_LIMIT read in the first cycle after host reset: completed %0d value %08h", completed, value));
    expect_register(VICTIM, 32'h0, 32'hFFFFFFFF, "default after host reset");
    expect_register(PRBS, 32'h0, 32'hFFFFFFFF, "default after host reset");
    for (int k = 0; k < AGGRESSORS; k++)
      expect_register(SLOT_BASE + 16'(k), k + 1, 32'hFFFFFFFF, "default after host reset");
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after host reset");
    read_register(STATUS, status);
    if ((status & 32'h3FF) != (DONE | ABORTED | CONFIG_READY))
      fail($sformatf("STATUS %03h after host reset in an acquisition, expected %03h", status,
                     DONE | ABORTED | CONFIG_READY));
    if (!acq_done)
      fail("acq_done low after the aborted acquisition");
    acquire_case_by_stop(5, 1'b1);

    // acq_arm held through a host reset: no arm before proc holds the defaults
    configure(0, case_word(6, F_AUX0));
    #(0.9);
    host_rst_n = 1'b0;
    #(16.0);
    acq_arm = 1'b1;
    #(84.0);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    #(1500.0);
    @(negedge proc_clk);
    acq_arm = 1'b0;
    last_arm_request = $realtime;
    expect_register(STATUS, RUNNING | CONFIG_READY, 32'hFF, "arm held through host reset");
    play_case(6);
    drain();
    expect_register(EDGE_COUNT, case_word(6, F_EDGES), 32'hFFFFFFFF, "arm held through host reset");
    pulse_stop();
    wait_done();
    check_end(STOPPED, case_word(6, F_EDGES), 0, case_label(6));
    check_bins(6);
  endtask

  // minimum resets from a random start, swept across a host request or FIFO traffic
  task automatic test_short_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit completed;
    int set;
    int trials;
    realtime offset;
    logic [15:0] address;
    bit write;
    int sets [7];
    sets = '{FE, PROC, HOST, FE | PROC, FE | HOST, PROC | HOST, FE | PROC | HOST};
    load_run_files("short_resets");
    power_on();
    trials = sweep == "fifo" ? 16 : 28;
    for (int trial = 0; trial < trials; trial++) begin
      set = sets[trial % 7];
      random_activity(600.0 + $urandom_range(0, 900));
      if (sweep == "fifo") begin
        noise_on = 1'b0;
        pulse_stop();
        wait_status(CLEARING | RUNNING | CONFIG_READY, CONFIG_READY, "an idle block before the burst");
        configure(2);
        pulse_arm();
        wait_running();
        fork
          play_case(2);
          begin
            wait_word(2, 4);
            repeat (trial) @(negedge fe_clk);
            #(0.2 + 0.25 * (trial % 3));
            apply_resets(set, 1'b0);
            #(32.0);
            apply_resets(set, 1'b1);
          end
        join
        #(300.0);
        wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after the reset");
        read_register(STATUS, status);
        if ((set & PROC) && (status & 32'h7F) != 0)
          fail($sformatf("trial %0d, reset set %0d in FIFO traffic: STATUS %03h, expected no acquisition", trial, set,
                         status));
        if (!(set & PROC) && (status & 32'h7F) != (DONE | ABORTED))
          fail($sformatf("trial %0d, reset set %0d in FIFO traffic: STATUS %03h, expected DONE and ABORTED", trial,
                         set, status));
      end else begin
        case (trial % 5)
          0: begin address = EDGE_COUNT; write = 1'b0; end
          1: begin address = ERRORS_BASE + 16'd2; write = 1'b0; end
          2: begin address = SLOT_BASE + 16'd3; write = 1'b1; end
          3: begin address = CTRL; write = 1'b1; end
          default: begin address = bin_address(trial % BANKS, trial * 5 % 128, 0); write = 1'b0; end
        endcase
        offset = 3.4567 * trial;
        $display("trial %0d at %0.1f ns: %s %s, reset set %0d %0.2f ns after the request", trial, $realtime,
                 write ? "write of" : "read of", register_name(address), set, offset);
        fork
          host_transfer(write, address, $urandom, value, completed);
          begin
            #(offset + 0.5);
            apply_resets(set, 1'b0);
            #(32.0);
            apply_resets(set, 1'b1);
          end
        join
        if (!completed && !(set & HOST))
          fail($sformatf("trial %0d: %s was lost in a reset of set %0d", trial, register_name(address), set));
        #(300.0);
        wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after the reset");
      end
      check_reset_notices(set);
      recover_and_check(trial % 2);
    end
  endtask

  // two acquisitions with different configurations
  task automatic test_reconfig();
    load_run_files("reconfig");
    power_on();
    configure(0);
    acquire_case(0, 1'b1);
    configure(1);
    acquire_case(1, 1'b0);
  endtask

  task automatic run_lane_case(input int index);
    int sample;
    int read_at;
    logic [7:0] never;
    logic [7:0] expected_lock;
    logic [95:0] entry;
    sample = case_word(index, F_AUX0);
    read_at = case_word(index, F_AUX1);
    never = case_word(index, F_AUX2);
    expected_lock = case_word(index, F_AUX3);
    fork
      play_case(index);
      begin
        wait_word(index, sample + 1);
        if (lane_lock != expected_lock)
          fail($sformatf("%s: lane_lock %02h, expected %02h", case_label(index), lane_lock, expected_lock));
      end
      begin
        if (read_at != NO_INDEX) begin
          wait_word(index, read_at);
          expect_register(LOCK, expected_lock, 32'hFFFFFFFF, case_label(index));
        end
      end
      begin
        if (never != '0) begin
          wait (play_active);
          while (play_active) begin
            @(negedge fe_clk);
            if ((lane_lock & never) != '0) begin
              fail($sformatf("%s: lane_lock %02h on a stuck lane", case_label(index), lane_lock));
              break;
            end
          end
        end
      end
    join
    for (int i = 0; i < case_word(index, F_CHECK_LENGTH); i++) begin
      entry = checks[case_word(index, F_CHECK_START) + i];
      if (entry[95:88] == KIND_ERRORS)
        expect_register(ERRORS_BASE + 16'(entry[87:80]), entry[31:0], 32'hFFFFFFFF, case_label(index));
    end
  endtask

  // words taken with every lane valid and stuck at 1, and the edges of the last transfer
  realtime stuck_word_times [$];
  bit stuck_watch = 1'b0;
  realtime request_rise = 0.0;
  realtime ack_rise = 0.0;

  always @(posedge host_req)
    request_rise = $realtime;

  always @(posedge host_ack)
    ack_rise = $realtime;

  always @(posedge fe_clk)
    if (stuck_watch && lane_valid == 8'hFF && lane_data == '1)
      stuck_word_times.push_back($realtime);

  // Every stuck word after the first is checked and misses on all 32 bits.
  function automatic int stuck_errors(input realtime cutoff);
    int words;
    words = 0;
    foreach (stuck_word_times[i])
      if (stuck_word_times[i] < cutoff)
        words++;
    if (words < 2)
      return 0;
    return 32 * (words - 1) > 65535 ? 65535 : 32 * (words - 1);
  endfunction

  // fe takes the snapshot before it answers, and the answer passes a host_clk register
  // before host_ack, so a read holds no word taken in the transfer's last host_clk cycle.
  // The lower bound gives the checker 16 fe_clk cycles to count a word.
  task automatic check_climbing_errors();
    logic [31:0] value;
    int low;
    int high;
    int lane;
    int reads;
    reads = 0;
    while (stuck_errors($realtime) < 65535 - 32 * 64) begin
      lane = reads % LANES;
      read_register(ERRORS_BASE + 16'(lane), value);
      low = stuck_errors(request_rise - 16 * fe_period_ps / 1000.0);
      high = stuck_errors(ack_rise - host_period_ps / 1000.0);
      if (value < low || value > high)
        fail($sformatf("ERRORS_%0d read %0d while the count climbs, expected %0d to %0d (transfer %0.3f to %0.3f ns)",
                       lane, value, low, high, request_rise, ack_rise));
      reads++;
    end
    if (reads < 8)
      fail($sformatf("only %0d ERRORS reads while the count climbed", reads));
  endtask

  // lane checkers
  task automatic test_prbs();
    load_run_files("prbs");
    power_on();
    for (int round = 0; round < 8; round++) begin
      if (lane_lock != '0)
        fail($sformatf("lane_lock %02h before round %0d", lane_lock, round));
      write_register(PRBS, case_word(round, F_PRBS));
      settle_configuration();
      for (int lane = 0; lane < LANES; lane++)
        expect_register(ERRORS_BASE + 16'(lane), 32'h0, 32'hFFFFFFFF, "before the round");
      run_lane_case(round);
    end
    for (int index = 8; index < case_count; index++)
      run_lane_case(index);

    // ERRORS reads while every count climbs from 0
    write_register(PRBS, case_word(0, F_PRBS));
    settle_configuration();
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ERRORS_BASE + 16'(lane), 32'h0, 32'hFFFFFFFF, "before the lanes stick at 1");
    stuck_word_times.delete();
    stuck_watch = 1'b1;

    // every lane stuck at 1 until ERRORS saturates
    idle_word = {8'hFF, 216'h0, {256{1'b1}}};
    fork
      repeat (2100) @(negedge fe_clk);
      check_climbing_errors();
    join
    stuck_watch = 1'b0;
    if (lane_lock != '0)
      fail($sformatf("lane_lock %02h with every lane stuck at 1", lane_lock));
    idle_word = '0;
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ERRORS_BASE + 16'(lane), 32'hFFFF, 32'hFFFFFFFF, "saturated");
    expect_register(LOCK, 32'h0, 32'hFFFFFFFF, "stuck at 1");

    // fe_clk stopped 0 to 52 ns into an fe read, across the next read of another value
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          wait (host_req);
          #(4.0 * step);
          hold_fe_clock(300.0);
        end
        begin
          if (step % 2 == 0) begin
            expect_register(ERRORS_BASE + 16'(step % LANES), 32'hFFFF, 32'hFFFFFFFF, "fe_clk stopped in the read");
            expect_register(LOCK, 32'h0, 32'hFFFFFFFF, "read after fe_clk stopped");
          end else begin
            expect_register(LOCK, 32'h0, 32'hFFFFFFFF, "fe_clk stopped in the read");
            expect_register(ERRORS_BASE + 16'(step % LANES), 32'hFFFF, 32'hFFFFFFFF, "read after fe_clk stopped");
          end
        end
      join
    end

    // a configuration load clears ERRORS
    write_register(PRBS, case_word(0, F_PRBS));
    settle_configuration();
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ERRORS_BASE + 16'(lane), 32'h0, 32'hFFFFFFFF, "after a configuration load");
  endtask

  // FIFO overflow with a slow proc_clk, then fe_clk at 531 MHz
  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] accumulated;
    logic [31:0] dropped;
    logic [95:0] entry;
    logic [63:0] a_word;
    logic [63:0] b_word;
    longint sums [AGGRESSORS];
    longint count;
    longint tie;
    longint amp;
    int bank;
    int bin;
    int offered;
    proc_period_ps = proc_nominal_ps * 17 / 10;
    load_run_files("overflow");
    power_on();
    configure(0);
    pulse_arm();
    wait_running();
    repeat (10) @(negedge fe_clk);
    play_case(0);
    drain();
    pulse_stop();
    wait_done();
    read_register(STATUS, status);
    if ((status & 32'hFF) != (DONE | STOPPED | CONFIG_READY))
      fail($sformatf("STATUS %03h after the overflow acquisition", status));
    read_register(EDGE_COUNT, accumulated);
    read_register(DROP_COUNT, dropped);
    offered = case_word(0, F_EDGES);
    $display("overflow: offered %0d, accumulated %0d, dropped %0d", offered, accumulated, dropped);
    if (accumulated + dropped != offered)
      fail($sformatf("EDGE_COUNT %0d + DROP_COUNT %0d differs from %0d offered edges", accumulated, dropped, offered));
    if (dropped == 0)
      fail("no edge dropped with proc_clk slower than fe_clk");
    tie = $signed(case_word(0, F_AUX0) << 24) >>> 24;
    amp = $signed(case_word(0, F_AUX1) << 24) >>> 24;
    foreach (sums[k])
      sums[k] = 0;
    for (int i = 0; i < case_word(0, F_CHECK_LENGTH); i++) begin
      entry = checks[case_word(0, F_CHECK_START) + i];
      bank = entry[95:88] - KIND_BIN_LIMIT;
      bin = entry[87:80];
      read_bin(bank, bin, a_word);
      read_bin(bank + 1, bin, b_word);
      count = a_word[20:0];
      sums[bank / 2] += count;
      if (count > entry[20:0])
        fail($sformatf("bank %0d bin %0d: count %0d above the %0d edges offered there", bank, bin, count,
                       entry[20:0]));
      if ($signed(signed_field(a_word, 21, 29)) != tie * count || a_word[63:50] != '0)
        fail($sformatf("bank %0d bin %0d: %s with every TIE %0d", bank, bin, bin_fields(bank, a_word), tie));
      if ($signed(signed_field(b_word, 0, 29)) != amp * count || b_word[63:29] != tie * tie * count)
        fail($sformatf("bank %0d bin %0d: %s with every amplitude %0d and TIE %0d", bank + 1, bin,
                       bin_fields(bank + 1, b_word), amp, tie));
    end
    foreach (sums[k])
      if (sums[k] != accumulated)
        fail($sformatf("slot %0d: bank A counts add up to %0d, EDGE_COUNT is %0d", k, sums[k], accumulated));

    // drops outside an acquisition are not counted
    play_case(2);
    drain();
    expect_register(DROP_COUNT, dropped, 32'hFFFFFFFF, "edges dropped after the end");
    expect_register(EDGE_COUNT, accumulated, 32'hFFFFFFFF, "edges offered after the end");

    // front end at 531 MHz
    proc_period_ps = proc_nominal_ps;
    fe_period_ps = 1883;
    repeat (64) @(negedge fe_clk);
    configure(1);
    arm_by_register();
    wait_running();
    played_edges = 0;
    play_case(1);
    wait_done();
    check_end(LIMIT, case_word(1, F_EDGES), 0, case_label(1));
    read_register(EDGE_COUNT, accumulated);
    read_register(DROP_COUNT, dropped);
    if (accumulated + dropped != played_edges)
      fail($sformatf("fe_clk at 531 MHz: EDGE_COUNT %0d + DROP_COUNT %0d differs from %0d offered", accumulated,
                     dropped, played_edges));
    check_bins(1);
  endtask

  // scan episode
  task automatic scan_shift(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      scan_in = 8'($urandom);
      #(2.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
      #(3.0);
    end
  endtask

  task automatic scan_pattern(input int domain);
    #(60.0);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(60.0);
    scan_shift(48);
    #(60.0);
    scan_en = 1'b0;
    #(60.0);
    if (domain == FE) begin
      scan_capture_fe = 1'b1;
      #(24.0);
      scan_capture_fe = 1'b0;
    end else if (domain == PROC) begin
      scan_capture_proc = 1'b1;
      #(24.0);
      scan_capture_proc = 1'b0;
    end else begin
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
    #(60.0);
    scan_en = 1'b1;
    #(60.0);
    scan_shift(48);
    #(60.0);
    scan_en = 1'b0;
    #(60.0);
    scan_mode = 1'b0;
    #(60.0);
  endtask

  task automatic host_capture_pulse();
    #(10.0);
    scan_clk = 1'b1;
    #(5.0);
    scan_clk = 1'b0;
    #(5.0);
  endtask

  // capture mode without a trigger freezes fe, proc and host; fe triggers give two pulses each,
  // and a scan_clk pulse clocks the host registers once
  task automatic frozen_capture();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] victim_before;
    logic [31:0] status_before;
    bit moved;
    bit acked;
    read_register(ERRORS_BASE, errors_before);
    read_register(VICTIM, victim_before);
    read_register(STATUS, status_before);
    if (!acq_done)
      fail("acq_done low before the capture window");
    #(60.0);
    scan_mode = 1'b1;
    #(60.0);
    in_scan = 1'b1;
    monitors_on = 1'b0;
    idle_word = {8'hFF, 216'h0, {256{1'b1}}};
    host_addr = VICTIM;
    host_wdata = victim_before ^ 32'h5;
    host_write = 1'b1;
    host_req = 1'b1;
    acq_arm = 1'b1;
    moved = 1'b0;
    repeat (40) begin
      @(negedge host_clk);
      moved = moved | host_ack | !acq_done;
    end
    for (int trigger = 0; trigger < 4; trigger++) begin
      scan_capture_fe = 1'b1;
      #(24.0);
      scan_capture_fe = 1'b0;
      #(60.0);
    end
    moved = moved | host_ack | !acq_done;
    if (moved)
      fail("host or proc clocked in capture mode without a trigger (host_ack or acq_done moved)");
    host_req = 1'b0;
    host_write = 1'b0;
    host_wdata = '0;
    acq_arm = 1'b0;
    last_arm_request = $realtime;

    // host capture pulses on scan_clk clock the host registers
    #(20.0);
    host_addr = ID;
    host_req = 1'b1;
    acked = 1'b0;
    for (int pulse = 0; pulse < 2 && !acked; pulse++) begin
      host_capture_pulse();
      acked = host_ack;
      if (acked && host_rdata != ID_VALUE)
        fail($sformatf("ID read %08h after a host capture pulse", host_rdata));
    end
    if (!acked)
      fail("ID read held over two host capture pulses on scan_clk not acknowledged");
    host_req = 1'b0;
    host_capture_pulse();
    if (host_ack || host_rdata != '0)
      fail($sformatf("host_ack %0d, host_rdata %08h after the next host capture pulse", host_ack, host_rdata));
    acks_taken = acks_seen;

    idle_word = '0;
    #(60.0);
    scan_mode = 1'b0;
    #(200.0);
    in_scan = 1'b0;
    monitors_on = 1'b1;
    read_register(ERRORS_BASE, errors_after);
    $display("capture window: ERRORS_0 rose by %0d with four fe triggers", errors_after - errors_before);
    if (errors_after == errors_before || errors_after - errors_before > 4 * 2 * 32)
      fail($sformatf("ERRORS_0 rose from %0d to %0d in capture mode with four fe triggers on stuck lanes",
                     errors_before, errors_after));
    expect_register(VICTIM, victim_before, 32'hFFFFFFFF, "write held in capture mode");
    expect_register(STATUS, status_before, 32'hFF, "arm held in capture mode");
    if (!acq_done)
      fail("acq_done low after the capture window");
  endtask

  task automatic test_scan();
    load_run_files("scan");
    power_on();
    configure(0);
    acquire_case(0, 1'b1);
    watch_scan_out = 1'b1;
    frozen_capture();
    in_scan = 1'b1;
    monitors_on = 1'b0;
    scan_pattern(FE);
    scan_pattern(PROC);
    scan_pattern(HOST);

    // the registers hold scan data now, so the block is reset before use
    apply_resets(FE | PROC | HOST, 1'b0);
    #(100.0);
    apply_resets(FE | PROC | HOST, 1'b1);
    #(200.0);
    in_scan = 1'b0;
    monitors_on = 1'b1;
    acks_taken = acks_seen;
    wait_status(CONFIG_READY, CONFIG_READY, "CONFIG_READY after the scan episode");
    clear_reset_seen();
    expect_register(ID, ID_VALUE, 32'hFFFFFFFF, "after the scan episode");
    configure(1);
    acquire_case(1, 1'b0);
  endtask

  // requests that meet
  task automatic find_entries(input int index, output int first, output int second);
    logic [95:0] entry;
    logic [95:0] other;
    first = -1;
    second = -1;
    for (int i = 0; i < case_word(index, F_CHECK_LENGTH) && second < 0; i++) begin
      entry = checks[case_word(index, F_CHECK_START) + i];
      if (entry[95:88] < 16 && entry[31:0] != '0) begin
        if (first < 0)
          first = i;
        else begin
          other = checks[case_word(index, F_CHECK_START) + first];
          if (entry[63:32] != other[63:32] && entry[95:88] != other[95:88])
            second = i;
        end
      end
    end
    if (second < 0)
      fail("no pair of bins for the half read checks");
  endtask

  task automatic test_requests();
    logic [31:0] value;
    logic [31:0] status;
    logic [95:0] entry;
    logic [95:0] other;
    bit completed;
    int first;
    int second;
    int cycles;
    int limit_seen;
    int stopped_seen;
    int before_arm;
    int after_arm;
    load_run_files("requests");
    power_on();
    configure(0);

    // arm and stop in one cycle while idle, then a bin read and an arm during the clear
    @(negedge proc_clk);
    acq_arm = 1'b1;
    acq_stop = 1'b1;
    last_arm_request = $realtime;
    @(negedge proc_clk);
    acq_arm = 1'b0;
    acq_stop = 1'b0;
    expect_register(bin_address(0, 9, 0), 32'h0, 32'hFFFFFFFF, "bin read during the clear");
    pulse_arm();
    read_register(STATUS, status);
    if ((status & 32'hFC) != (READ_REFUSED | CONFIG_READY) || (status & 32'h3) == 32'h0 || (status & 32'h3) == 32'h3)
      fail($sformatf("STATUS %03h after a bin read in the clear, expected READ_REFUSED, CONFIG_READY, and CLEARING or RUNNING",
                     status));
    wait_running();
    play_case(0);
    wait_done();
    check_end(LIMIT | READ_REFUSED, case_word(0, F_EDGES), 0, case_label(0));
    check_bins(0);

    // half 1 returns the high half latched by the last half 0 read
    find_entries(0, first, second);
    entry = checks[case_word(0, F_CHECK_START) + first];
    other = checks[case_word(0, F_CHECK_START) + second];
    expect_register(bin_address(entry[95:88], entry[87:80], 0), entry[31:0], 32'hFFFFFFFF, "half 0");
    expect_register(bin_address(other[95:88], other[87:80], 1), entry[63:32], 32'hFFFFFFFF,
                    "half 1 of another bin after half 0");
    expect_register(bin_address(other[95:88], other[87:80], 1), entry[63:32], 32'hFFFFFFFF, "half 1 again");
    expect_register(bin_address(other[95:88], other[87:80], 0), other[31:0], 32'hFFFFFFFF, "half 0");
    expect_register(bin_address(other[95:88], other[87:80], 1), other[63:32], 32'hFFFFFFFF, "half 1");

    // bin read, arms and an EDGE_LIMIT write while RUNNING
    configure(1);
    arm_by_register();
    wait_running();
    play_case(1);
    drain();
    expect_register(EDGE_COUNT, case_word(1, F_EDGES), 32'hFFFFFFFF, "first part");
    expect_register(bin_address(entry[95:88], entry[87:80], 0), 32'h0, 32'hFFFFFFFF, "bin read while RUNNING");
    pulse_arm();
    arm_by_register();
    write_register(EDGE_LIMIT, 5);
    settle_configuration();
    read_register(STATUS, status);
    if ((status & 32'hFF) != (RUNNING | READ_REFUSED | CONFIG_READY))
      fail($sformatf("STATUS %03h in a running acquisition after a refused read and arms", status));
    expect_register(EDGE_COUNT, case_word(1, F_EDGES), 32'hFFFFFFFF, "after arms while RUNNING");
    play_case(2);
    wait_done();
    check_end(LIMIT | READ_REFUSED, case_word(1, F_EDGES) + case_word(2, F_EDGES), 0, case_label(2));
    check_bins(2);

    // configuration write during an acquisition
    configure(3);
    pulse_arm();
    wait_running();
    play_case(3);
    drain();
    write_binning(4);
    settle_configuration();
    repeat (16) @(negedge fe_clk);
    play_case(4);
    drain();
    stop_by_register();
    wait_done();
    check_end(STOPPED, case_word(3, F_EDGES) + case_word(4, F_EDGES), 0, case_label(4));
    check_bins(4);

    // no edge from the five words after a configuration load; PRBS does not change the bins
    configure(8);
    pulse_arm();
    wait_running();
    fork
      play_case(8);
      begin
        wait_word(8, case_word(8, F_AUX0));
        write_register(PRBS, case_word(8, F_PRBS) ^ 32'h1);
      end
    join
    drain();
    stop_by_register();
    wait_done();
    read_register(EDGE_COUNT, value);
    $display("holdoff: %0d of %0d edges not taken around a configuration load", case_word(8, F_EDGES) - value,
             case_word(8, F_EDGES));
    if (case_word(8, F_EDGES) - value < 5 || case_word(8, F_EDGES) - value > 16)
      fail($sformatf("%0d of %0d edges offered on every word were taken across a configuration load, expected 5 to 16 fewer",
                     value, case_word(8, F_EDGES)));
    expect_register(DROP_COUNT, 32'h0, 32'hFFFFFFFF, "across a configuration load");

    // aggressor words with lane_valid low
    configure(5);
    acquire_case(5, 1'b1);

    // stop swept across the edge that reaches the limit
    configure(6);
    limit_seen = 0;
    stopped_seen = 0;
    for (int offset = 0; offset < 30; offset++) begin
      pulse_arm();
      wait_running();
      fork
        play_case(6);
        begin
          wait_word(6, 9);
          repeat (offset) @(negedge proc_clk);
          acq_stop = 1'b1;
          @(negedge proc_clk);
          acq_stop = 1'b0;
        end
      join
      wait_done();
      read_register(STATUS, status);
      read_register(EDGE_COUNT, value);
      if ((status & 32'h7F) == (DONE | LIMIT)) begin
        limit_seen++;
        if (value != 6)
          fail($sformatf("stop offset %0d: LIMIT with EDGE_COUNT %0d", offset, value));
        check_bins(6);
      end else if ((status & 32'h7F) == (DONE | STOPPED)) begin
        stopped_seen++;
        if (value > 5)
          fail($sformatf("stop offset %0d: STOPPED with EDGE_COUNT %0d", offset, value));
        if (value == 5)
          check_bins(7);
      end else begin
        fail($sformatf("stop offset %0d: STATUS %03h", offset, status));
      end
    end
    $display("stop sweep: %0d ended at the limit, %0d stopped", limit_seen, stopped_seen);
    if (!limit_seen || !stopped_seen)
      fail("the stop sweep did not reach both outcomes");

    // stop during the clear, and edges after the end
    configure(0);
    acquire_case(0, 1'b0, 1'b0);
    pulse_arm();
    fork
      count_to_done(cycles);
      begin
        repeat (10) @(negedge proc_clk);
        pulse_arm();
        pulse_stop();
      end
    join
    if (cycles < 120)
      fail($sformatf("acq_done rose %0d proc cycles after a stop in the clear", cycles));
    check_end(STOPPED, 0, 0, "stop during the clear");
    play_case(9);
    drain();
    expect_register(EDGE_COUNT, 32'h0, 32'hFFFFFFFF, "edges after a stop in the clear");
    check_bins(9);

    // EDGE_LIMIT 0
    acquire_case(0, 1'b1, 1'b0);
    write_register(EDGE_LIMIT, 0);
    settle_configuration();
    pulse_arm();
    count_to_done(cycles);
    if (cycles < 120)
      fail($sformatf("acq_done rose %0d proc cycles after an arm with EDGE_LIMIT 0", cycles));
    check_end(LIMIT, 0, 0, "EDGE_LIMIT 0");
    play_case(9);
    drain();
    expect_register(EDGE_COUNT, 32'h0, 32'hFFFFFFFF, "edges after EDGE_LIMIT 0");
    check_bins(9);

    // bin read and arm close together: data before the arm, or 0 and READ_REFUSED after it
    configure(0);
    acquire_case(0, 1'b1, 1'b0);
    before_arm = 0;
    after_arm = 0;
    for (int step = 0; step < 10; step++) begin
      fork
        host_transfer(1'b0, bin_address(entry[95:88], entry[87:80], 0), '0, value, completed);
        begin
          @(negedge host_clk);
          #(2.9 * step);
          pulse_arm();
        end
      join
      read_register(STATUS, status);
      if (value == entry[31:0] && !(status & READ_REFUSED))
        before_arm++;
      else if (value == '0 && (status & READ_REFUSED))
        after_arm++;
      else
        fail($sformatf("bin read %0.1f ns before an arm: data %08h, STATUS %03h", 2.9 * step, value, status));
      wait_running();
      play_case(0);
      wait_done();
      expect_register(EDGE_COUNT, case_word(0, F_EDGES), 32'hFFFFFFFF, "after a read and an arm");
    end
    $display("bin read against arm: %0d served first, %0d refused", before_arm, after_arm);
    check_bins(0);
  endtask

  // register map
  task automatic test_registers();
    logic [15:0] unmapped [14];
    logic [15:0] configuration [AGGRESSORS + 3];
    logic [31:0] image [AGGRESSORS + 3];
    logic [15:0] address;
    logic [95:0] entry;
    logic [95:0] other;
    logic [31:0] value;
    int first;
    int second;
    unmapped = '{16'h000A, 16'h000C, 16'h000F, SLOT_BASE + 16'(AGGRESSORS), 16'h0018, 16'h001F, 16'h0028, 16'h002F, 16'h0030,
                 16'h0100, 16'h4003, 16'h7FFF, 16'h9000, 16'hFFFF};
    load_run_files("registers");
    power_on();

    // reset values
    expect_register(ID, ID_VALUE);
    expect_register(PARAMS, PARAMS_VALUE);
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, CONFIG_READY, 32'hFFFFFFFF, "after power-on");
    expect_register(EDGE_LIMIT, EDGE_LIMIT_MAX);
    expect_register(EDGE_COUNT, 32'h0);
    expect_register(DROP_COUNT, 32'h0);
    expect_register(LOCK, 32'h0);
    expect_register(VICTIM, 32'h0);
    expect_register(PRBS, 32'h0);
    for (int k = 0; k < AGGRESSORS; k++)
      expect_register(SLOT_BASE + 16'(k), k + 1);
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ERRORS_BASE + 16'(lane), 32'h0);
    if (acq_done)
      fail("acq_done high after power-on");

    // reserved bits and read-only registers
    write_register(VICTIM, 32'hFFFFFFFF);
    expect_register(VICTIM, 32'h7);
    write_register(PRBS, 32'hFFFFFFFF);
    expect_register(PRBS, 32'hFFFFFF);
    for (int k = 0; k < AGGRESSORS; k++) begin
      write_register(SLOT_BASE + 16'(k), 32'hFFFFFFFF);
      expect_register(SLOT_BASE + 16'(k), 32'h3F07);
    end
    write_register(EDGE_LIMIT, 32'hFFFFFFFF);
    expect_register(EDGE_LIMIT, EDGE_LIMIT_MAX);
    write_register(EDGE_LIMIT, 32'h0012_3456);
    expect_register(EDGE_LIMIT, 32'h0012_3456 & EDGE_LIMIT_MAX);
    write_register(ID, 32'h0);
    write_register(PARAMS, 32'hFFFFFFFF);
    write_register(EDGE_COUNT, 32'hFFFFFFFF);
    write_register(DROP_COUNT, 32'hFFFFFFFF);
    write_register(LOCK, 32'hFFFFFFFF);
    write_register(ERRORS_BASE + 16'd3, 32'hFFFFFFFF);
    write_register(STATUS, 32'hFFFFFC00);
    expect_register(ID, ID_VALUE);
    expect_register(PARAMS, PARAMS_VALUE);
    expect_register(EDGE_COUNT, 32'h0);
    expect_register(DROP_COUNT, 32'h0);
    expect_register(LOCK, 32'h0);
    expect_register(ERRORS_BASE + 16'd3, 32'h0);
    expect_register(STATUS, CONFIG_READY);
    write_register(CTRL, 32'hFFFFFFFC);
    expect_register(STATUS, CONFIG_READY, 32'hFFFFFFFF, "CTRL write without ARM or STOP");

    // each configuration write leaves the other configuration registers as they were
    configuration[0] = EDGE_LIMIT;
    configuration[1] = VICTIM;
    configuration[2] = PRBS;
    image[0] = 32'h0012_3456;
    image[1] = 32'h7;
    image[2] = 32'hFF_FFFF;
    for (int k = 0; k < AGGRESSORS; k++) begin
      configuration[k + 3] = SLOT_BASE + 16'(k);
      image[k + 3] = 32'h3F07;
    end
    foreach (configuration[i]) begin
      case (i)
        0: image[i] = 32'h0015_A5A5;
        1: image[i] = 32'h5;
        2: image[i] = 32'h5A_3C96;
        default: image[i] = 32'(((i * 11 + 4) % 64) << 8 | (i * 5 % LANES));
      endcase
      write_register(configuration[i], image[i]);
      foreach (configuration[j])
        expect_register(configuration[j], image[j], 32'hFFFFFFFF,
                        $sformatf("after a write of %s", register_name(configuration[i])));
    end

    // unmapped addresses read 0 and alias nothing
    configure(0);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFFFFFF);
      expect_register(unmapped[i], 32'h0);
    end
    expect_register(VICTIM, case_word(0, F_VICTIM));
    expect_register(PRBS, case_word(0, F_PRBS));
    for (int k = 0; k < AGGRESSORS; k++)
      expect_register(SLOT_BASE + 16'(k), case_word(0, F_SLOT + k));
    expect_register(EDGE_LIMIT, case_word(0, F_LIMIT));

    // an acquisition, then the banks beyond the last slot
    acquire_case(0, 1'b0);
    for (int bank = BANKS; bank < 16; bank++)
      for (int bin = 0; bin < 128; bin += 37)
        expect_register(bin_address(bank, bin, 0), 32'h0, 32'hFFFFFFFF, "bank without a slot");
    find_entries(0, first, second);
    entry = checks[case_word(0, F_CHECK_START) + second];
    expect_register(bin_address(entry[95:88], entry[87:80], 0), entry[31:0]);
    expect_register(bin_address(entry[95:88], entry[87:80] ^ 1, 1), entry[63:32], 32'hFFFFFFFF,
                    "half 1 of the neighbouring bin");

    // a half 1 read of a bank without a slot latches nothing
    for (int bank = BANKS; bank < 16; bank++) begin
      read_register(bin_address(bank, entry[87:80], 1), value);
      expect_register(bin_address(entry[95:88], entry[87:80], 1), entry[63:32], 32'hFFFFFFFF,
                      $sformatf("half 1 after a half 1 read of bank %0d", bank));
    end

    // the latched high half outlives an acquisition
    other = checks[case_word(0, F_CHECK_START) + first];
    acquire_case(0, 1'b1, 1'b0);
    expect_register(bin_address(other[95:88], other[87:80], 1), entry[63:32], 32'hFFFFFFFF,
                    "half 1 after an acquisition");
    expect_register(bin_address(other[95:88], other[87:80], 1), entry[63:32], 32'hFFFFFFFF,
                    "half 1 again after an acquisition");
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0, 32'hFFFFFC00, "reserved STATUS bits");
  endtask

  // fe_clk stopped while fe still holds an outdated configuration
  task automatic watch_arm_while_stopped(input string what);
    wait (fe_clock_held);
    while (fe_clock_held) begin
      @(negedge proc_clk);
      if (fe_clock_held && !acq_done) begin
        fail($sformatf("%s: arm accepted at %0.1f ns with fe_clk stopped", what, $realtime));
        break;
      end
    end
  endtask

  task automatic watch_status_while_stopped(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    wait (fe_clock_held);
    while (fe_clock_held) begin
      read_register(STATUS, status);
      if (fe_clock_held) begin
        reads++;
        if (status & (CONFIG_READY | CLEARING | RUNNING)) begin
          fail($sformatf("%s: STATUS %03h with fe_clk stopped", what, status));
          break;
        end
      end
    end
    if (reads == 0)
      fail($sformatf("%s: no STATUS read completed with fe_clk stopped", what));
  endtask

  // acq_arm stays high until the arm is taken
  task automatic release_arm_when_accepted(input string what);
    realtime deadline;
    deadline = $realtime + 5000.0;
    while (acq_done && $realtime < deadline)
      @(negedge proc_clk);
    acq_arm = 1'b0;
    last_arm_request = $realtime;
    if (acq_done)
      fail($sformatf("%s: the held arm was not accepted within 5 us of fe_clk running again", what));
  endtask

  task automatic check_stop_word(input int index, input int stop_word);
    if (stop_word < case_word(index, F_AUX1) + 8 || stop_word > case_word(index, F_AUX2) - 2)
      fail($sformatf("%s: fe_clk stopped at word %0d, outside the window %0d to %0d that the model checks",
                     case_label(index), stop_word, case_word(index, F_AUX1), case_word(index, F_AUX2)));
  endtask

  task automatic acquire_after_stop(input int index);
    wait_running();
    play_case(index);
    drain();
    pulse_stop();
    wait_done();
    check_end(STOPPED, case_word(index, F_EDGES), 0, case_label(index));
    check_bins(index);
  endtask

  task automatic test_stopped_fe();
    logic [31:0] value;
    bit completed;
    int stop_word;
    realtime restarted;
    realtime acknowledged;
    realtime delays [3];
    string what;
    delays = '{0.0, 4.1, 7.9};
    load_run_files("stopped_fe");
    power_on();

    // host reset with acq_arm held from its fourth cycle, fe_clk stopped 0 to 8 ns after release
    foreach (delays[trial]) begin
      what = $sformatf("fe_clk stopped %0.1f ns after a host reset", delays[trial]);
      configure(0);
      acquire_case(0, trial % 2 == 0, 1'b0);
      play_case_background(1);
      wait_word(1, case_word(1, F_AUX0));
      @(negedge host_clk);
      host_rst_n = 1'b0;
      repeat (3) @(negedge host_clk);
      @(negedge proc_clk);
      acq_arm = 1'b1;
      last_arm_request = $realtime;
      @(negedge host_clk);
      host_rst_n = 1'b1;
      #(delays[trial]);
      stop_word = play_pointer - case_word(1, F_STIM_START);
      stop_play();
      fork
        hold_fe_clock(2000.0);
        watch_arm_while_stopped(what);
        watch_status_while_stopped(what);
      join
      check_stop_word(1, stop_word);
      release_arm_when_accepted(what);
      acquire_after_stop(2);
    end

    // VICTIM written with fe_clk stopped and acq_arm held
    what = "VICTIM written with fe_clk stopped";
    play_case_background(3);
    wait_word(3, case_word(3, F_AUX0));
    stop_word = play_pointer - case_word(3, F_STIM_START);
    stop_play();
    fork
      begin
        hold_fe_clock(2000.0);
        restarted = $realtime;
      end
      watch_arm_while_stopped(what);
      begin
        #(20.0);
        host_transfer(1'b1, VICTIM, case_word(4, F_VICTIM), value, completed);
        acknowledged = $realtime;
      end
      begin
        // the arm is raised once the host register holds the new victim
        #(20.0);
        wait (host_req);
        repeat (4) @(negedge host_clk);
        @(negedge proc_clk);
        acq_arm = 1'b1;
        last_arm_request = $realtime;
      end
    join
    check_stop_word(3, stop_word);
    if (!completed || acknowledged < restarted)
      fail($sformatf("%s: completed %0d at %0.1f ns, fe_clk ran again at %0.1f ns", what, completed, acknowledged,
                     restarted));
    release_arm_when_accepted(what);
    acquire_after_stop(4);
    expect_register(VICTIM, case_word(4, F_VICTIM), 32'hFFFFFFFF, what);
  endtask

  // arm on acq_arm against a configuration write
  realtime arm_sample = 0.0;

  always @(posedge proc_clk)
    if (acq_arm)
      arm_sample = $realtime;

  function automatic logic [31:0] changed_value(input logic [15:0] address, input logic [31:0] current);
    logic [31:0] value;
    case (address)
      VICTIM: value = (current + $urandom_range(1, LANES - 1)) % LANES;
      PRBS: value = current ^ $urandom_range(1, 32'hFFFFFF);
      default: begin
        value = $urandom & 32'h3F07;
        if (value == current)
          value = value ^ 32'h1;
      end
    endcase
    return value;
  endfunction

  // the step-th of steps equal parts of the range, at a random point within it
  function automatic realtime random_ns(input realtime low, input realtime high, input int step, input int steps);
    realtime width;
    width = (high - low) / steps;
    return low + step * width + $urandom_range(0, int'(width * 1000.0)) / 1000.0;
  endfunction

  function automatic string ns_text(input realtime value);
    return value > -1.0e8 && value < 1.0e8 ? $sformatf("%0.2f ns", value) : "none";
  endfunction

  // Offsets are in ns from host_req rising. The bound is the second proc_clk rising edge
  // after the third host_clk rising edge that follows host_req, and an arm sampled on it
  // or later, up to host_ack, must be ignored. A proc_clk edge at the same instant as that
  // host_clk edge is not counted.
  task automatic config_arm_sweep(input string part, input int trials);
    logic [15:0] address;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] data;
    bit completed;
    bit accepted;
    bit done_early;
    string what;
    realtime offset;
    realtime request;
    realtime sampled;
    realtime acknowledged;
    realtime ready;
    realtime third_edge;
    realtime bound;
    realtime clear_seen;
    realtime started;
    int before_request;
    int ignored;
    int after_ready;
    int either;
    int at_bound;
    int held_after_ack;
    realtime latest_accepted;
    realtime earliest_ignored;
    realtime latest_ignored_after_ack;
    realtime earliest_accepted_after_ack;
    realtime bound_low;
    realtime bound_high;
    realtime ack_low;
    realtime ack_high;
    realtime ready_latest;
    int reads_latest;
    before_request = 0;
    ignored = 0;
    after_ready = 0;
    either = 0;
    at_bound = 0;
    held_after_ack = 0;
    latest_accepted = -1.0e9;
    earliest_ignored = 1.0e9;
    latest_ignored_after_ack = -1.0e9;
    earliest_accepted_after_ack = 1.0e9;
    bound_low = 1.0e9;
    bound_high = -1.0e9;
    ack_low = 1.0e9;
    ack_high = -1.0e9;
    ready_latest = -1.0e9;
    reads_latest = 0;

    for (int trial = 0; trial < trials; trial++) begin
      // every other arm of the last group lands near the bound
      case (trial % 4)
        0: offset = random_ns(-4.0, 4.0, trial / 4, trials / 4);
        1: offset = random_ns(4.0, 40.0, trial / 4, trials / 4);
        2: offset = random_ns(40.0, 140.0, trial / 4, trials / 4);
        default: offset = trial % 8 == 3 ? random_ns(-4.0, 400.0, trial / 8, trials / 8) :
                                           random_ns(20.0, 23.0, trial / 8, trials / 8);
      endcase
      case ($urandom_range(0, 2))
        0: address = VICTIM;
        1: address = PRBS;
        default: address = SLOT_BASE + 16'($urandom_range(0, AGGRESSORS - 1));
      endcase
      what = $sformatf("%s trial %0d, %s written", part, trial, register_name(address));
      read_register(address, current);
      value = changed_value(address, current);
      expect_register(STATUS, DONE | STOPPED | CONFIG_READY, 32'hFF, {what, ", idle before the write"});

      // write, STATUS until CONFIG_READY, the bound, and the arm
      @(negedge host_clk);
      request = $realtime + 2.0 * host_period_ps / 1000.0;
      ready = -1.0;
      clear_seen = -1.0e9;
      done_early = 1'b0;
      fork
        begin
          repeat (2) @(negedge host_clk);
          host_transfer(1'b1, address, value, data, completed, 1'b1);
          acknowledged = ack_rise;
          if (!completed)
            fail({what, ": the write was not completed"});
          for (int reads = 0; reads < 40 && ready < 0.0; reads++) begin
            started = $realtime;
            read_register(STATUS, status);
            if (status & CONFIG_READY) begin
              ready = ack_rise;
              reads_latest = reads + 1 > reads_latest ? reads + 1 : reads_latest;
            end else begin
              clear_seen = request_rise;
              if (started - acknowledged >= 24.0 * host_period_ps / 1000.0) begin
                fail($sformatf("%s: STATUS %03h read from %0.1f ns after host_ack, CONFIG_READY still clear", what,
                               status, started - acknowledged));
                break;
              end
            end
          end
        end
        begin
          @(posedge host_req);
          repeat (3) @(posedge host_clk);
          third_edge = $realtime;
          @(posedge proc_clk);
          if ($realtime == third_edge)
            @(posedge proc_clk);
          @(posedge proc_clk);
          bound = $realtime;
        end
        begin
          if (request + offset - 1.0 > $realtime)
            #(request + offset - 1.0 - $realtime);
          pulse_arm();
          sampled = arm_sample;
          done_early = !acq_done;
          @(negedge proc_clk);
          accepted = !acq_done;
        end
      join

      // classification by what the port shows
      if (done_early)
        fail($sformatf("%s: acq_done fell at the edge that sampled the arm", what));
      if (accepted) begin
        if (sampled < acknowledged)
          latest_accepted = sampled - request > latest_accepted ? sampled - request : latest_accepted;
        else if (sampled - acknowledged < earliest_accepted_after_ack)
          earliest_accepted_after_ack = sampled - acknowledged;
      end else begin
        ignored++;
        if (sampled - request < earliest_ignored)
          earliest_ignored = sampled - request;
        if (sampled > acknowledged && sampled - acknowledged > latest_ignored_after_ack)
          latest_ignored_after_ack = sampled - acknowledged;
      end
      if (sampled < request) begin
        before_request++;
        if (!accepted)
          fail($sformatf("%s: arm sampled %0.2f ns before host_req rose was ignored", what, request - sampled));
      end else if (sampled >= bound && sampled < acknowledged) begin
        if (sampled == bound)
          at_bound++;
        if (accepted)
          fail($sformatf("%s: arm sampled %0.2f ns after host_req rose was accepted, the bound is %0.2f ns and host_ack came at %0.2f ns",
                         what, sampled - request, bound - request, acknowledged - request));
      end else if (sampled >= acknowledged && sampled < clear_seen) begin
        held_after_ack++;
        if (accepted)
          fail($sformatf("%s: arm sampled %0.2f ns after host_ack was accepted, the bound is a STATUS read from %0.2f ns that still showed CONFIG_READY clear",
                         what, sampled - acknowledged, clear_seen - acknowledged));
      end else if (ready >= 0.0 && sampled > ready) begin
        after_ready++;
        if (!accepted)
          fail($sformatf("%s: arm sampled %0.2f ns after a STATUS read showed CONFIG_READY was ignored", what,
                         sampled - ready));
      end else begin
        either++;
      end
      bound_low = bound - request < bound_low ? bound - request : bound_low;
      bound_high = bound - request > bound_high ? bound - request : bound_high;
      ack_low = acknowledged - request < ack_low ? acknowledged - request : ack_low;
      ack_high = acknowledged - request > ack_high ? acknowledged - request : ack_high;
      if (ready >= 0.0 && ready - acknowledged > ready_latest)
        ready_latest = ready - acknowledged;

      // the new value holds, and an accepted arm accumulates edges to STOPPED without a flag
      expect_register(address, value, 32'hFFFFFFFF, what);
      if (accepted) begin
        wait_running();
        expect_register(STATUS, RUNNING | CONFIG_READY, 32'hFF, {what, ", running after the load"});
        repeat (64) @(negedge fe_clk);
        pulse_stop();
        wait_done();
        check_end(STOPPED, -1, 0, what);
        read_register(EDGE_COUNT, data);
        if (data == '0)
          fail($sformatf("%s: no victim edge accumulated", what));
      end else begin
        expect_register(STATUS, DONE | STOPPED | CONFIG_READY, 32'hFF, {what, ", arm ignored"});
        if (!acq_done)
          fail($sformatf("%s: acq_done low after an ignored arm", what));
      end
    end

    $display("%s: %0d arms, %0d sampled before host_req, %0d after CONFIG_READY was read back, %0d ignored, %0d free",
             part, trials, before_request, after_ready, ignored, either);
    $display("%s: %0d arms on the bound edge, %0d after host_ack and before a STATUS read that showed CONFIG_READY clear",
             part, at_bound, held_after_ack);
    $display("%s: latest accepted arm %s and earliest ignored %s after host_req rose, bound %0.2f to %0.2f ns", part,
             ns_text(latest_accepted), ns_text(earliest_ignored), bound_low, bound_high);
    $display("%s: host_ack %0.1f to %0.1f ns after host_req, latest ignored arm %s and earliest accepted %s after host_ack",
             part, ack_low, ack_high, ns_text(latest_ignored_after_ack), ns_text(earliest_accepted_after_ack));
    $display("%s: CONFIG_READY read back within %0.1f ns of host_ack, by the STATUS read %0d after it", part,
             ready_latest, reads_latest);
    if (!before_request || !ignored || !after_ready || !at_bound)
      fail($sformatf("%s: the sweep missed a region (%0d before host_req, %0d ignored, %0d after CONFIG_READY, %0d on the bound edge)",
                     part, before_request, ignored, after_ready, at_bound));
  endtask

  task automatic test_config_arm();
    power_on();
    pulse_arm();
    wait_running();
    pulse_stop();
    wait_done();
    check_end(STOPPED, 0, 0, "first acquisition");
    noise_on = 1'b1;
    config_arm_sweep("fe_clk 941 ps", 128);

    // every fe_clk cycle between 941 and 1,883 ps
    fe_slowest_ps = 1883;
    repeat (64) @(negedge fe_clk);
    config_arm_sweep("fe_clk 941 to 1,883 ps", 64);
    noise_on = 1'b0;
  endtask

  // watchdog and dispatch
  initial begin : run
    real period_ns;
    realtime watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("sweep=%s", sweep));
    if (AGGRESSORS != 7)
      case_dir = $sformatf("tests/cases/bench_aggressors%0d", AGGRESSORS);
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1 + test_name.len() * 7919;
    if ($value$plusargs("period_ns=%f", period_ns))
      proc_nominal_ps = int'(period_ns * 1000.0);
    proc_period_ps = proc_nominal_ps;
    void'($urandom(seed));
    $display("test %s, seed %0d, proc_clk %0d ps", test_name, seed, proc_nominal_ps);

    case (test_name)
      "workload": begin
        fe_phase_ps = 0;
        proc_phase_ps = 370;
        watchdog_ns = 1500000.0;
      end
      "short_resets": begin
        fe_phase_ps = 211;
        proc_phase_ps = 0;
        watchdog_ns = 1500000.0;
      end
      "overflow": begin
        fe_phase_ps = 100;
        proc_phase_ps = 433;
        watchdog_ns = 1000000.0;
      end
      default: begin
        fe_phase_ps = 600;
        proc_phase_ps = 50;
        watchdog_ns = 1000000.0;
      end
    endcase

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "short_resets": test_short_resets();
      "reconfig": test_reconfig();
      "prbs": test_prbs();
      "overflow": test_overflow();
      "scan": test_scan();
      "requests": test_requests();
      "registers": test_registers();
      "stopped_fe": test_stopped_fe();
      "config_arm": test_config_arm();
      default: fail({"unknown test ", test_name});
    endcase

    #(100.0);
    $display("%s finished at %0.0f ns with %0d errors", test_name, $realtime, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
