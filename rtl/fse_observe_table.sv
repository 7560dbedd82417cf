// Observe-gate table of 32 registers of 64 bits in flip-flops.
module fse_observe_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [4:0]  read_address,
  output logic [63:0] read_data,
  input  logic [10:0] lookup_gate,
  output logic        lookup_observe
);

  logic [63:0] observe [32];
  logic [31:0] register_clk;

  // REGISTERS
  // Reset opens every gate so that the table clears to zero.
  for (genvar i = 0; i < 32; i++) begin : g_register
    logic [63:0] register;

    fse_clock_gate u_gate (
      .clk     (clk),
      .en      (!rst_n | (write_enable & (write_address == 5'(i)))),
      .scan_en (scan_en),
      .gclk    (register_clk[i])
    );

    always_ff @(posedge register_clk[i]) begin
      if (!rst_n) begin
        register <= '0;
      end else begin
        register <= write_data;
      end
    end

    assign observe[i] = register;
  end

  // READS
  assign read_data = observe[read_address];
  assign lookup_observe = observe[lookup_gate[10:6]][lookup_gate[5:0]];

endmodule
