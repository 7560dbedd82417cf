// In-order queue of the locators returned by one lane.
module fse_front_loc_queue
  import fse_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [LOC_BITS-1:0] push_loc,
  input  logic                pop,
  output logic                head_valid,
  output logic [LOC_BITS-1:0] head_loc
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                queued;

  assign queued = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
      end
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // STORAGE
  // A locator is always written, and the head reads straight from the input when the queue is
  // empty, so an answer that completes a gate is used in the cycle it arrives.
  logic [LOC_BITS-1:0] slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_gclk;

    fse_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (push && write_ptr == PTR_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (slot_gclk)
    );

    logic [LOC_BITS-1:0] data;

    always_ff @(posedge slot_gclk) begin
      data <= push_loc;
    end

    assign slot[i] = data;
  end

  assign head_valid = queued || push;
  assign head_loc = queued ? slot[read_ptr] : push_loc;

endmodule
