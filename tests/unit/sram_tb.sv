// Unit bench for the SRAM wrappers and the clock gate
module sram_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         scan_en = 1'b0;
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = 8'd0;
  logic [255:0] write_data = '0;
  logic [255:0] wide_read_data;
  logic [127:0] narrow_read_data;

  sram_256x256 u_wide (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (wide_read_data)
  );

  sram_256x128 u_narrow (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (narrow_read_data)
  );

  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned reads = 0;
  int unsigned idle_cycles = 0;
  int unsigned macro_edges = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge u_wide.macro_clk) begin
    macro_edges++;
  end

  // Reference memory and the expected read port
  logic [255:0] memory[256];
  bit           written[256];
  bit           read_pending = 1'b0;
  bit           output_known = 1'b0;
  logic [255:0] output_expected;
  int unsigned  enabled_cycles = 0;

  always @(posedge clk) begin
    cycle++;

    // Data of the last enabled read, held while the macro is idle
    if (output_known) begin
      if (wide_read_data !== output_expected) begin
        fail($sformatf("256-bit read %h expected %h", wide_read_data, output_expected));
      end
      if (narrow_read_data !== output_expected[127:0]) begin
        fail($sformatf("128-bit read %h expected %h", narrow_read_data, output_expected[127:0]));
      end
      if (read_pending) begin
        reads++;
      end else begin
        idle_cycles++;
      end
    end

    // This edge
    read_pending = 1'b0;
    if (enable || scan_en) begin
      enabled_cycles++;
    end
    if (enable && write_enable) begin
      memory[address] = write_data;
      written[address] = 1'b1;
      output_known = 1'b0;
    end else if (enable && written[address]) begin
      output_expected = memory[address];
      output_known = 1'b1;
      read_pending = 1'b1;
    end else if (enable || scan_en) begin
      output_known = 1'b0;
    end

    // Next cycle: writes, reads and idle cycles at random, in a small address
    // range so that words are overwritten often
    enable <= ($urandom_range(0, 2) != 0);
    write_enable <= ($urandom_range(0, 2) == 0);
    address <= 8'($urandom_range(0, 31)) + 8'(($urandom_range(0, 7)) * 32);
    write_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  initial begin
    int unsigned edges_before;
    int unsigned enabled_before;
    void'($urandom(5));
    repeat (20000) @(posedge clk);

    // The macro clock runs only in enabled cycles, and always while scan_en is high
    @(negedge clk);
    edges_before = macro_edges;
    enabled_before = enabled_cycles;
    repeat (2000) @(posedge clk);
    @(negedge clk);
    if (macro_edges - edges_before != enabled_cycles - enabled_before) begin
      fail($sformatf("%0d macro clock edges in %0d enabled cycles", macro_edges - edges_before,
                     enabled_cycles - enabled_before));
    end
    scan_en = 1'b1;
    edges_before = macro_edges;
    repeat (100) @(posedge clk);
    @(negedge clk);
    if (macro_edges - edges_before != 100) begin
      fail($sformatf("%0d macro clock edges in 100 scan cycles", macro_edges - edges_before));
    end
    scan_en = 1'b0;

    $display("%0d reads checked, %0d idle cycles checked, %0d macro clock edges", reads, idle_cycles, macro_edges);
    if (reads < 5000 || idle_cycles < 2000) begin
      fail("too few reads or idle cycles");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
