// Drop-stage control and the response and detection output registers of a lane.
module fse_lane_output
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int KEY_BITS = LANE_FAULT_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic [MW*KEY_BITS-1:0] head_key,
  input  logic [MW-1:0]          head_detected,
  input  logic                   head_last,
  input  logic                   head_marked,
  output logic                   head_pop,
  output logic                   gate_done,

  input  logic [GATE_BITS-1:0]   gate,
  input  logic [1:0]             good,
  input  logic                   observe,
  input  logic                   stale,
  input  logic [1:0]             status,
  input  logic [LOC_BITS-1:0]    locator,
  input  logic                   overflow,

  input  logic                   cmd_det_ready,

  output logic                   rsp_valid,
  output logic [GATE_BITS-1:0]   rsp_gate,
  output logic [1:0]             rsp_good,
  output logic                   rsp_observe,
  output logic                   rsp_stale,
  output logic [1:0]             rsp_status,
  output logic [LOC_BITS-1:0]    rsp_loc,
  output logic                   rsp_overflow,
  output logic                   rsp_det_any,
  output logic                   rsp_det_valid,
  output logic [3:0]             rsp_det_count,
  output logic [MW*KEY_BITS-1:0] rsp_det_fault,
  output logic                   rsp_det_last
);

  // DETECTION READY
  logic det_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= cmd_det_ready;
    end
  end

  // DETECTION BEAT
  // Each block with detections makes one beat. The newest beat of a gate waits in the held register until the gate's
  // next block shows whether it is the gate's last beat.
  logic [MW_BITS:0]       rank [MW];
  logic [MW_BITS:0]       beat_count;
  logic [MW*KEY_BITS-1:0] beat_fault;
  logic                   beat_taken;                // the head block's beat has left or is held
  logic                   beat_new;
  logic                   held_valid;
  logic [MW_BITS:0]       held_count;
  logic [MW*KEY_BITS-1:0] held_fault;
  logic                   gate_detected;

  always_comb begin
    rank[0] = '0;
    for (int i = 1; i < MW; i++) begin
      rank[i] = rank[i-1] + (MW_BITS+1)'(head_detected[i-1]);
    end
    beat_count = rank[MW-1] + (MW_BITS+1)'(head_detected[MW-1]);
    beat_fault = '0;
    for (int s = 0; s < MW; s++) begin
      for (int i = 0; i < MW; i++) begin
        if (head_detected[i] && rank[i] == (MW_BITS+1)'(s)) begin
          beat_fault[s*KEY_BITS +: KEY_BITS] = head_key[i*KEY_BITS +: KEY_BITS];
        end
      end
    end
  end

  assign beat_new = head_valid && head_detected != '0 && !beat_taken;

  // SEND CHOICE
  logic send_held;
  logic send_new;
  logic hold_new;
  logic output_done;

  always_comb begin
    send_held = 1'b0;
    send_new = 1'b0;
    hold_new = 1'b0;
    output_done = 1'b1;
    if (head_valid) begin
      if (beat_new && held_valid) begin
        send_held = det_ready;
        hold_new = det_ready;
        output_done = det_ready && !head_last;
      end else if (beat_new) begin
        if (head_last) begin
          send_new = det_ready;
          hold_new = !det_ready;
          output_done = det_ready;
        end else begin
          hold_new = 1'b1;
        end
      end else if (held_valid && head_last) begin
        send_held = det_ready;
        output_done = det_ready;
      end
    end
  end

  assign head_pop = head_valid && head_marked && output_done;
  assign gate_done = head_pop && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      held_valid <= 1'b0;
      gate_detected <= 1'b0;
    end else begin
      if (head_pop) begin
        beat_taken <= 1'b0;
      end else if (hold_new || send_new) begin
        beat_taken <= 1'b1;
      end
      if (hold_new) begin
        held_valid <= 1'b1;
      end else if (send_held) begin
        held_valid <= 1'b0;
      end
      if (gate_done) begin
        gate_detected <= 1'b0;
      end else if (hold_new || send_new) begin
        gate_detected <= 1'b1;
      end
    end
  end

  logic held_clock;

  fse_clock_gate u_held_gate (
    .clk     (clk),
    .en      (hold_new),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_count <= beat_count;
    held_fault <= beat_fault;
  end

  // DETECTION OUTPUT REGISTER
  logic det_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_det_valid <= 1'b0;
    end else begin
      rsp_det_valid <= send_held || send_new;
    end
  end

  fse_clock_gate u_det_gate (
    .clk     (clk),
    .en      (send_held || send_new),
    .scan_en (scan_en),
    .gclk    (det_clock)
  );

  always_ff @(posedge det_clock) begin
    rsp_det_count <= 4'(send_held ? held_count : beat_count);
    rsp_det_fault <= send_held ? held_fault : beat_fault;
    rsp_det_last <= head_last && (send_new || !beat_new);
  end

  // RESPONSE REGISTER
  logic rsp_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= gate_done;
    end
  end

  fse_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (gate_done),
    .scan_en (scan_en),
    .gclk    (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    rsp_gate <= gate;
    rsp_good <= good;
    rsp_observe <= observe;
    rsp_stale <= stale;
    rsp_status <= status;
    rsp_loc <= locator;
    rsp_overflow <= overflow;
    rsp_det_any <= gate_detected || send_new || hold_new;
  end

endmodule
