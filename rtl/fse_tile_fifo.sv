// Flip-flop queue with one push a cycle and a read window of up to three entries.
module fse_tile_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32,
  parameter int READS = 3,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic [1:0]             pop_count,
  output logic [COUNT_BITS-1:0]  count,
  output logic [READS*WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] write_select;                  // one-hot write pointer
  logic [DEPTH-1:0] read_select;                   // one-hot read pointer
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entries [DEPTH];                // views of the entry registers below

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      case (pop_count)
        2'd1: read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        2'd2: read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
        2'd3: read_select <= {read_select[DEPTH-4:0], read_select[DEPTH-1:DEPTH-3]};
        default: read_select <= read_select;
      endcase
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_count);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    fse_clock_gate u_gate (
      .clk     (clk),
      .en      (push & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // READ WINDOW
  // One-hot selects keep the read an AND-OR of one level per entry instead of a mux tree.
  for (genvar k = 0; k < READS; k++) begin : g_read
    logic [DEPTH-1:0] select;
    logic [WIDTH-1:0] data;

    if (k == 0) begin : g_first
      assign select = read_select;
    end else begin : g_later
      assign select = {read_select[DEPTH-1-k:0], read_select[DEPTH-1:DEPTH-k]};
    end

    always_comb begin
      data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        data = data | (entries[i] & {WIDTH{select[i]}});
      end
    end

    assign head_data[k*WIDTH +: WIDTH] = data;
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
      assert (!(push && count == COUNT_BITS'(DEPTH) && pop_count == 2'd0));
      assert (COUNT_BITS'(pop_count) <= count);
    end
  end

endmodule
