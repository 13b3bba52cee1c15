// Four-state reset check of mlp_tile under Icarus
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF = 588;
  localparam int CFG_HALF = 5000;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int CHECK_CYCLES = 240;
  localparam int READY_LOW_CYCLES = 100;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         enc_feat_valid = 1'b0;
  logic         enc_feat_ready;
  logic [127:0] enc_feat_data = '0;
  logic         enc_feat_last = 1'b0;
  logic         enc_err_valid;
  logic         enc_err_ready = 1'b0;
  logic [127:0] enc_err_data;
  logic         enc_err_last;
  logic         enc_tile_reset;
  logic         loss_out_valid;
  logic         loss_out_ready = 1'b0;
  logic [127:0] loss_out_data;
  logic         loss_out_last;
  logic         loss_err_valid = 1'b0;
  logic         loss_err_ready;
  logic [127:0] loss_err_data = '0;
  logic         loss_err_last = 1'b0;
  logic         loss_tile_reset;
  logic         opt_w_valid = 1'b0;
  logic         opt_w_ready;
  logic [127:0] opt_w_data = '0;
  logic [10:0]  opt_w_addr = '0;
  logic         opt_grad_valid;
  logic         opt_grad_ready = 1'b0;
  logic [63:0]  opt_grad_data;
  logic         opt_grad_last;
  logic         opt_tile_reset;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  mlp_tile dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  // Control outputs by domain
  logic [11:0] core_controls;
  logic [8:0]  cfg_controls;
  logic [2:0]  tile_resets;

  assign core_controls = {enc_feat_ready, enc_err_valid, enc_err_last, enc_tile_reset,
                          loss_out_valid, loss_out_last, loss_err_ready, loss_tile_reset,
                          opt_w_ready, opt_grad_valid, opt_grad_last, opt_tile_reset};
  assign cfg_controls = {cfg_ack, scan_out};
  assign tile_resets = {enc_tile_reset, loss_tile_reset, opt_tile_reset};

  int errors = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  bit acked = 1'b0;

  function automatic string core_name(input int index);
    case (index)
      0: return "enc_feat_ready";
      1: return "enc_err_valid";
      2: return "enc_err_last";
      3: return "enc_tile_reset";
      4: return "loss_out_valid";
      5: return "loss_out_last";
      6: return "loss_err_ready";
      7: return "loss_tile_reset";
      8: return "opt_w_ready";
      9: return "opt_grad_valid";
      10: return "opt_grad_last";
      default: return "opt_tile_reset";
    endcase
  endfunction

  int unknown_core [12];
  int unknown_cfg = 0;

  // Every unknown output is counted, and the first few cycles are printed
  task automatic note_unknown(input string domain, input int cycle);
    if (errors < 5) begin
      $display("four_state: unknown %s control output in cycle %0d after release: core %b cfg %b",
               domain, cycle, core_controls, cfg_controls);
    end
    errors++;
  endtask

  // Core reset, then the check window. Samples fall at the falling edge,
  // half a cycle after the tile's registers change.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    if (tile_resets !== 3'b111) begin
      $display("four_state: tile resets %b at the end of the core reset, expected 111", tile_resets);
      errors++;
    end
    core_rst_n = 1'b1;
    for (int cycle = 1; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == READY_LOW_CYCLES) begin
        enc_err_ready = 1'b1;
        loss_out_ready = 1'b1;
        opt_grad_ready = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        if ((^core_controls) === 1'bx) begin
          note_unknown("core", cycle);
          for (int i = 0; i < 12; i++) begin
            if (core_controls[11 - i] !== 1'b0 && core_controls[11 - i] !== 1'b1) begin
              unknown_core[i]++;
            end
          end
        end
        if (tile_resets !== 3'b000) begin
          $display("four_state: tile resets %b in core cycle %0d after release, expected 000",
                   tile_resets, cycle);
          errors++;
        end
        core_checked++;
      end
    end
  end

  // Register port reset, then the check window with one read of ID
  initial begin
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    for (int cycle = 1; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge cfg_clk);
      if (cycle == 20) begin
        cfg_req = 1'b1;
      end
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        cfg_req = 1'b0;
      end
      if (cycle >= SETTLE_CYCLES) begin
        if ((^cfg_controls) === 1'bx) begin
          note_unknown("cfg", cycle);
          unknown_cfg++;
        end
        cfg_checked++;
      end
    end
  end

  // Result
  initial begin
    wait (core_checked >= CHECK_CYCLES && cfg_checked >= CHECK_CYCLES);
    if (!acked) begin
      $display("four_state: the read of ID was never acknowledged");
      errors++;
    end
    for (int i = 0; i < 12; i++) begin
      if (unknown_core[i] > 0) begin
        $display("four_state: %s unknown in %0d of %0d core cycles", core_name(i), unknown_core[i], core_checked);
      end
    end
    if (unknown_cfg > 0) begin
      $display("four_state: cfg_ack or scan_out unknown in %0d of %0d cfg cycles", unknown_cfg, cfg_checked);
    end
    $display("four_state: checked %0d core and %0d cfg cycles, %0d errors", core_checked, cfg_checked, errors);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * CFG_HALF * (RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES));
    $display("four_state: watchdog expired");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
