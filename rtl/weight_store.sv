// Weight store: W1 and W2, each in row order and in column order, one 256-bit
// macro per copy. A load beat is taken only while its store's window is open. A
// half-0 beat waits in a register and the half-1 beat behind it writes the whole
// word. In F and E passes one word is read per chunk request, and the half that
// the request names is registered right behind the macros.
module weight_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // Load beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [10:0]  beat_address,
  output logic         beat_ready,
  output logic         beat_taken,
  output logic [1:0]   beat_store,
  input  logic [3:0]   window_open,
  // Chunk reads
  input  logic         read,
  input  logic [1:0]   read_store,
  input  logic [7:0]   read_address,
  input  logic         read_half,
  output logic [127:0] chunk
);

  // Load beats
  logic beat_half;

  assign beat_store = beat_address[10:9];
  assign beat_half = beat_address[0];
  assign beat_ready = window_open[beat_store];
  assign beat_taken = beat_valid & beat_ready;

  logic [127:0] low_half;
  logic [127:0] high_half;
  logic         low_clk;
  logic         high_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_taken & ~beat_half),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (beat_taken & beat_half),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_half <= beat_data;
  end

  // Macro inputs
  // A store is written only while its window is open and read only while it is
  // closed, so one macro never sees both requests in the same cycle.
  logic [3:0]      macro_enable;
  logic [3:0]      macro_write;
  logic [3:0][7:0] macro_address;
  logic [3:0][255:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro_input
    logic write_request;
    logic read_request;

    assign write_request = beat_taken & beat_half & (beat_store == 2'(m));
    assign read_request = read & (read_store == 2'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= write_request | read_request;
        macro_write[m] <= write_request;
      end
    end

    always_ff @(posedge clk) begin
      if (write_request) begin
        macro_address[m] <= beat_address[8:1];
      end else if (read_request) begin
        macro_address[m] <= read_address;
      end
    end
  end

  // Macros
  sram_256x256 u_w1_row (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   ({high_half, low_half}),
    .read_data    (macro_data[0])
  );

  sram_256x256 u_w1_col (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   ({high_half, low_half}),
    .read_data    (macro_data[1])
  );

  sram_256x256 u_w2_row (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   ({high_half, low_half}),
    .read_data    (macro_data[2])
  );

  sram_256x256 u_w2_col (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   ({high_half, low_half}),
    .read_data    (macro_data[3])
  );

  // Read select, two cycles behind the request
  logic       read_1;
  logic [1:0] store_1;
  logic       half_1;
  logic       read_2;
  logic [1:0] store_2;
  logic       half_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      store_1 <= read_store;
      half_1 <= read_half;
    end
    if (read_1) begin
      store_2 <= store_1;
      half_2 <= half_1;
    end
  end

  // Read register
  logic [255:0] read_word;
  logic         chunk_clk;

  assign read_word = macro_data[store_2];

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (read_2),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= half_2 ? read_word[255:128] : read_word[127:0];
  end

endmodule
