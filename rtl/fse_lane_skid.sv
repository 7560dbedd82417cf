// Two-entry buffer that lets a producer issue one cycle before it sees the consumer take the previous entry.
module fse_lane_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic [1:0]       count
);

  logic             valid0;
  logic             valid1;
  logic [WIDTH-1:0] data0;
  logic [WIDTH-1:0] data1;
  logic             take;
  logic             load0;
  logic             load1;
  logic [1:0]       count_next;
  logic             clock0;
  logic             clock1;

  assign out_valid = valid0;
  assign out_data = data0;
  assign take = valid0 && out_ready;
  assign count = {valid1, valid0 && !valid1};
  assign count_next = count - 2'(take) + 2'(in_valid);

  // LOAD CONTROL
  assign load0 = (take && valid1) || (in_valid && (!valid0 || take));
  assign load1 = in_valid && valid0 && (valid1 ? take : !take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= count_next != 2'd0;
      valid1 <= count_next[1];
    end
  end

  // ENTRIES
  fse_clock_gate u_gate0 (
    .clk     (clk),
    .en      (load0),
    .scan_en (scan_en),
    .gclk    (clock0)
  );

  fse_clock_gate u_gate1 (
    .clk     (clk),
    .en      (load1),
    .scan_en (scan_en),
    .gclk    (clock1)
  );

  always_ff @(posedge clock0) begin
    data0 <= (take && valid1) ? data1 : in_data;
  end

  always_ff @(posedge clock1) begin
    data1 <= in_data;
  end

endmodule
