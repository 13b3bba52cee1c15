// Output stream port: pin_valid and pin_data come straight from the output
// register at the pins, and a skid register holds the word that the core may
// send in the cycle that pin_ready stalls, because core_ready is registered.
// pin_ready selects the last mux in front of each output data flop and drives
// nothing else on the data path. Ready and valid are forced low from the cycle
// before the logic's reset, by a quiet flop that takes port_rst, and stay low
// in the first cycle after it.
module stream_out #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             core_valid,
  output logic             core_ready,
  input  logic [WIDTH-1:0] core_data,
  output logic             pin_valid,
  input  logic             pin_ready,
  output logic [WIDTH-1:0] pin_data
);

  logic             ready_reg;
  logic             output_valid;
  logic [WIDTH-1:0] output_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Next word for the output register
  logic             core_accept;
  logic             next_valid;
  logic [WIDTH-1:0] next_data;

  assign core_accept = core_valid & ready_reg;
  assign next_valid = skid_valid | core_accept;
  assign next_data = skid_valid ? skid_data : core_data;

  // Output register, which holds its word while it is offered and not taken.
  // It loads next_data even when no word is waiting, so that pin_ready reaches
  // the data flops through one gate and their load mux.
  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic             output_load;

  assign held_valid = output_valid | next_valid;
  assign held_data = output_valid ? output_data : next_data;
  assign output_load = ~output_valid | pin_ready;

  always_ff @(posedge clk) begin
    if (pin_ready) begin
      output_data <= next_data;
    end else begin
      output_data <= held_data;
    end
  end

  // Control state
  logic skid_valid_next;

  assign skid_valid_next = ~output_load & next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_reg <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (pin_ready) begin
        output_valid <= next_valid;
      end else begin
        output_valid <= held_valid;
      end
    end
  end

  // Skid register, loaded with every word the core sends
  always_ff @(posedge clk) begin
    if (core_accept) begin
      skid_data <= core_data;
    end
  end

  // Port quiet flop, set one cycle ahead of the logic's reset
  logic quiet;

  always_ff @(posedge clk) begin
    quiet <= port_rst;
  end

  assign core_ready = ready_reg & ~quiet;
  assign pin_valid = output_valid & ~quiet;
  assign pin_data = output_data;

endmodule
