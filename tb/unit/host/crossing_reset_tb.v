// Status snapshot and proc request crossings with a destination reset between the answer and the host's capture
`timescale 1ps/1ps

// Watches one crossing from the host side. The host takes the held word in the host_clk
// cycle after its synchronizer shows the answer, so the answer it acts on is the last one
// that rose before the host_clk edge two edges ahead of the capture.
module crossing_watch #(
  parameter NAME = "crossing"
) (
  input  wire        host_clk,
  input  wire        dest_rst_n,
  input  wire        answer,
  input  wire        done,
  input  wire [31:0] data
);

  time       rises [0:7];
  integer    rise_count = 0;
  time       edge_1 = 0;
  time       edge_2 = 0;
  time       changed = 0;
  reg        changed_in_reset = 1'b0;
  time       answered;
  integer    back;
  reg [31:0] captured = 32'd0;
  integer    captures = 0;

  always @(posedge answer) begin
    rises[rise_count % 8] = $time;
    rise_count = rise_count + 1;
  end

  always @(data) begin
    changed = $time;
    changed_in_reset = !dest_rst_n;
  end

  always @(posedge host_clk) begin
    if (done === 1'b1) begin
      answered = 0;
      for (back = rise_count - 1; back >= 0 && back >= rise_count - 8 && answered == 0; back = back - 1) begin
        if (rises[back % 8] < edge_2) begin
          answered = rises[back % 8];
        end
      end
      if (answered == 0) begin
        crossing_reset_tb.fail_at(NAME, "host capture without an answer it could have seen", 0);
      end else if (changed > answered) begin
        crossing_reset_tb.fail_at(NAME, "held word changed between the answer and the host capture", changed);
        $display("  answer at %0t ps, capture at %0t ps, word %h", answered, $time, data);
      end
      if (changed_in_reset) begin
        crossing_reset_tb.fail_at(NAME, "host took a word written in destination reset", changed);
      end
      captured = data;
      captures = captures + 1;
    end
    edge_2 = edge_1;
    edge_1 = $time;
  end

endmodule

module crossing_reset_tb;

  localparam HOST_HALF = 4000;
  localparam STATUS = 0;
  localparam REQUEST = 1;
  localparam TIMEOUT = 400;

  integer errors = 0;
  integer status_errors = 0;
  integer request_errors = 0;
  integer fe_period = 941;
  integer proc_period = 941;
  integer ready_delay = 0;
  integer latency = 2;
  integer trials = 0;
  integer early = 0;
  integer late = 0;
  integer cleared = 0;

  task fail_at;
    input [8*16-1:0] name;
    input [8*72-1:0] message;
    input [63:0]     at;
    begin
      errors = errors + 1;
      if (name == "status") begin
        status_errors = status_errors + 1;
      end
      if (name == "request") begin
        request_errors = request_errors + 1;
      end
      if (errors <= 30) begin
        $display("FAIL %0s at %0t ps: %0s (%0d)", name, $time, message, at);
      end
    end
  endtask

  task fail;
    input [8*72-1:0] message;
    begin
      fail_at("bench", message, 0);
    end
  endtask

  // clocks
  reg host_clk = 1'b0;
  reg fe_clk = 1'b0;
  reg proc_clk = 1'b0;

  always #(HOST_HALF) host_clk = ~host_clk;

  initial begin
    #(333);
    forever begin
      fe_clk = 1'b1;
      #(fe_period / 2);
      fe_clk = 1'b0;
      #(fe_period - fe_period / 2);
    end
  end

  initial begin
    #(517);
    forever begin
      proc_clk = 1'b1;
      #(proc_period / 2);
      proc_clk = 1'b0;
      #(proc_period - proc_period / 2);
    end
  end

  reg       host_rst_n = 1'b0;
  reg       fe_rst_n = 1'b0;
  reg       proc_rst_n = 1'b0;
  reg [1:0] start = 2'b00;
  reg [3:0] select = 4'd2;
  time      start_time;
  time      reset_time;

  // fe counts, each word stamped with the fe_clk cycle that made it
  reg [127:0] error_counts = 128'd0;
  reg [7:0]   lane_lock = 8'd0;
  integer     fe_stamp = 0;
  integer     fe_reset_cycles = 0;
  time        fe_stamp_time [0:4095];
  integer     lane;

  // The checker's counts clear two cycles into the reset, as behind a reset pipeline.
  always @(posedge fe_clk) begin
    fe_stamp = fe_stamp + 1;
    fe_reset_cycles = fe_rst_n ? 0 : fe_reset_cycles + 1;
    fe_stamp_time[fe_stamp % 4096] = $time;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      error_counts[16*lane +: 16] <= fe_reset_cycles > 2 ? 16'd0 : {1'b1, lane[2:0], fe_stamp[11:0]};
    end
    lane_lock <= fe_reset_cycles > 2 ? 8'd0 : {1'b1, fe_stamp[6:0]};
  end

  // proc responder: read data only with rsp_valid, nothing in reset, ready some cycles after reset
  wire        req_valid;
  reg         rsp_valid = 1'b0;
  reg [31:0]  rsp_rdata = 32'd0;
  reg         proc_ready = 1'b1;
  integer     ready_count = 0;
  integer     countdown = 0;
  integer     proc_stamp = 0;
  time        proc_stamp_time [0:4095];

  always @(posedge proc_clk) begin
    proc_stamp = proc_stamp + 1;
    proc_stamp_time[proc_stamp % 4096] = $time;
    if (!proc_rst_n) begin
      proc_ready <= 1'b0;
      ready_count = 0;
      countdown = 0;
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
    end else begin
      if (!proc_ready) begin
        if (ready_count >= ready_delay) begin
          proc_ready <= 1'b1;
        end
        ready_count = ready_count + 1;
      end
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      if (countdown > 0) begin
        countdown = countdown - 1;
        if (countdown == 0) begin
          rsp_valid <= 1'b1;
          rsp_rdata <= {4'hA, 16'd0, proc_stamp[11:0]};
        end
      end
      if (req_valid) begin
        countdown = latency;
      end
    end
  end

  // crossings
  wire [1:0]  busy;
  wire [1:0]  done;
  wire [15:0] status_data;
  wire [31:0] response_data;

  status_crossing u_status (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .start        (start[STATUS]),
    .busy         (busy[STATUS]),
    .done         (done[STATUS]),
    .status_data  (status_data),
    .dest_clk     (fe_clk),
    .dest_rst_n   (fe_rst_n),
    .select       (select),
    .lane_lock    (lane_lock),
    .error_counts (error_counts)
  );

  request_crossing u_request (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .start         (start[REQUEST]),
    .busy          (busy[REQUEST]),
    .done          (done[REQUEST]),
    .response_data (response_data),
    .dest_clk      (proc_clk),
    .dest_rst_n    (proc_rst_n),
    .dest_ready    (proc_ready),
    .req_valid     (req_valid),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  wire [1:0] answer = {u_request.answer, u_status.answer};

  crossing_watch #(.NAME("status")) u_status_watch (
    .host_clk   (host_clk),
    .dest_rst_n (fe_rst_n),
    .answer     (answer[STATUS]),
    .done       (done[STATUS]),
    .data       ({16'd0, status_data})
  );

  crossing_watch #(.NAME("request")) u_request_watch (
    .host_clk   (host_clk),
    .dest_rst_n (proc_rst_n),
    .answer     (answer[REQUEST]),
    .done       (done[REQUEST]),
    .data       (response_data)
  );

  always @(posedge host_clk) begin
    if (start != 2'b00) begin
      start_time = $time;
    end
  end

  task dest_negedge;
    input integer which;
    begin
      if (which == STATUS) begin
        @(negedge fe_clk);
      end else begin
        @(negedge proc_clk);
      end
    end
  endtask

  task set_reset;
    input integer which;
    input         level;
    begin
      if (which == STATUS) begin
        fe_rst_n = level;
      end else begin
        proc_rst_n = level;
      end
    end
  endtask

  function integer captures_of;
    input integer which;
    begin
      captures_of = which == STATUS ? u_status_watch.captures : u_request_watch.captures;
    end
  endfunction

  // The captured word must come from a destination cycle out of reset after the request.
  task check_word;
    input integer which;
    input integer offset;
    input integer length;
    reg [31:0] word;
    time       made;
    begin
      if (which == STATUS) begin
        word = u_status_watch.captured;
        made = fe_stamp_time[word[11:0]];
        if (word == 32'd0) begin
          cleared = cleared + 1;
        end else if (select[3] ? word[15:7] != 9'h001 : word[15:12] != {1'b1, select[2:0]}) begin
          fail_at("status", "word not made by the lane checkers", word);
          $display("  reset %0d cycles from answer cycle %0d, word %h", length, offset, word);
        end else if (!select[3] && made < start_time) begin
          fail_at("status", "ERRORS word from before the request", word);
          $display("  reset %0d cycles from answer cycle %0d, word %h", length, offset, word);
        end else if (!select[3] && made > reset_time) begin
          late = late + 1;
        end else begin
          early = early + 1;
        end
      end else begin
        word = u_request_watch.captured;
        made = proc_stamp_time[word[11:0]];
        if (word[31:12] != 20'hA0000 || made < start_time) begin
          fail_at("request", "response not made by proc after the request", word);
          $display("  reset %0d cycles from answer cycle %0d, word %h", length, offset, word);
        end else if (made > reset_time) begin
          late = late + 1;
        end else begin
          early = early + 1;
        end
      end
    end
  endtask

  // One read through a crossing, with a destination reset of length cycles starting offset
  // cycles after the destination answers (no reset for length 0).
  task read_with_reset;
    input integer which;
    input integer offset;
    input integer length;
    integer before;
    integer cycles;
    begin
      trials = trials + 1;
      before = captures_of(which);
      reset_time = 64'hFFFF_FFFF_FFFF_FFFF;
      @(negedge host_clk);
      start[which] = 1'b1;
      @(negedge host_clk);
      start[which] = 1'b0;

      cycles = 0;
      while (!answer[which] && cycles < 4 * TIMEOUT) begin
        dest_negedge(which);
        cycles = cycles + 1;
      end
      if (!answer[which]) begin
        fail("no answer from the destination");
      end
      if (length > 0) begin
        repeat (offset) dest_negedge(which);
        reset_time = $time;
        set_reset(which, 1'b0);
        repeat (length) dest_negedge(which);
        set_reset(which, 1'b1);
      end

      cycles = 0;
      while ((captures_of(which) == before || busy[which]) && cycles < TIMEOUT) begin
        @(negedge host_clk);
        cycles = cycles + 1;
      end
      if (captures_of(which) != before + 1) begin
        fail_at(which == STATUS ? "status" : "request", "handshake did not complete once", captures_of(which) - before);
        $display("  reset %0d cycles from answer cycle %0d", length, offset);
      end else begin
        check_word(which, offset, length);
      end
      if (busy[which]) begin
        fail("crossing still busy after the capture");
      end
      repeat (3) @(negedge host_clk);
    end
  endtask

  // reset starts from the answer cycle to past the host capture, short and full lengths
  integer lengths [0:5];
  integer length_index;
  integer offset;
  integer last_offset;
  integer which;
  integer period_index;

  initial begin
    lengths[0] = 1;
    lengths[1] = 2;
    lengths[2] = 3;
    lengths[3] = 4;
    lengths[4] = 17;
    lengths[5] = 34;
    repeat (4) @(negedge host_clk);
    host_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    repeat (6) @(negedge host_clk);

    for (period_index = 0; period_index < 2; period_index = period_index + 1) begin
      fe_period = period_index == 0 ? 941 : 1882;
      proc_period = period_index == 0 ? 941 : 1303;
      for (which = STATUS; which <= REQUEST; which = which + 1) begin
        last_offset = 3 * 2 * HOST_HALF / (which == STATUS ? fe_period : proc_period) + 3;
        for (length_index = 0; length_index < 6; length_index = length_index + 1) begin
          for (offset = 0; offset <= last_offset; offset = offset + 1) begin
            select = offset % 5 == 4 ? 4'b1000 : 4'd2 + offset % 3;
            ready_delay = offset % 2 == 0 ? 0 : 24;
            latency = 1 + offset % 4;
            read_with_reset(which, offset, lengths[length_index]);
            read_with_reset(which, 0, 0);
          end
        end
      end
    end

    $display("crossing resets: %0d reads, %0d words from before the reset or without one, %0d answered again after it, %0d cleared counts",
             trials, early, late, cleared);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d at the status crossing, %0d at the request crossing", errors, status_errors,
               request_errors);
    end
    $finish;
  end

  initial begin
    #(400000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
