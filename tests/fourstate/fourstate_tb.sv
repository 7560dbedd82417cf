// Runs the tile testbench from an unknown start and checks that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  fse_tile_tb bench ();

  // CONTROL OUTPUTS
  localparam int CONTROLS = 16;
  localparam int RESET_ACTED = 4;                  // edge after which every unit is in reset

  wire [CONTROLS-1:0] control = {
    bench.dut.ev_ready,
    bench.dut.res_valid,
    bench.dut.u_front.in_ready,
    bench.dut.u_front.cmd_valid,
    bench.dut.u_lane0.rsp_valid,
    bench.dut.u_lane0.rsp_ready,
    bench.dut.u_lane0.rsp_det_valid,
    bench.dut.u_lane1.rsp_valid,
    bench.dut.u_lane1.rsp_ready,
    bench.dut.u_lane1.rsp_det_valid,
    bench.dut.u_lane2.rsp_valid,
    bench.dut.u_lane2.rsp_ready,
    bench.dut.u_lane2.rsp_det_valid,
    bench.dut.u_lane3.rsp_valid,
    bench.dut.u_lane3.rsp_ready,
    bench.dut.u_lane3.rsp_det_valid
  };
  string names [CONTROLS] = '{
    "ev_ready", "res_valid", "u_front.in_ready", "u_front.cmd_valid",
    "u_lane0.rsp_valid", "u_lane0.rsp_ready", "u_lane0.rsp_det_valid",
    "u_lane1.rsp_valid", "u_lane1.rsp_ready", "u_lane1.rsp_det_valid",
    "u_lane2.rsp_valid", "u_lane2.rsp_ready", "u_lane2.rsp_det_valid",
    "u_lane3.rsp_valid", "u_lane3.rsp_ready", "u_lane3.rsp_det_valid"
  };

  // EDGES FROM RESET
  int edge_count = -1;
  int checked = 0;
  realtime acted_at = -1.0;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(posedge bench.clk) begin
    if (edge_count >= 0)
      edge_count++;
    else if (bench.rst_n === 1'b0)
      edge_count = 0;
    if (edge_count == RESET_ACTED)
      acted_at = $realtime;
  end

  // The outputs are sampled between edges, so each sample is what the edge before launched.
  always @(negedge bench.clk) begin
    if (edge_count >= RESET_ACTED) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[CONTROLS-1-i])) begin
          unknown[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = edge_count;
        end
      end
    end
  end

  final begin
    $display("FOURSTATE edges %0d checked %0d reset_acted_ps %0d", edge_count, checked, longint'(acted_at * 1000.0));
    for (int i = 0; i < CONTROLS; i++)
      $display("CONTROL %s unknown %0d first %0d", names[i], unknown[i], first_unknown[i]);
  end

endmodule
