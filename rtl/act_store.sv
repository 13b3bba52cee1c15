// Activation store: X, A/dH and dY, each in a sample-major and a feature-major
// macro. Every macro has one registered port, shared by the transpose unit's
// writes and mask reads and by the engine's broadcast and chunk reads. The
// windows and the pass order keep the two sides on different macros, so the
// port mux only has to pick whichever side asks.
module act_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // Transpose unit
  input  logic         write_valid,
  input  logic [1:0]   write_tensor,
  input  logic [7:0]   write_sm_address,
  input  logic [7:0]   write_fm_address,
  input  logic [127:0] write_sm_data,
  input  logic [127:0] write_fm_data,
  input  logic         mask_read,
  input  logic [7:0]   mask_address,
  // Engine
  input  logic         broadcast_read,
  input  logic [2:0]   broadcast_macro,
  input  logic [7:0]   broadcast_address,
  input  logic         chunk_read,
  input  logic [2:0]   chunk_macro,
  input  logic [7:0]   chunk_address,
  // Read data
  output logic [127:0] x_sm_data,
  output logic [127:0] x_fm_data,
  output logic [127:0] a_sm_data,
  output logic [127:0] a_fm_data,
  output logic [127:0] error_sm_data,
  output logic [127:0] error_fm_data
);

  // Macro m holds tensor m / 2, feature-major when m is odd
  localparam int A_SM = 2;

  logic [5:0]        macro_enable;
  logic [5:0]        macro_write;
  logic [5:0][7:0]   macro_address;
  logic [5:0][127:0] macro_data;

  for (genvar m = 0; m < 6; m++) begin : g_port
    logic       write_request;
    logic       mask_request;
    logic       broadcast_request;
    logic       chunk_request;
    logic [7:0] write_address;

    assign write_request = write_valid & (write_tensor == 2'(m / 2));
    assign mask_request = mask_read & (m == A_SM);
    assign broadcast_request = broadcast_read & (broadcast_macro == 3'(m));
    assign chunk_request = chunk_read & (chunk_macro == 3'(m));
    assign write_address = (m % 2 == 1) ? write_fm_address : write_sm_address;

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= write_request | mask_request | broadcast_request | chunk_request;
        macro_write[m] <= write_request;
      end
    end

    always_ff @(posedge clk) begin
      if (write_request) begin
        macro_address[m] <= write_address;
      end else if (mask_request) begin
        macro_address[m] <= mask_address;
      end else if (broadcast_request) begin
        macro_address[m] <= broadcast_address;
      end else if (chunk_request) begin
        macro_address[m] <= chunk_address;
      end
    end
  end

  // Macros
  sram_256x128 u_x_sm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_sm_data),
    .read_data    (macro_data[0])
  );

  sram_256x128 u_x_fm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_fm_data),
    .read_data    (macro_data[1])
  );

  sram_256x128 u_a_sm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (write_sm_data),
    .read_data    (macro_data[2])
  );

  sram_256x128 u_a_fm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (write_fm_data),
    .read_data    (macro_data[3])
  );

  sram_256x128 u_dy_sm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[4]),
    .write_enable (macro_write[4]),
    .address      (macro_address[4]),
    .write_data   (write_sm_data),
    .read_data    (macro_data[4])
  );

  sram_256x128 u_dy_fm (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[5]),
    .write_enable (macro_write[5]),
    .address      (macro_address[5]),
    .write_data   (write_fm_data),
    .read_data    (macro_data[5])
  );

  assign x_sm_data = macro_data[0];
  assign x_fm_data = macro_data[1];
  assign a_sm_data = macro_data[2];
  assign a_fm_data = macro_data[3];
  assign error_sm_data = macro_data[4];
  assign error_fm_data = macro_data[5];

endmodule
