// Unit bench for sync_2ff and reset_sync
module sync_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Synchronizer, 3 bits wide
  logic       sync_rst = 1'b1;
  logic [2:0] sync_d = 3'd0;
  logic [2:0] sync_q;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // Reset synchronizer
  logic rst_n_pin = 1'b0;
  logic scan_mode = 1'b0;
  logic rst;
  logic port_rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .scan_mode (scan_mode),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  int unsigned errors = 0;
  int unsigned cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Reference: d and rst as sampled at each edge
  logic [2:0] d_history[3];
  bit         rst_history[3];

  always @(posedge clk) begin
    cycle++;

    // q is d from two edges back, and 0 when either of those edges saw rst
    if (cycle > 3) begin
      logic [2:0] expected;
      expected = (rst_history[0] || rst_history[1]) ? 3'd0 : d_history[1];
      if (sync_q !== expected) begin
        fail($sformatf("sync_2ff q %b expected %b", sync_q, expected));
      end
    end
    d_history[1] = d_history[0];
    d_history[0] = sync_d;
    rst_history[1] = rst_history[0];
    rst_history[0] = sync_rst;
    sync_d <= 3'($urandom);
    sync_rst <= ($urandom_range(0, 15) == 0);
  end

  // Reset synchronizer: pin changes between edges and at random points
  // Expected {port_rst, rst}
  task automatic check_reset(input bit [1:0] expected, input string when);
    if ({port_rst, rst} !== expected) begin
      fail($sformatf("reset_sync port_rst %b rst %b %s", port_rst, rst, when));
    end
  endtask

  initial begin
    void'($urandom(3));
    repeat (4) @(posedge clk);
    check_reset(2'b11, "with the pin held low");

    for (int i = 0; i < 200; i++) begin
      // Release: port_rst falls at the second edge and rst at the third
      @(negedge clk);
      #($urandom_range(0, 4));
      rst_n_pin = 1'b1;
      @(posedge clk);
      #1;
      check_reset(2'b11, "one edge after release");
      @(posedge clk);
      #1;
      check_reset(2'b01, "two edges after release");
      @(posedge clk);
      #1;
      check_reset(2'b00, "three edges after release");
      repeat ($urandom_range(0, 5)) @(posedge clk);
      #1;
      check_reset(2'b00, "while released");

      // Assertion is synchronized the same way
      @(negedge clk);
      #($urandom_range(0, 4));
      rst_n_pin = 1'b0;
      @(posedge clk);
      #1;
      check_reset(2'b00, "one edge after assertion");
      @(posedge clk);
      #1;
      check_reset(2'b10, "two edges after assertion");
      @(posedge clk);
      #1;
      check_reset(2'b11, "three edges after assertion");
      repeat ($urandom_range(2, 5)) @(posedge clk);
    end

    // Scan mode passes the pin straight through
    scan_mode = 1'b1;
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(1, 13));
      rst_n_pin = 1'($urandom_range(0, 1));
      #1;
      check_reset({2{~rst_n_pin}}, "in scan mode");
    end
    scan_mode = 1'b0;

    repeat (200) @(posedge clk);
    $display("%0d synchronizer cycles, 200 reset pulses", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
