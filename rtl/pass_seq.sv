// Pass sequencer of the engine. While idle it keeps asking for a CONTROL copy,
// and it starts a batch once the copy has the run bit set and X and the W1 row
// store are complete. The six passes then follow in order, each starting when
// the one before has drained and the stores that it reads are complete. Inside
// a pass a head counter issues the chunk reads of each tile five cycles ahead of
// the broadcast counter, which replays the same tile sequence, and a tile starts
// only when the output queue has room for all of its results.
module pass_seq #(
  parameter int DOT_UNITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  // CONTROL copy and status
  output logic                 control_request,
  input  logic                 control_done,
  input  logic                 control_run,
  input  logic                 control_hold,
  output logic [9:0]           core_status,
  output logic [15:0]          pass_cycles,
  output logic [31:0]          batch_count,
  output logic [2:0]           pass,
  // Weight load windows
  input  logic                 beat_taken,
  input  logic [1:0]           beat_store,
  output logic [3:0]           weight_window,
  // Activation tensors
  output logic                 x_restart,
  output logic                 error_restart,
  output logic                 results_expected,
  output logic                 mask_start,
  input  logic                 link_idle,
  input  logic                 write_valid,
  input  logic [1:0]           write_tensor,
  input  logic                 write_final,
  input  logic [2:0]           write_index,
  // Output credits
  input  logic                 entry_freed,
  // Chunk reads
  output logic                 weight_read,
  output logic [1:0]           weight_read_store,
  output logic [7:0]           weight_read_address,
  output logic                 weight_read_half,
  output logic                 chunk_read,
  output logic [2:0]           chunk_macro,
  output logic [7:0]           chunk_address,
  output logic [DOT_UNITS-1:0] next_load,
  // Broadcast reads
  output logic                 broadcast_read,
  output logic [2:0]           broadcast_macro,
  output logic [7:0]           broadcast_address,
  output logic                 broadcast_valid,
  output logic                 broadcast_first,
  output logic                 broadcast_last,
  output logic                 current_load,
  // Results
  input  logic                 result_valid,
  output logic [10:0]          result_index
);

  localparam int GROUP_BITS = (DOT_UNITS == 4) ? 1 : 2;
  localparam int COLUMN_BITS = (DOT_UNITS == 4) ? 4 : 5;
  localparam int LINK_TILES = 512 / DOT_UNITS;
  localparam int GRADIENT_TILES = 1024 / DOT_UNITS;
  localparam int HEAD_TILE_BITS = GROUP_BITS + 4;
  localparam int CHUNK_LEAD = 5;

  localparam logic [2:0] PASS_NONE = 3'd0;
  localparam logic [2:0] PASS_F1 = 3'd1;
  localparam logic [2:0] PASS_F2 = 3'd2;
  localparam logic [2:0] PASS_G2 = 3'd3;
  localparam logic [2:0] PASS_EH = 3'd4;
  localparam logic [2:0] PASS_G1 = 3'd5;
  localparam logic [2:0] PASS_EX = 3'd6;

  localparam int W1_ROW = 0;
  localparam int W1_COLUMN = 1;
  localparam int W2_ROW = 2;
  localparam int W2_COLUMN = 3;

  localparam logic [1:0] TENSOR_X = 2'd0;
  localparam logic [1:0] TENSOR_A = 2'd1;
  localparam logic [1:0] TENSOR_ERROR = 2'd2;

  localparam logic [2:0] MACRO_X_SM = 3'd0;
  localparam logic [2:0] MACRO_X_FM = 3'd1;
  localparam logic [2:0] MACRO_A_SM = 3'd2;
  localparam logic [2:0] MACRO_A_FM = 3'd3;
  localparam logic [2:0] MACRO_ERROR_SM = 3'd4;
  localparam logic [2:0] MACRO_ERROR_FM = 3'd5;

  typedef enum logic [1:0] {
    STATE_COPY,
    STATE_WAIT,
    STATE_RUN
  } state_t;

  state_t state;
  logic   hold_copy;

  // Pass shape
  logic       gradient_pass;
  logic [9:0] tile_count;
  logic [4:0] last_position;
  logic [3:0] credit_need;
  logic [10:0] last_result;

  assign gradient_pass = (pass == PASS_G2) | (pass == PASS_G1);
  assign tile_count = gradient_pass ? 10'(GRADIENT_TILES) : 10'(LINK_TILES);
  assign last_position = gradient_pass ? 5'd15 : 5'd31;
  assign last_result = gradient_pass ? 11'(4 * GRADIENT_TILES - 1) : 11'(4 * LINK_TILES - 1);

  always_comb begin
    case (pass)
      PASS_F2, PASS_EX: credit_need = 4'(DOT_UNITS / 2);
      PASS_G2, PASS_G1: credit_need = 4'd4;
      default:          credit_need = 4'd0;
    endcase
  end

  // Store completion
  // A tensor counts as ready once the write-out of its last block has reached
  // word 2. The first broadcast read of a pass that starts now reaches the
  // macro seven cycles later, the cycle after word 7 is written.
  logic [3:0] weight_complete;
  logic       x_complete;
  logic       error_complete;
  logic       a_complete;
  logic       write_late;
  logic       x_ready;
  logic       error_ready;
  logic       a_ready;

  assign write_late = write_valid & write_final & (write_index >= 3'd2);
  assign x_ready = x_complete | (write_late & (write_tensor == TENSOR_X));
  assign error_ready = error_complete | (write_late & (write_tensor == TENSOR_ERROR));
  assign a_ready = a_complete | (write_late & (write_tensor == TENSOR_A));

  // Pass start conditions
  logic w1_row_complete;
  logic w1_column_complete;
  logic w2_row_complete;
  logic w2_column_complete;
  logic start_ready;

  assign w1_row_complete = weight_complete[W1_ROW];
  assign w1_column_complete = weight_complete[W1_COLUMN];
  assign w2_row_complete = weight_complete[W2_ROW];
  assign w2_column_complete = weight_complete[W2_COLUMN];

  always_comb begin
    case (pass)
      PASS_F1: start_ready = x_ready & w1_row_complete & link_idle;
      PASS_F2: start_ready = a_ready & w2_row_complete;
      PASS_G2: start_ready = error_ready;
      PASS_EH: start_ready = error_ready & w2_column_complete & link_idle;
      PASS_G1: start_ready = a_ready;
      PASS_EX: start_ready = w1_column_complete;
      default: start_ready = 1'b0;
    endcase
  end

  // Head counter
  logic       head_active;
  logic [HEAD_TILE_BITS-1:0] head_tile;
  logic [4:0] head_position;
  logic [9:0] tiles_started;
  logic [3:0] credits;
  logic       credit_ok;
  logic       tile_start;
  logic       pass_start;

  assign credit_ok = credits >= credit_need;
  assign pass_start = (state == STATE_WAIT) & start_ready & credit_ok;
  assign tile_start = pass_start
                    | ((state == STATE_RUN) & (tiles_started < tile_count) & credit_ok
                       & (~head_active | (head_position == last_position)));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_active <= 1'b0;
      head_tile <= '0;
      head_position <= 5'd0;
      tiles_started <= 10'd0;
    end else begin
      if (tile_start) begin
        head_active <= 1'b1;
        head_tile <= pass_start ? '0 : tiles_started[HEAD_TILE_BITS-1:0];
        head_position <= 5'd0;
        tiles_started <= pass_start ? 10'd1 : tiles_started + 10'd1;
      end else if (head_active) begin
        if (head_position == last_position) begin
          head_active <= 1'b0;
        end else begin
          head_position <= head_position + 5'd1;
        end
      end
    end
  end

  // Chunk reads
  // In F and E passes position 4c + u of a tile reads chunk c of unit u. In G
  // passes position 4p + u reads samples 8p to 8p+7 of the unit's column.
  logic [1:0] head_unit;
  logic       head_read;
  logic [5:0] weight_row;
  logic [5:0] gradient_column;

  assign head_unit = head_position[1:0];
  assign head_read = head_active & (32'(head_unit) < DOT_UNITS);
  assign weight_row = 6'(8 * head_tile[GROUP_BITS + 1 +: 3] + DOT_UNITS * head_tile[GROUP_BITS-1:0] + head_unit);
  assign gradient_column = 6'(DOT_UNITS * head_tile[COLUMN_BITS-1:0] + head_unit);

  assign weight_read = head_read & ~gradient_pass;
  assign weight_read_address = {weight_row, head_position[4:3]};
  assign weight_read_half = head_position[2];

  always_comb begin
    case (pass)
      PASS_F1: weight_read_store = 2'(W1_ROW);
      PASS_F2: weight_read_store = 2'(W2_ROW);
      PASS_EH: weight_read_store = 2'(W2_COLUMN);
      default: weight_read_store = 2'(W1_COLUMN);
    endcase
  end

  assign chunk_read = head_read & gradient_pass;
  assign chunk_macro = (pass == PASS_G2) ? MACRO_A_FM : MACRO_X_FM;
  assign chunk_address = {gradient_column, head_position[3:2]};

  // A chunk reaches its unit's next register three cycles after the read
  logic [2:0][DOT_UNITS-1:0] unit_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_load <= '0;
    end else begin
      for (int u = 0; u < DOT_UNITS; u++) begin
        unit_load[0][u] <= head_active & (32'(head_unit) == u);
      end
      unit_load[1] <= unit_load[0];
      unit_load[2] <= unit_load[1];
    end
  end

  assign next_load = unit_load[2];

  // Broadcast counter
  logic [CHUNK_LEAD-1:0] head_delay;
  logic                  broadcast_issue;
  logic [8:0]            broadcast_tile;
  logic [4:0]            broadcast_position;
  logic                  broadcast_tile_end;
  logic                  broadcast_pass_end;

  assign broadcast_issue = head_delay[CHUNK_LEAD-1];
  assign broadcast_tile_end = broadcast_position == last_position;
  assign broadcast_pass_end = broadcast_tile_end & ({1'b0, broadcast_tile} == tile_count - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_delay <= '0;
      broadcast_tile <= 9'd0;
      broadcast_position <= 5'd0;
    end else begin
      head_delay <= {head_delay[CHUNK_LEAD-2:0], head_active};
      if (pass_start) begin
        broadcast_tile <= 9'd0;
        broadcast_position <= 5'd0;
      end else if (broadcast_issue) begin
        if (broadcast_tile_end) begin
          broadcast_tile <= broadcast_tile + 9'd1;
          broadcast_position <= 5'd0;
        end else begin
          broadcast_position <= broadcast_position + 5'd1;
        end
      end
    end
  end

  // Broadcast reads
  // F and E passes read sample s0 + k, chunk c at position 4c + k, so sample-major
  // address 8(s0 + k) + c. G passes read error row 4R + k, samples 8p to 8p+7 at
  // position 4p + k, so feature-major address 4(4R + k) + p.
  logic [1:0] broadcast_slot;
  logic [4:0] link_sample;
  logic [5:0] gradient_row;
  logic       group_first;
  logic       group_last;

  assign broadcast_slot = broadcast_position[1:0];
  assign link_sample = {broadcast_tile[GROUP_BITS + 4 +: 2], broadcast_tile[GROUP_BITS], broadcast_slot};
  assign gradient_row = {broadcast_tile[COLUMN_BITS +: 4], broadcast_slot};

  assign broadcast_read = broadcast_issue;
  assign broadcast_address = gradient_pass ? {gradient_row, broadcast_position[3:2]} : {link_sample, broadcast_position[4:2]};
  assign group_first = gradient_pass ? (broadcast_position[3:2] == 2'd0) : (broadcast_position[4:2] == 3'd0);
  assign group_last = gradient_pass ? (broadcast_position[3:2] == 2'd3) : (broadcast_position[4:2] == 3'd7);

  always_comb begin
    case (pass)
      PASS_F1: broadcast_macro = MACRO_X_SM;
      PASS_G2: broadcast_macro = MACRO_ERROR_FM;
      PASS_EH: broadcast_macro = MACRO_ERROR_SM;
      PASS_G1: broadcast_macro = MACRO_A_FM;
      default: broadcast_macro = MACRO_A_SM;
    endcase
  end

  // Operand control, two cycles behind the read to meet its data
  logic [1:0] operand_valid_delay;
  logic [1:0] operand_first_delay;
  logic [1:0] operand_last_delay;
  logic [1:0] current_load_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_delay <= 2'b00;
      operand_first_delay <= 2'b00;
      operand_last_delay <= 2'b00;
      current_load_delay <= 2'b00;
    end else begin
      operand_valid_delay <= {operand_valid_delay[0], broadcast_issue};
      operand_first_delay <= {operand_first_delay[0], broadcast_issue & group_first};
      operand_last_delay <= {operand_last_delay[0], broadcast_issue & group_last};
      current_load_delay <= {current_load_delay[0], broadcast_issue & (broadcast_slot == 2'd0)};
    end
  end

  assign broadcast_valid = operand_valid_delay[1];
  assign broadcast_first = operand_first_delay[1];
  assign broadcast_last = operand_last_delay[1];
  assign current_load = current_load_delay[1];

  // Results
  logic pass_drained;

  assign pass_drained = (state == STATE_RUN) & result_valid & (result_index == last_result);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_index <= 11'd0;
    end else if (pass_start) begin
      result_index <= 11'd0;
    end else if (result_valid) begin
      result_index <= result_index + 11'd1;
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd12;
    end else begin
      credits <= credits - (tile_start ? credit_need : 4'd0) + {3'd0, entry_freed};
    end
  end

  // Batch and pass state
  logic batch_start;
  logic batch_end;

  assign batch_start = (state == STATE_COPY) & control_done & control_run
                     & x_ready & w1_row_complete & link_idle;
  assign batch_end = pass_drained & (pass == PASS_EX);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_COPY;
      pass <= PASS_NONE;
      hold_copy <= 1'b0;
      batch_count <= 32'd0;
    end else begin
      case (state)
        STATE_COPY: begin
          if (batch_start) begin
            state <= STATE_WAIT;
            pass <= PASS_F1;
            hold_copy <= control_hold;
          end
        end
        STATE_WAIT: begin
          if (pass_start) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (batch_end) begin
            state <= STATE_COPY;
            pass <= PASS_NONE;
            batch_count <= batch_count + 32'd1;
          end else if (pass_drained) begin
            state <= STATE_WAIT;
            pass <= pass + 3'd1;
          end
        end
      endcase
    end
  end

  assign control_request = state == STATE_COPY;
  assign results_expected = ((pass == PASS_F1) | (pass == PASS_EH)) & (state != STATE_COPY);
  assign mask_start = pass_start & (pass == PASS_EH);

  // Update windows
  // A window opens at the end of the pass that last reads its store, unless the
  // batch's copy of the hold bit keeps the weights. X and dY always reopen.
  logic [3:0] window_opens;

  always_comb begin
    window_opens = 4'b0000;
    if (pass_drained & ~hold_copy) begin
      case (pass)
        PASS_F1: window_opens[W1_ROW] = 1'b1;
        PASS_F2: window_opens[W2_ROW] = 1'b1;
        PASS_EH: window_opens[W2_COLUMN] = 1'b1;
        PASS_EX: window_opens[W1_COLUMN] = 1'b1;
        default: window_opens = 4'b0000;
      endcase
    end
  end

  assign x_restart = pass_drained & (pass == PASS_G1);
  assign error_restart = pass_drained & (pass == PASS_EH);

  for (genvar s = 0; s < 4; s++) begin : g_window
    logic [8:0] beat_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        weight_complete[s] <= 1'b0;
        beat_count <= 9'd0;
      end else if (window_opens[s]) begin
        weight_complete[s] <= 1'b0;
        beat_count <= 9'd0;
      end else if (beat_taken & (beat_store == 2'(s))) begin
        beat_count <= beat_count + 9'd1;
        if (beat_count == 9'd511) begin
          weight_complete[s] <= 1'b1;
        end
      end
    end
  end

  assign weight_window = ~weight_complete;

  // Activation tensors
  logic write_last;

  assign write_last = write_valid & write_final & (write_index == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      x_complete <= 1'b0;
      error_complete <= 1'b0;
      a_complete <= 1'b0;
    end else begin
      if (x_restart) begin
        x_complete <= 1'b0;
      end else if (write_last & (write_tensor == TENSOR_X)) begin
        x_complete <= 1'b1;
      end
      if (error_restart) begin
        error_complete <= 1'b0;
      end else if (write_last & (write_tensor == TENSOR_ERROR)) begin
        error_complete <= 1'b1;
      end
      if (pass_start & results_expected) begin
        a_complete <= 1'b0;
      end else if (write_last & (write_tensor == TENSOR_A)) begin
        a_complete <= 1'b1;
      end
    end
  end

  // Pass cycles
  // The count runs from the first broadcast issue of a pass to its last, both
  // included, and saturates.
  logic        timing;
  logic [15:0] pass_timer;
  logic [15:0] elapsed;
  logic        first_issue;

  assign first_issue = broadcast_issue & (broadcast_tile == 9'd0) & (broadcast_position == 5'd0);
  assign elapsed = first_issue ? 16'd1 : ((pass_timer == 16'hffff) ? pass_timer : pass_timer + 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      timing <= 1'b0;
      pass_timer <= 16'd0;
      pass_cycles <= 16'd0;
    end else begin
      if (first_issue | timing) begin
        pass_timer <= elapsed;
        timing <= 1'b1;
      end
      if (broadcast_issue & broadcast_pass_end) begin
        timing <= 1'b0;
        if (elapsed > pass_cycles) begin
          pass_cycles <= elapsed;
        end
      end
    end
  end

  // Status, STATUS bits 10:1
  assign core_status = {pass, w2_column_complete, w2_row_complete, w1_column_complete, w1_row_complete,
                        error_complete, x_complete, state != STATE_COPY};

endmodule
