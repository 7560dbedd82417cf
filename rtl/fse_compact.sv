// Packs each gate's surviving machines into heap words and allocates its new list in the current heap half.
module fse_compact
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int KEY_BITS = LANE_FAULT_BITS,
  localparam int WORD_BITS = MW * 16,
  localparam int HALF_BITS = HEAP_ADDR_BITS - 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      clear_start,

  input  logic                      pop,
  input  logic [MW*KEY_BITS-1:0]    block_key,
  input  logic [MW*2-1:0]           block_value,
  input  logic [MW-1:0]             block_survivor,
  input  logic                      block_first,
  input  logic                      block_last,
  input  logic                      flip_seen,
  input  logic                      flip_odd,

  output logic [LOC_BITS-1:0]       locator,             // for the gate whose last block pops
  output logic                      overflow,

  output logic                      write_valid,
  output logic [HEAP_ADDR_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]      write_data
);

  localparam logic [15:0] EMPTY_SLOT = {14'd0, VEMPTY};

  // HEAP STATE
  logic                 parity;
  logic [HALF_BITS:0]   next_word;                     // 0 to 128
  logic                 open_valid;
  logic [HALF_BITS-1:0] open_word;
  logic [MW_BITS:0]     open_used;
  logic [15:0]          open_slot [MW];
  logic [MW_BITS-1:0]   held_count;                    // survivors of this gate not yet in a full word
  logic [15:0]          held [MW-1];
  logic [HALF_BITS+1:0] words;                         // full words of this gate so far, saturating

  // A cycle start flips the half at the first block of the next gate.
  logic                 flip;
  logic                 parity_now;
  logic [HALF_BITS:0]   next_now;
  logic                 open_now;
  logic [MW_BITS-1:0]   held_now;
  logic [HALF_BITS+1:0] words_now;

  assign flip = block_first && flip_seen;
  assign parity_now = flip ? parity ^ flip_odd : parity;
  assign next_now = flip ? '0 : next_word;
  assign open_now = flip ? 1'b0 : open_valid;
  assign held_now = block_first ? '0 : held_count;
  assign words_now = block_first ? '0 : words;

  // COMPACT
  logic [15:0]        survivor_slot [MW];
  logic [MW_BITS:0]   survivors;
  logic [MW_BITS:0]   rank [MW];
  logic [15:0]        joined [2*MW];
  logic [MW_BITS+1:0] total;
  logic               full;

  always_comb begin
    rank[0] = '0;
    for (int i = 1; i < MW; i++) begin
      rank[i] = rank[i-1] + (MW_BITS+1)'(block_survivor[i-1]);
    end
    survivors = rank[MW-1] + (MW_BITS+1)'(block_survivor[MW-1]);
    for (int s = 0; s < MW; s++) begin
      survivor_slot[s] = EMPTY_SLOT;
      for (int i = 0; i < MW; i++) begin
        if (block_survivor[i] && rank[i] == (MW_BITS+1)'(s)) begin
          survivor_slot[s] = {block_key[i*KEY_BITS +: KEY_BITS], block_value[2*i +: 2]};
        end
      end
    end
    for (int j = 0; j < 2 * MW; j++) begin
      joined[j] = EMPTY_SLOT;
      if (j < MW - 1 && (MW_BITS+2)'(j) < (MW_BITS+2)'(held_now)) begin
        joined[j] = held[j%(MW-1)];
      end
      for (int s = 0; s < MW; s++) begin
        if ((MW_BITS+2)'(j) == (MW_BITS+2)'(held_now) + (MW_BITS+2)'(s) && (MW_BITS+1)'(s) < survivors) begin
          joined[j] = survivor_slot[s];
        end
      end
    end
  end

  assign total = (MW_BITS+2)'(held_now) + (MW_BITS+2)'(survivors);
  assign full = total >= (MW_BITS+2)'(MW);

  // ALLOCATE
  // Words of a long list are written as they fill, at the next free words of the half. If the list then turns out
  // not to fit, none of those words is referenced and the heap state is left as it was.
  logic [15:0]          rest [MW];
  logic [MW_BITS-1:0]   rest_count;
  logic [HALF_BITS+1:0] words_after;
  logic [HALF_BITS+1:0] full_address;
  logic                 full_fits;
  logic                 long_list;
  logic [HALF_BITS+1:0] list_words;
  logic                 long_overflow;
  logic                 fits_open;
  logic                 short_overflow;
  logic [15:0]          merged_slot [MW];

  always_comb begin
    for (int j = 0; j < MW; j++) begin
      rest[j] = full ? joined[j+MW] : joined[j];
    end
  end

  assign rest_count = full ? MW_BITS'(total - (MW_BITS+2)'(MW)) : MW_BITS'(total);
  assign full_address = (HALF_BITS+2)'(next_now) + words_now;
  assign full_fits = full_address < (HALF_BITS+2)'(HEAP_HALF_WORDS);
  assign words_after = words_now == '1 ? words_now : words_now + (HALF_BITS+2)'(full);
  assign long_list = words_after != '0;
  assign list_words = words_after + (HALF_BITS+2)'(rest_count != '0);
  assign long_overflow = (HALF_BITS+2)'(next_now) + list_words > (HALF_BITS+2)'(HEAP_HALF_WORDS);
  assign fits_open = open_now && (MW_BITS+2)'(open_used) + (MW_BITS+2)'(rest_count) <= (MW_BITS+2)'(MW);
  assign short_overflow = !fits_open && next_now == (HALF_BITS+1)'(HEAP_HALF_WORDS);

  always_comb begin
    for (int j = 0; j < MW; j++) begin
      merged_slot[j] = open_slot[j];
      for (int s = 0; s < MW - 1; s++) begin
        if ((MW_BITS+1)'(j) == open_used + (MW_BITS+1)'(s) && MW_BITS'(s) < rest_count) begin
          merged_slot[j] = rest[s];
        end
      end
    end
  end

  // LOCATOR
  logic [HEAP_ADDR_BITS-1:0] new_address;
  logic [HEAP_ADDR_BITS-1:0] open_address;
  logic                      tail_write;
  logic                      short_write;
  logic                      short_new;

  assign new_address = {parity_now, next_now[HALF_BITS-1:0]};
  assign open_address = {parity_now, open_word};
  assign tail_write = block_last && long_list && !long_overflow && rest_count != '0;
  assign short_write = block_last && !long_list && rest_count != '0 && !short_overflow;
  assign short_new = short_write && !fits_open;

  always_comb begin
    locator = '0;
    overflow = 1'b0;
    if (long_list) begin
      if (long_overflow) begin
        overflow = 1'b1;
      end else begin
        locator = {COUNT_BITS'(words_after) << MW_BITS | COUNT_BITS'(rest_count), MW_BITS'(0), new_address};
      end
    end else if (rest_count != '0) begin
      if (short_overflow) begin
        overflow = 1'b1;
      end else if (fits_open) begin
        locator = {COUNT_BITS'(rest_count), open_used[MW_BITS-1:0], open_address};
      end else begin
        locator = {COUNT_BITS'(rest_count), MW_BITS'(0), new_address};
      end
    end
  end

  // STATE UPDATE
  logic state_clock;
  logic open_clock;
  logic open_load;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      parity <= 1'b0;
      next_word <= '0;
      open_valid <= 1'b0;
      held_count <= '0;
      words <= '0;
    end else if (pop) begin
      parity <= parity_now;
      next_word <= next_now;
      open_valid <= open_now;
      held_count <= block_last ? '0 : rest_count;
      words <= block_last ? '0 : words_after;
      if (tail_write) begin
        next_word <= next_now + list_words[HALF_BITS:0];
        open_valid <= 1'b1;
      end
      if (block_last && long_list && !long_overflow && rest_count == '0) begin
        next_word <= next_now + list_words[HALF_BITS:0];
        open_valid <= 1'b0;
      end
      if (short_new) begin
        next_word <= next_now + 1'b1;
        open_valid <= 1'b1;
      end
    end
  end

  assign open_load = pop && (tail_write || short_write);

  fse_clock_gate u_state_gate (
    .clk     (clk),
    .en      (pop && !block_last),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  always_ff @(posedge state_clock) begin
    for (int j = 0; j < MW - 1; j++) begin
      held[j] <= rest[j];
    end
  end

  fse_clock_gate u_open_gate (
    .clk     (clk),
    .en      (open_load),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  always_ff @(posedge open_clock) begin
    if (tail_write) begin
      open_word <= new_address[HALF_BITS-1:0] + words_after[HALF_BITS-1:0];
      open_used <= (MW_BITS+1)'(rest_count);
      open_slot <= rest;
    end else if (short_new) begin
      open_word <= next_now[HALF_BITS-1:0];
      open_used <= (MW_BITS+1)'(rest_count);
      open_slot <= rest;
    end else begin
      open_used <= open_used + (MW_BITS+1)'(rest_count);
      open_slot <= merged_slot;
    end
  end

  // WRITE QUEUE
  // A long list's last block can fill a word and leave a tail in the same cycle. The second write waits one cycle
  // in the spare register. Over any run of cycles the writes exceed the cycles by at most one, so one spare is enough.
  logic                      full_write;
  logic                      second_write;
  logic [HEAP_ADDR_BITS-1:0] second_address;
  logic [WORD_BITS-1:0]      second_data;
  logic [HEAP_ADDR_BITS-1:0] first_address;
  logic [WORD_BITS-1:0]      first_data;
  logic                      spare_valid;
  logic [HEAP_ADDR_BITS-1:0] spare_address;
  logic [WORD_BITS-1:0]      spare_data;
  logic [WORD_BITS-1:0]      full_data;
  logic [WORD_BITS-1:0]      rest_data;
  logic [WORD_BITS-1:0]      merged_data;
  logic [HEAP_ADDR_BITS-1:0] last_address;
  logic [WORD_BITS-1:0]      last_data;
  logic                      last_write;

  always_comb begin
    for (int j = 0; j < MW; j++) begin
      full_data[16*j +: 16] = joined[j];
      rest_data[16*j +: 16] = rest[j];
      merged_data[16*j +: 16] = merged_slot[j];
    end
  end

  assign full_write = pop && full && full_fits;
  assign last_write = pop && (tail_write || short_write);
  assign last_address = tail_write ? {parity_now, full_address[HALF_BITS-1:0] + HALF_BITS'(full)}
                                   : (fits_open ? open_address : new_address);
  assign last_data = (tail_write || !fits_open) ? rest_data : merged_data;

  assign first_address = full_write ? {parity_now, full_address[HALF_BITS-1:0]} : last_address;
  assign first_data = full_write ? full_data : last_data;
  assign second_write = full_write && last_write;
  assign second_address = last_address;
  assign second_data = last_data;

  logic write_clock;
  logic spare_clock;
  logic write_load;
  logic spare_load;

  assign write_load = spare_valid || full_write || last_write;
  assign spare_load = spare_valid ? (full_write || last_write) : second_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
      spare_valid <= spare_load;
    end
  end

  fse_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  fse_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= spare_valid ? spare_address : first_address;
    write_data <= spare_valid ? spare_data : first_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_address <= spare_valid ? first_address : second_address;
    spare_data <= spare_valid ? first_data : second_data;
  end

  // CHECKS
  // The state is arbitrary until a reset has acted, so the checks start after the first one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  spare_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(spare_valid && second_write));

endmodule
