// Directory write-back: lane locators, the directory write and the table update after it.
module fse_front_writeback
  import fse_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // lane answers
  input  logic [3:0]           wb_valid,
  input  logic [87:0]          wb_loc,

  // oldest gate in flight
  input  logic                 flight_valid,
  input  logic [GATE_BITS-1:0] flight_gate,
  input  logic [1:0]           flight_good,
  output logic                 flight_pop,

  // directory write
  output logic                 write_valid,
  output logic [GATE_BITS-1:0] write_gate,
  output logic [89:0]          write_word,
  input  logic                 write_way,

  // table update in the cycle after the write
  output logic                 update_valid,
  output logic [GATE_BITS-1:0] update_gate,
  output logic                 update_way
);

  // ANSWER REGISTER
  // The locators load every cycle on the free clock, because a clock gate enable from wb_valid
  // cannot meet the port budget. A lane queue reads a locator only with its valid bit.
  logic [3:0]  answer_valid;
  logic [87:0] answer_loc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_loc <= wb_loc;
  end

  // LANE QUEUES
  logic [3:0]          lane_has;
  logic [LOC_BITS-1:0] lane_loc [LANES];
  logic                fire;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fse_front_loc_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (answer_valid[l]),
      .push_loc   (answer_loc[LOC_BITS*l +: LOC_BITS]),
      .pop        (fire),
      .head_valid (lane_has[l]),
      .head_loc   (lane_loc[l])
    );
  end

  assign fire = (lane_has == 4'hf) && flight_valid;
  assign flight_pop = fire;

  // DIRECTORY WRITE
  // The write leaves straight from the queue heads, so it lands one edge after the last answer
  // is registered and the scoreboard lets readers go at that edge.
  assign write_valid = fire;
  assign write_gate = flight_gate;
  assign write_word = {flight_good, lane_loc[3], lane_loc[2], lane_loc[1], lane_loc[0]};

  // UPDATE REGISTER
  // The way chosen for the write follows the read of the same cycle, so the way table and the
  // valid bit take it one edge later. The way table forwards it to a reader in between.
  logic update_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fire;
    end
  end

  fse_clock_gate u_update_gate (
    .clk     (clk),
    .en      (fire),
    .scan_en (scan_en),
    .gclk    (update_gclk)
  );

  always_ff @(posedge update_gclk) begin
    update_gate <= flight_gate;
    update_way <= write_way;
  end

endmodule
