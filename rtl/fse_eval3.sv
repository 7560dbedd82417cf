// Three-valued evaluation of a four-input truth table for one faulty machine.
module fse_eval3
  import fse_pkg::*;
(
  input  logic [15:0] truth,
  input  logic [7:0]  inputs,                      // input k at [2k+1:2k]
  output logic [1:0]  value
);

  logic [3:0]  allow0;
  logic [3:0]  allow1;
  logic [15:0] allowed;
  logic        can0;
  logic        can1;

  // An X input admits both binary completions.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allow0[k] = inputs[2*k +: 2] != V1;
      allow1[k] = inputs[2*k +: 2] != V0;
    end
    for (int m = 0; m < 16; m++) begin
      allowed[m] = (m[0] ? allow1[0] : allow0[0]) && (m[1] ? allow1[1] : allow0[1])
                   && (m[2] ? allow1[2] : allow0[2]) && (m[3] ? allow1[3] : allow0[3]);
    end
  end

  assign can1 = |(allowed & truth);
  assign can0 = |(allowed & ~truth);

  always_comb begin
    if (can1 && !can0) begin
      value = V1;
    end else if (can0 && !can1) begin
      value = V0;
    end else begin
      value = VX;
    end
  end

endmodule
