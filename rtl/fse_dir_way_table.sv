// Way table of the gate directory: the way of its pair that holds each gate.
module fse_dir_way_table
  import fse_pkg::*;
#(
  parameter int GATES = 2048,
  parameter int GROUP = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // one read a bank, bank b at [9b +: 9] names gate {index, b}
  input  logic [35:0]            read_index,
  output logic [3:0]             read_way,

  input  logic                   write_valid,
  input  logic [GATE_BITS-1:0]   write_gate,
  input  logic                   write_way
);

  localparam int GROUPS = GATES / GROUP;
  localparam int LOW_BITS = $clog2(GROUP);

  logic [GATES-1:0] way;

  // TABLE GROUPS
  // The table is reset as well as the valid bits, so the SRAM enables never depend on an
  // unknown way in simulation.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_gclk;
    logic group_write;

    assign group_write = write_valid && write_gate[GATE_BITS-1:LOW_BITS] == (GATE_BITS-LOW_BITS)'(g);

    fse_clock_gate u_group_gate (
      .clk     (clk),
      .en      (group_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (group_gclk)
    );

    logic [GROUP-1:0] bits;

    always_ff @(posedge group_gclk) begin
      for (int i = 0; i < GROUP; i++) begin
        if (!rst_n) begin
          bits[i] <= 1'b0;
        end else if (write_gate[LOW_BITS-1:0] == LOW_BITS'(i)) begin
          bits[i] <= write_way;
        end
      end
    end

    assign way[g*GROUP +: GROUP] = bits;
  end

  // READ PORTS
  // A gate written in the previous cycle is read before its way reaches the table, so the
  // update is forwarded.
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic [GATE_BITS-1:0] gate;

    assign gate = {read_index[9*b +: 9], 2'(b)};
    assign read_way[b] = (write_valid && write_gate == gate) ? write_way : way[gate];
  end

endmodule
