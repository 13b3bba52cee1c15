// Revision 2 logic that the ECO stage adds to the leakage database. Its inputs are the nets that the
// stage finds in the database, where every flop has only an inverted output (QN), and its flops are
// the kit's scan flops, named as synthesis names the registers of the revision 2 RTL.
module rev2_logic (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Results of both dot-product units, bits 30 to 15, from the accumulators' QN
  input  logic [15:0] unit0_result_n,
  input  logic [15:0] unit1_result_n,
  input  logic        result_valid_n,
  input  logic [2:0]  pass_n,
  input  logic        gradient_end,
  input  logic        batch_next,
  input  logic        batch_n,
  input  logic        core_rst,

  // Status copy
  input  logic        status_load,
  input  logic        status_take_n,

  // Register read
  input  logic        cfg_req,
  input  logic        cfg_ack_n,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic        status_valid_n,
  input  logic        core_in_reset,
  input  logic [15:0] count_shadow_n,
  input  logic [19:0] rdata_next,
  output logic [19:0] rdata_d
);

  // Exponent fields of all ones, in FP32 and after rounding to BF16
  logic [1:0] gradient_special;
  logic [1:0] error_special;

  rev2_unit_check u_unit0_check (
    .result_n         (unit0_result_n),
    .gradient_special (gradient_special[0]),
    .error_special    (error_special[0])
  );

  rev2_unit_check u_unit1_check (
    .result_n         (unit1_result_n),
    .gradient_special (gradient_special[1]),
    .error_special    (error_special[1])
  );

  logic [2:0] pass;
  logic       result_valid;
  logic       gradient_hit;
  logic       error_hit;
  logic       batch_end;

  assign pass = ~pass_n;
  assign result_valid = ~result_valid_n;
  assign gradient_hit = result_valid & ((pass == 3'd3) | (pass == 3'd5)) & (|gradient_special);
  assign error_hit = result_valid & (pass == 3'd6) & (|error_special);
  assign batch_end = batch_next ^ ~batch_n;

  // Flags
  logic [7:0] state_n;
  logic [7:0] state;
  logic [7:0] next;

  assign state = ~state_n;

  // state: 0 gradient running, 1 error running, 2 gradient flag, 3 error flag,
  // 4 and 5 status_hold[58] and [59], 6 and 7 status_shadow[58] and [59]
  assign next[0] = ~core_rst & (pass != 3'd1) & (state[0] | gradient_hit);
  assign next[1] = ~core_rst & (pass != 3'd1) & (state[1] | error_hit);
  assign next[2] = ~core_rst & (gradient_end ? (state[0] | gradient_hit) : state[2]);
  assign next[3] = ~core_rst & (batch_end ? (state[1] | error_hit) : state[3]);
  assign next[4] = status_load ? state[2] : state[4];
  assign next[5] = status_load ? state[3] : state[5];
  assign next[6] = ~status_take_n ? state[4] : state[6];
  assign next[7] = ~status_take_n ? state[5] : state[7];

  (* keep *) SDFHx1_ASAP7_75t_R gradient_running (.CLK(core_clk), .D(next[0]), .SE(scan_en), .SI(scan_in[0]), .QN(state_n[0]));
  (* keep *) SDFHx1_ASAP7_75t_R error_running (.CLK(core_clk), .D(next[1]), .SE(scan_en), .SI(scan_in[1]), .QN(state_n[1]));
  (* keep *) SDFHx1_ASAP7_75t_R gradient_flag (.CLK(core_clk), .D(next[2]), .SE(scan_en), .SI(scan_in[2]), .QN(state_n[2]));
  (* keep *) SDFHx1_ASAP7_75t_R error_flag (.CLK(core_clk), .D(next[3]), .SE(scan_en), .SI(scan_in[3]), .QN(state_n[3]));
  (* keep *) SDFHx1_ASAP7_75t_R status_hold_58 (.CLK(core_clk), .D(next[4]), .SE(scan_en), .SI(scan_in[4]), .QN(state_n[4]));
  (* keep *) SDFHx1_ASAP7_75t_R status_hold_59 (.CLK(core_clk), .D(next[5]), .SE(scan_en), .SI(scan_in[5]), .QN(state_n[5]));
  (* keep *) SDFHx1_ASAP7_75t_R status_shadow_58 (.CLK(cfg_clk), .D(next[6]), .SE(scan_en), .SI(scan_in[6]), .QN(state_n[6]));
  (* keep *) SDFHx1_ASAP7_75t_R status_shadow_59 (.CLK(cfg_clk), .D(next[7]), .SE(scan_en), .SI(scan_in[7]), .QN(state_n[7]));

  assign scan_out = state_n;

  // Register read
  // Bits 8 and 9 of ID carry the new revision, and STATUS gains the flags in bits 11 and 12 and the
  // batch count in bits 31:16. Each changed bit of cfg_rdata takes its old next value, forced where
  // a read of the changed register loads it.
  logic read_start;
  logic id_read;
  logic status_read;

  assign read_start = cfg_req & cfg_ack_n & ~cfg_we;
  assign id_read = read_start & (cfg_addr == 8'h00);
  assign status_read = read_start & (cfg_addr == 8'h02) & ~status_valid_n & ~core_in_reset;

  // rdata index: 0 bit 8, 1 bit 9, 2 bit 11, 3 bit 12, 4 to 19 bits 16 to 31
  assign rdata_d[0] = rdata_next[0] & ~id_read;
  assign rdata_d[1] = rdata_next[1] | id_read;
  assign rdata_d[2] = rdata_next[2] | (status_read & state[6]);
  assign rdata_d[3] = rdata_next[3] | (status_read & state[7]);
  assign rdata_d[19:4] = rdata_next[19:4] | ({16{status_read}} & ~count_shadow_n);

endmodule

// Checks of one unit's result, bits 30 to 15. The module is mapped on its own, so that no gate takes
// bits of both units and every tap stays next to its unit's accumulator.
// In EX the activation stage only rounds, so a BF16 infinity is either an FP32 one or the carry out
// of exponent 254 with the upper eight mantissa bits set.
(* keep_hierarchy *)
module rev2_unit_check (
  input  logic [15:0] result_n,
  output logic        gradient_special,
  output logic        error_special
);

  logic [15:0] result;
  logic        exponent_high;
  logic        mantissa_high;

  assign result = ~result_n;
  assign exponent_high = &result[15:9];
  assign mantissa_high = &result[7:0];
  assign gradient_special = exponent_high & result[8];
  assign error_special = exponent_high & (result[8] | mantissa_high);

endmodule
