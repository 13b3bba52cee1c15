// Scan flip-flop models for the netlist scan shift, QN = !(SE ? SI : D)
`timescale 1ps/1ps

// The output changes 10 ps after the clock. In a zero-delay simulation a flop
// behind a clock gate samples its input a delta cycle after a flop on the raw
// clock has changed, so without the delay a chain shifts through both at once.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #10 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #10 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #10 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #10 ~(SE ? SI : D);
endmodule
