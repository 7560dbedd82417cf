// One directory bank: two pairs of two SRAM ways, one read and one write a cycle.
module fse_dir_bank
  import fse_pkg::*;
(
  input  logic         clk,

  // read of this cycle, index {pair, row}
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
  // The write takes the way of its pair that the read does not use, and way 0 when the read is
  // elsewhere.
  logic conflict;

  assign conflict = read_valid && read_index[8] == write_index[8];
  assign write_way = conflict && !read_way;

  // MACROS
  // The read's way comes from the way table late in the cycle, so the enables and addresses are
  // worked out for both values and the way only selects between them.
  logic [127:0] rdata [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar w = 0; w < 2; w++) begin : g_way
      logic       read_pair;
      logic       write_pair;
      logic [1:0] read_here;
      logic [1:0] write_here;
      logic [1:0] enable;
      logic [7:0] addr [2];

      assign read_pair = read_valid && read_index[8] == 1'(p);
      assign write_pair = write_valid && write_index[8] == 1'(p);

      // index v: the read's way is v
      for (genvar v = 0; v < 2; v++) begin : g_case
        assign read_here[v] = read_pair && v == w;
        assign write_here[v] = write_pair && (read_pair ? v != w : w == 0);
        assign enable[v] = read_here[v] || write_here[v];
        assign addr[v] = write_here[v] ? write_index[7:0] : read_index[7:0];
      end

      fse_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (enable[read_way]),
        .we    (write_here[read_way]),
        .addr  (addr[read_way]),
        .wdata ({38'b0, write_word}),
        .rdata (rdata[p][w])
      );
    end
  end

  assign data_word = rdata[data_pair][data_way][89:0];

endmodule
