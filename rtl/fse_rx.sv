// Event receive register with a skid buffer behind it.
module fse_rx (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         captured_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,                    // tile initialised
  input  logic         ev_valid,
  input  logic [255:0] ev_data,
  output logic         ev_ready,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop,
  output logic         next_load,                 // head loads next_data at this edge
  output logic [255:0] next_data
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         take;
  logic         head_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  assign take = ev_valid & ev_ready;
  assign head_load = !head_valid | head_pop;

  // OCCUPANCY
  always_comb begin
    if (head_load) begin
      head_valid_next = skid_valid | take;
      skid_valid_next = skid_valid & take;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // READY
  // Reset from the pin so that no transfer completes once the reset is sampled, then held by the
  // captured pin until the stretched reset takes over, which covers a pulse of one cycle.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= captured_rst_n & rst_n & enable & !(head_valid_next & skid_valid_next);
    end
  end

  // HEAD REGISTER
  assign next_load = head_load & (skid_valid | take);
  assign next_data = skid_valid ? skid_data : ev_data;

  fse_clock_gate u_head_gate (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_data;
  end

  // SKID REGISTER
  fse_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (take & (skid_valid | !head_load)),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ev_data;
  end

  // CHECKS
  // The state is arbitrary until a reset has acted, so the checks start after the first one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take && skid_valid && !head_load));
    end
  end

endmodule
