// Encoder, loss unit and optimizer

bit neighbours_on = 1'b0;

// Position of every stream, as batch and word
int feat_batch = 0;
int feat_word = 0;
int dx_batch = 0;
int dx_word = 0;
int out_batch = 0;
int out_word = 0;
int err_batch = 0;
int err_word = 0;
int load_batch [2 * MAX_BATCHES];
int load_count = 0;
int opt_load = 0;
int opt_store = 0;
int opt_beat = 0;
int grad_batch = 0;
int grad_tensor = 0;
int grad_word = 0;

// Events of each batch, as core_clk cycle numbers (-1 until seen)
longint ev_y0       [MAX_BATCHES];
longint ev_y64      [MAX_BATCHES];
longint ev_y192     [MAX_BATCHES];
longint ev_err_last [MAX_BATCHES];
longint ev_dw2_512  [MAX_BATCHES];
longint ev_dw2_last [MAX_BATCHES];
longint ev_dw1_512  [MAX_BATCHES];
longint ev_dw1_last [MAX_BATCHES];
longint ev_dx64     [MAX_BATCHES];
longint ev_dx_last  [MAX_BATCHES];
longint ev_grad_first [MAX_BATCHES];

initial begin
  for (int b = 0; b < MAX_BATCHES; b++) begin
    ev_y0[b] = -1;
    ev_y64[b] = -1;
    ev_y192[b] = -1;
    ev_err_last[b] = -1;
    ev_dw2_512[b] = -1;
    ev_dw2_last[b] = -1;
    ev_dw1_512[b] = -1;
    ev_dw1_last[b] = -1;
    ev_dx64[b] = -1;
    ev_dx_last[b] = -1;
    ev_grad_first[b] = -1;
  end
end

// Random rates of the backpressure test, in percent
localparam int PORT_FEAT = 0;
localparam int PORT_ERR  = 1;
localparam int PORT_BEAT = 2;
localparam int PORT_OUT  = 3;
localparam int PORT_DX   = 4;
localparam int PORT_GRAD = 5;

int port_rate [6] = '{100, 100, 100, 100, 100, 100};
int phase_left [6] = '{0, 0, 0, 0, 0, 0};

function automatic bit chance(input int percent);
  return int'($urandom % 100) < percent;
endfunction

function automatic int pick_rate();
  case ($urandom % 8)
    0: return 0;
    1: return 10;
    2: return 35;
    3: return 60;
    4: return 85;
    default: return 100;
  endcase
endfunction

always @(posedge core_clk) begin
  if (random_streams) begin
    for (int i = 0; i < 6; i++) begin
      if (phase_left[i] == 0) begin
        port_rate[i] <= pick_rate();
        phase_left[i] <= 16 + int'($urandom % 400);
      end else begin
        phase_left[i] <= phase_left[i] - 1;
      end
    end
  end
end

// The core reset test holds outputs and pauses the error answers to line
// traffic up with a reset
bit [5:0] sinks_held = '0;
bit errors_paused = 1'b0;

function automatic bit source_gate(input int port);
  return !random_streams || chance(port_rate[port]);
endfunction

function automatic bit sink_ready(input int port);
  return !sinks_held[port] && (!random_streams || chance(port_rate[port]));
endfunction

// Encoder: features out

longint feat_pause_until = 0;

always @(posedge core_clk) begin : encoder_features
  int b;
  int w;
  bit held;
  bit offer;
  b = feat_batch;
  w = feat_word;
  held = 1'b0;
  offer = 1'b0;
  if (enc_tile_reset) begin
    // Word 0 stays offered through the reset, so it is there in the first cycle after it
    b = dx_batch;
    w = 0;
    offer = neighbours_on && b < batches;
  end else begin
    if (enc_feat_valid && enc_feat_ready) begin
      w++;
      if (w == 256) begin
        w = 0;
        b++;
        if (random_streams)
          feat_pause_until = cycle + longint'($urandom % 300);
      end
    end else begin
      held = enc_feat_valid;
    end
    if (!held)
      offer = neighbours_on && b < batches && cycle >= feat_pause_until && source_gate(PORT_FEAT);
  end
  feat_batch <= b;
  feat_word <= w;
  if (!held) begin
    enc_feat_valid <= offer;
    enc_feat_data <= offer ? x_words[b][w] : {$urandom, $urandom, $urandom, $urandom};
    enc_feat_last <= offer ? (w == 255) : 1'($urandom);
  end
end

// Encoder: input error in


always @(posedge core_clk) begin : encoder_input_error
  if (enc_tile_reset) begin
    dx_word <= 0;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      if (b >= dx_batch)
        ev_dx64[b] <= -1;
    end
  end else if (enc_err_valid && enc_err_ready && monitors_on) begin
    if (dx_batch >= batches) begin
      fail($sformatf("dX word %0d after the last batch: %032h", dx_word, enc_err_data));
    end else begin
      check_word("dX", dx_batch, dx_word, enc_err_data, dx_words[dx_batch][dx_word], 128,
                 enc_err_last, 255);
      if (dx_word == 64)
        ev_dx64[dx_batch] <= cycle;
      if (dx_word == 255) begin
        ev_dx_last[dx_batch] <= cycle;
        dx_batch <= dx_batch + 1;
        dx_word <= 0;
      end else begin
        dx_word <= dx_word + 1;
      end
    end
  end
  enc_err_ready <= sink_ready(PORT_DX);
end

// Loss unit: outputs in, error out

longint err_release [256];

function automatic longint answer_delay(input int word);
  if (!random_streams)
    return 0;
  if (word == 0)
    return longint'(20 + $urandom % 400);
  if ($urandom % 32 == 0)
    return longint'(10 + $urandom % 100);
  return longint'($urandom % 3);
endfunction

always @(posedge core_clk) begin : loss_unit
  int yb;
  int yw;
  int eb;
  int ew;
  bit held;
  bit offer;
  yb = out_batch;
  yw = out_word;
  eb = err_batch;
  ew = err_word;
  held = 1'b0;
  offer = 1'b0;
  if (loss_tile_reset) begin
    yb = dx_batch;
    yw = 0;
    eb = dx_batch;
    ew = 0;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      if (b >= dx_batch) begin
        ev_y0[b] <= -1;
        ev_y64[b] <= -1;
        ev_y192[b] <= -1;
        ev_err_last[b] <= -1;
      end
    end
  end else begin
    if (loss_out_valid && loss_out_ready && monitors_on) begin
      if (yb >= batches) begin
        fail($sformatf("Y word %0d after the last batch: %032h", yw, loss_out_data));
      end else begin
        check_word("Y", yb, yw, loss_out_data, y_words[yb][yw], 128, loss_out_last, 255);
        if (yw == 0)
          ev_y0[yb] <= cycle;
        if (yw == 64)
          ev_y64[yb] <= cycle;
        if (yw == 192)
          ev_y192[yb] <= cycle;
        err_release[yw] = cycle + answer_delay(yw);
        yw++;
        if (yw == 256) begin
          yw = 0;
          yb++;
        end
      end
    end
    if (loss_err_valid && loss_err_ready) begin
      if (ew == 255)
        ev_err_last[eb] <= cycle;
      ew++;
      if (ew == 256) begin
        ew = 0;
        eb++;
      end
    end else begin
      held = loss_err_valid;
    end
    // Error word n only once output word n has arrived
    if (!held)
      offer = neighbours_on && eb < batches && (yb > eb || (yb == eb && yw > ew))
              && cycle >= err_release[ew] && !errors_paused && source_gate(PORT_ERR);
  end
  out_batch <= yb;
  out_word <= yw;
  err_batch <= eb;
  err_word <= ew;
  if (!held) begin
    loss_err_valid <= offer;
    loss_err_data <= offer ? dy_words[eb][ew] : {$urandom, $urandom, $urandom, $urandom};
    loss_err_last <= offer ? (ew == 255) : 1'($urandom);
  end
  loss_out_ready <= sink_ready(PORT_OUT);
end

// Optimizer: weight beats out
//
// The loads are the weights of the first batch after a reset and then those
// of every batch whose predecessor does not hold the weights. Each load goes
// through the windows that open during the batch before it.

longint store_done = 0;
longint store_pause_until = 0;
longint window_lag [4] = '{-1, -1, -1, -1};
longint first_beat_taken = 0;

function automatic void build_loads(input int first);
  load_count = 0;
  if (first >= batches)
    return;
  load_batch[load_count] = first;
  load_count++;
  for (int k = first; k + 1 < batches; k++) begin
    if (!hold_bits[k]) begin
      load_batch[load_count] = k + 1;
      load_count++;
    end
  end
endfunction

// Store sent at each position of a load (0 W1 row, 1 W1 column, 2 W2 row, 3 W2 column)
function automatic int store_at(input int load, input int position);
  int order [4];
  order = '{2, 3, 0, 1};
  if (order_test) begin
    case (load % 4)
      0: order = '{1, 0, 3, 2};
      1: order = '{1, 0, 3, 2};
      2: order = '{3, 1, 2, 0};
      default: order = '{0, 3, 1, 2};
    endcase
  end else if (windows_test && load == 3) begin
    order = '{0, 2, 3, 1};
  end
  return order[position];
endfunction

// Word sent by beat pair n of a store; the backpressure test uses another
// order of the words
function automatic int word_at(input int load, input int position, input int pair);
  int step;
  int start;
  if (!random_streams)
    return pair;
  step = 2 * ((load * 7 + position * 13 + seed * 5) % 128) + 1;
  start = (load * 31 + position * 17 + seed) % 256;
  return (pair * step + start) % 256;
endfunction

// Event that comes a known time before the window of a store opens, in the
// batch that carries the load
function automatic longint window_event(input int batch, input int store);
  if (batch < 0)
    return -1;
  case (store)
    1: return ev_dw1_last[batch];
    2: return ev_y192[batch];
    3: return ev_dw2_last[batch];
    default: return -1;
  endcase
endfunction

// Cycle from which the first beat of a store may be offered
function automatic longint store_start(input int load, input int store);
  longint event_cycle;
  int offset;
  if (windows_test && load >= 2 && !(load == 3 && store == 0)) begin
    if (store == 0)
      return store_done + 100;
    event_cycle = window_event(load_batch[load] - 1, store);
    if (event_cycle < 0 || window_lag[store] < 0)
      return longint'(64'h7FFF_FFFF_FFFF_FFFF);
    offset = (load * 3 + store + seed) % 7 - 3;
    return event_cycle + window_lag[store] + offset - 1;
  end
  if (hold_test && store == 1 && load_batch[load] == 1) begin
    // After batch 1 has taken its copy of CONTROL, with the hold bit set
    if (ev_y0[1] < 0)
      return longint'(64'h7FFF_FFFF_FFFF_FFFF);
    return ev_y0[1];
  end
  return store_pause_until;
endfunction

function automatic logic [127:0] beat_data(input int batch, input int store, input int word, input int half);
  logic [255:0] value;
  value = w_words[batch][store][word];
  return half ? value[255:128] : value[127:0];
endfunction

always @(posedge core_clk) begin : optimizer_beats
  int l;
  int p;
  int n;
  int s;
  int w;
  bit held;
  bit offer;
  l = opt_load;
  p = opt_store;
  n = opt_beat;
  held = 1'b0;
  offer = 1'b0;
  if (opt_tile_reset) begin
    build_loads(dx_batch);
    l = 0;
    p = 0;
    n = 0;
    store_pause_until = 0;
    offer = neighbours_on && l < load_count;
  end else begin
    if (opt_w_valid && opt_w_ready) begin
      s = store_at(l, p);
      if (windows_test && n == 0)
        first_beat_taken = cycle;
      if (windows_test && n == 2 && window_event(load_batch[l] - 1, s) >= 0) begin
        if (l == 1)
          window_lag[s] = cycle - window_event(load_batch[l] - 1, s);
        $display("store %0d of batch %0d: beats 0 and 2 taken %0d and %0d cycles after the window event",
                 s, load_batch[l], first_beat_taken - window_event(load_batch[l] - 1, s),
                 cycle - window_event(load_batch[l] - 1, s));
      end
      n++;
      if (n == 512) begin
        n = 0;
        p++;
        store_done = cycle;
        if (random_streams)
          store_pause_until = cycle + longint'($urandom % 300);
        if (p == 4) begin
          p = 0;
          l++;
        end
      end
    end else begin
      held = opt_w_valid;
    end
    if (!held)
      offer = neighbours_on && l < load_count && (n != 0 || cycle >= store_start(l, store_at(l, p)))
              && source_gate(PORT_BEAT);
    if (offer && n == 0 && (windows_test || hold_test))
      $display("store %0d of batch %0d: first beat offered at cycle %0d", store_at(l, p), load_batch[l], cycle);
  end
  opt_load <= l;
  opt_store <= p;
  opt_beat <= n;
  if (!held) begin
    s = store_at(l, p);
    w = word_at(l, p, n / 2);
    opt_w_valid <= offer;
    opt_w_data <= offer ? beat_data(load_batch[l], s, w, n % 2) : {$urandom, $urandom, $urandom, $urandom};
    opt_w_addr <= offer ? {2'(s), 8'(w), 1'(n % 2)} : 11'($urandom);
  end
end

// Optimizer: gradients in, accepted whatever happens to the beats

int error_to_gradient = -1;

always @(posedge core_clk) begin : optimizer_gradients
  if (opt_tile_reset) begin
    grad_batch <= dx_batch;
    grad_tensor <= 0;
    grad_word <= 0;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      if (b >= dx_batch) begin
        ev_dw2_512[b] <= -1;
        ev_dw2_last[b] <= -1;
        ev_dw1_512[b] <= -1;
        ev_dw1_last[b] <= -1;
        ev_grad_first[b] <= -1;
      end
    end
  end else if (monitors_on) begin
    // Latency from the last error word to the first gradient word offered
    if (opt_grad_valid && grad_tensor == 0 && grad_word == 0 && grad_batch < batches
        && ev_grad_first[grad_batch] < 0) begin
      ev_grad_first[grad_batch] <= cycle;
      if (ev_err_last[grad_batch] < 0) begin
        fail($sformatf("dW2 of batch %0d offered before its error tensor was complete", grad_batch));
      end else if (cycle - ev_err_last[grad_batch] > longint'(error_to_gradient)) begin
        error_to_gradient <= int'(cycle - ev_err_last[grad_batch]);
      end
    end
    if (opt_grad_valid && opt_grad_ready) begin
      if (grad_batch >= batches) begin
        fail($sformatf("gradient word %0d after the last batch: %016h", grad_word, opt_grad_data));
      end else begin
        if (grad_tensor == 0)
          check_word("dW2", grad_batch, grad_word, {64'h0, opt_grad_data}, {64'h0, dw2_words[grad_batch][grad_word]},
                     64, opt_grad_last, 2047);
        else
          check_word("dW1", grad_batch, grad_word, {64'h0, opt_grad_data}, {64'h0, dw1_words[grad_batch][grad_word]},
                     64, opt_grad_last, 2047);
        if (grad_word == 512) begin
          if (grad_tensor == 0)
            ev_dw2_512[grad_batch] <= cycle;
          else
            ev_dw1_512[grad_batch] <= cycle;
        end
        if (grad_word == 2047) begin
          grad_word <= 0;
          if (grad_tensor == 0) begin
            ev_dw2_last[grad_batch] <= cycle;
            grad_tensor <= 1;
          end else begin
            ev_dw1_last[grad_batch] <= cycle;
            grad_tensor <= 0;
            grad_batch <= grad_batch + 1;
          end
        end else begin
          grad_word <= grad_word + 1;
        end
      end
    end
  end
  opt_grad_ready <= sink_ready(PORT_GRAD);
end

// Watchdogs. Any transfer resets the idle count, and every run has a cycle limit.

longint idle_cycles = 0;
longint cycle_limit = 200000;

always @(posedge core_clk) begin
  if ((enc_feat_valid && enc_feat_ready) || (enc_err_valid && enc_err_ready)
      || (loss_out_valid && loss_out_ready) || (loss_err_valid && loss_err_ready)
      || (opt_w_valid && opt_w_ready) || (opt_grad_valid && opt_grad_ready))
    idle_cycles <= 0;
  else
    idle_cycles <= idle_cycles + 1;
  if (idle_cycles > 40000 || cycle > cycle_limit) begin
    $display("neighbours: features %0d.%0d, beats %0d.%0d.%0d of %0d loads, Y %0d.%0d, dY %0d.%0d, gradients %0d.%0d.%0d, dX %0d.%0d",
             feat_batch, feat_word, opt_load, opt_store, opt_beat, load_count, out_batch, out_word,
             err_batch, err_word, grad_batch, grad_tensor, grad_word, dx_batch, dx_word);
    if (idle_cycles > 40000)
      fatal($sformatf("watchdog: no transfer on any port for 40000 cycles (cycle %0d)", cycle));
    else
      fatal($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
  end
end
