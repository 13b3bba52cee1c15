// Output queue of the engine. F2 and EX results pass through a four-word
// assembler that completes four sample-major words at the end of each half
// block, while every gradient slot forms one entry of its own. Entries wait in a
// twelve-entry queue and leave in order through loss_out, enc_err or opt_grad,
// with _last on the last word of their tensor. The sequencer reserves a tile's
// entries when it issues the tile, so a write always finds room.
module out_queue #(
  parameter int DOT_UNITS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [2:0]              pass,
  // Results
  input  logic                    result_valid,
  input  logic [10:0]             result_index,
  input  logic [32*DOT_UNITS-1:0] result,
  input  logic [16*DOT_UNITS-1:0] result_value,
  output logic                    entry_freed,
  // Output ports
  output logic                    loss_valid,
  input  logic                    loss_ready,
  output logic [128:0]            loss_data,
  output logic                    encoder_valid,
  input  logic                    encoder_ready,
  output logic [128:0]            encoder_data,
  output logic                    gradient_valid,
  input  logic                    gradient_ready,
  output logic [64:0]             gradient_data
);

  localparam int ENTRIES = 12;
  localparam int GROUPS = 8 / DOT_UNITS;
  localparam int GROUP_BITS = (DOT_UNITS == 4) ? 1 : 2;
  localparam int GROUP_WIDTH = 16 * DOT_UNITS;
  localparam int LINK_INDEX_BITS = 8 + GROUP_BITS;
  localparam int GRADIENT_INDEX_BITS = (DOT_UNITS == 4) ? 10 : 11;

  localparam logic [2:0] PASS_F2 = 3'd2;
  localparam logic [2:0] PASS_G2 = 3'd3;
  localparam logic [2:0] PASS_G1 = 3'd5;
  localparam logic [2:0] PASS_EX = 3'd6;

  localparam logic [1:0] TO_LOSS = 2'd0;
  localparam logic [1:0] TO_ENCODER = 2'd1;
  localparam logic [1:0] TO_GRADIENT = 2'd2;

  // Result position
  logic                  link_pass;
  logic                  gradient_pass;
  logic [1:0]            slot;
  logic [GROUP_BITS-1:0] group;

  assign link_pass = (pass == PASS_F2) | (pass == PASS_EX);
  assign gradient_pass = (pass == PASS_G2) | (pass == PASS_G1);
  assign slot = result_index[1:0];
  assign group = result_index[2 +: GROUP_BITS];

  // Assembler
  // Word k collects sample k of the half block. The last group of rows is not
  // stored, since it goes straight into the entry with the groups before it.
  logic [3:0][GROUP_WIDTH*(GROUPS-1)-1:0] assembled;

  for (genvar k = 0; k < 4; k++) begin : g_word
    for (genvar g = 0; g < GROUPS - 1; g++) begin : g_group
      logic                   group_clk;
      logic [GROUP_WIDTH-1:0] elements;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid & link_pass & (slot == 2'(k)) & (group == GROUP_BITS'(g))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        elements <= result_value;
      end

      assign assembled[k][GROUP_WIDTH*g +: GROUP_WIDTH] = elements;
    end
  end

  // Queue write
  logic         write;
  logic [127:0] write_data;
  logic [1:0]   write_destination;
  logic         write_last;

  assign write = result_valid & (gradient_pass | (link_pass & (&group)));
  assign write_data = gradient_pass ? 128'(result) : {result_value, assembled[slot]};
  assign write_destination = gradient_pass ? TO_GRADIENT : ((pass == PASS_F2) ? TO_LOSS : TO_ENCODER);
  assign write_last = gradient_pass ? (&result_index[GRADIENT_INDEX_BITS-1:0]) : (&result_index[LINK_INDEX_BITS-1:0]);

  // Queue entries
  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] count;
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][1:0]   entry_destination;
  logic [ENTRIES-1:0]        entry_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [1:0]   destination;
    logic         last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
      destination <= write_destination;
      last <= write_last;
    end

    assign entry_data[i] = data;
    assign entry_destination[i] = destination;
    assign entry_last[i] = last;
  end

  // Queue head
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_destination;
  logic         head_last;
  logic         word_select;
  logic         pop;

  assign head_valid = count != 4'd0;
  assign head_data = entry_data[head];
  assign head_destination = entry_destination[head];
  // The entry flops have no reset, so the last flag is qualified by the head's
  // valid to keep the ports' _last outputs known from reset on.
  assign head_last = head_valid & entry_last[head];

  assign loss_valid = head_valid & (head_destination == TO_LOSS);
  assign loss_data = {head_last, head_data};
  assign encoder_valid = head_valid & (head_destination == TO_ENCODER);
  assign encoder_data = {head_last, head_data};
  assign gradient_valid = head_valid & (head_destination == TO_GRADIENT);

  // A gradient entry holds DOT_UNITS / 2 words, column pairs in unit order
  if (DOT_UNITS == 4) begin : g_two_words
    assign gradient_data = word_select ? {head_last, head_data[127:64]} : {1'b0, head_data[63:0]};
    assign pop = (loss_valid & loss_ready) | (encoder_valid & encoder_ready)
               | (gradient_valid & gradient_ready & word_select);

    always_ff @(posedge clk) begin
      if (rst) begin
        word_select <= 1'b0;
      end else if (gradient_valid & gradient_ready) begin
        word_select <= ~word_select;
      end
    end
  end else begin : g_one_word
    assign gradient_data = {head_last, head_data[63:0]};
    assign pop = (loss_valid & loss_ready) | (encoder_valid & encoder_ready) | (gradient_valid & gradient_ready);
    assign word_select = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
    end else begin
      if (write) begin
        tail <= (tail == 4'(ENTRIES - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (pop) begin
        head <= (head == 4'(ENTRIES - 1)) ? 4'd0 : head + 4'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  assign entry_freed = pop;

endmodule
