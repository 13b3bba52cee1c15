// Self-checking testbench of dot_unit on the model's case files
module dot_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_RESULTS = 1 << 15;
  localparam int LATENCY = 7;
  localparam int TIMEOUT_CYCLES = 1 << 22;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         operand_valid;
  logic         operand_first;
  logic         operand_last;
  logic [127:0] broadcast;
  logic [127:0] stationary;
  logic         result_valid;
  logic [31:0]  result;

  dot_unit dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .broadcast     (broadcast),
    .stationary    (stationary),
    .result_valid  (result_valid),
    .result        (result)
  );

  initial begin
    clk = 1'b0;
    forever #0.588 clk = !clk;
  end

  // Case files and run state
  logic [255:0] operands [MAX_LINES];
  logic [31:0]  expected [MAX_RESULTS];
  string        input_file;
  string        output_file;
  int           groups;
  int           lines;
  int           results;
  int           seed;
  int           cycle;
  int           pending_cycle [$];
  int           pending_index [$];
  int           received;
  int           errors;
  logic         checking;

  // One clock cycle of input. The inputs change a clock-to-output delay after
  // the edge, so they never race the gated clock in the simulator. A last group
  // records its cycle and the index of its expected result. A reset drops every
  // result that would appear after the cycle in which it is asserted.
  task automatic present(input logic valid, input logic first, input logic last, input logic [255:0] data, input int index, input logic reset);
    @(posedge clk);
    cycle = cycle + 1;
    #0.05;
    rst = reset;
    operand_valid = valid;
    operand_first = first;
    operand_last = last;
    broadcast = data[255:128];
    stationary = data[127:0];
    if (reset) begin
      while (pending_cycle.size() > 0 && pending_cycle[$] + LATENCY > cycle) begin
        void'(pending_cycle.pop_back());
        void'(pending_index.pop_back());
      end
    end else if (valid && last) begin
      pending_cycle.push_back(cycle);
      pending_index.push_back(index);
    end
  endtask

  // Idle cycle with junk on every qualified input
  task automatic idle(input logic reset);
    logic [255:0] junk;
    for (int i = 0; i < 8; i++) begin
      junk[32*i +: 32] = $urandom();
    end
    present(reset, junk[0], junk[1], junk, -1, reset);
  endtask

  // Block b, line 4g + k is group g of slot k
  task automatic present_block(input int block);
    for (int line = 0; line < 4 * groups; line++) begin
      present(1'b1, line / 4 == 0, line / 4 == groups - 1, operands[block * 4 * groups + line], 4 * block + line % 4, 1'b0);
    end
  endtask

  function automatic int gap_length();
    int kind;
    kind = $urandom_range(3, 0);
    if (kind == 0) begin
      return 0;
    end else if (kind == 1) begin
      return $urandom_range(4, 1);
    end else if (kind == 2) begin
      return $urandom_range(12, 5);
    end
    return $urandom_range(40, 13);
  endfunction

  // Results, sampled in the middle of the cycle
  always @(negedge clk) begin
    if (checking) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
        $display("ERROR cycle %0d: result_valid is unknown", cycle);
        errors++;
      end else if (result_valid) begin
        if (pending_cycle.size() == 0) begin
          $display("ERROR cycle %0d: result with no last group in flight", cycle);
          errors++;
        end else begin
          int presented;
          int index;
          presented = pending_cycle.pop_front();
          index = pending_index.pop_front();
          if (cycle - presented != LATENCY) begin
            $display("ERROR cycle %0d: result %0d after %0d cycles, expected %0d", cycle, received, cycle - presented, LATENCY);
            errors++;
          end
          if (result !== expected[index]) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d: result %0d (block %0d slot %0d) is %08h, expected %08h", cycle, received, index / 4, index % 4, result, expected[index]);
            end
            errors++;
          end
        end
        received++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("in=%s", input_file) || !$value$plusargs("out=%s", output_file) || !$value$plusargs("groups=%d", groups) || !$value$plusargs("lines=%d", lines) || !$value$plusargs("results=%d", results)) begin
      $display("ERROR: +in, +out, +groups, +lines and +results are required");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (groups < 1 || lines < 4 * groups || lines % (4 * groups) != 0 || lines > MAX_LINES) begin
      $display("ERROR: %0d lines do not make whole blocks of %0d groups", lines, groups);
      $display("BENCH FAIL");
      $finish;
    end
    if (results != 4 * (lines / (4 * groups)) || results > MAX_RESULTS) begin
      $display("ERROR: %0d results for %0d blocks", results, lines / (4 * groups));
      $display("BENCH FAIL");
      $finish;
    end
    if (dut.LATENCY != LATENCY) begin
      $display("ERROR: the unit's latency is %0d, the bench expects %0d", dut.LATENCY, LATENCY);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(input_file, operands, 0, lines - 1);
    $readmemh(output_file, expected, 0, results - 1);
    void'($urandom(seed));

    cycle = 0;
    received = 0;
    errors = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    for (int i = 0; i < 4; i++) begin
      idle(1'b1);
    end
    checking = 1'b1;
    for (int i = 0; i < 3; i++) begin
      idle(1'b0);
    end

    // Blocks back to back, then with random gaps between blocks
    for (int pass = 0; pass < 2; pass++) begin
      for (int block = 0; block < results / 4; block++) begin
        present_block(block);
        if (pass == 1) begin
          for (int i = gap_length(); i > 0; i--) begin
            idle(1'b0);
          end
        end
      end
    end

    // A reset while block 0's results leave: slots 0 and 1 come out before it,
    // slots 2 and 3 are dropped, and so are the groups presented during it.
    // Block 0 then starts again in the first cycle after the reset.
    present_block(0);
    for (int i = 0; i < LATENCY - 3; i++) begin
      idle(1'b0);
    end
    for (int i = 0; i < 3; i++) begin
      idle(1'b1);
    end
    present_block(0);

    for (int i = 0; i < LATENCY + 8; i++) begin
      idle(1'b0);
    end

    $display("%0d of %0d results received, %0d errors", received, 2 * results + 6, errors);
    if (received == 2 * results + 6 && pending_cycle.size() == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 1.176);
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
