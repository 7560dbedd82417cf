// Front-end input register and event queue with the link ready.
module fse_front_input
  import fse_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 242
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [1:0]            in_kind,
  input  logic [240:0]          in_event,
  input  logic                  in_observe,
  output logic                  in_ready,

  input  logic                  lanes_up,       // every lane was ready once since reset
  input  logic                  pop,            // the head leaves the queue
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // Ready falls while there is room for the link slack, the beat in the input register and
  // the beat already on the wires when the ready register drops.
  localparam int READY_LIMIT = DEPTH - LINK_SLACK - 3;

  // INPUT REGISTER
  // The entry loads every cycle on the free clock, because a clock gate enable from in_valid
  // cannot meet the port budget. Nothing reads the entry while entry_valid is 0.
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry <= {in_observe, in_kind, in_event[240:2]};
  end

  // QUEUE POINTERS
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_next_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;
  logic                queued;
  logic                queued_two;

  // The pop decision comes late in the cycle, so it only selects among counts and flags worked
  // out from the registers. The head select comes straight from a flop for the same reason.
  logic [PTR_BITS:0] count_up;
  logic [PTR_BITS:0] count_down;
  logic              count_one;
  logic              count_two;
  logic              queued_pop;
  logic              queued_two_pop;
  logic              queued_hold;
  logic              queued_two_hold;

  assign count_up = count + (PTR_BITS+1)'(1);
  assign count_down = count - (PTR_BITS+1)'(1);
  assign count_one = (count == (PTR_BITS+1)'(1));
  assign count_two = (count == (PTR_BITS+1)'(2));
  assign queued_pop = queued_two || (count_one && entry_valid);
  assign queued_two_pop = (queued_two && !count_two) || (count_two && entry_valid);
  assign queued_hold = queued || entry_valid;
  assign queued_two_hold = queued_two || (count_one && entry_valid);

  always_comb begin
    case ({pop, entry_valid})
      2'b01:   count_next = count_up;
      2'b10:   count_next = count_down;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_next_ptr <= PTR_BITS'(1);
      count <= '0;
      queued <= 1'b0;
      queued_two <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (pop) begin
        read_next_ptr <= read_next_ptr + PTR_BITS'(1);
      end
      count <= count_next;
      queued <= pop ? queued_pop : queued_hold;
      queued_two <= pop ? queued_two_pop : queued_two_hold;
    end
  end

  // QUEUE STORAGE
  // Every beat is written, also one that issues straight from the input register, so the write
  // enables do not wait for the issue decision.
  logic [ENTRY_BITS-1:0] slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_gclk;

    fse_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (entry_valid && write_ptr == PTR_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (slot_gclk)
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge slot_gclk) begin
      data <= entry;
    end

    assign slot[i] = data;
  end

  // HEAD COPY
  // The oldest queued entry is kept in its own register, so the issue stage sees a 2:1 mux.
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  queue_head_gclk;

  fse_clock_gate u_queue_head_gate (
    .clk     (clk),
    .en      (pop || (!queued && entry_valid)),
    .scan_en (scan_en),
    .gclk    (queue_head_gclk)
  );

  always_ff @(posedge queue_head_gclk) begin
    queue_head <= queued_two ? slot[read_next_ptr] : entry;
  end

  assign head_valid = queued || entry_valid;
  assign head_entry = queued ? queue_head : entry;

  // LINK READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= lanes_up && (count <= (PTR_BITS+1)'(READY_LIMIT));
    end
  end

endmodule
