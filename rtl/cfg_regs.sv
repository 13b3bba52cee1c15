// Register block in cfg_clk and its two crossings into core_clk. The core pulls
// a copy of CONTROL through one four-phase handshake and pushes its status
// through a second one, which restarts as soon as the last one has closed. The
// data of each handshake waits in a holding register until the other side has
// taken it, and each reset reaches the other domain as a synchronized level.
module cfg_regs #(
  parameter int DOT_UNITS = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        control_request,
  output logic        control_done,
  output logic        control_run,
  output logic        control_hold,
  output logic        config_in_reset,
  input  logic [9:0]  core_status,
  input  logic [15:0] core_pass_cycles,
  input  logic [31:0] core_batch_count
);

  localparam logic [7:0] ID_INDEX = 8'h00;
  localparam logic [7:0] CONTROL_INDEX = 8'h01;
  localparam logic [7:0] STATUS_INDEX = 8'h02;
  localparam logic [7:0] PASS_CYCLES_INDEX = 8'h03;
  localparam logic [7:0] BATCH_COUNT_INDEX = 8'h04;
  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(DOT_UNITS)};

  // Crossing signals
  logic        pull_request;
  logic        pull_request_sync;
  logic        control_idle;
  logic        control_idle_sync;
  logic [1:0]  control_snapshot;
  logic        status_request;
  logic        status_request_sync;
  logic        status_idle;
  logic        status_idle_sync;
  logic [57:0] status_hold;
  logic        reset_notice;
  logic        core_in_reset;
  logic        reset_echo_sync;

  sync_2ff u_pull_request_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (pull_request),
    .q   (pull_request_sync)
  );

  sync_2ff u_status_request_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (status_request),
    .q   (status_request_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (reset_notice),
    .q   (core_in_reset)
  );

  sync_2ff u_control_idle_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (control_idle),
    .q   (control_idle_sync)
  );

  sync_2ff u_status_idle_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_idle),
    .q   (status_idle_sync)
  );

  sync_2ff u_reset_echo_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (core_in_reset),
    .q   (reset_echo_sync)
  );

  sync_2ff u_config_reset_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (cfg_rst),
    .q   (config_in_reset)
  );

  // Core reset notice
  // A core reset can be shorter than a cfg_clk cycle, so we hold reset_notice
  // until the register side has echoed it, and keep both core-side handshakes
  // idle until the echo has dropped again. A request cut short by the reset can
  // then no longer be taken on the register side while new data is loaded.
  logic reset_pending;
  logic control_channel_reset;
  logic status_channel_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_notice <= 1'b1;
      reset_pending <= 1'b1;
    end else begin
      if (reset_echo_sync) begin
        reset_notice <= 1'b0;
      end
      if (~reset_notice & ~reset_echo_sync) begin
        reset_pending <= 1'b0;
      end
    end
  end

  assign control_channel_reset = core_rst | reset_pending;

  // The status request also drops in a register-side reset, so that the first
  // copy after it carries fresh values rather than those held through it.
  assign status_channel_reset = core_rst | reset_pending | config_in_reset;

  // Register port
  logic        access_start;
  logic [1:0]  control_value;
  logic        status_valid;
  logic        status_shown;
  logic [57:0] status_shadow;
  logic [9:0]  status_bits;
  logic [15:0] pass_cycles;
  logic [31:0] batch_count;
  logic [31:0] read_value;

  assign access_start = cfg_req & ~cfg_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      control_value <= 2'b00;
    end else begin
      if (access_start) begin
        cfg_ack <= 1'b1;
      end else if (~cfg_req) begin
        cfg_ack <= 1'b0;
      end
      if (access_start & cfg_we & (cfg_addr == CONTROL_INDEX)) begin
        control_value <= cfg_wdata[1:0];
      end
    end
  end

  // Core values read as 0 from the edge that shows the core reset
  assign status_shown = status_valid & ~core_in_reset;
  assign status_bits = status_shown ? status_shadow[57:48] : 10'd0;
  assign pass_cycles = status_shown ? status_shadow[47:32] : 16'd0;
  assign batch_count = status_shown ? status_shadow[31:0] : 32'd0;

  always_comb begin
    case (cfg_addr)
      ID_INDEX:          read_value = ID_VALUE;
      CONTROL_INDEX:     read_value = {30'd0, control_value};
      STATUS_INDEX:      read_value = {21'd0, status_bits, core_in_reset};
      PASS_CYCLES_INDEX: read_value = {16'd0, pass_cycles};
      BATCH_COUNT_INDEX: read_value = batch_count;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (access_start & ~cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

  // CONTROL copy, register side
  logic control_capture;

  assign control_capture = control_idle & pull_request_sync & ~core_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst | core_in_reset) begin
      control_idle <= 1'b1;
    end else if (control_capture) begin
      control_idle <= 1'b0;
    end else if (~pull_request_sync) begin
      control_idle <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (control_capture) begin
      control_snapshot <= control_value;
    end
  end

  // CONTROL copy, core side
  // The register side sends idle rather than acknowledge, so the synchronizer
  // clears to busy and the core never starts on a stale level after its reset.
  logic control_copy;

  assign control_copy = pull_request & ~control_idle_sync;

  always_ff @(posedge core_clk) begin
    if (control_channel_reset) begin
      pull_request <= 1'b0;
    end else if (control_copy) begin
      pull_request <= 1'b0;
    end else if (control_request & control_idle_sync) begin
      pull_request <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      control_run <= 1'b0;
      control_hold <= 1'b0;
      control_done <= 1'b0;
    end else begin
      control_done <= control_copy;
      if (control_copy) begin
        control_run <= control_snapshot[0];
        control_hold <= control_snapshot[1];
      end
    end
  end

  // Status copy, core side
  logic status_start;

  assign status_start = ~status_channel_reset & ~status_request & status_idle_sync;

  always_ff @(posedge core_clk) begin
    if (status_channel_reset) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (~status_idle_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_hold <= {core_status, core_pass_cycles, core_batch_count};
    end
  end

  // Status copy, register side
  logic status_capture;

  assign status_capture = status_idle & status_request_sync & ~core_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst | core_in_reset) begin
      status_idle <= 1'b1;
      status_valid <= 1'b0;
    end else if (status_capture) begin
      status_idle <= 1'b0;
      status_valid <= 1'b1;
    end else if (~status_request_sync) begin
      status_idle <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (status_capture) begin
      status_shadow <= status_hold;
    end
  end

endmodule
