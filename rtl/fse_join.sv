// Joins the merged entries of each fault into one faulty machine and resolves its four input values.
module fse_join
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int KEY_BITS = LANE_FAULT_BITS,
  localparam int ENTRY_BITS = KEY_BITS + 7,
  localparam int BLOCK_BITS = MW * ENTRY_BITS,
  localparam int RUN = FANINS + 1                  // entries of one fault: one a fanin list and one site
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tree_valid,
  input  logic [BLOCK_BITS-1:0] tree_block,
  input  logic                  tree_last,
  output logic                  tree_ready,

  input  logic [2*FANINS-1:0]   gate_fanin_good,
  input  logic [15:0]           gate_truth,
  input  logic [1:0]            gate_good,
  input  logic                  gate_observe,
  output logic                  gate_joined,

  output logic                  join_valid,
  output logic [MW-1:0]         join_machine,        // a machine ends at this position
  output logic [MW*KEY_BITS-1:0] join_key,
  output logic [MW*2*FANINS-1:0] join_inputs,
  output logic [MW-1:0]         join_output_site,
  output logic [MW-1:0]         join_output_stuck,
  output logic [15:0]           join_truth,
  output logic [1:0]            join_good,
  output logic                  join_observe,
  output logic                  join_first,
  output logic                  join_last,
  output logic                  join_nonempty,
  input  logic                  join_take
);

  // LOOKAHEAD REGISTER
  // A fault's entries can continue into the next block, so a block that is not the gate's last is held here until
  // the first key of the next block is known. A last block goes straight from the tree when the register is empty.
  logic                  hold_valid;
  logic [BLOCK_BITS-1:0] hold_block;
  logic                  hold_last;
  logic                  hold_load;
  logic                  hold_clock;
  logic                  accept;
  logic                  advance;
  logic [BLOCK_BITS-1:0] block;
  logic                  block_last;
  logic                  next_same;

  assign accept = !join_valid || join_take;
  assign advance = accept && (hold_valid ? (hold_last || tree_valid) : (tree_valid && tree_last));
  assign tree_ready = hold_valid ? accept : (!tree_last || accept);
  assign hold_load = tree_valid && tree_ready && (hold_valid || !tree_last);
  assign block = hold_valid ? hold_block : tree_block;
  assign block_last = hold_valid ? hold_last : tree_last;
  assign gate_joined = advance && block_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end
  end

  fse_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_block <= tree_block;
    hold_last <= tree_last;
  end

  // ENTRIES
  logic [MW-1:0]       empty;
  logic [KEY_BITS-1:0] key [MW];
  logic [3:0]          source [MW];
  logic [1:0]          value [MW];
  logic [MW-1:0]       same;                       // entry i and the entry after it belong to one fault
  logic [MW-1:0]       run_end;

  always_comb begin
    for (int i = 0; i < MW; i++) begin
      empty[i] = block[i*ENTRY_BITS+ENTRY_BITS-1];
      key[i] = block[i*ENTRY_BITS+6 +: KEY_BITS];
      source[i] = block[i*ENTRY_BITS+2 +: 4];
      value[i] = block[i*ENTRY_BITS +: 2];
    end
  end

  assign next_same = !block_last && tree_valid && !tree_block[ENTRY_BITS-1]
                     && tree_block[6 +: KEY_BITS] == key[MW-1];

  always_comb begin
    for (int i = 0; i < MW - 1; i++) begin
      same[i] = !empty[i+1] && key[i+1] == key[i];
    end
    same[MW-1] = next_same;
    run_end = ~empty & ~same;
  end

  // CARRY
  // The part of a fault that straddles into the next block, kept as the values it has gathered so far.
  logic                  carry_valid;
  logic [FANINS-1:0]     carry_list_present;
  logic [2*FANINS-1:0]   carry_list_value;
  logic [FANINS:0]       carry_site_present;       // 0 output, k+1 input k
  logic [FANINS:0]       carry_site_stuck;
  logic                  carry_clock;

  // GATHER
  logic [FANINS-1:0]   list_present [MW];
  logic [2*FANINS-1:0] list_value [MW];
  logic [FANINS:0]     site_present [MW];
  logic [FANINS:0]     site_stuck [MW];
  logic                chain;

  always_comb begin
    for (int i = 0; i < MW; i++) begin
      list_present[i] = '0;
      list_value[i] = '0;
      site_present[i] = '0;
      site_stuck[i] = '0;
      chain = 1'b1;
      for (int d = 0; d < RUN; d++) begin
        if (i - d >= 0) begin
          if (d > 0) begin
            chain = chain && same[i-d];
          end
          for (int k = 0; k < FANINS; k++) begin
            if (chain && source[i-d] == 4'(k)) begin
              list_present[i][k] = 1'b1;
              list_value[i][2*k +: 2] = value[i-d];
            end
          end
          for (int s = 0; s <= FANINS; s++) begin
            if (chain && source[i-d] == 4'(FANINS + s)) begin
              site_present[i][s] = 1'b1;
              site_stuck[i][s] = value[i-d][0];
            end
          end
          if (i - d == 0 && chain && carry_valid) begin
            list_present[i] = list_present[i] | carry_list_present;
            list_value[i] = list_value[i] | carry_list_value;
            site_present[i] = site_present[i] | carry_site_present;
            site_stuck[i] = site_stuck[i] | carry_site_stuck;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (advance) begin
      carry_valid <= same[MW-1];
    end
  end

  fse_clock_gate u_carry_gate (
    .clk     (clk),
    .en      (advance && same[MW-1]),
    .scan_en (scan_en),
    .gclk    (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_list_present <= list_present[MW-1];
    carry_list_value <= list_value[MW-1];
    carry_site_present <= site_present[MW-1];
    carry_site_stuck <= site_stuck[MW-1];
  end

  // INPUT VALUES
  // A site on an input overrides the list value, and a missing list entry takes the fanin's good value.
  logic [MW*2*FANINS-1:0] inputs;

  always_comb begin
    for (int i = 0; i < MW; i++) begin
      for (int k = 0; k < FANINS; k++) begin
        if (site_present[i][k+1]) begin
          inputs[(i*FANINS+k)*2 +: 2] = {1'b0, site_stuck[i][k+1]};
        end else if (list_present[i][k]) begin
          inputs[(i*FANINS+k)*2 +: 2] = list_value[i][2*k +: 2];
        end else begin
          inputs[(i*FANINS+k)*2 +: 2] = gate_fanin_good[2*k +: 2];
        end
      end
    end
  end

  // JOIN REGISTER
  logic first_block;
  logic join_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      first_block <= 1'b1;
    end else begin
      if (accept) begin
        join_valid <= advance;
      end
      if (advance) begin
        first_block <= block_last;
      end
    end
  end

  fse_clock_gate u_join_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (join_clock)
  );

  always_ff @(posedge join_clock) begin
    join_machine <= run_end;
    for (int i = 0; i < MW; i++) begin
      join_key[i*KEY_BITS +: KEY_BITS] <= key[i];
    end
    join_inputs <= inputs;
    for (int i = 0; i < MW; i++) begin
      join_output_site[i] <= site_present[i][0];
      join_output_stuck[i] <= site_stuck[i][0];
    end
    join_truth <= gate_truth;
    join_good <= gate_good;
    join_observe <= gate_observe;
    join_first <= first_block;
    join_last <= block_last;
    join_nonempty <= !empty[0];
  end

endmodule
