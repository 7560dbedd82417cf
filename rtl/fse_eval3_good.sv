// Three-valued evaluation of a four-input truth table.
module fse_eval3_good
  import fse_pkg::*;
(
  input  logic [15:0] truth,
  input  logic [7:0]  inputs,     // input k at [2k+1:2k]
  output logic [1:0]  value
);

  logic [3:0]  may_be_zero;
  logic [3:0]  may_be_one;
  logic [15:0] reach;
  logic        some_one;
  logic        some_zero;

  // An input value other than 0 or 1 is taken as X.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      may_be_zero[k] = (inputs[2*k +: 2] != V1);
      may_be_one[k] = (inputs[2*k +: 2] != V0);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reach[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (i[k]) begin
          reach[i] = reach[i] & may_be_one[k];
        end else begin
          reach[i] = reach[i] & may_be_zero[k];
        end
      end
    end
  end

  assign some_one = ((reach & truth) != '0);
  assign some_zero = ((reach & ~truth) != '0);

  always_comb begin
    if (some_one && some_zero) begin
      value = VX;
    end else if (some_one) begin
      value = V1;
    end else begin
      value = V0;
    end
  end

endmodule
