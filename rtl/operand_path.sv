// Operand path of the engine. Each cycle the broadcast register takes the word
// that the pass broadcasts from the activation store, one copy for every pair of
// units, and drives the units directly. Each unit has a next and a current
// stationary chunk register: the next register is loaded from a chunk read when
// the sequencer names the unit, and all current registers take their next chunk
// together at the first broadcast word of a group.
module operand_path #(
  parameter int DOT_UNITS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [2:0]                    pass,
  // Store read data
  input  logic [127:0]                  x_sm_data,
  input  logic [127:0]                  x_fm_data,
  input  logic [127:0]                  a_sm_data,
  input  logic [127:0]                  a_fm_data,
  input  logic [127:0]                  error_sm_data,
  input  logic [127:0]                  error_fm_data,
  input  logic [127:0]                  weight_chunk,
  // Control from the sequencer
  input  logic [DOT_UNITS-1:0]          next_load,
  input  logic                          current_load,
  input  logic                          broadcast_valid,
  input  logic                          broadcast_first,
  input  logic                          broadcast_last,
  // Operands of the units
  output logic [64*DOT_UNITS-1:0]       broadcast,
  output logic [128*DOT_UNITS-1:0]      stationary,
  output logic                          operand_valid,
  output logic                          operand_first,
  output logic                          operand_last
);

  localparam int PAIRS = DOT_UNITS / 2;

  localparam logic [2:0] PASS_F1 = 3'd1;
  localparam logic [2:0] PASS_G2 = 3'd3;
  localparam logic [2:0] PASS_EH = 3'd4;
  localparam logic [2:0] PASS_G1 = 3'd5;

  // Broadcast select
  logic [127:0] broadcast_next;

  always_comb begin
    case (pass)
      PASS_F1: broadcast_next = x_sm_data;
      PASS_G2: broadcast_next = error_fm_data;
      PASS_EH: broadcast_next = error_sm_data;
      PASS_G1: broadcast_next = a_fm_data;
      default: broadcast_next = a_sm_data;  // F2 and EX
    endcase
  end

  // Broadcast registers
  // One copy per pair of units keeps the fan-out of each bit short, and keep
  // stops synthesis from merging the copies back into one. The register loads
  // every cycle without an enable, because an idle macro holds its read data
  // and the copies then keep their value.
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic [127:0] broadcast_copy;

    (* keep *) always_ff @(posedge clk) begin
      broadcast_copy <= broadcast_next;
    end

    assign broadcast[128*i +: 128] = broadcast_copy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= broadcast_valid;
      operand_first <= broadcast_valid & broadcast_first;
      operand_last <= broadcast_valid & broadcast_last;
    end
  end

  // Chunk read register for G passes
  // The activation store's chunk goes through one register, as the weight
  // store's does, so that both sources reach the next registers in the same
  // cycle after their read.
  logic         gradient_pass;
  logic [127:0] act_chunk;

  assign gradient_pass = (pass == PASS_G2) | (pass == PASS_G1);

  always_ff @(posedge clk) begin
    act_chunk <= (pass == PASS_G2) ? a_fm_data : x_fm_data;
  end

  // Stationary chunk registers
  for (genvar u = 0; u < DOT_UNITS; u++) begin : g_unit
    logic         next_clk;
    logic         current_clk;
    logic [127:0] next_chunk;
    logic [127:0] current_chunk;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load[u]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_load),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge next_clk) begin
      next_chunk <= gradient_pass ? act_chunk : weight_chunk;
    end

    always_ff @(posedge current_clk) begin
      current_chunk <= next_chunk;
    end

    assign stationary[128*u +: 128] = current_chunk;
  end

endmodule
