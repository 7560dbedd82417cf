// One directory bank: two pairs of two SRAM ways, one read and one write a cycle.
module fse_dir_bank
  import fse_pkg::*;
(
  input  logic         clk,

  // read of this cycle, index {row, pair}
  input  logic         read_valid,
  input  logic [8:0]   read_index,
  input  logic         read_way,

  // write of this cycle
  input  logic         write_valid,
  input  logic [8:0]   write_index,
  input  logic [89:0]  write_word,
  output logic         write_way,

  // read data in the cycle after the read
  input  logic         data_pair,
  input  logic         data_way,
  output logic [89:0]  data_word
);

  // WRITE WAY
  // The write takes the way of its pair that the read does not use.
  assign write_way = read_valid && read_index[0] == write_index[0] && !read_way;

  // MACROS
  logic [127:0] rdata [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar w = 0; w < 2; w++) begin : g_way
      logic       read_here;
      logic       write_here;
      logic [7:0] addr;

      assign read_here = read_valid && read_index[0] == 1'(p) && read_way == 1'(w);
      assign write_here = write_valid && write_index[0] == 1'(p) && write_way == 1'(w);
      assign addr = write_here ? write_index[8:1] : read_index[8:1];

      fse_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (read_here || write_here),
        .we    (write_here),
        .addr  (addr),
        .wdata ({38'b0, write_word}),
        .rdata (rdata[p][w])
      );
    end
  end

  assign data_word = rdata[data_pair][data_way][89:0];

endmodule
