// Valid bits and age flags of the gate directory.
module fse_dir_flag_table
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
  output logic [3:0]             read_valid,
  output logic [3:0]             read_fresh,     // current or last flag set

  input  logic                   mark_valid,     // a gate issues
  input  logic [GATE_BITS-1:0]   mark_gate,
  input  logic                   cycle,
  input  logic                   clear,
  input  logic                   write_valid,    // a directory write lands
  input  logic [GATE_BITS-1:0]   write_gate
);

  localparam int GROUPS = GATES / GROUP;
  localparam int LOW_BITS = $clog2(GROUP);

  // The age is kept as the current flag and the OR of current and last, so a read needs one
  // bit. A cycle start moves current into that OR and clears current.
  logic [GATES-1:0] valid;
  logic [GATES-1:0] fresh;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             valid_gclk;
    logic             age_gclk;
    logic             group_write;
    logic             group_mark;
    logic [GROUP-1:0] valid_bits;
    logic [GROUP-1:0] current_bits;
    logic [GROUP-1:0] fresh_bits;

    assign group_write = write_valid && write_gate[GATE_BITS-1:LOW_BITS] == (GATE_BITS-LOW_BITS)'(g);
    assign group_mark = mark_valid && mark_gate[GATE_BITS-1:LOW_BITS] == (GATE_BITS-LOW_BITS)'(g);

    // VALID BITS
    fse_clock_gate u_valid_gate (
      .clk     (clk),
      .en      (group_write || clear || !rst_n),
      .scan_en (scan_en),
      .gclk    (valid_gclk)
    );

    always_ff @(posedge valid_gclk) begin
      for (int i = 0; i < GROUP; i++) begin
        if (!rst_n || clear) begin
          valid_bits[i] <= 1'b0;
        end else if (write_gate[LOW_BITS-1:0] == LOW_BITS'(i)) begin
          valid_bits[i] <= 1'b1;
        end
      end
    end

    // AGE FLAGS
    fse_clock_gate u_age_gate (
      .clk     (clk),
      .en      (group_mark || cycle || clear || !rst_n),
      .scan_en (scan_en),
      .gclk    (age_gclk)
    );

    always_ff @(posedge age_gclk) begin
      for (int i = 0; i < GROUP; i++) begin
        if (!rst_n || clear) begin
          current_bits[i] <= 1'b0;
          fresh_bits[i] <= 1'b0;
        end else if (cycle) begin
          current_bits[i] <= 1'b0;
          fresh_bits[i] <= current_bits[i];
        end else if (mark_gate[LOW_BITS-1:0] == LOW_BITS'(i)) begin
          current_bits[i] <= 1'b1;
          fresh_bits[i] <= 1'b1;
        end
      end
    end

    assign valid[g*GROUP +: GROUP] = valid_bits;
    assign fresh[g*GROUP +: GROUP] = fresh_bits;
  end

  // READ PORTS
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic [GATE_BITS-1:0] gate;

    assign gate = {read_index[9*b +: 9], 2'(b)};
    assign read_valid[b] = valid[gate];
    assign read_fresh[b] = fresh[gate];
  end

endmodule
