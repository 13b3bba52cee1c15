// Reset synchronizer with a scan bypass, active-high output
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic port_rst,
  output logic rst
);

  // Assertion and release both pass the two stages, because the kit's scan
  // flip-flops have no asynchronous clear. The pin reaches only stage 1 and
  // the bypass mux.
  logic sync_stage1;
  logic sync_stage2;
  logic reset_stage;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
    reset_stage <= sync_stage2;
  end

  // The ports take the reset one cycle ahead of the logic, into flops of
  // their own beside the pins, so that no transfer completes at the edge
  // that resets the logic behind a port and no reset net reaches a pin.
  assign port_rst = scan_mode ? ~rst_n_in : ~sync_stage2;
  assign rst = scan_mode ? ~rst_n_in : ~reset_stage;

endmodule
