// Fault-list heap of a lane: four copies of two ways each, one read port a copy and one write to every copy.
module fse_heap
  import fse_pkg::*;
#(
  localparam int WORD_BITS = 128,
  localparam int WORDS = 1 << HEAP_ADDR_BITS,
  localparam int GROUP_WORDS = 4                   // way table words behind one clock gate
) (
  input  logic                             clk,
  input  logic                             scan_en,

  input  logic [FANINS-1:0]                read_valid,
  input  logic [FANINS*HEAP_ADDR_BITS-1:0] read_address,
  output logic [FANINS*WORD_BITS-1:0]      read_data,

  input  logic                             write_valid,
  input  logic [HEAP_ADDR_BITS-1:0]        write_address,
  input  logic [WORD_BITS-1:0]             write_data
);

  // WAY TABLE
  // One bit a word and copy tells which way holds the word. A write goes to the way the copy's read port leaves
  // free in that cycle, so a read and the write of the same word in one cycle never meet in one macro. The table has
  // no reset because a word is only read through a locator, and every locator follows a write of its words.
  logic [FANINS-1:0] way [WORDS];
  logic [FANINS-1:0] read_way;
  logic [FANINS-1:0] read_way_q;
  logic [FANINS-1:0] write_way;

  always_comb begin
    for (int k = 0; k < FANINS; k++) begin
      read_way[k] = way[read_address[k*HEAP_ADDR_BITS +: HEAP_ADDR_BITS]][k];
      write_way[k] = read_valid[k] ? !read_way[k] : 1'b0;
    end
  end

  for (genvar g = 0; g < WORDS / GROUP_WORDS; g++) begin : g_way_group
    logic group_clock;

    fse_clock_gate u_group_gate (
      .clk     (clk),
      .en      (write_valid && write_address[HEAP_ADDR_BITS-1:2] == (HEAP_ADDR_BITS-2)'(g)),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    for (genvar j = 0; j < GROUP_WORDS; j++) begin : g_word
      logic [FANINS-1:0] way_q;

      always_ff @(posedge group_clock) begin
        if (write_address[1:0] == 2'(j)) begin
          way_q <= write_way;
        end else begin
          way_q <= way_q;
        end
      end

      assign way[g*GROUP_WORDS+j] = way_q;
    end
  end

  always_ff @(posedge clk) begin
    read_way_q <= read_way;
  end

  // MACROS
  for (genvar k = 0; k < FANINS; k++) begin : g_copy
    logic [WORD_BITS-1:0] way_data [2];

    for (genvar w = 0; w < 2; w++) begin : g_way
      logic                      reads;
      logic                      writes;
      logic [HEAP_ADDR_BITS-1:0] address;

      assign reads = read_valid[k] && read_way[k] == 1'(w);
      assign writes = write_valid && write_way[k] == 1'(w);
      assign address = writes ? write_address : read_address[k*HEAP_ADDR_BITS +: HEAP_ADDR_BITS];

      fse_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (reads || writes),
        .we    (writes),
        .addr  (address),
        .wdata (write_data),
        .rdata (way_data[w])
      );
    end

    assign read_data[k*WORD_BITS +: WORD_BITS] = read_way_q[k] ? way_data[1] : way_data[0];
  end

endmodule
