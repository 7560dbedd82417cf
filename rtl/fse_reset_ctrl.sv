// Reset capture, stretch and distribution for the tile.
module fse_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,                       // pin
  output logic       pin_q,
  output logic       west_rst_n,
  output logic       front_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       east_rst_n
);

  localparam int STRETCH = 8;

  logic [3:0] stretch_count;
  logic       east_station_rst_n;

  // WEST CAPTURE
  // These flops are the reset source and take no reset themselves.
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // STRETCH
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      stretch_count <= 4'(STRETCH);
      west_rst_n <= 1'b0;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
      west_rst_n <= 1'b0;
    end else begin
      west_rst_n <= 1'b1;
    end
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    front_rst_n <= west_rst_n;
    lane_rst_n <= {4{west_rst_n}};
    east_station_rst_n <= west_rst_n;
    east_rst_n <= east_station_rst_n;
  end

endmodule
