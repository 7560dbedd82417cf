// Site checks and sort by fault number over the issue, read and build stages.
module fse_site_sort
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic [SITES*SITE_BITS-1:0] head_sites,
  input  logic [3:0]              head_count,
  input  logic                    load_read,      // head moves to the read stage
  input  logic                    load_build,     // read stage moves to the build stage

  output logic [SITES-1:0]        site_valid,     // build stage, sorted
  output logic [SITES*SITE_BITS-1:0] sites,
  output logic [1:0]              status          // [0] site error, [1] duplicate site
);

  logic [SITE_BITS-1:0]  site [SITES];
  logic [FAULT_BITS-1:0] fault [SITES];

  for (genvar i = 0; i < SITES; i++) begin : g_site
    assign site[i] = head_sites[i*SITE_BITS +: SITE_BITS];
    assign fault[i] = site[i][FAULT_BITS-1:0];
  end

  // CHECKS
  logic [3:0]       count;
  logic [SITES-1:0] in_range;
  logic [SITES-1:0] pin_ok;
  logic [SITES-1:0] accepted;
  logic [SITES-1:0] duplicate;
  logic [SITES-1:0] keep;
  logic             site_error;
  logic             duplicate_site;

  assign count = (head_count > 4'd8) ? 4'd8 : head_count;

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      in_range[i] = (4'(i) < count);
      pin_ok[i] = (site[i][18:16] <= 3'd4);
      accepted[i] = in_range[i] && pin_ok[i];
    end
  end

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      duplicate[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (accepted[j] && fault[j] == fault[i]) begin
          duplicate[i] = 1'b1;
        end
      end
    end
  end

  assign keep = accepted & ~duplicate;
  assign site_error = (head_count > 4'd8) || ((in_range & ~pin_ok) != '0);
  assign duplicate_site = ((accepted & duplicate) != '0);

  // ORDER
  // ahead[i][j] for j < i: site j goes preceded site i. Kept sites go first, then by fault
  // number, then by index.
  logic [SITES-1:0] ahead [SITES];

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (keep[j] != keep[i]) begin
          ahead[i][j] = keep[j];
        end else begin
          ahead[i][j] = (fault[j] <= fault[i]);
        end
      end
    end
  end

  // READ STAGE REGISTER
  logic [SITES-1:0]     r_keep;
  logic [SITES-1:0]     r_ahead [SITES];
  logic [SITE_BITS-1:0] r_site [SITES];
  logic [1:0]           r_status;
  logic                 read_gclk;

  fse_clock_gate u_read_gate (
    .clk     (clk),
    .en      (load_read),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    r_keep <= keep;
    r_ahead <= ahead;
    for (int i = 0; i < SITES; i++) begin
      r_site[i] <= keep[i] ? site[i] : '0;
    end
    r_status <= {duplicate_site, site_error};
  end

  // RANK
  logic [SITES-1:0] preceded [SITES];
  logic [2:0]       rank [SITES];
  logic [SITES-1:0] rank_hot [SITES];

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      for (int j = 0; j < SITES; j++) begin
        if (j < i) begin
          preceded[i][j] = r_ahead[i][j];
        end else if (j > i) begin
          preceded[i][j] = !r_ahead[j][i];
        end else begin
          preceded[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < SITES; j++) begin
        rank[i] = rank[i] + 3'(preceded[i][j]);
      end
      rank_hot[i] = SITES'(1) << rank[i];
    end
  end

  // BUILD STAGE REGISTER
  logic [SITES-1:0]     b_keep;
  logic [SITES-1:0]     b_rank_hot [SITES];
  logic [SITE_BITS-1:0] b_site [SITES];
  logic                 build_gclk;

  fse_clock_gate u_build_gate (
    .clk     (clk),
    .en      (load_build),
    .scan_en (scan_en),
    .gclk    (build_gclk)
  );

  always_ff @(posedge build_gclk) begin
    b_keep <= r_keep;
    b_rank_hot <= rank_hot;
    b_site <= r_site;
    status <= r_status;
  end

  // SELECT
  always_comb begin
    site_valid = '0;
    sites = '0;
    for (int r = 0; r < SITES; r++) begin
      for (int i = 0; i < SITES; i++) begin
        if (b_rank_hot[i][r]) begin
          site_valid[r] = site_valid[r] | b_keep[i];
          sites[r*SITE_BITS +: SITE_BITS] = sites[r*SITE_BITS +: SITE_BITS] | b_site[i];
        end
      end
    end
  end

endmodule
