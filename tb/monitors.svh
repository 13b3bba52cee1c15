// Port rules, reset timing and watchdogs

int errors = 0;
bit monitors_on = 1'b0;

function automatic void fail(input string text);
  errors++;
  $display("BENCH FAIL: %s (core_clk cycle %0d, %0t)", text, cycle, $time);
  if (errors >= 10) begin
    $display("BENCH FAIL: stopped after %0d errors", errors);
    $finish;
  end
endfunction

function automatic void fatal(input string text);
  $display("BENCH FAIL: %s", text);
  $finish;
endfunction

function automatic void check_word(input string tensor, input int batch, input int index,
                                   input logic [127:0] got, input logic [127:0] expected, input int width,
                                   input logic got_last, input int last_index);
  if (got !== expected) begin
    if (width == 64)
      fail($sformatf("%s batch %0d word %0d: got %016h, expected %016h", tensor, batch, index,
                     got[63:0], expected[63:0]));
    else
      fail($sformatf("%s batch %0d word %0d: got %032h, expected %032h", tensor, batch, index,
                     got, expected));
  end
  if (got_last !== (index == last_index))
    fail($sformatf("%s batch %0d word %0d: _last is %b", tensor, batch, index, got_last));
endfunction

// Core reset against its pin

logic pin_sample = 1'b0;
int pin_edges = 0;
logic tile_reset_sample = 1'b0;
longint reset_fall_cycle = -1;

// Ready and valid outputs of the core's ports, in the order of handshake_names
wire [5:0] handshake_now = {enc_feat_ready, loss_err_ready, opt_w_ready, loss_out_valid, enc_err_valid,
                            opt_grad_valid};
string handshake_names [6] = '{"opt_grad_valid", "enc_err_valid", "loss_out_valid", "opt_w_ready",
                               "loss_err_ready", "enc_feat_ready"};
logic [5:0] handshake_sample = '0;
logic [5:0] handshake_before = '0;
logic [2:0] offer_sample = '0;
logic [2:0] offer_before = '0;
logic [5:0] handshake_armed = '0;
int quiet_checks = 0;

always @(posedge core_clk) begin : core_reset_monitor
  int edges;
  edges = (core_rst_n !== pin_sample) ? 1 : pin_edges + 1;
  pin_sample <= core_rst_n;
  pin_edges <= edges;
  tile_reset_sample <= enc_tile_reset;
  handshake_sample <= handshake_now;
  handshake_before <= handshake_sample;
  offer_sample <= {enc_feat_valid, loss_err_valid, opt_w_valid};
  offer_before <= offer_sample;
  if (monitors_on) begin
    if (enc_tile_reset !== loss_tile_reset || enc_tile_reset !== opt_tile_reset)
      fail($sformatf("tile reset outputs differ: enc %b, loss %b, opt %b",
                     enc_tile_reset, loss_tile_reset, opt_tile_reset));

    // A change seen at this edge happened after edge (edges - 1) from the pin change
    if (enc_tile_reset !== tile_reset_sample) begin
      if (enc_tile_reset === core_rst_n)
        fail($sformatf("enc_tile_reset went to %b while core_rst_n is %b", enc_tile_reset, core_rst_n));
      else if (edges - 1 < 3 || edges - 1 > 4)
        fail($sformatf("enc_tile_reset changed %0d core_clk edges after core_rst_n, expected 3 or 4",
                       edges - 1));
      if (!enc_tile_reset)
        reset_fall_cycle <= cycle;
    end
    if (edges > 5 && enc_tile_reset !== !core_rst_n)
      fail($sformatf("enc_tile_reset is %b %0d edges after core_rst_n went to %b",
                     enc_tile_reset, edges, core_rst_n));

    // Every ready and valid output is already low in the cycle before the
    // tile-reset outputs rise, the cycle in which the synchronized reset is
    // first seen. A bit that was high the cycle before that shows the check
    // could have failed.
    if (enc_tile_reset && !tile_reset_sample) begin
      quiet_checks++;
      handshake_armed |= handshake_before;
      $display("core reset seen at cycle %0d: ready and valid %06b then %06b, words offered %03b then %03b",
               cycle, handshake_before, handshake_sample, offer_before, offer_sample);
      for (int i = 0; i < 6; i++) begin
        if (handshake_sample[i])
          fail($sformatf("%s high in the cycle before the tile reset rose", handshake_names[i]));
      end
    end

    // No port accepts or offers while the core is in reset
    if (enc_tile_reset && (enc_feat_ready || loss_err_ready || opt_w_ready
                           || loss_out_valid || enc_err_valid || opt_grad_valid))
      fail($sformatf("port active in reset: ready feat %b err %b w %b, valid out %b dx %b grad %b",
                     enc_feat_ready, loss_err_ready, opt_w_ready, loss_out_valid, enc_err_valid,
                     opt_grad_valid));
  end
end

// First transfers after a core reset

longint first_feat = -1;
longint first_beat = -1;
longint first_out = -1;

always @(posedge core_clk) begin
  if (enc_tile_reset) begin
    first_feat <= -1;
    first_beat <= -1;
    first_out <= -1;
  end else begin
    if (first_feat < 0 && enc_feat_valid && enc_feat_ready)
      first_feat <= cycle;
    if (first_beat < 0 && opt_w_valid && opt_w_ready)
      first_beat <= cycle;
    if (first_out < 0 && loss_out_valid && loss_out_ready)
      first_out <= cycle;
  end
end

// Stream rules on the tile's outputs. Once valid is high, valid, data and
// last hold until the word is taken.

logic out_held = 1'b0;
logic [128:0] out_last_word = '0;
logic dx_held = 1'b0;
logic [128:0] dx_last_word = '0;
logic grad_held = 1'b0;
logic [64:0] grad_last_word = '0;

always @(posedge core_clk) begin : stream_rules
  bit exempt;
  exempt = !monitors_on || !core_rst_n || !pin_sample || enc_tile_reset;
  if (!exempt) begin
    if (out_held && (!loss_out_valid || {loss_out_last, loss_out_data} !== out_last_word))
      fail($sformatf("loss_out changed before it was taken: valid %b last %b data %032h, held %b %032h",
                     loss_out_valid, loss_out_last, loss_out_data, out_last_word[128], out_last_word[127:0]));
    if (dx_held && (!enc_err_valid || {enc_err_last, enc_err_data} !== dx_last_word))
      fail($sformatf("enc_err changed before it was taken: valid %b last %b data %032h, held %b %032h",
                     enc_err_valid, enc_err_last, enc_err_data, dx_last_word[128], dx_last_word[127:0]));
    if (grad_held && (!opt_grad_valid || {opt_grad_last, opt_grad_data} !== grad_last_word))
      fail($sformatf("opt_grad changed before it was taken: valid %b last %b data %016h, held %b %016h",
                     opt_grad_valid, opt_grad_last, opt_grad_data, grad_last_word[64], grad_last_word[63:0]));
  end
  out_held <= loss_out_valid && !loss_out_ready;
  out_last_word <= {loss_out_last, loss_out_data};
  dx_held <= enc_err_valid && !enc_err_ready;
  dx_last_word <= {enc_err_last, enc_err_data};
  grad_held <= opt_grad_valid && !opt_grad_ready;
  grad_last_word <= {opt_grad_last, opt_grad_data};
end

// No ack without a request

int request_idle = 0;
bit cfg_monitors_on = 1'b0;

always @(posedge cfg_clk) begin
  request_idle <= cfg_req ? 0 : request_idle + 1;
  if (cfg_monitors_on && cfg_ack && request_idle >= 2)
    fail("cfg_ack high with no request");
end
