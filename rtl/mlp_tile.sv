// Aconcagua-MLP training tile: two 64 x 64 BF16 layers trained on 32-sample
// batches in six matrix passes on one engine of DOT_UNITS dot-product units.
// Every stream port is a registered port at the pins, and the register block
// runs on cfg_clk with its own crossings into core_clk.
module mlp_tile #(
  parameter int DOT_UNITS = 2
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // Encoder link
  input  logic         enc_feat_valid,
  output logic         enc_feat_ready,
  input  logic [127:0] enc_feat_data,
  input  logic         enc_feat_last,
  output logic         enc_err_valid,
  input  logic         enc_err_ready,
  output logic [127:0] enc_err_data,
  output logic         enc_err_last,
  output logic         enc_tile_reset,
  // Loss link
  output logic         loss_out_valid,
  input  logic         loss_out_ready,
  output logic [127:0] loss_out_data,
  output logic         loss_out_last,
  input  logic         loss_err_valid,
  output logic         loss_err_ready,
  input  logic [127:0] loss_err_data,
  input  logic         loss_err_last,
  output logic         loss_tile_reset,
  // Optimizer link
  input  logic         opt_w_valid,
  output logic         opt_w_ready,
  input  logic [127:0] opt_w_data,
  input  logic [10:0]  opt_w_addr,
  output logic         opt_grad_valid,
  input  logic         opt_grad_ready,
  output logic [63:0]  opt_grad_data,
  output logic         opt_grad_last,
  output logic         opt_tile_reset,
  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst;
  logic core_port_rst;
  logic cfg_rst;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .port_rst  (core_port_rst),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .port_rst  (),
    .rst       (cfg_rst)
  );

  // Tile reset outputs
  // A flop taking core_rst is high in exactly the cycles in which the core's
  // registers hold reset. Each edge gets its own flop next to its port, and keep
  // stops synthesis from merging the three.
  logic enc_reset_flop;
  logic loss_reset_flop;
  logic opt_reset_flop;

  (* keep *) always_ff @(posedge core_clk) begin
    enc_reset_flop <= core_rst;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    loss_reset_flop <= core_rst;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    opt_reset_flop <= core_rst;
  end

  assign enc_tile_reset = enc_reset_flop;
  assign loss_tile_reset = loss_reset_flop;
  assign opt_tile_reset = opt_reset_flop;

  // Input ports
  logic         feature_valid;
  logic         feature_ready;
  logic [128:0] feature_word;
  logic         error_valid;
  logic         error_ready;
  logic [128:0] error_word;
  logic         beat_valid;
  logic         beat_ready;
  logic [138:0] beat_word;

  stream_in #(.WIDTH(129)) u_enc_feat_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .pin_valid  (enc_feat_valid),
    .pin_ready  (enc_feat_ready),
    .pin_data   ({enc_feat_last, enc_feat_data}),
    .core_valid (feature_valid),
    .core_ready (feature_ready),
    .core_data  (feature_word)
  );

  stream_in #(.WIDTH(129)) u_loss_err_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .pin_valid  (loss_err_valid),
    .pin_ready  (loss_err_ready),
    .pin_data   ({loss_err_last, loss_err_data}),
    .core_valid (error_valid),
    .core_ready (error_ready),
    .core_data  (error_word)
  );

  stream_in #(.WIDTH(139)) u_opt_w_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .pin_valid  (opt_w_valid),
    .pin_ready  (opt_w_ready),
    .pin_data   ({opt_w_addr, opt_w_data}),
    .core_valid (beat_valid),
    .core_ready (beat_ready),
    .core_data  (beat_word)
  );

  // Output ports
  logic         loss_valid;
  logic         loss_ready;
  logic [128:0] loss_word;
  logic         encoder_valid;
  logic         encoder_ready;
  logic [128:0] encoder_word;
  logic         gradient_valid;
  logic         gradient_ready;
  logic [64:0]  gradient_word;

  stream_out #(.WIDTH(129)) u_loss_out_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .core_valid (loss_valid),
    .core_ready (loss_ready),
    .core_data  (loss_word),
    .pin_valid  (loss_out_valid),
    .pin_ready  (loss_out_ready),
    .pin_data   ({loss_out_last, loss_out_data})
  );

  stream_out #(.WIDTH(129)) u_enc_err_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .core_valid (encoder_valid),
    .core_ready (encoder_ready),
    .core_data  (encoder_word),
    .pin_valid  (enc_err_valid),
    .pin_ready  (enc_err_ready),
    .pin_data   ({enc_err_last, enc_err_data})
  );

  stream_out #(.WIDTH(65)) u_opt_grad_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .core_valid (gradient_valid),
    .core_ready (gradient_ready),
    .core_data  (gradient_word),
    .pin_valid  (opt_grad_valid),
    .pin_ready  (opt_grad_ready),
    .pin_data   ({opt_grad_last, opt_grad_data})
  );

  // Register block
  logic        control_request;
  logic        control_done;
  logic        control_run;
  logic        control_hold;
  logic [9:0]  core_status;
  logic [15:0] pass_cycles;
  logic [31:0] batch_count;

  cfg_regs #(.DOT_UNITS(DOT_UNITS)) u_cfg_regs (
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
    .config_in_reset  (),
    .core_status      (core_status),
    .core_pass_cycles (pass_cycles),
    .core_batch_count (batch_count)
  );

  // Pass sequencer
  logic [2:0]           pass;
  logic                 beat_taken;
  logic [1:0]           beat_store;
  logic [3:0]           weight_window;
  logic                 x_restart;
  logic                 error_restart;
  logic                 results_expected;
  logic                 mask_start;
  logic                 link_idle;
  logic                 write_valid;
  logic [1:0]           write_tensor;
  logic                 write_final;
  logic [2:0]           write_index;
  logic                 entry_freed;
  logic                 weight_read;
  logic [1:0]           weight_read_store;
  logic [7:0]           weight_read_address;
  logic                 weight_read_half;
  logic                 chunk_read;
  logic [2:0]           chunk_macro;
  logic [7:0]           chunk_address;
  logic [DOT_UNITS-1:0] next_load;
  logic                 broadcast_read;
  logic [2:0]           broadcast_macro;
  logic [7:0]           broadcast_address;
  logic                 broadcast_valid;
  logic                 broadcast_first;
  logic                 broadcast_last;
  logic                 current_load;
  logic                 result_valid;
  logic [10:0]          result_index;

  pass_seq #(.DOT_UNITS(DOT_UNITS)) u_pass_seq (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .control_request     (control_request),
    .control_done        (control_done),
    .control_run         (control_run),
    .control_hold        (control_hold),
    .core_status         (core_status),
    .pass_cycles         (pass_cycles),
    .batch_count         (batch_count),
    .pass                (pass),
    .beat_taken          (beat_taken),
    .beat_store          (beat_store),
    .weight_window       (weight_window),
    .x_restart           (x_restart),
    .error_restart       (error_restart),
    .results_expected    (results_expected),
    .mask_start          (mask_start),
    .link_idle           (link_idle),
    .write_valid         (write_valid),
    .write_tensor        (write_tensor),
    .write_final         (write_final),
    .write_index         (write_index),
    .entry_freed         (entry_freed),
    .weight_read         (weight_read),
    .weight_read_store   (weight_read_store),
    .weight_read_address (weight_read_address),
    .weight_read_half    (weight_read_half),
    .chunk_read          (chunk_read),
    .chunk_macro         (chunk_macro),
    .chunk_address       (chunk_address),
    .next_load           (next_load),
    .broadcast_read      (broadcast_read),
    .broadcast_macro     (broadcast_macro),
    .broadcast_address   (broadcast_address),
    .broadcast_valid     (broadcast_valid),
    .broadcast_first     (broadcast_first),
    .broadcast_last      (broadcast_last),
    .current_load        (current_load),
    .result_valid        (result_valid),
    .result_index        (result_index)
  );

  // Weight store
  logic [127:0] weight_chunk;

  weight_store u_weight_store (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_word[127:0]),
    .beat_address (beat_word[138:128]),
    .beat_ready   (beat_ready),
    .beat_taken   (beat_taken),
    .beat_store   (beat_store),
    .window_open  (weight_window),
    .read         (weight_read),
    .read_store   (weight_read_store),
    .read_address (weight_read_address),
    .read_half    (weight_read_half),
    .chunk        (weight_chunk)
  );

  // Transpose unit and activation store
  logic [16*DOT_UNITS-1:0] result_value;
  logic [DOT_UNITS-1:0]    result_mask;
  logic                    mask_read;
  logic [7:0]              mask_address;
  logic [7:0]              write_sm_address;
  logic [7:0]              write_fm_address;
  logic [127:0]            write_sm_data;
  logic [127:0]            write_fm_data;
  logic [127:0]            x_sm_data;
  logic [127:0]            x_fm_data;
  logic [127:0]            a_sm_data;
  logic [127:0]            a_fm_data;
  logic [127:0]            error_sm_data;
  logic [127:0]            error_fm_data;

  transpose_unit #(.DOT_UNITS(DOT_UNITS)) u_transpose (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .feature_valid    (feature_valid),
    .feature_data     (feature_word[127:0]),
    .feature_ready    (feature_ready),
    .error_valid      (error_valid),
    .error_data       (error_word[127:0]),
    .error_ready      (error_ready),
    .x_restart        (x_restart),
    .error_restart    (error_restart),
    .results_expected (results_expected),
    .link_idle        (link_idle),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_value     (result_value),
    .result_mask      (result_mask),
    .mask_start       (mask_start),
    .mask_read        (mask_read),
    .mask_address     (mask_address),
    .mask_data        (a_sm_data),
    .write_valid      (write_valid),
    .write_tensor     (write_tensor),
    .write_final      (write_final),
    .write_index      (write_index),
    .write_sm_address (write_sm_address),
    .write_fm_address (write_fm_address),
    .write_sm_data    (write_sm_data),
    .write_fm_data    (write_fm_data)
  );

  act_store u_act_store (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_tensor      (write_tensor),
    .write_sm_address  (write_sm_address),
    .write_fm_address  (write_fm_address),
    .write_sm_data     (write_sm_data),
    .write_fm_data     (write_fm_data),
    .mask_read         (mask_read),
    .mask_address      (mask_address),
    .broadcast_read    (broadcast_read),
    .broadcast_macro   (broadcast_macro),
    .broadcast_address (broadcast_address),
    .chunk_read        (chunk_read),
    .chunk_macro       (chunk_macro),
    .chunk_address     (chunk_address),
    .x_sm_data         (x_sm_data),
    .x_fm_data         (x_fm_data),
    .a_sm_data         (a_sm_data),
    .a_fm_data         (a_fm_data),
    .error_sm_data     (error_sm_data),
    .error_fm_data     (error_fm_data)
  );

  // Operand path
  logic [64*DOT_UNITS-1:0]  broadcast;
  logic [128*DOT_UNITS-1:0] stationary;
  logic                     operand_valid;
  logic                     operand_first;
  logic                     operand_last;

  operand_path #(.DOT_UNITS(DOT_UNITS)) u_operand_path (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .pass            (pass),
    .x_sm_data       (x_sm_data),
    .x_fm_data       (x_fm_data),
    .a_sm_data       (a_sm_data),
    .a_fm_data       (a_fm_data),
    .error_sm_data   (error_sm_data),
    .error_fm_data   (error_fm_data),
    .weight_chunk    (weight_chunk),
    .next_load       (next_load),
    .current_load    (current_load),
    .broadcast_valid (broadcast_valid),
    .broadcast_first (broadcast_first),
    .broadcast_last  (broadcast_last),
    .broadcast       (broadcast),
    .stationary      (stationary),
    .operand_valid   (operand_valid),
    .operand_first   (operand_first),
    .operand_last    (operand_last)
  );

  // Dot-product units
  // All units see the same operand control, so unit 0's result_valid stands
  // for every unit.
  logic [DOT_UNITS-1:0]    unit_result_valid;
  logic [32*DOT_UNITS-1:0] result;

  for (genvar i = 0; i < DOT_UNITS; i++) begin : gen_unit
    dot_unit u_unit (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .operand_last  (operand_last),
      .broadcast     (broadcast[128*(i/2) +: 128]),
      .stationary    (stationary[128*i +: 128]),
      .result_valid  (unit_result_valid[i]),
      .result        (result[32*i +: 32])
    );
  end

  assign result_valid = unit_result_valid[0];

  // Activation stage
  act_stage #(.DOT_UNITS(DOT_UNITS)) u_act_stage (
    .pass   (pass),
    .result (result),
    .mask   (result_mask),
    .value  (result_value)
  );

  // Output queue
  out_queue #(.DOT_UNITS(DOT_UNITS)) u_out_queue (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pass           (pass),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result         (result),
    .result_value   (result_value),
    .entry_freed    (entry_freed),
    .loss_valid     (loss_valid),
    .loss_ready     (loss_ready),
    .loss_data      (loss_word),
    .encoder_valid  (encoder_valid),
    .encoder_ready  (encoder_ready),
    .encoder_data   (encoder_word),
    .gradient_valid (gradient_valid),
    .gradient_ready (gradient_ready),
    .gradient_data  (gradient_word)
  );

endmodule
