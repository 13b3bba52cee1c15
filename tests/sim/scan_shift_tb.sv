// Scan shift through every chain of the placed netlist
`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int HALF = 5000;
  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  // Both clocks in phase at the shift rate
  always #HALF core_clk = ~core_clk;
  always #HALF cfg_clk = ~cfg_clk;

  // Pattern bit of a chain, from an integer hash of its index
  function automatic bit pattern(input int chain, input int index);
    logic [31:0] x;
    x = (index + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 13);
    return x[7];
  endfunction

  int longest = 0;
  int errors [CHAINS];
  int checked [CHAINS];

  // Shift. Each falling edge first samples scan_out, which shows the bit that
  // entered chain_length cycles earlier, then drives the next bit.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end

    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);

        // The first rising edge comes before the first falling edge and
        // shifts in the 0 that scan_in holds from the start. That bit leaves
        // in the cycle before the pattern, and the flops' unknown start values
        // in the cycle before it.
        if (cycle == length - 2 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          $display("scan_shift: chain %0d shows %b in cycle %0d, expected its unknown start value", chain, scan_out[chain], cycle);
          errors[chain]++;
        end
        if (cycle == length - 1 && scan_out[chain] !== chain_inverts(chain)) begin
          $display("scan_shift: chain %0d shows %b in cycle %0d, expected %b from the first edge", chain, scan_out[chain], cycle, chain_inverts(chain));
          errors[chain]++;
        end

        if (cycle >= length && cycle < length + EXTRA) begin
          expected = pattern(chain, cycle - length) ^ chain_inverts(chain);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end

        scan_in[chain] = cycle < length + EXTRA ? pattern(chain, cycle) : 1'b0;
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d length %0d inverts %0d checked %0d errors %0d",
                 chain, chain_length(chain), chain_inverts(chain), checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != EXTRA) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL");
      end
    end
    $finish;
  end

endmodule
