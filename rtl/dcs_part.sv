// Plecotus-DCS partition

module dcs_part
  import dcs_pkg::*;
#(
  parameter int UNITS = MAC_UNITS
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [255:0] ref_data,
  input  logic         ref_valid,
  input  logic [23:0]  obs_data,
  input  logic         obs_valid,
  input  logic         ctl_trig,
  input  logic [2:0]   ctl_branch,
  input  logic [8:0]   ctl_nbr,
  output logic         ctl_busy,
  output logic         ctl_done,
  output logic         sol_req,
  input  logic         sol_gnt,
  output logic [63:0]  sol_wdata,
  output logic         sol_wvalid,
  // Coefficient words carry nothing above bit 32.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  sol_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         sol_rvalid,
  input  logic         sol_err,
  input  logic         res_rd,
  input  logic [9:0]   res_addr,
  output logic [63:0]  res_rdata,
  output logic         res_rvalid,
  input  logic         scan_en,
  // Chains are stitched in the netlist, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic clk;

  assign clk = clk_core;
  assign scan_out = 4'd0;

  // input registers
  logic         rst_q;
  logic [255:0] ref_data_q;
  logic         ref_valid_q;
  logic [23:0]  obs_data_q;
  logic         obs_valid_q;
  logic         trig_q;
  logic [2:0]   branch_q;
  logic [8:0]   nbr_q;
  logic         gnt_q;
  logic [32:0]  sol_rdata_q;
  logic         sol_rvalid_q;
  logic         sol_err_q;
  logic         res_rd_q;
  logic [9:0]   res_addr_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    ref_data_q <= ref_data;
    ref_valid_q <= ref_valid;
    obs_data_q <= obs_data;
    obs_valid_q <= obs_valid;
    trig_q <= ctl_trig;
    branch_q <= ctl_branch;
    nbr_q <= ctl_nbr;
    gnt_q <= sol_gnt;
    sol_rdata_q <= sol_rdata[32:0];
    sol_rvalid_q <= sol_rvalid;
    sol_err_q <= sol_err;
    res_rd_q <= res_rd;
    res_addr_q <= res_addr;
  end

  // capture
  logic         cap_busy;
  logic         cap_busy_next;
  logic         cap_done;
  logic [2:0]   cap_branch;
  logic [15:0]  offset;
  logic         ref_wr_en;
  logic [8:0]   ref_wr_addr;
  logic [255:0] ref_wr_data;
  logic         cap_obs_wr_en;
  logic [8:0]   cap_obs_wr_addr;
  logic [63:0]  cap_obs_wr_data;
  logic         passes_busy;

  dcs_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_q),
    .trig       (trig_q),
    .branch     (branch_q),
    .nbr        (nbr_q),
    .passes_idle(~passes_busy),
    .ref_data   (ref_data_q),
    .ref_valid  (ref_valid_q),
    .obs_data   (obs_data_q),
    .obs_valid  (obs_valid_q),
    .busy       (cap_busy),
    .busy_next  (cap_busy_next),
    .done       (cap_done),
    .branch_q   (cap_branch),
    .offset     (offset),
    .ref_wr_en  (ref_wr_en),
    .ref_wr_addr(ref_wr_addr),
    .ref_wr_data(ref_wr_data),
    .obs_wr_en  (cap_obs_wr_en),
    .obs_wr_addr(cap_obs_wr_addr),
    .obs_wr_data(cap_obs_wr_data)
  );

  // pass sequencer
  logic               l0_valid;
  logic signed [7:0]  l0;
  logic               residual_done;
  logic               results_done;
  logic               peak_clear;
  logic               residual_start;
  logic               results_start;
  logic               y_start;
  logic               y_advance;
  logic signed [11:0] y_pos;
  logic               x0_start;
  logic               x0_advance;
  logic signed [11:0] x0_pos;
  logic               xn_start;
  logic               xn_advance;
  logic signed [11:0] xn_pos;
  logic               d_valid;
  logic               d_load;
  logic [1:0]         d_mode;
  logic [3:0]         d_prod;
  logic               d_rem;
  logic               d_first;
  logic               d_last;
  logic               d_parity;
  logic               d_orient;
  logic               xfer_active;
  logic [3:0]         xfer_bank;
  logic [39:0]        xfer_sum_i;
  logic [39:0]        xfer_sum_q;
  logic               sol_req_d;
  logic [63:0]        sol_wdata_d;
  logic               sol_wvalid_d;
  logic [127:0]       coef;
  logic               coef_sat;
  logic               not_pd;

  dcs_passctl #(
    .UNITS(UNITS)
  ) u_passctl (
    .clk           (clk),
    .rst_n         (rst_q),
    .capture_done  (cap_done),
    .l0_valid      (l0_valid),
    .l0            (l0),
    .residual_done (residual_done),
    .results_done  (results_done),
    .busy          (passes_busy),
    .peak_clear    (peak_clear),
    .residual_start(residual_start),
    .results_start (results_start),
    .y_start       (y_start),
    .y_advance     (y_advance),
    .y_pos         (y_pos),
    .x0_start      (x0_start),
    .x0_advance    (x0_advance),
    .x0_pos        (x0_pos),
    .xn_start      (xn_start),
    .xn_advance    (xn_advance),
    .xn_pos        (xn_pos),
    .d_valid       (d_valid),
    .d_load        (d_load),
    .d_mode        (d_mode),
    .d_prod        (d_prod),
    .d_rem         (d_rem),
    .d_first       (d_first),
    .d_last        (d_last),
    .d_parity      (d_parity),
    .d_orient      (d_orient),
    .xfer_active   (xfer_active),
    .xfer_bank     (xfer_bank),
    .xfer_sum_i    (xfer_sum_i),
    .xfer_sum_q    (xfer_sum_q),
    .sol_req       (sol_req_d),
    .sol_gnt       (gnt_q),
    .sol_wdata     (sol_wdata_d),
    .sol_wvalid    (sol_wvalid_d),
    .sol_rdata     (sol_rdata_q),
    .sol_rvalid    (sol_rvalid_q),
    .sol_err       (sol_err_q),
    .coef          (coef),
    .coef_sat      (coef_sat),
    .not_pd        (not_pd)
  );

  // capture memories
  logic [31:0] x_sample [4];
  logic [23:0] y_sample;
  logic        obs_wr_en;
  logic [8:0]  obs_wr_addr;
  logic [63:0] obs_wr_data;
  logic        res_wr_en;
  logic [8:0]  res_wr_addr;
  logic [63:0] res_wr_data;
  logic        cap_rd;
  logic [8:0]  cap_addr;
  // Capture words hold two 24-bit samples, the upper 16 bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cap_word_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign obs_wr_en = cap_obs_wr_en | res_wr_en;
  assign obs_wr_addr = cap_busy ? cap_obs_wr_addr : res_wr_addr;
  assign obs_wr_data = cap_busy ? cap_obs_wr_data : res_wr_data;

  logic        ref_lo_ce [4];
  logic        ref_hi_ce [4];
  logic        ref_we [4];
  logic [7:0]  ref_addr [4];
  logic [63:0] ref_wdata [4];
  logic [63:0] ref_lo_rdata [4];
  logic [63:0] ref_hi_rdata [4];

  for (genvar s = 0; s < 4; s++) begin : g_ref
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    dcs_stream #(
      .OBS(1'b0)
    ) u_port (
      .clk      (clk),
      .rst_n    (rst_q),
      .scan_en  (scan_en),
      .wr_en    (ref_wr_en),
      .wr_addr  (ref_wr_addr),
      .wr_data  (ref_wr_data[64 * s +: 64]),
      .start    ((s == 0) ? x0_start : xn_start),
      .advance  ((s == 0) ? x0_advance : xn_advance),
      .start_pos((s == 0) ? x0_pos : xn_pos),
      .sample   (x_sample[s]),
      .word_rd  (1'b0),
      .word_addr(9'd0),
      .word     (word),
      .lo_ce    (ref_lo_ce[s]),
      .hi_ce    (ref_hi_ce[s]),
      .ram_we   (ref_we[s]),
      .ram_addr (ref_addr[s]),
      .ram_wdata(ref_wdata[s]),
      .lo_rdata (ref_lo_rdata[s]),
      .hi_rdata (ref_hi_rdata[s])
    );
  end

  // reference macros, stream s in u_ref<s>_lo (samples 0-511) and u_ref<s>_hi
  dcs_sram_256x64 u_ref0_lo (.clk(clk), .ce(ref_lo_ce[0]), .we(ref_we[0]), .addr(ref_addr[0]), .wdata(ref_wdata[0]), .rdata(ref_lo_rdata[0]));
  dcs_sram_256x64 u_ref0_hi (.clk(clk), .ce(ref_hi_ce[0]), .we(ref_we[0]), .addr(ref_addr[0]), .wdata(ref_wdata[0]), .rdata(ref_hi_rdata[0]));
  dcs_sram_256x64 u_ref1_lo (.clk(clk), .ce(ref_lo_ce[1]), .we(ref_we[1]), .addr(ref_addr[1]), .wdata(ref_wdata[1]), .rdata(ref_lo_rdata[1]));
  dcs_sram_256x64 u_ref1_hi (.clk(clk), .ce(ref_hi_ce[1]), .we(ref_we[1]), .addr(ref_addr[1]), .wdata(ref_wdata[1]), .rdata(ref_hi_rdata[1]));
  dcs_sram_256x64 u_ref2_lo (.clk(clk), .ce(ref_lo_ce[2]), .we(ref_we[2]), .addr(ref_addr[2]), .wdata(ref_wdata[2]), .rdata(ref_lo_rdata[2]));
  dcs_sram_256x64 u_ref2_hi (.clk(clk), .ce(ref_hi_ce[2]), .we(ref_we[2]), .addr(ref_addr[2]), .wdata(ref_wdata[2]), .rdata(ref_hi_rdata[2]));
  dcs_sram_256x64 u_ref3_lo (.clk(clk), .ce(ref_lo_ce[3]), .we(ref_we[3]), .addr(ref_addr[3]), .wdata(ref_wdata[3]), .rdata(ref_lo_rdata[3]));
  dcs_sram_256x64 u_ref3_hi (.clk(clk), .ce(ref_hi_ce[3]), .we(ref_we[3]), .addr(ref_addr[3]), .wdata(ref_wdata[3]), .rdata(ref_hi_rdata[3]));

  // observation port and macros
  logic        obs_lo_ce;
  logic        obs_hi_ce;
  logic        obs_we;
  logic [7:0]  obs_addr;
  logic [63:0] obs_wdata;
  logic [63:0] obs_lo_rdata;
  logic [63:0] obs_hi_rdata;

  dcs_stream #(
    .OBS(1'b1)
  ) u_obs_port (
    .clk      (clk),
    .rst_n    (rst_q),
    .scan_en  (scan_en),
    .wr_en    (obs_wr_en),
    .wr_addr  (obs_wr_addr),
    .wr_data  (obs_wr_data),
    .start    (y_start),
    .advance  (y_advance),
    .start_pos(y_pos),
    .sample   (y_sample),
    .word_rd  (cap_rd),
    .word_addr(cap_addr),
    .word     (cap_word_full),
    .lo_ce    (obs_lo_ce),
    .hi_ce    (obs_hi_ce),
    .ram_we   (obs_we),
    .ram_addr (obs_addr),
    .ram_wdata(obs_wdata),
    .lo_rdata (obs_lo_rdata),
    .hi_rdata (obs_hi_rdata)
  );

  dcs_sram_256x64 u_obs_lo (.clk(clk), .ce(obs_lo_ce), .we(obs_we), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_lo_rdata));
  dcs_sram_256x64 u_obs_hi (.clk(clk), .ce(obs_hi_ce), .we(obs_we), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_hi_rdata));

  // MAC array
  logic                   group_done;
  logic                   sample_load;
  logic [1:0]             sample_unit;
  logic [UNITS-1:0][39:0] bank0_i;
  logic [UNITS-1:0][39:0] bank0_q;
  logic [UNITS-1:0][39:0] bank1_i;
  logic [UNITS-1:0][39:0] bank1_q;

  dcs_macarray #(
    .UNITS(UNITS)
  ) u_macarray (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .d_valid    (d_valid),
    .d_load     (d_load),
    .d_mode     (d_mode),
    .d_prod     (d_prod),
    .d_rem      (d_rem),
    .d_first    (d_first),
    .d_last     (d_last),
    .d_parity   (d_parity),
    .d_orient   (d_orient),
    .y_sample   (y_sample),
    .x0_sample  (x_sample[0]),
    .x1_sample  (x_sample[1]),
    .x2_sample  (x_sample[2]),
    .x3_sample  (x_sample[3]),
    .coef       (coef),
    .xfer_active(xfer_active),
    .xfer_bank  (xfer_bank),
    .group_done (group_done),
    .sample_load(sample_load),
    .sample_unit(sample_unit),
    .bank0_i    (bank0_i),
    .bank0_q    (bank0_q),
    .bank1_i    (bank1_i),
    .bank1_q    (bank1_q),
    .xfer_sum_i (xfer_sum_i),
    .xfer_sum_q (xfer_sum_q)
  );

  // squared magnitude, peak search in pass 1 and residual in pass 3
  logic               pk_mag_valid;
  logic signed [24:0] pk_mag_i;
  logic signed [24:0] pk_mag_q;
  logic               rs_mag_valid;
  logic signed [24:0] rs_mag_i;
  logic signed [24:0] rs_mag_q;
  logic               mag_out_valid;
  logic [49:0]        mag_out;

  dcs_magsq u_magsq (
    .clk      (clk),
    .rst_n    (rst_q),
    .in_valid (pk_mag_valid | rs_mag_valid),
    .in_i     (rs_mag_valid ? rs_mag_i : pk_mag_i),
    .in_q     (rs_mag_valid ? rs_mag_q : pk_mag_q),
    .out_valid(mag_out_valid),
    .out_mag  (mag_out)
  );

  // peak and interpolation
  logic [48:0] peak;
  logic [31:0] delay;
  logic        no_interp;

  dcs_peak #(
    .UNITS(UNITS)
  ) u_peak (
    .clk          (clk),
    .rst_n        (rst_q),
    .clear        (peak_clear),
    .group_done   (group_done),
    .bank0_i      (bank0_i),
    .bank0_q      (bank0_q),
    .bank1_i      (bank1_i),
    .bank1_q      (bank1_q),
    .offset       (offset),
    .mag_valid    (pk_mag_valid),
    .mag_i        (pk_mag_i),
    .mag_q        (pk_mag_q),
    .mag_out_valid(mag_out_valid),
    .mag_out      (mag_out[48:0]),
    .l0_valid     (l0_valid),
    .l0           (l0),
    .peak         (peak),
    .delay        (delay),
    .no_interp    (no_interp)
  );

  // residual
  logic [55:0] res_energy;
  logic [55:0] obs_energy;

  dcs_residual #(
    .UNITS(UNITS)
  ) u_residual (
    .clk          (clk),
    .rst_n        (rst_q),
    .start        (residual_start),
    .l0           (l0),
    .sample_load  (sample_load),
    .sample_unit  (sample_unit),
    .y_sample     (y_sample),
    .bank0_i      (bank0_i),
    .bank0_q      (bank0_q),
    .bank1_i      (bank1_i),
    .bank1_q      (bank1_q),
    .mag_valid    (rs_mag_valid),
    .mag_i        (rs_mag_i),
    .mag_q        (rs_mag_q),
    .mag_out_valid(mag_out_valid),
    .mag_out      (mag_out),
    .wr_en        (res_wr_en),
    .wr_addr      (res_wr_addr),
    .wr_data      (res_wr_data),
    .res_energy   (res_energy),
    .obs_energy   (obs_energy),
    .done         (residual_done)
  );

  // results table
  logic        res_ce;
  logic        res_we;
  logic [6:0]  res_ram_addr;
  logic [63:0] res_ram_wdata;
  logic [63:0] res_ram_rdata;
  logic        rd_valid_d;
  logic [63:0] rd_data_d;

  dcs_results u_results (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .start     (results_start),
    .branch    (cap_branch),
    .delay     (delay),
    .l0        (l0),
    .no_interp (no_interp),
    .not_pd    (not_pd),
    .coef_sat  (coef_sat),
    .coef      (coef),
    .res_energy(res_energy),
    .obs_energy(obs_energy),
    .peak      (peak),
    .done      (results_done),
    .busy      (cap_busy | passes_busy | trig_q),
    .rd_req    (res_rd_q),
    .rd_addr   (res_addr_q),
    .rd_valid  (rd_valid_d),
    .rd_data   (rd_data_d),
    .cap_rd    (cap_rd),
    .cap_addr  (cap_addr),
    .cap_word  (cap_word_full[47:0]),
    .ram_ce    (res_ce),
    .ram_we    (res_we),
    .ram_addr  (res_ram_addr),
    .ram_wdata (res_ram_wdata),
    .ram_rdata (res_ram_rdata)
  );

  dcs_sram_128x64 u_results_ram (.clk(clk), .ce(res_ce), .we(res_we), .addr(res_ram_addr), .wdata(res_ram_wdata), .rdata(res_ram_rdata));

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
      sol_req <= 1'b0;
      sol_wvalid <= 1'b0;
      res_rvalid <= 1'b0;
    end else begin
      ctl_busy <= cap_busy_next;
      ctl_done <= results_done;
      sol_req <= sol_req_d & ~gnt_q;
      sol_wvalid <= sol_wvalid_d;
      res_rvalid <= rd_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (sol_wvalid_d) begin
      sol_wdata <= sol_wdata_d;
    end
    if (rd_valid_d) begin
      res_rdata <= rd_data_d;
    end
  end

endmodule
