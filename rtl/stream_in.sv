// Input stream port: a registered skid buffer right behind the pins. The
// output register feeds the core and the skid register catches the one word
// that can arrive after the core stalls, because pin_ready is registered and
// falls a cycle late. Pin data passes at most one 2:1 mux before a flop.
// Ready and valid are forced low from the cycle before the logic's reset, by a
// quiet flop that takes port_rst, and stay low in the first cycle after it.
module stream_in #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             pin_valid,
  output logic             pin_ready,
  input  logic [WIDTH-1:0] pin_data,
  output logic             core_valid,
  input  logic             core_ready,
  output logic [WIDTH-1:0] core_data
);

  logic             ready_reg;
  logic             output_valid;
  logic [WIDTH-1:0] output_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Output register frees or empties
  logic output_load;
  logic load_from_pin;
  logic load_from_skid;

  assign output_load = ~output_valid | core_ready;
  assign load_from_pin = output_load & ready_reg;
  assign load_from_skid = output_load & skid_valid;

  // Control state
  logic skid_valid_next;

  assign skid_valid_next = output_load ? 1'b0 : (skid_valid | (pin_valid & ready_reg));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_reg <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (load_from_pin) begin
        output_valid <= pin_valid;
      end else if (output_load) begin
        output_valid <= skid_valid;
      end
    end
  end

  // Data registers, pin data last in each mux
  always_ff @(posedge clk) begin
    if (load_from_pin) begin
      output_data <= pin_data;
    end else if (load_from_skid) begin
      output_data <= skid_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_reg & ~output_load) begin
      skid_data <= pin_data;
    end
  end

  // Port quiet flop, set one cycle ahead of the logic's reset
  logic quiet;

  always_ff @(posedge clk) begin
    quiet <= port_rst;
  end

  assign pin_ready = ready_reg & ~quiet;
  assign core_valid = output_valid & ~quiet;
  assign core_data = output_data;

endmodule
