// Transpose unit: two 8 x 8 BF16 block buffers in front of the activation store.
// A block fills either from eight sample-major link words (X or dY) or from the
// F1 and EH result tiles, and once complete it is written as eight sample-major
// and eight feature-major words while the other buffer fills. In EH the A
// sample-major words of each block are read back one block ahead, and their
// nonzero elements become the mask of the dH values that will overwrite them.
module transpose_unit #(
  parameter int DOT_UNITS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // Feature and error links
  input  logic                     feature_valid,
  input  logic [127:0]             feature_data,
  output logic                     feature_ready,
  input  logic                     error_valid,
  input  logic [127:0]             error_data,
  output logic                     error_ready,
  input  logic                     x_restart,
  input  logic                     error_restart,
  input  logic                     results_expected,
  output logic                     link_idle,
  // Results of F1 and EH
  input  logic                     result_valid,
  input  logic [10:0]              result_index,
  input  logic [16*DOT_UNITS-1:0]  result_value,
  output logic [DOT_UNITS-1:0]     result_mask,
  // Mask read-back
  input  logic                     mask_start,
  output logic                     mask_read,
  output logic [7:0]               mask_address,
  input  logic [127:0]             mask_data,
  // Store writes
  output logic                     write_valid,
  output logic [1:0]               write_tensor,
  output logic                     write_final,
  output logic [2:0]               write_index,
  output logic [7:0]               write_sm_address,
  output logic [7:0]               write_fm_address,
  output logic [127:0]             write_sm_data,
  output logic [127:0]             write_fm_data
);

  localparam int GROUPS = 8 / DOT_UNITS;
  localparam int GROUP_BITS = (DOT_UNITS == 4) ? 1 : 2;
  localparam int GROUP_WIDTH = 16 * DOT_UNITS;

  localparam logic [1:0] TENSOR_X = 2'd0;
  localparam logic [1:0] TENSOR_A = 2'd1;
  localparam logic [1:0] TENSOR_ERROR = 2'd2;

  // Buffer state
  logic       fill_buffer;
  logic       write_buffer;
  logic [1:0] buffer_full;
  logic [2:0] write_count;
  logic [1:0] tag_tensor [2];
  logic [4:0] tag_block [2];
  logic       fill_free;

  assign fill_free = ~buffer_full[fill_buffer];

  // Link intake
  // A window is open until its 256th word is taken. A block once started takes
  // only words of its own tensor, and no link block starts while F1 or EH owns
  // the buffers.
  logic [8:0] x_count;
  logic [8:0] error_count;
  logic       x_partial;
  logic       error_partial;
  logic       take_x;
  logic       take_error;
  logic       take_link;

  assign x_partial = x_count[2:0] != 3'd0;
  assign error_partial = error_count[2:0] != 3'd0;
  assign link_idle = ~x_partial & ~error_partial;

  assign feature_ready = ~x_count[8] & fill_free & (x_partial | (~error_partial & ~results_expected));
  assign error_ready = ~error_count[8] & fill_free
                     & (error_partial | (~x_partial & ~results_expected & ~(feature_valid & feature_ready)));

  assign take_x = feature_valid & feature_ready;
  assign take_error = error_valid & error_ready;
  assign take_link = take_x | take_error;

  logic [127:0] link_word;
  logic [7:0]   link_count;

  assign link_word = take_x ? feature_data : error_data;
  assign link_count = take_x ? x_count[7:0] : error_count[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      x_count <= 9'd0;
      error_count <= 9'd0;
    end else begin
      if (x_restart) begin
        x_count <= 9'd0;
      end else if (take_x) begin
        x_count <= x_count + 9'd1;
      end
      if (error_restart) begin
        error_count <= 9'd0;
      end else if (take_error) begin
        error_count <= error_count + 9'd1;
      end
    end
  end

  // Result position
  // result_index is {block, half, group, slot}, where the block counts sample
  // blocks outermost and the result row inside the block is {half, slot}.
  logic                  take_result;
  logic [1:0]            result_slot;
  logic [GROUP_BITS-1:0] result_group;
  logic                  result_half;
  logic [4:0]            result_block;
  logic [2:0]            result_row;
  logic                  result_block_done;

  assign take_result = result_valid & results_expected;
  assign result_slot = result_index[1:0];
  assign result_group = result_index[2 +: GROUP_BITS];
  assign result_half = result_index[2 + GROUP_BITS];
  assign result_block = result_index[3 + GROUP_BITS +: 5];
  assign result_row = {result_half, result_slot};
  assign result_block_done = take_result & result_half & (&result_group) & (&result_slot);

  // Block completion and write-out
  logic block_done;
  logic [1:0] done_tensor;
  logic [4:0] done_block;

  assign block_done = (take_link & (link_count[2:0] == 3'd7)) | result_block_done;
  assign done_tensor = take_x ? TENSOR_X : (take_error ? TENSOR_ERROR : TENSOR_A);
  assign done_block = take_link ? link_count[7:3] : result_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer <= 1'b0;
      write_buffer <= 1'b0;
      buffer_full <= 2'b00;
      write_count <= 3'd0;
    end else begin
      if (block_done) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer <= ~fill_buffer;
      end
      if (write_valid) begin
        write_count <= write_count + 3'd1;
        if (write_count == 3'd7) begin
          buffer_full[write_buffer] <= 1'b0;
          write_buffer <= ~write_buffer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      tag_tensor[fill_buffer] <= done_tensor;
      tag_block[fill_buffer] <= done_block;
    end
  end

  // Block buffers
  // Each buffer row is split into groups of DOT_UNITS elements, the width that
  // one result slot writes, and every group has its own clock gate. A link word
  // loads all groups of its row.
  logic [1:0][7:0][127:0] buffer_rows;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic                   load;
        logic                   group_clk;
        logic [GROUP_WIDTH-1:0] elements;

        assign load = (fill_buffer == 1'(b))
                    & ((take_link & (link_count[2:0] == 3'(r)))
                     | (take_result & (result_row == 3'(r)) & (result_group == GROUP_BITS'(g))));

        clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
          elements <= take_link ? link_word[GROUP_WIDTH*g +: GROUP_WIDTH] : result_value;
        end

        assign buffer_rows[b][r][GROUP_WIDTH*g +: GROUP_WIDTH] = elements;
      end
    end
  end

  // Store write requests
  logic [4:0] write_block;

  assign write_valid = buffer_full[write_buffer];
  assign write_tensor = tag_tensor[write_buffer];
  assign write_block = tag_block[write_buffer];
  assign write_final = write_block == 5'd31;
  assign write_index = write_count;
  assign write_sm_address = {write_block[4:3], write_count, write_block[2:0]};
  assign write_fm_address = {write_block[2:0], write_count, write_block[4:3]};

  // Write data registers
  logic [7:0][127:0] write_rows;
  logic [127:0]      sm_word;
  logic [127:0]      fm_word;
  logic              write_clk;

  assign write_rows = buffer_rows[write_buffer];
  assign sm_word = write_rows[write_count];

  for (genvar j = 0; j < 8; j++) begin : g_column
    assign fm_word[16*j +: 16] = write_rows[j][16*write_count +: 16];
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sm_data <= sm_word;
    write_fm_data <= fm_word;
  end

  // Mask read-back
  // The mask of block m may replace that of block m - 2 once m - 2 is complete.
  // A read waits while a write-out holds the A sample-major port.
  logic [5:0] mask_block;
  logic [2:0] mask_row;
  logic [5:0] blocks_done;

  assign mask_read = ~mask_block[5] & ({1'b0, mask_block} <= {1'b0, blocks_done} + 7'd1) & ~write_valid;
  assign mask_address = {mask_block[4:3], mask_row, mask_block[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_block <= 6'd32;
      mask_row <= 3'd0;
      blocks_done <= 6'd0;
    end else if (mask_start) begin
      mask_block <= 6'd0;
      mask_row <= 3'd0;
      blocks_done <= 6'd0;
    end else begin
      if (mask_read) begin
        mask_row <= mask_row + 3'd1;
        if (mask_row == 3'd7) begin
          mask_block <= mask_block + 6'd1;
        end
      end
      if (result_block_done) begin
        blocks_done <= blocks_done + 6'd1;
      end
    end
  end

  // Read data arrives two cycles after the request
  logic       mask_valid_1;
  logic       mask_valid_2;
  logic [3:0] mask_target_1;
  logic [3:0] mask_target_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid_1 <= 1'b0;
      mask_valid_2 <= 1'b0;
    end else begin
      mask_valid_1 <= mask_read;
      mask_valid_2 <= mask_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    mask_target_1 <= {mask_block[0], mask_row};
    mask_target_2 <= mask_target_1;
  end

  // Mask row {block parity, sample} holds one bit per feature of the block
  logic [15:0][7:0] mask_bits;
  logic [7:0]       mask_word;
  logic [7:0]       mask_row_bits;

  for (genvar j = 0; j < 8; j++) begin : g_mask_element
    assign mask_word[j] = mask_data[16*j +: 16] != 16'd0;
  end

  always_ff @(posedge clk) begin
    if (mask_valid_2) begin
      mask_bits[mask_target_2] <= mask_word;
    end
  end

  assign mask_row_bits = mask_bits[{result_block[0], result_row}];

  for (genvar u = 0; u < DOT_UNITS; u++) begin : g_result_mask
    assign result_mask[u] = mask_row_bits[DOT_UNITS*result_group + u];
  end

endmodule
