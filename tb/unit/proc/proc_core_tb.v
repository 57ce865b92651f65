// Unit testbench of proc_core: acquisition sequence, accumulation and bin reads
`timescale 1ps / 1ps

module proc_core_tb;

  localparam AGGRESSORS = 6;
  localparam BANKS = 2 * AGGRESSORS;
  localparam WIDTH = 8 * AGGRESSORS + 16;

  reg clk = 1'b0;

  always #470 clk = ~clk;

  // inputs change on the falling edge and are sampled on the rising edge
  reg              rst_n = 1'b0;
  reg              fifo_valid = 1'b0;
  reg [WIDTH-1:0]  fifo_data = {WIDTH{1'b0}};
  reg [20:0]       fifo_drop_count = 21'h1FFEC0;
  reg              fifo_peer_reset = 1'b0;
  reg              host_reset = 1'b0;
  reg [20:0]       cfg_edge_limit = 21'd0;
  reg              cfg_load = 1'b0;
  reg              fe_config_ready = 1'b1;
  reg              req_valid = 1'b0;
  reg              req_write = 1'b0;
  reg [15:0]       req_addr = 16'd0;
  reg [31:0]       req_wdata = 32'd0;
  reg              acq_arm = 1'b0;
  reg              acq_stop = 1'b0;
  wire             rsp_valid;
  wire [31:0]      rsp_rdata;
  wire             acq_done;

  proc_core #(
    .AGGRESSORS (AGGRESSORS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_drop_count (fifo_drop_count),
    .fifo_peer_reset (fifo_peer_reset),
    .host_reset      (host_reset),
    .cfg_edge_limit  (cfg_edge_limit),
    .cfg_load        (cfg_load),
    .fe_config_ready (fe_config_ready),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .acq_arm         (acq_arm),
    .acq_stop        (acq_stop),
    .acq_done        (acq_done)
  );

  integer seed = 1;
  integer errors = 0;

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("FAIL %0s at %0t", message, $time);
      end
    end
  endtask

  // FIFO entries
  reg [6:0] hot [0:AGGRESSORS-1];
  reg       offer_random = 1'b0;
  integer   offer_rate = 220;
  reg       drop_walk = 1'b1;
  integer   slot;

  function [WIDTH-1:0] make_entry;
    input dummy;
    reg [WIDTH-1:0] entry;
    begin
      for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
        entry[8*slot+7] = ($random(seed) & 7) != 0;
        if ($random(seed) & 1) begin
          entry[8*slot +: 7] = hot[slot];
        end else begin
          entry[8*slot +: 7] = $random(seed);
        end
      end
      entry[8*AGGRESSORS +: 16] = $random(seed);
      make_entry = entry;
    end
  endfunction

  always @(negedge clk) begin
    if (offer_random) begin
      fifo_valid <= ($random(seed) & 255) < offer_rate;
      fifo_data <= make_entry(1'b0);
      if (($random(seed) & 255) == 0) begin
        hot[($random(seed) & 32'h7fff_ffff) % AGGRESSORS] <= $random(seed);
      end
    end
    if (drop_walk && ($random(seed) & 7) == 0) begin
      fifo_drop_count <= fifo_drop_count + ($random(seed) & 3);
    end
  end

  // bank reference
  reg [63:0] reference [0:BANKS*128-1];
  integer    index;

  function [63:0] add_a;
    input [63:0] word;
    input [7:0]  tie;
    reg [20:0] count;
    reg [28:0] tie_sum;
    begin
      count = word[20:0] + 21'd1;
      tie_sum = word[49:21] + {{21{tie[7]}}, tie};
      add_a = {14'd0, tie_sum, count};
    end
  endfunction

  function [63:0] add_b;
    input [63:0] word;
    input [7:0]  tie;
    input [7:0]  amplitude;
    reg [28:0] amplitude_sum;
    reg [34:0] square_sum;
    reg signed [15:0] product;
    begin
      product = $signed(tie) * $signed(tie);
      amplitude_sum = word[28:0] + {{21{amplitude[7]}}, amplitude};
      square_sum = word[63:29] + {20'd0, product[14:0]};
      add_b = {square_sum, amplitude_sum};
    end
  endfunction

  task accumulate;
    input [WIDTH-1:0] entry;
    reg [7:0] tie;
    reg [7:0] amplitude;
    integer   word;
    begin
      tie = entry[8*AGGRESSORS +: 8];
      amplitude = entry[8*AGGRESSORS+8 +: 8];
      for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
        if (entry[8*slot+7]) begin
          word = 256 * slot + entry[8*slot +: 7];
          reference[word] = add_a(reference[word], tie);
          reference[word+128] = add_b(reference[word+128], tie, amplitude);
        end
      end
    end
  endtask

  // Reference of the acquisition sequence. Pin and CTRL requests act in the
  // cycle after they are sampled, like the fifo_peer_reset and host_reset levels.
  // fe_config_ready already comes from a proc register, so it gates arms and
  // CONFIG_READY in the cycle it is sampled.
  reg        model_arm = 1'b0;
  reg        model_stop = 1'b0;
  reg        model_abort = 1'b0;
  reg        model_hold = 1'b0;
  reg        model_clearing = 1'b0;
  reg        model_running = 1'b0;
  reg        model_ended = 1'b0;
  reg        model_done = 1'b0;
  reg        model_limit = 1'b0;
  reg        model_stopped = 1'b0;
  reg        model_aborted = 1'b0;
  reg        model_refused = 1'b0;
  reg        model_ready = 1'b0;
  reg [20:0] model_config_limit = 21'd0;
  reg [20:0] model_remaining = 21'd0;
  reg [20:0] model_count = 21'd0;
  reg [20:0] model_drop = 21'd0;
  reg [20:0] model_drop_base = 21'd0;
  integer    model_clear_left = 0;
  integer    model_done_at = 0;
  integer    cycle = 0;
  integer    accepted_total = 0;
  integer    arms_total = 0;

  wire [7:0] model_status = {model_ready & fe_config_ready, model_refused, model_aborted, model_stopped,
                             model_limit, model_done, model_running, model_clearing};
  wire ctrl_write = req_valid & req_write & (req_addr == 16'h0002);
  wire bin_request = req_valid & ~req_write & req_addr[15];

  reg now_clearing;
  reg now_running;
  reg now_ended;
  reg now_busy;
  reg now_live;
  reg now_end;
  reg now_arm;

  always @(posedge clk) begin
    cycle = cycle + 1;
    now_clearing = model_clearing;
    now_running = model_running;
    now_ended = model_ended;
    now_busy = now_clearing | now_running;
    now_live = now_busy & ~now_ended;
    now_end = model_stop | model_abort;
    now_arm = model_arm & ~now_busy & model_ready & fe_config_ready;
    if (!rst_n) begin
      model_clearing = 1'b0;
      model_running = 1'b0;
      model_ended = 1'b0;
      model_done = 1'b0;
      model_limit = 1'b0;
      model_stopped = 1'b0;
      model_aborted = 1'b0;
      model_refused = 1'b0;
      model_ready = 1'b0;
      model_count = 21'd0;
      model_drop = 21'd0;
      model_hold = 1'b0;
    end else begin
      if (dut.status !== model_status) begin
        fail("STATUS differs from the reference");
        $display("  STATUS %b, expected %b", dut.status, model_status);
      end
      if (acq_done !== model_done) begin
        fail("acq_done differs from the reference");
      end
      if (dut.edge_count !== model_count || dut.drop_count !== model_drop) begin
        fail("EDGE_COUNT or DROP_COUNT differs from the reference");
        $display("  counts %0d %0d, expected %0d %0d", dut.edge_count, dut.drop_count, model_count, model_drop);
      end

      if (now_arm) begin
        arms_total = arms_total + 1;
        model_clearing = 1'b1;
        model_done = 1'b0;
        model_limit = 1'b0;
        model_stopped = 1'b0;
        model_aborted = 1'b0;
        model_refused = 1'b0;
        model_count = 21'd0;
        model_drop = 21'd0;
        model_drop_base = fifo_drop_count;
        model_remaining = model_config_limit;
        model_clear_left = 128;
        for (index = 0; index < BANKS * 128; index = index + 1) begin
          reference[index] = 64'd0;
        end
      end else begin
        // stop or abort
        if (now_live && now_end) begin
          model_ended = 1'b1;
          if (model_abort) begin
            model_aborted = 1'b1;
          end else begin
            model_stopped = 1'b1;
          end
          if (now_running) begin
            model_done_at = cycle + 6;
          end
        end

        // clear
        if (now_clearing && model_clear_left > 0 && !model_hold) begin
          model_clear_left = model_clear_left - 1;
          if (model_clear_left == 0) begin
            if (now_ended || now_end) begin
              model_done_at = cycle + 6;
            end else if (model_remaining == 21'd0) begin
              model_ended = 1'b1;
              model_limit = 1'b1;
              model_done_at = cycle + 6;
            end else begin
              model_clearing = 1'b0;
              model_running = 1'b1;
            end
          end
        end

        // victim edges
        if (now_running && !now_ended && !now_end && fifo_valid) begin
          accumulate(fifo_data);
          accepted_total = accepted_total + 1;
          model_count = model_count + 21'd1;
          if (model_remaining == 21'd1) begin
            model_ended = 1'b1;
            model_limit = 1'b1;
            model_done_at = cycle + 6;
          end
          model_remaining = model_remaining - 21'd1;
        end

        if (now_live) begin
          model_drop = fifo_drop_count - model_drop_base;
        end
        if (bin_request && now_busy) begin
          model_refused = 1'b1;
        end

        // done after the last write
        if (now_ended && cycle + 1 == model_done_at) begin
          model_done = 1'b1;
          model_clearing = 1'b0;
          model_running = 1'b0;
          model_ended = 1'b0;
        end
      end

      if (host_reset) begin
        model_ready = 1'b0;
      end else if (cfg_load) begin
        model_ready = 1'b1;
      end
    end
    if (cfg_load) begin
      model_config_limit = cfg_edge_limit;
    end
    model_hold = rst_n && bin_request && !now_busy && !req_addr[0] && req_addr[11:8] < BANKS;
    model_arm = acq_arm | (ctrl_write & req_wdata[0]);
    model_stop = acq_stop | (ctrl_write & req_wdata[1]);
    model_abort = fifo_peer_reset | host_reset;
  end

  // bank writes only while an acquisition runs and before DONE
  wire [BANKS-1:0] bank_writes;

  genvar pair;

  generate
    for (pair = 0; pair < AGGRESSORS; pair = pair + 1) begin : g_watch
      assign bank_writes[2*pair] = dut.g_slot[pair].u_bank_a.result_write;
      assign bank_writes[2*pair+1] = dut.g_slot[pair].u_bank_b.result_write;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n && (|bank_writes) && (acq_done || !(dut.status[0] | dut.status[1]))) begin
      fail("bank write outside an acquisition");
    end
  end

  // responses
  integer    requests = 0;
  integer    responses = 0;
  reg [31:0] last_response = 32'd0;

  always @(posedge clk) begin
    if (rsp_valid) begin
      responses = responses + 1;
      last_response = rsp_rdata;
      if (responses > requests) begin
        fail("response without a request");
      end
    end else if (rst_n && rsp_rdata !== 32'd0) begin
      fail("read data outside a response");
    end
  end

  // Requests start on a falling edge; the caller is already there.
  integer    wait_cycles;
  reg [31:0] read_value;

  task request;
    input        write;
    input [15:0] address;
    input [31:0] data;
    begin
      requests = requests + 1;
      req_valid = 1'b1;
      req_write = write;
      req_addr = address;
      req_wdata = data;
      @(negedge clk);
      req_valid = 1'b0;
      wait_cycles = 0;
      while (responses < requests && wait_cycles < 40) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (responses != requests) begin
        fail("request not answered");
        responses = requests;
      end
      read_value = last_response;
    end
  endtask

  task register_read;
    input  [15:0] address;
    input  [31:0] expected;
    begin
      @(negedge clk);
      request(1'b0, address, 32'd0);
      if (read_value !== expected) begin
        fail("register read");
        $display("  address %h read %h, expected %h", address, read_value, expected);
      end
    end
  endtask

  task register_write;
    input [15:0] address;
    input [31:0] data;
    begin
      @(negedge clk);
      request(1'b1, address, data);
    end
  endtask

  // bin reads, checked against the reference and the latched high half
  reg [31:0] latched = 32'd0;
  reg [31:0] expected_half;
  reg [63:0] expected_word;
  integer    bin_reads = 0;
  integer    refused_reads = 0;

  task bin_read_now;
    input [3:0] bank;
    input [6:0] bin;
    input       half;
    begin
      if (model_clearing || model_running) begin
        expected_half = 32'd0;
        refused_reads = refused_reads + 1;
      end else if (half) begin
        expected_half = latched;
      end else begin
        if (bank < BANKS) begin
          expected_word = reference[256 * (bank / 2) + 128 * (bank % 2) + bin];
        end else begin
          expected_word = 64'd0;
        end
        expected_half = expected_word[31:0];
        latched = expected_word[63:32];
      end
      bin_reads = bin_reads + 1;
      request(1'b0, {4'h8, bank, bin, half}, 32'd0);
      if (read_value !== expected_half) begin
        fail("bin read");
        $display("  bank %0d bin %0d half %0d read %h, expected %h", bank, bin, half, read_value, expected_half);
      end
    end
  endtask

  task bin_read;
    input [3:0] bank;
    input [6:0] bin;
    input       half;
    begin
      @(negedge clk);
      bin_read_now(bank, bin, half);
    end
  endtask

  integer bank_index;
  integer bin_index;

  task read_all_bins;
    begin
      for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin
        for (bin_index = 0; bin_index < 128; bin_index = bin_index + 1) begin
          bin_read(bank_index, bin_index, 1'b0);
          bin_read(bank_index, bin_index, 1'b1);
        end
      end
    end
  endtask

  task read_some_bins;
    input integer count;
    integer number;
    reg [3:0] bank;
    begin
      for (number = 0; number < count; number = number + 1) begin
        bank = ($random(seed) & 32'h7fff_ffff) % BANKS;
        bin_read(bank, $random(seed), 1'b0);
        bin_read(bank, 7'd0, 1'b1);
      end
    end
  endtask

  task stop_offers;
    begin
      offer_random = 1'b0;
      @(negedge clk);
      fifo_valid = 1'b0;
    end
  endtask

  // pins and configuration
  task idle;
    input integer count;
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task load_config;
    input [20:0] limit;
    begin
      @(negedge clk);
      cfg_edge_limit = limit;
      cfg_load = 1'b1;
      @(negedge clk);
      cfg_load = 1'b0;
    end
  endtask

  task pulse_arm;
    begin
      @(negedge clk);
      acq_arm = 1'b1;
      @(negedge clk);
      acq_arm = 1'b0;
    end
  endtask

  task pulse_stop;
    begin
      @(negedge clk);
      acq_stop = 1'b1;
      @(negedge clk);
      acq_stop = 1'b0;
    end
  endtask

  task wait_running;
    begin
      wait_cycles = 0;
      while (!model_running && wait_cycles < 400) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (!model_running) begin
        fail("acquisition never ran");
      end
    end
  endtask

  // the caller may still see DONE of the previous acquisition for two cycles
  task wait_done;
    begin
      idle(3);
      wait_cycles = 0;
      while (!(model_done && acq_done) && wait_cycles < 20000) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (!acq_done) begin
        fail("acquisition never ended");
      end
    end
  endtask

  task expect_end;
    input [7:0]  status_bits;
    input [20:0] count;
    begin
      if (dut.status[5:2] !== status_bits[5:2] || dut.edge_count !== count) begin
        fail("end of acquisition");
        $display("  STATUS %b, EDGE_COUNT %0d, expected bits %b and %0d", dut.status, dut.edge_count,
                 status_bits[5:2], count);
      end
    end
  endtask

  task proc_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      idle(40);
      rst_n = 1'b1;
      latched = 32'd0;
    end
  endtask

  localparam [7:0] DONE = 8'h04;
  localparam [7:0] LIMIT = 8'h08;
  localparam [7:0] STOPPED = 8'h10;
  localparam [7:0] ABORTED = 8'h20;

  integer   number;
  integer   arm_cycle;
  reg [255:0] fault;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    for (slot = 0; slot < AGGRESSORS; slot = slot + 1) begin
      hot[slot] = $random(seed);
    end

    // fault injection shows that the checks see a missing forward, a late stop or an ungated arm
    if (fault == "forward") begin
      force dut.g_slot[2].u_bank_b.take_older = 1'b0;
    end
    if (fault == "drain") begin
      force dut.u_control.drain_count = 3'd0;
    end
    if (fault == "fe_ready") begin
      force dut.u_control.fe_ready = 1'b1;
    end

    // reset, and an arm before any configuration is ignored
    idle(40);
    rst_n = 1'b1;
    idle(4);
    bin_read(4'd0, 7'd0, 1'b1);
    pulse_arm;
    idle(20);

    // edge limit 0 ends at the end of the clear, with entries offered throughout
    load_config(21'd0);
    offer_random = 1'b1;
    register_write(16'h0002, 32'h1);
    wait_done;
    expect_end(DONE | LIMIT, 21'd0);
    stop_offers;
    read_all_bins;

    // acquisition to the limit, with a refused read and an ignored arm on the way
    load_config(21'd700);
    offer_random = 1'b1;
    pulse_arm;
    wait_running;
    idle(100);
    bin_read(4'd3, 7'd9, 1'b0);
    bin_read(4'd3, 7'd9, 1'b1);
    register_read(16'h0003, {24'd0, model_status});
    register_read(16'h0002, 32'd0);
    pulse_arm;
    wait_done;
    expect_end(DONE | LIMIT, 21'd700);
    register_read(16'h0005, 32'd700);
    register_read(16'h0006, {11'd0, model_drop});
    register_read(16'h0003, {24'd0, model_status});
    stop_offers;
    read_all_bins;

    // a held arm starts the next acquisition at DONE, and a CTRL stop ends it
    load_config(21'd300);
    offer_random = 1'b1;
    acq_arm = 1'b1;
    wait_running;
    wait_done;
    wait_cycles = 0;
    while (!model_clearing && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    acq_arm = 1'b0;
    wait_running;
    idle(150);
    register_write(16'h0002, 32'h2);
    wait_done;
    expect_end(DONE | STOPPED, model_count);
    stop_offers;
    read_some_bins(300);

    // a stop in the cycle of the edge that would reach the limit wins
    load_config(21'd50);
    pulse_arm;
    wait_running;
    for (number = 1; number <= 50; number = number + 1) begin
      @(negedge clk);
      if (number == 50) begin
        acq_stop = 1'b1;
        @(negedge clk);
        acq_stop = 1'b0;
      end
      fifo_valid = 1'b1;
      fifo_data = make_entry(1'b0);
      @(negedge clk);
      fifo_valid = 1'b0;
      @(negedge clk);
    end
    wait_done;
    expect_end(DONE | STOPPED, 21'd49);
    read_some_bins(100);

    // arm and stop together start the clear, and a stop in the clear lets it finish
    load_config(21'd100);
    offer_random = 1'b1;
    @(negedge clk);
    acq_arm = 1'b1;
    acq_stop = 1'b1;
    arm_cycle = cycle;
    @(negedge clk);
    acq_arm = 1'b0;
    acq_stop = 1'b0;
    idle(40);
    pulse_stop;
    wait_done;
    expect_end(DONE | STOPPED, 21'd0);
    if (cycle - arm_cycle < 130) begin
      fail("DONE before the clear finished");
    end
    stop_offers;
    read_some_bins(50);

    // fe reset aborts a running acquisition
    load_config(21'd100000);
    offer_random = 1'b1;
    pulse_arm;
    wait_running;
    idle(200);
    @(negedge clk);
    fifo_peer_reset = 1'b1;
    idle(20);
    fifo_peer_reset = 1'b0;
    wait_done;
    expect_end(DONE | ABORTED, model_count);
    stop_offers;
    read_some_bins(200);

    // host reset aborts during the clear and withdraws CONFIG_READY
    offer_random = 1'b1;
    pulse_arm;
    idle(20);
    host_reset = 1'b1;
    idle(30);
    host_reset = 1'b0;
    wait_done;
    expect_end(DONE | ABORTED, 21'd0);
    pulse_arm;
    idle(10);
    load_config(21'd80);
    pulse_arm;
    wait_done;
    expect_end(DONE | LIMIT, 21'd80);
    stop_offers;
    read_some_bins(50);

    // a bin read accepted in the cycle of an arm completes before the clear
    offer_random = 1'b1;
    @(negedge clk);
    acq_arm = 1'b1;
    @(negedge clk);
    acq_arm = 1'b0;
    bin_read_now(4'd7, hot[3], 1'b0);
    bin_read(4'd7, 7'd0, 1'b1);
    wait_done;
    expect_end(DONE | LIMIT, 21'd80);
    stop_offers;
    read_some_bins(100);

    // banks past the last read 0 and latch 0
    bin_read(4'd1, hot[0], 1'b0);
    bin_read(4'd12, 7'd5, 1'b0);
    bin_read(4'd12, 7'd5, 1'b1);
    bin_read(4'd15, 7'd127, 1'b0);
    bin_read(4'd0, hot[0], 1'b0);
    bin_read(4'd0, hot[0], 1'b1);

    // writes to read-only registers change nothing
    register_write(16'h0003, 32'hFFFF_FFFF);
    register_write(16'h0005, 32'hFFFF_FFFF);
    register_write(16'h0006, 32'hFFFF_FFFF);
    register_write(16'h8123, 32'hFFFF_FFFF);
    register_read(16'h0003, {24'd0, model_status});

    // proc reset in mid-acquisition, then a clean acquisition
    load_config(21'd5000);
    offer_random = 1'b1;
    pulse_arm;
    wait_running;
    idle(300);
    proc_reset;
    register_read(16'h0003, 32'd0);
    register_read(16'h0005, 32'd0);
    bin_read(4'd2, 7'd0, 1'b1);
    pulse_arm;
    idle(5);
    load_config(21'd1500);
    pulse_arm;
    wait_done;
    expect_end(DONE | LIMIT, 21'd1500);
    stop_offers;
    read_all_bins;

    // arms wait while fe lacks the host's configuration, and a held arm is taken when it arrives
    @(negedge clk);
    fe_config_ready = 1'b0;
    idle(4);
    register_read(16'h0003, {24'd0, model_status});
    if (dut.status[7] !== 1'b0) begin
      fail("CONFIG_READY with fe_config_ready low");
    end
    pulse_arm;
    register_write(16'h0002, 32'h1);
    load_config(21'd400);
    pulse_arm;
    register_write(16'h0002, 32'h1);
    offer_random = 1'b1;
    acq_arm = 1'b1;
    idle(60);
    register_read(16'h0003, {24'd0, model_status});
    if (dut.status[7] !== 1'b0 || dut.status[1:0] !== 2'b00 || !acq_done) begin
      fail("arm accepted with fe_config_ready low");
    end
    @(negedge clk);
    fe_config_ready = 1'b1;
    wait_cycles = 0;
    while (!dut.status[0] && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (!dut.status[0] || !dut.status[7]) begin
      fail("held arm not accepted after fe_config_ready rose");
    end
    acq_arm = 1'b0;
    wait_done;
    expect_end(DONE | LIMIT, 21'd400);
    stop_offers;
    read_some_bins(50);

    if (accepted_total < 3000 || arms_total != 13 || refused_reads < 2) begin
      fail("stimulus coverage");
    end
    $display("arms %0d, edges accumulated %0d, requests %0d, bin reads %0d, refused %0d",
             arms_total, accepted_total, requests, bin_reads, refused_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #300000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
