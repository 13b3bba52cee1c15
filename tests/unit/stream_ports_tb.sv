// Unit bench for stream_in and stream_out
module stream_ports_tb;

  localparam int WIDTH = 129;
  localparam int TRAFFIC_CYCLES = 40000;
  localparam int PHASE_CYCLES = 1000;
  localparam int FULL_RATE_CYCLES = 500;

  logic clk = 1'b0;
  logic port_rst = 1'b1;
  logic rst = 1'b1;

  // The logic's reset follows the ports' reset by one cycle, as from reset_sync
  always @(posedge clk) rst <= port_rst;

  always #1 clk = ~clk;

  // Stream in: bench source on the pins, bench sink on the core side
  logic             in_pin_valid = 1'b0;
  logic             in_pin_ready;
  logic [WIDTH-1:0] in_pin_data = '0;
  logic             in_core_valid;
  logic             in_core_ready = 1'b0;
  logic [WIDTH-1:0] in_core_data;

  stream_in #(.WIDTH(WIDTH)) u_stream_in (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .pin_valid  (in_pin_valid),
    .pin_ready  (in_pin_ready),
    .pin_data   (in_pin_data),
    .core_valid (in_core_valid),
    .core_ready (in_core_ready),
    .core_data  (in_core_data)
  );

  // Stream out: bench source on the core side, bench sink on the pins
  logic             out_core_valid = 1'b0;
  logic             out_core_ready;
  logic [WIDTH-1:0] out_core_data = '0;
  logic             out_pin_valid;
  logic             out_pin_ready = 1'b0;
  logic [WIDTH-1:0] out_pin_data;

  stream_out #(.WIDTH(WIDTH)) u_stream_out (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .core_valid (out_core_valid),
    .core_ready (out_core_ready),
    .core_data  (out_core_data),
    .pin_valid  (out_pin_valid),
    .pin_ready  (out_pin_ready),
    .pin_data   (out_pin_data)
  );

  // Word contents
  function automatic logic [WIDTH-1:0] make_word(input int unsigned number, input int unsigned port);
    logic [63:0] mixed;
    mixed = {32'(number) * 32'h9E3779B1, 32'(number) ^ 32'(port << 28)};
    return {number[0], mixed, 32'(port), 32'(number)};
  endfunction

  // Settings of the current phase, in percent
  int unsigned valid_percent = 50;
  int unsigned ready_percent = 50;
  bit          full_rate = 1'b0;

  function automatic bit chance(input int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Scoreboards and counters
  logic [WIDTH-1:0] in_expected[$];
  logic [WIDTH-1:0] out_expected[$];
  int unsigned      in_sent = 0;
  int unsigned      out_sent = 0;
  int unsigned      in_pin_transfers = 0;
  int unsigned      in_core_transfers = 0;
  int unsigned      out_core_transfers = 0;
  int unsigned      out_pin_transfers = 0;
  int unsigned      errors = 0;
  int unsigned      cycle = 0;
  int unsigned      resets = 0;
  int unsigned      needless_stalls = 0;
  bit               rst_last = 1'b1;
  bit               in_core_ready_last = 1'b0;
  bit               out_pin_ready_last = 1'b0;
  bit               in_core_stalled = 1'b0;
  logic [WIDTH-1:0] in_core_stalled_data;
  bit               out_pin_stalled = 1'b0;
  logic [WIDTH-1:0] out_pin_stalled_data;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    bit in_pin_take;
    bit in_core_take;
    bit out_core_take;
    bit out_pin_take;
    logic [WIDTH-1:0] expected;

    cycle++;
    in_pin_take = in_pin_valid & in_pin_ready;
    in_core_take = in_core_valid & in_core_ready;
    out_core_take = out_core_valid & out_core_ready;
    out_pin_take = out_pin_valid & out_pin_ready;

    // Nothing accepted or offered in reset and in the first cycle after
    if (rst | rst_last) begin
      if (in_pin_ready | in_core_valid | out_core_ready | out_pin_valid) begin
        fail($sformatf("handshake during reset: in_pin_ready %0b in_core_valid %0b out_core_ready %0b out_pin_valid %0b rst %0b",
                       in_pin_ready, in_core_valid, out_core_ready, out_pin_valid, rst));
      end
    end

    // Hold rule on both offered sides
    if (!rst && in_core_stalled && (!in_core_valid || in_core_data !== in_core_stalled_data)) begin
      fail("stream_in changed a stalled core word");
    end
    if (!rst && out_pin_stalled && (!out_pin_valid || out_pin_data !== out_pin_stalled_data)) begin
      fail("stream_out changed a stalled pin word");
    end
    in_core_stalled = in_core_valid & ~in_core_ready;
    in_core_stalled_data = in_core_data;
    out_pin_stalled = out_pin_valid & ~out_pin_ready;
    out_pin_stalled_data = out_pin_data;

    // Scoreboards
    if (in_pin_take) begin
      in_expected.push_back(in_pin_data);
      in_pin_transfers++;
    end
    if (in_core_take) begin
      in_core_transfers++;
      if (in_expected.size() == 0) begin
        fail("stream_in delivered a word that was never accepted");
      end else begin
        expected = in_expected.pop_front();
        if (in_core_data !== expected) begin
          fail($sformatf("stream_in order: got %h expected %h", in_core_data, expected));
        end
      end
    end
    if (out_core_take) begin
      out_expected.push_back(out_core_data);
      out_core_transfers++;
    end
    if (out_pin_take) begin
      out_pin_transfers++;
      if (out_expected.size() == 0) begin
        fail("stream_out offered a word that was never accepted");
      end else begin
        expected = out_expected.pop_front();
        if (out_pin_data !== expected) begin
          fail($sformatf("stream_out order: got %h expected %h", out_pin_data, expected));
        end
      end
    end
    if (in_expected.size() > 2) begin
      fail($sformatf("stream_in holds %0d words", in_expected.size()));
    end
    if (out_expected.size() > 2) begin
      fail($sformatf("stream_out holds %0d words", out_expected.size()));
    end

    // A port whose sink was ready in the last cycle has an empty skid register
    if (!rst && !rst_last && in_core_ready_last && !in_pin_ready) begin
      needless_stalls++;
    end
    if (!rst && !rst_last && out_pin_ready_last && !out_core_ready) begin
      needless_stalls++;
    end
    in_core_ready_last = in_core_ready;
    out_pin_ready_last = out_pin_ready;

    // Reset drops every held word
    if (rst) begin
      in_expected.delete();
      out_expected.delete();
    end
    rst_last = rst;

    // Sources keep a stalled word, otherwise offer the next one at random
    if (in_pin_take) begin
      in_sent++;
    end
    if (!(in_pin_valid & ~in_pin_take)) begin
      in_pin_valid <= full_rate | chance(valid_percent);
      in_pin_data <= make_word(in_sent, 1);
    end
    if (out_core_take) begin
      out_sent++;
    end
    if (!(out_core_valid & ~out_core_take)) begin
      out_core_valid <= full_rate | chance(valid_percent);
      out_core_data <= make_word(out_sent, 2);
    end

    // Sinks
    in_core_ready <= full_rate | chance(ready_percent);
    out_pin_ready <= full_rate | chance(ready_percent);
  end

  // Sequence
  initial begin
    static int unsigned percents[5] = '{10, 50, 90, 100, 70};
    int unsigned in_before;
    int unsigned out_before;
    int unsigned in_core_before;
    int unsigned out_core_before;

    void'($urandom(7));
    repeat (5) @(posedge clk);
    @(negedge clk) port_rst = 1'b0;

    // Random traffic with resets in mid-traffic
    for (int phase = 0; phase < TRAFFIC_CYCLES / PHASE_CYCLES; phase++) begin
      valid_percent = percents[$urandom_range(4)];
      ready_percent = percents[$urandom_range(4)];
      for (int step = 0; step < PHASE_CYCLES; step++) begin
        @(posedge clk);
        if (step == PHASE_CYCLES / 2 && phase % 3 == 1) begin
          @(negedge clk) port_rst = 1'b1;
          resets++;
          repeat ($urandom_range(1, 6)) @(posedge clk);
          @(negedge clk) port_rst = 1'b0;
        end
      end
    end

    // Full throughput with both sides always willing
    full_rate = 1'b1;
    repeat (10) @(posedge clk);
    in_before = in_pin_transfers;
    out_before = out_pin_transfers;
    in_core_before = in_core_transfers;
    out_core_before = out_core_transfers;
    repeat (FULL_RATE_CYCLES) @(posedge clk);
    if (in_pin_transfers - in_before != FULL_RATE_CYCLES || in_core_transfers - in_core_before != FULL_RATE_CYCLES) begin
      fail($sformatf("stream_in full rate: %0d in, %0d out of %0d cycles",
                     in_pin_transfers - in_before, in_core_transfers - in_core_before, FULL_RATE_CYCLES));
    end
    if (out_core_transfers - out_core_before != FULL_RATE_CYCLES || out_pin_transfers - out_before != FULL_RATE_CYCLES) begin
      fail($sformatf("stream_out full rate: %0d in, %0d out of %0d cycles",
                     out_core_transfers - out_core_before, out_pin_transfers - out_before, FULL_RATE_CYCLES));
    end

    // Reset at full rate, then the first cycle after it
    @(negedge clk) port_rst = 1'b1;
    resets++;
    repeat (3) @(posedge clk);
    @(negedge clk) port_rst = 1'b0;
    repeat (20) @(posedge clk);
    full_rate = 1'b0;

    if (needless_stalls != 0) begin
      fail($sformatf("%0d stalls although the sink was ready in the cycle before", needless_stalls));
    end
    if (in_core_transfers < TRAFFIC_CYCLES / 4 || out_pin_transfers < TRAFFIC_CYCLES / 4) begin
      fail($sformatf("too little traffic: %0d and %0d words", in_core_transfers, out_pin_transfers));
    end

    $display("stream_in: %0d words accepted, %0d delivered; stream_out: %0d accepted, %0d delivered; %0d resets",
             in_pin_transfers, in_core_transfers, out_core_transfers, out_pin_transfers, resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
