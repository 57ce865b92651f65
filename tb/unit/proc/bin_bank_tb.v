// Unit testbench of one bank pair (bin_bank A and B) against a behavioural reference
`timescale 1ps / 1ps

module bin_bank_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_mode = 1'b0;

  always #470 clk = ~clk;

  // stimulus registers, as the distribution registers would drive them
  reg        update = 1'b0;
  reg        clear = 1'b0;
  reg        read = 1'b0;
  reg [6:0]  bin = 7'd0;
  reg [7:0]  tie_issue = 8'd0;
  reg [7:0]  amplitude_issue = 8'd0;

  // operands reach the banks three cycles after their op, like the pair copy
  reg [7:0]  tie_delay [0:2];
  reg [7:0]  amplitude_delay [0:2];
  wire [7:0] tie = tie_delay[2];
  wire [7:0] amplitude = amplitude_delay[2];
  wire signed [15:0] tie_product = $signed(tie) * $signed(tie);
  wire [14:0] square = tie_product[14:0];

  always @(posedge clk) begin
    tie_delay[0] <= tie_issue;
    tie_delay[1] <= tie_delay[0];
    tie_delay[2] <= tie_delay[1];
    amplitude_delay[0] <= amplitude_issue;
    amplitude_delay[1] <= amplitude_delay[0];
    amplitude_delay[2] <= amplitude_delay[1];
  end

  wire [63:0] word_a;
  wire [63:0] word_b;

  bin_bank #(.BANK_B(0)) dut_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .update    (update),
    .clear     (clear),
    .read      (read),
    .bin       (bin),
    .tie       (tie),
    .amplitude (amplitude),
    .square    (square),
    .read_word (word_a)
  );

  bin_bank #(.BANK_B(1)) dut_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .update    (update),
    .clear     (clear),
    .read      (read),
    .bin       (bin),
    .tie       (tie),
    .amplitude (amplitude),
    .square    (square),
    .read_word (word_b)
  );

  // reference
  localparam [63:0] MASK_A = 64'h0003_FFFF_FFFF_FFFF;
  reg [63:0] reference_a [0:127];
  reg [63:0] reference_b [0:127];

  function [63:0] add_a;
    input [63:0] word;
    input [7:0]  tie_value;
    reg [20:0] count;
    reg [28:0] tie_sum;
    begin
      count = word[20:0] + 21'd1;
      tie_sum = word[49:21] + {{21{tie_value[7]}}, tie_value};
      add_a = {14'd0, tie_sum, count};
    end
  endfunction

  function [63:0] add_b;
    input [63:0] word;
    input [7:0]  tie_value;
    input [7:0]  amplitude_value;
    reg [28:0] amplitude_sum;
    reg [34:0] square_sum;
    reg signed [15:0] product;
    begin
      product = $signed(tie_value) * $signed(tie_value);
      amplitude_sum = word[28:0] + {{21{amplitude_value[7]}}, amplitude_value};
      square_sum = word[63:29] + {20'd0, product[14:0]};
      add_b = {square_sum, amplitude_sum};
    end
  endfunction

  // expected writes, in issue order
  reg [6:0]  expect_bin [0:255];
  reg [63:0] expect_a [0:255];
  reg [63:0] expect_b [0:255];
  integer    expect_head = 0;
  integer    expect_tail = 0;
  reg        score_writes = 1'b1;

  integer errors = 0;
  integer writes_checked = 0;
  integer reads_checked = 0;
  integer forwards_result = 0;
  integer forwards_older = 0;
  integer forwards_oldest = 0;

  always @(posedge clk) begin
    if (rst_n && score_writes && dut_a.result_write) begin
      if (expect_head == expect_tail) begin
        errors = errors + 1;
        $display("FAIL unexpected write of bin %0d", dut_a.result_bin);
      end else begin
        if (dut_a.result_bin !== expect_bin[expect_head[7:0]]
            || dut_a.write_word !== expect_a[expect_head[7:0]]
            || dut_b.result_bin !== expect_bin[expect_head[7:0]]
            || dut_b.write_word !== expect_b[expect_head[7:0]]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("FAIL write bin %0d: A %h expected %h, B %h expected %h",
                     dut_a.result_bin, dut_a.write_word, expect_a[expect_head[7:0]],
                     dut_b.write_word, expect_b[expect_head[7:0]]);
          end
        end
        expect_head = expect_head + 1;
        writes_checked = writes_checked + 1;
      end
    end
    if (dut_a.result_write !== dut_b.result_write) begin
      errors = errors + 1;
      $display("FAIL banks disagree on a write");
    end
    if (dut_b.take_result) forwards_result = forwards_result + 1;
    if (dut_b.take_older) forwards_older = forwards_older + 1;
    if (dut_b.take_oldest) forwards_oldest = forwards_oldest + 1;
  end

  // read checks, three cycles after the read op
  reg       check_delay [0:2];
  reg [6:0] check_bin [0:2];

  initial begin
    check_delay[0] = 1'b0;
    check_delay[1] = 1'b0;
    check_delay[2] = 1'b0;
  end

  always @(posedge clk) begin
    if (check_delay[2]) begin
      reads_checked = reads_checked + 1;
      if (word_a !== reference_a[check_bin[2]] || word_b !== reference_b[check_bin[2]]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("FAIL read bin %0d: A %h expected %h, B %h expected %h", check_bin[2],
                   word_a, reference_a[check_bin[2]], word_b, reference_b[check_bin[2]]);
        end
      end
    end
    check_delay[0] <= read;
    check_bin[0] <= bin;
    check_delay[1] <= check_delay[0];
    check_bin[1] <= check_bin[0];
    check_delay[2] <= check_delay[1];
    check_bin[2] <= check_bin[1];
  end

  // operations
  integer seed = 1;
  integer index;
  integer cycle;
  reg [6:0] hot [0:2];
  reg [7:0] random_byte;

  task idle;
    begin
      update <= 1'b0;
      clear <= 1'b0;
      read <= 1'b0;
      @(posedge clk);
    end
  endtask

  task issue_update;
    input [6:0] target;
    input [7:0] tie_value;
    input [7:0] amplitude_value;
    begin
      update <= 1'b1;
      clear <= 1'b0;
      read <= 1'b0;
      bin <= target;
      tie_issue <= tie_value;
      amplitude_issue <= amplitude_value;
      reference_a[target] = add_a(reference_a[target], tie_value);
      reference_b[target] = add_b(reference_b[target], tie_value, amplitude_value);
      expect_bin[expect_tail[7:0]] = target;
      expect_a[expect_tail[7:0]] = reference_a[target];
      expect_b[expect_tail[7:0]] = reference_b[target];
      expect_tail = expect_tail + 1;
      @(posedge clk);
    end
  endtask

  // Operands of a clear are zero, as the proc pipeline sends them.
  task issue_clear;
    input [6:0] target;
    begin
      update <= 1'b0;
      clear <= 1'b1;
      read <= 1'b0;
      bin <= target;
      tie_issue <= 8'd0;
      amplitude_issue <= 8'd0;
      reference_a[target] = 64'd0;
      reference_b[target] = 64'd0;
      expect_bin[expect_tail[7:0]] = target;
      expect_a[expect_tail[7:0]] = 64'd0;
      expect_b[expect_tail[7:0]] = 64'd0;
      expect_tail = expect_tail + 1;
      @(posedge clk);
    end
  endtask

  task issue_read;
    input [6:0] target;
    begin
      update <= 1'b0;
      clear <= 1'b0;
      read <= 1'b1;
      bin <= target;
      @(posedge clk);
    end
  endtask

  task drain;
    begin
      for (index = 0; index < 8; index = index + 1) begin
        idle;
      end
    end
  endtask

  task read_all;
    begin
      drain;
      for (index = 0; index < 128; index = index + 1) begin
        issue_read(index[6:0]);
      end
      drain;
    end
  endtask

  task pick_target;
    output [6:0] target;
    begin
      if (($random(seed) & 3) != 0) begin
        target = hot[($random(seed) & 32'h7fff_ffff) % 3];
      end else begin
        target = $random(seed);
      end
    end
  endtask

  reg [6:0] target;
  reg [63:0] scan_previous;
  reg [63:0] scan_expected;

  // fault injection shows that the checks see a missing forward
  reg [255:0] fault;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "result") begin
      force dut_b.take_result = 1'b0;
    end
    if (fault == "oldest") begin
      force dut_a.take_oldest = 1'b0;
    end

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // random words exercise the field boundaries
    for (index = 0; index < 128; index = index + 1) begin
      reference_a[index] = {$random(seed), $random(seed)} & MASK_A;
      reference_b[index] = {$random(seed), $random(seed)};
      dut_a.u_sram.u_macro.memory[index] = reference_a[index];
      dut_b.u_sram.u_macro.memory[index] = reference_b[index];
    end
    read_all;

    // back-to-back updates around three hot bins
    hot[0] = $random(seed);
    hot[1] = $random(seed);
    hot[2] = $random(seed);
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      if (cycle % 500 == 0) begin
        hot[cycle / 500 % 3] = $random(seed);
      end
      random_byte = $random(seed);
      if (random_byte < 8'd40) begin
        idle;
      end else begin
        pick_target(target);
        issue_update(target, $random(seed), $random(seed));
      end
    end
    read_all;

    // clear, then hit the last cleared bins at once
    for (index = 0; index < 128; index = index + 1) begin
      issue_clear(index[6:0]);
    end
    issue_update(7'd127, 8'h80, 8'h7f);
    issue_update(7'd126, 8'h01, 8'h80);
    issue_update(7'd125, 8'hff, 8'h01);
    issue_update(7'd127, 8'h7f, 8'hff);
    issue_update(7'd124, 8'h12, 8'h34);
    read_all;

    // clears and updates mixed
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      random_byte = $random(seed);
      pick_target(target);
      if (random_byte < 8'd30) begin
        idle;
      end else if (random_byte < 8'd70) begin
        issue_clear(target);
      end else begin
        issue_update(target, $random(seed), $random(seed));
      end
    end
    read_all;

    // scan mode: the read register captures the write data and writes are blocked
    score_writes = 1'b0;
    scan_mode <= 1'b1;
    @(posedge clk);
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      scan_previous = dut_b.write_word;
      update <= 1'b1;
      clear <= 1'b0;
      read <= 1'b0;
      bin <= $random(seed);
      tie_issue <= $random(seed);
      amplitude_issue <= $random(seed);
      @(posedge clk);
      #1;
      if (dut_b.data_word !== scan_previous) begin
        errors = errors + 1;
        $display("FAIL scan mode read data %h, write data was %h", dut_b.data_word, scan_previous);
      end
    end
    update <= 1'b0;
    drain;
    scan_mode <= 1'b0;
    drain;
    score_writes = 1'b1;
    read_all;

    if (writes_checked < 6000 || reads_checked != 640 || forwards_result < 100
        || forwards_older < 100 || forwards_oldest < 100) begin
      errors = errors + 1;
      $display("FAIL coverage: writes %0d reads %0d forwards %0d %0d %0d", writes_checked,
               reads_checked, forwards_result, forwards_older, forwards_oldest);
    end
    if (expect_head != expect_tail) begin
      errors = errors + 1;
      $display("FAIL %0d writes missing", expect_tail - expect_head);
    end
    $display("writes %0d, reads %0d, forwards from result %0d, older %0d, oldest %0d",
             writes_checked, reads_checked, forwards_result, forwards_older, forwards_oldest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
