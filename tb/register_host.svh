// Register host on cfg_clk

localparam logic [7:0] REG_ID          = 8'h00;
localparam logic [7:0] REG_CONTROL     = 8'h01;
localparam logic [7:0] REG_STATUS      = 8'h02;
localparam logic [7:0] REG_PASS_CYCLES = 8'h03;
localparam logic [7:0] REG_BATCH_COUNT = 8'h04;

localparam int STATUS_RESET   = 0;
localparam int STATUS_RUNNING = 1;
localparam int STATUS_X       = 2;
localparam int STATUS_DY      = 3;
localparam int STATUS_W1_ROW  = 4;
localparam int STATUS_W1_COL  = 5;
localparam int STATUS_W2_ROW  = 6;
localparam int STATUS_W2_COL  = 7;

localparam int PASS_NONE = 0;
localparam int PASS_F1   = 1;
localparam int PASS_F2   = 2;
localparam int PASS_G2   = 3;
localparam int PASS_EH   = 4;
localparam int PASS_G1   = 5;
localparam int PASS_EX   = 6;

bit host_busy = 1'b0;
logic [31:0] control_written = 32'h0;

task automatic host_lock();
  while (host_busy)
    @(posedge cfg_clk);
  host_busy = 1'b1;
endtask

task automatic host_unlock();
  host_busy = 1'b0;
endtask

// Host steps run 1 ns after each cfg_clk edge, so the host samples what the
// tile registered at that edge and drives its request well before the next.
task automatic cfg_step();
  @(posedge cfg_clk);
  #1;
endtask

// Four-phase access. The tile sees the request at the first edge after it is
// raised, and its ack must come from that edge or one of the next three.
// Once the request falls, the ack must be low after the second edge.
task automatic cfg_access(input bit write, input logic [7:0] index, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  int edges;
  host_lock();
  cfg_step();
  cfg_req = 1'b1;
  cfg_we = write;
  cfg_addr = index;
  cfg_wdata = wdata;

  edges = 0;
  do begin
    cfg_step();
    edges++;
  end while (!cfg_ack && edges < 4);
  if (!cfg_ack) begin
    fail($sformatf("register %s of index 0x%02h got no cfg_ack within four cycles",
                   write ? "write" : "read", index));
    cfg_req = 1'b0;
    rdata = 32'h0;
    repeat (4) cfg_step();
    host_unlock();
    return;
  end
  rdata = cfg_rdata;
  cfg_req = 1'b0;
  cfg_we = 1'b0;
  cfg_addr = 8'($urandom);
  cfg_wdata = $urandom;

  edges = 0;
  while (cfg_ack && edges < 2) begin
    if (!write && cfg_rdata !== rdata)
      fail($sformatf("cfg_rdata of index 0x%02h changed from %08h to %08h while cfg_ack was high",
                     index, rdata, cfg_rdata));
    cfg_step();
    edges++;
  end
  if (cfg_ack)
    fail($sformatf("cfg_ack of index 0x%02h still high two cycles after the request fell", index));
  host_unlock();
endtask

task automatic cfg_read(input logic [7:0] index, output logic [31:0] value);
  cfg_access(1'b0, index, 32'h0, value);
endtask

task automatic cfg_write(input logic [7:0] index, input logic [31:0] value);
  logic [31:0] unused;
  cfg_access(1'b1, index, value, unused);
  if (index == REG_CONTROL)
    control_written = value;
endtask

task automatic cfg_expect(input logic [7:0] index, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
  logic [31:0] value;
  cfg_read(index, value);
  if ((value & mask) !== (expected & mask))
    fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h",
                   what, index, value, expected, mask));
endtask

// Read until the masked value matches, because the core's values reach the
// register side with a delay of up to 16 cfg_clk cycles
task automatic cfg_wait_for(input logic [7:0] index, input logic [31:0] mask, input logic [31:0] expected,
                            input int tries, input string what);
  logic [31:0] value;
  for (int i = 0; i < tries; i++) begin
    cfg_read(index, value);
    if ((value & mask) === (expected & mask))
      return;
  end
  fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h",
                 what, index, value, expected, mask));
endtask

// Request held for some cycles without an ack, then withdrawn
task automatic cfg_request_ignored(input int cycles, input string what);
  host_lock();
  cfg_step();
  cfg_req = 1'b1;
  cfg_we = 1'b0;
  cfg_addr = REG_ID;
  repeat (cycles) begin
    cfg_step();
    if (cfg_ack)
      fail($sformatf("%s: cfg_ack rose for a request made during the register port reset", what));
  end
  cfg_req = 1'b0;
  repeat (3) cfg_step();
  host_unlock();
endtask

// ID, read-only and unused registers, CONTROL read-back
task automatic check_registers_at_start();
  logic [31:0] id;
  cfg_read(REG_ID, id);
  if (id[31:16] !== 16'h4D4C || id[15:8] !== 8'h01)
    fail($sformatf("ID reads %08h, expected 4D4C01xx", id));
  dot_units = int'(id[7:0]);
  if (dot_units != 4 && dot_units != 2)
    fatal($sformatf("ID gives DOT_UNITS = %0d, expected 2 or 4", dot_units));

  cfg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
  cfg_expect(REG_STATUS, 32'h7FF, 32'h0, "STATUS after reset");
  cfg_expect(REG_PASS_CYCLES, 32'hFFFF, 32'h0, "PASS_CYCLES after reset");
  cfg_expect(REG_BATCH_COUNT, 32'hFFFFFFFF, 32'h0, "BATCH_COUNT after reset");
  cfg_expect(8'h05, 32'hFFFFFFFF, 32'h0, "unused index 0x05");
  cfg_expect(8'h80, 32'hFFFFFFFF, 32'h0, "unused index 0x80");
  cfg_expect(8'hFF, 32'hFFFFFFFF, 32'h0, "unused index 0xFF");

  cfg_write(REG_ID, 32'hFFFFFFFF);
  cfg_write(REG_STATUS, 32'hFFFFFFFF);
  cfg_write(REG_PASS_CYCLES, 32'hFFFFFFFF);
  cfg_write(REG_BATCH_COUNT, 32'hFFFFFFFF);
  cfg_write(8'h05, 32'hFFFFFFFF);
  cfg_write(8'hFF, 32'hFFFFFFFF);
  cfg_expect(REG_ID, 32'hFFFFFFFF, id, "ID after a write");
  cfg_expect(REG_STATUS, 32'h7FF, 32'h0, "STATUS after a write");
  cfg_expect(REG_PASS_CYCLES, 32'hFFFF, 32'h0, "PASS_CYCLES after a write");
  cfg_expect(REG_BATCH_COUNT, 32'hFFFFFFFF, 32'h0, "BATCH_COUNT after a write");
  cfg_expect(8'h05, 32'hFFFFFFFF, 32'h0, "unused index 0x05 after a write");
  cfg_expect(8'hFF, 32'hFFFFFFFF, 32'h0, "unused index 0xFF after a write");

  cfg_write(REG_CONTROL, 32'hFFFFFFFE);
  cfg_expect(REG_CONTROL, 32'h3, 32'h2, "CONTROL read-back");
  cfg_write(REG_CONTROL, 32'h0);
  cfg_expect(REG_CONTROL, 32'h3, 32'h0, "CONTROL read-back");
endtask
