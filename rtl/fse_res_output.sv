// East output register with a two-entry buffer behind it.
module fse_res_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_room,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready
);

  logic [1:0]   buffered;
  logic [255:0] buffer0;                           // older entry
  logic [255:0] buffer1;
  logic         output_free;
  logic         output_load;
  logic         buffer_pop;
  logic         buffer_push;
  logic         output_clk;
  logic [1:0]   buffer_clk;

  // HOLD
  // The pin frees the output register in the same cycle, so nothing upstream sees res_ready.
  assign output_free = !res_valid | res_ready;
  assign output_load = output_free & (buffered != 2'd0 | in_valid);
  assign buffer_pop = output_free & (buffered != 2'd0);
  assign buffer_push = in_valid & !(output_free & buffered == 2'd0);
  assign in_room = buffered != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      buffered <= 2'd0;
    end else begin
      if (output_free) begin
        res_valid <= buffered != 2'd0 | in_valid;
      end
      buffered <= buffered + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  // OUTPUT REGISTER
  fse_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= (buffered != 2'd0) ? buffer0 : in_data;
  end

  // BUFFER
  fse_clock_gate u_buffer0_gate (
    .clk     (clk),
    .en      (buffer_pop | (buffer_push & buffered == 2'd0)),
    .scan_en (scan_en),
    .gclk    (buffer_clk[0])
  );

  always_ff @(posedge buffer_clk[0]) begin
    buffer0 <= (buffered == 2'd2 || (buffered == 2'd1 && !buffer_push)) ? buffer1 : in_data;
  end

  fse_clock_gate u_buffer1_gate (
    .clk     (clk),
    .en      (buffer_push & (buffered == 2'd2 || (buffered == 2'd1 && !buffer_pop))),
    .scan_en (scan_en),
    .gclk    (buffer_clk[1])
  );

  always_ff @(posedge buffer_clk[1]) begin
    buffer1 <= in_data;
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
      assert (!(buffer_push && buffered == 2'd2 && !buffer_pop));
    end
  end

endmodule
