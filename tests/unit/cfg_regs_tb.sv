// Unit bench for cfg_regs with reset_sync on both clocks
module cfg_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DOT_UNITS = 4;
  localparam longint CFG_PERIOD = 10000;
  localparam longint CORE_HALF = 651;
  localparam longint STATUS_AGE_LIMIT = 16 * CFG_PERIOD;
  localparam longint COPY_TIMEOUT = 60 * CFG_PERIOD;
  localparam int ATTEMPT_LIMIT = 400;

  // Clocks, unrelated and drifting against each other
  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;

  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #317;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // Reset pins and their synchronizers
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst;
  logic core_rst;

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (1'b0),
    .port_rst  (),
    .rst       (cfg_rst)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .port_rst  (),
    .rst       (core_rst)
  );

  // Device under test
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        control_request = 1'b0;
  logic        control_done;
  logic        control_run;
  logic        control_hold;
  logic        config_in_reset;
  logic [9:0]  core_status = 10'd0;
  logic [15:0] core_pass_cycles = 16'd0;
  logic [31:0] core_batch_count = 32'd0;

  cfg_regs #(.DOT_UNITS(DOT_UNITS)) u_dut (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .control_request  (control_request),
    .control_done     (control_done),
    .control_run      (control_run),
    .control_hold     (control_hold),
    .config_in_reset  (config_in_reset),
    .core_status      (core_status),
    .core_pass_cycles (core_pass_cycles),
    .core_batch_count (core_batch_count)
  );

  // Error reporting
  int unsigned errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // History of CONTROL and of the core's values
  typedef struct {
    longint      time_ps;
    logic [57:0] value;
  } change_t;

  change_t control_log[$];
  change_t core_log[$];

  function automatic bit value_in_window(ref change_t log[$], input logic [57:0] mask, input logic [57:0] value,
                                         input longint from_ps, input longint to_ps, output longint age_ps);
    for (int i = log.size() - 1; i >= 0; i--) begin
      longint ends;
      ends = (i == log.size() - 1) ? to_ps : log[i + 1].time_ps;
      if (ends < from_ps) begin
        return 1'b0;
      end
      if (log[i].time_ps <= to_ps && (log[i].value & mask) == (value & mask)) begin
        age_ps = (ends >= to_ps) ? 0 : to_ps - ends;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [1:0] control_seen = 2'b00;

  always @(posedge cfg_clk) begin
    #1;
    if (control_log.size() == 0 || u_dut.control_value != control_seen) begin
      control_seen = u_dut.control_value;
      control_log.push_back('{$time, {56'd0, u_dut.control_value}});
    end
  end

  // Reset timing seen from each domain
  longint cfg_reset_end_ps = 0;
  longint core_reset_end_ps = 0;
  longint cfg_reset_start_ps = 0;
  longint core_reset_start_ps = 0;

  always @(posedge cfg_rst) begin
    cfg_reset_start_ps = $time;
  end

  always @(negedge cfg_rst) begin
    cfg_reset_end_ps = $time;
  end

  always @(posedge core_rst) begin
    core_reset_start_ps = $time;
  end

  always @(negedge core_rst) begin
    core_reset_end_ps = $time;
  end

  // Engine model: status values, copy requests and their checks
  int unsigned copies = 0;
  int unsigned copies_after_core_reset = 0;
  int unsigned copies_after_cfg_reset = 0;
  longint      copy_request_ps = 0;
  longint      copy_deadline_ps = 0;
  int unsigned change_countdown = 0;
  int unsigned request_countdown = 20;
  bit          done_prev = 1'b0;
  logic [1:0]  copy_prev = 2'b00;
  bit          engine_rst_prev = 1'b1;

  always @(posedge core_clk) begin
    // Status values
    if (core_rst) begin
      core_status <= 10'd0;
      core_pass_cycles <= 16'd0;
      core_batch_count <= 32'd0;
      change_countdown = 0;
    end else if (change_countdown == 0) begin
      logic [9:0]  status_next;
      logic [15:0] pass_next;
      logic [31:0] batch_next;
      status_next = 10'($urandom);
      pass_next = 16'($urandom_range(1, 65535));
      batch_next = core_batch_count + 32'd1;
      core_status <= status_next;
      core_pass_cycles <= pass_next;
      core_batch_count <= batch_next;
      core_log.push_back('{$time, {status_next, pass_next, batch_next}});
      change_countdown = $urandom_range(1, 12);
    end else begin
      change_countdown--;
    end
    if (core_rst && (core_log.size() == 0 || core_log[core_log.size() - 1].value != 58'd0)) begin
      core_log.push_back('{$time, 58'd0});
    end

    // Copy outputs in and after reset
    if (core_rst && engine_rst_prev && (control_run || control_hold || control_done)) begin
      fail("core copy not cleared in core reset");
    end
    if (!core_rst && !control_done && {control_hold, control_run} != copy_prev) begin
      fail("core copy changed without control_done");
    end
    if (control_done && done_prev) begin
      fail("control_done longer than one cycle");
    end
    if (control_done && !control_request) begin
      fail("control_done without a request");
    end
    done_prev = control_done;
    copy_prev = {control_hold, control_run};

    // Copy requests and their freshness. The engine raises its request in the
    // first cycle after its reset, so we look at the first stage of its synchronizer.
    if (core_rst) begin
      control_request <= u_core_reset_sync.sync_stage1;
      copy_request_ps = $time;
      copy_deadline_ps = $time + COPY_TIMEOUT;
    end else if (control_request && control_done) begin
      longint age;
      if (!value_in_window(control_log, 58'h3, {56'd0, control_hold, control_run}, copy_request_ps, $time, age)) begin
        fail($sformatf("stale copy %b, requested at %0t", {control_hold, control_run}, copy_request_ps));
      end
      copies++;
      if (copy_request_ps == core_reset_end_ps) begin
        copies_after_core_reset++;
      end
      if (copy_request_ps < cfg_reset_end_ps + CFG_PERIOD && copy_request_ps > cfg_reset_start_ps) begin
        copies_after_cfg_reset++;
      end
      control_request <= 1'b0;
      request_countdown = $urandom_range(1, 120);
    end else if (!control_request && request_countdown == 0) begin
      control_request <= 1'b1;
      copy_request_ps = $time;
      copy_deadline_ps = $time + COPY_TIMEOUT;
    end else if (!control_request) begin
      request_countdown--;
    end
    if (!cfg_rst_n || !core_rst_n || cfg_rst) begin
      copy_deadline_ps = $time + COPY_TIMEOUT;
    end
    if (control_request && $time > copy_deadline_ps) begin
      fail("copy request hangs");
      copy_deadline_ps = $time + COPY_TIMEOUT;
    end

    // Register-side reset seen as a level
    if (!core_rst && $time > core_reset_end_ps + 4 * CORE_HALF) begin
      if (cfg_rst && $time > cfg_reset_start_ps + 8 * CORE_HALF && !config_in_reset) begin
        fail("config_in_reset low while the register side is in reset");
      end
      if (!cfg_rst && $time > cfg_reset_end_ps + 8 * CORE_HALF && config_in_reset) begin
        fail("config_in_reset high after the register side left reset");
      end
    end
    engine_rst_prev = core_rst;
  end

  // Host model: four-phase accesses and their checks
  logic [1:0]  control_model = 2'b00;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned status_reads = 0;
  int unsigned status_reads_valid = 0;
  int unsigned first_cycle_accesses = 0;
  int unsigned first_cycle_after_core_reset = 0;
  longint      max_status_age_ps = 0;

  bit host_rst_prev = 1'b1;
  bit first_cycle_request = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst && host_rst_prev && cfg_ack) begin
      fail("cfg_ack high in register-side reset");
    end
    if (first_cycle_request && !cfg_ack && !cfg_rst) begin
      fail("access in the first cycle after reset not served");
    end
    first_cycle_request = !cfg_rst && host_rst_prev && cfg_req;
    if (first_cycle_request) begin
      first_cycle_accesses++;
    end
    host_rst_prev = cfg_rst;
  end

  task automatic check_status_read(input logic [7:0] address, input logic [31:0] data, input longint read_ps);
    longint     from_ps;
    longint     age;
    logic [57:0] mask;
    logic [57:0] value;
    bit          zero_allowed;
    from_ps = read_ps - STATUS_AGE_LIMIT;
    case (address)
      8'h02: begin
        mask = {10'h3FF, 48'd0};
        value = {data[10:1], 48'd0};
        if (data[31:11] != 0) begin
          fail("STATUS upper bits set");
        end
      end
      8'h03: begin
        mask = {10'd0, 16'hFFFF, 32'd0};
        value = {10'd0, data[15:0], 32'd0};
        if (data[31:16] != 0) begin
          fail("PASS_CYCLES upper bits set");
        end
      end
      default: begin
        mask = {26'd0, 32'hFFFF_FFFF};
        value = {26'd0, data};
      end
    endcase
    zero_allowed = (cfg_reset_end_ps >= from_ps) || (core_reset_end_ps >= from_ps) || core_rst;
    status_reads++;
    if (address == 8'h02 && data[0]) begin
      if (data[10:1] != 0) begin
        fail("STATUS shows core values while the core is in reset");
      end
      if (!core_rst && core_reset_end_ps < from_ps) begin
        fail("STATUS bit 0 set long after the core reset");
      end
    end else if ((value & mask) == 58'd0 && zero_allowed) begin
      // Not yet copied after a reset
    end else if (value_in_window(core_log, mask, value, from_ps, read_ps, age)) begin
      status_reads_valid++;
      if (address == 8'h04 && age > max_status_age_ps) begin
        max_status_age_ps = age;
      end
    end else begin
      fail($sformatf("register %0h read %h, not a core value of the last 16 cycles", address, data));
    end
    if (address == 8'h02 && !data[0] && core_rst && core_reset_start_ps < read_ps - 4 * CFG_PERIOD
        && cfg_reset_end_ps < read_ps - 4 * CFG_PERIOD) begin
      fail("STATUS bit 0 clear while the core is in reset");
    end
  endtask

  // A request that meets a register-side reset is served after it, in the
  // first cycle out of reset, unless it was served just before
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int     cycles;
    bit     reset_seen;
    bit     exit_in_reset;
    logic [31:0] expected;
    bit     check_data;

    @(negedge cfg_clk);
    while (cfg_rst) begin
      @(negedge cfg_clk);
    end
    if (core_reset_end_ps > $time - CFG_PERIOD && core_reset_end_ps > cfg_reset_end_ps) begin
      first_cycle_after_core_reset++;
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    reset_seen = 1'b0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      exit_in_reset = cfg_rst;
      reset_seen |= cfg_rst;
    end while (!cfg_ack && cycles < 200);
    if (!cfg_ack) begin
      fail("access never acknowledged");
    end else if (cycles > 4 && !reset_seen) begin
      fail($sformatf("acknowledge after %0d cycles", cycles));
    end

    // Result
    check_data = !write && !exit_in_reset;
    expected = 32'd0;
    case (address)
      8'h00: expected = {16'h4D4C, 8'h01, 8'(DOT_UNITS)};
      8'h01: expected = {30'd0, control_model};
      default: expected = 32'd0;
    endcase
    if (write && address == 8'h01) begin
      control_model = data[1:0];
    end
    if (exit_in_reset) begin
      control_model = 2'b00;
    end
    if (check_data && address >= 8'h02 && address <= 8'h04) begin
      check_status_read(address, cfg_rdata, $time - CFG_PERIOD);
    end else if (check_data && cfg_rdata != expected) begin
      fail($sformatf("register %0h read %h, expected %h", address, cfg_rdata, expected));
    end
    if (write) begin
      writes++;
    end else begin
      reads++;
    end

    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack && cycles < 200);
    if (cycles > 2 && !reset_seen && !cfg_rst) begin
      fail($sformatf("acknowledge dropped after %0d cycles", cycles));
    end
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      control_model = 2'b00;
    end
  end

  initial begin
    @(negedge cfg_rst);
    forever begin
      int choice;
      choice = $urandom_range(0, 9);

      // Half of the time, wait out a core reset and access right after it
      if (core_rst && $urandom_range(0, 1) == 0) begin
        @(negedge core_rst);
      end
      if (choice < 3) begin
        access(1'b1, 8'h01, $urandom);
      end else if (choice < 5) begin
        access(1'b0, 8'h01, 32'd0);
      end else if (choice < 8) begin
        access(1'b0, 8'($urandom_range(2, 4)), 32'd0);
      end else if (choice == 8) begin
        access(1'b0, 8'($urandom_range(0, 255)), 32'd0);
      end else begin
        access(1'b1, 8'($urandom_range(0, 255) | 8'h02), $urandom);
      end
      if ($urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 6)) @(negedge cfg_clk);
      end
    end
  end

  // Holding registers must be stable while their handshake is open
  longint status_load_ps = 0;
  longint snapshot_load_ps = 0;
  longint pull_rise_ps = 0;

  always @(posedge core_clk) begin
    if (u_dut.status_start) begin
      status_load_ps = $time;
    end
    if (u_dut.control_copy && $time - snapshot_load_ps < 4 * CORE_HALF) begin
      fail("CONTROL copied while its snapshot was changing");
    end
    if (u_dut.control_copy && snapshot_load_ps < pull_rise_ps) begin
      fail("CONTROL copied from a snapshot older than the request");
    end
  end

  always @(posedge u_dut.pull_request) begin
    pull_rise_ps = $time;
  end

  always @(posedge cfg_clk) begin
    if (u_dut.control_capture) begin
      snapshot_load_ps = $time;
    end
    if (u_dut.status_capture && $time - status_load_ps < CFG_PERIOD) begin
      fail("status copied while its holding register was changing");
    end
  end

  // Handshake state at the edge where each reset takes effect
  // States of the side in reset: 1 request open, 2 acknowledged, 3 releasing
  int unsigned hits[2][2][4];
  bit          core_hit_prev = 1'b1;
  bit          cfg_hit_prev = 1'b1;

  function automatic int core_side_state(input logic request, input logic idle_sync);
    if (request && idle_sync) begin
      return 1;
    end
    if (request && !idle_sync) begin
      return 2;
    end
    if (!request && !idle_sync) begin
      return 3;
    end
    return 0;
  endfunction

  function automatic int cfg_side_state(input logic idle, input logic request_sync);
    if (idle && request_sync) begin
      return 1;
    end
    if (!idle && request_sync) begin
      return 2;
    end
    if (!idle && !request_sync) begin
      return 3;
    end
    return 0;
  endfunction

  bit single_reset = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst && !core_hit_prev && single_reset && cfg_rst_n) begin
      hits[0][0][core_side_state(u_dut.pull_request, u_dut.control_idle_sync)]++;
      hits[0][1][core_side_state(u_dut.status_request, u_dut.status_idle_sync)]++;
    end
    core_hit_prev = core_rst;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst && !cfg_hit_prev && single_reset && core_rst_n) begin
      hits[1][0][cfg_side_state(u_dut.control_idle, u_dut.pull_request_sync)]++;
      hits[1][1][cfg_side_state(u_dut.status_idle, u_dut.status_request_sync)]++;
    end
    cfg_hit_prev = cfg_rst;
  end

  // Reset pulses
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(2 * CORE_HALF * cycles + $urandom_range(0, 999));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    cfg_rst_n = 1'b0;
    #(CFG_PERIOD * cycles + $urandom_range(0, 9999));
    cfg_rst_n = 1'b1;
  endtask

  // Waits for a request of the chosen handshake to rise, seen in core_clk
  task automatic wait_request(input int channel);
    logic previous;
    previous = 1'b1;
    forever begin
      logic now;
      @(posedge core_clk);
      now = channel == 0 ? u_dut.pull_request : u_dut.status_request;
      if (now && !previous) begin
        break;
      end
      previous = now;
    end
  endtask

  string domain_name[2] = '{"core", "register"};
  string channel_name[2] = '{"CONTROL copy", "status copy"};
  string state_name[4] = '{"quiet", "request open", "acknowledged", "releasing"};

  initial begin
    int attempts;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 11;
    end
    void'($urandom(seed));

    // Both resets at power-up, released apart
    #(53000 + $urandom_range(0, 999));
    core_rst_n = 1'b1;
    #(41000 + $urandom_range(0, 999));
    cfg_rst_n = 1'b1;
    #(400 * CFG_PERIOD);

    // Each reset alone, aimed at each state of each handshake
    single_reset = 1'b1;
    for (int domain = 0; domain < 2; domain++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int state = 1; state < 4; state++) begin
          attempts = 0;
          while (hits[domain][channel][state] == 0 && attempts < ATTEMPT_LIMIT) begin
            attempts++;
            wait_request(channel);
            if (domain == 0) begin
              #($urandom_range(0, 32'(40 * 2 * CORE_HALF)));
              pulse_core_reset($urandom_range(4, 12));
            end else begin
              #($urandom_range(0, 32'(5 * CFG_PERIOD)));
              pulse_cfg_reset($urandom_range(4, 8));
            end
            #(($urandom_range(30, 80)) * CFG_PERIOD);
          end
        end
      end
    end

    // Random single resets, some long, some short
    for (int i = 0; i < 60; i++) begin
      #($urandom_range(1, 200) * 1000);
      if ($urandom_range(0, 1) == 0) begin
        pulse_core_reset($urandom_range(0, 3) == 0 ? $urandom_range(50, 400) : $urandom_range(4, 10));
      end else begin
        pulse_cfg_reset($urandom_range(0, 3) == 0 ? $urandom_range(20, 60) : $urandom_range(4, 8));
      end
      #($urandom_range(20, 60) * CFG_PERIOD);
    end
    single_reset = 1'b0;

    // Both resets together, overlapping in either order
    for (int i = 0; i < 6; i++) begin
      fork
        pulse_core_reset($urandom_range(4, 100));
        begin
          #($urandom_range(0, 30000));
          pulse_cfg_reset($urandom_range(4, 10));
        end
      join
      #($urandom_range(40, 100) * CFG_PERIOD);
    end
    #(100 * CFG_PERIOD);

    // Coverage and summary
    for (int domain = 0; domain < 2; domain++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int state = 1; state < 4; state++) begin
          $display("%s reset, %s %s: %0d", domain_name[domain], channel_name[channel], state_name[state],
                   hits[domain][channel][state]);
          if (hits[domain][channel][state] == 0) begin
            fail($sformatf("no %s reset with the %s %s", domain_name[domain], channel_name[channel], state_name[state]));
          end
        end
      end
    end
    if (copies < 200 || status_reads_valid < 200 || first_cycle_accesses < 20 || copies_after_core_reset < 20
        || copies_after_cfg_reset < 5 || first_cycle_after_core_reset < 5) begin
      fail("too little traffic for the checks");
    end
    $display("%0d reads (%0d status, %0d of them with core values), %0d writes, %0d core copies",
             reads, status_reads, status_reads_valid, writes, copies);
    $display("%0d accesses in the first cycle after a register reset, %0d after a core reset",
             first_cycle_accesses, first_cycle_after_core_reset);
    $display("%0d copies requested as the core left reset, %0d requested in a register reset",
             copies_after_core_reset, copies_after_cfg_reset);
    $display("oldest BATCH_COUNT read: %0d cfg_clk cycles", (max_status_age_ps + CFG_PERIOD - 1) / CFG_PERIOD);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
