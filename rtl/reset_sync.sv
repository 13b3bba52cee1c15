// Reset synchronizer with a scan bypass, active-high output
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  // Assertion and release both pass the two stages, because the kit's scan
  // flip-flops have no asynchronous clear. The pin reaches only stage 1 and
  // the bypass mux.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst = scan_mode ? ~rst_n_in : ~sync_stage2;

endmodule
