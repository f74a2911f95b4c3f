// Complex multiply-accumulate unit

module dcs_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue,
  input  logic [31:0] op_a,
  input  logic [32:0] op_b,
  input  logic        shift,
  input  logic        zero,
  input  logic [3:0]  read_bank,
  input  logic [3:0]  write_bank,
  input  logic [3:0]  xfer_bank,

  output logic [39:0] bank0_i,
  output logic [39:0] bank0_q,
  output logic [39:0] bank1_i,
  output logic [39:0] bank1_q,
  output logic [39:0] read_i,
  output logic [39:0] read_q
);

  localparam int BANKS = 14;

  // stage valids
  logic v1;
  logic v2;
  logic v3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else begin
      v1 <= issue;
      v2 <= v1;
      v3 <= v2;
    end
  end

  logic pipe_clk;

  dcs_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (issue | v1 | v2),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [16:0] b_im;
  logic               shift1;
  logic               zero1;
  logic [3:0]         rbank1;
  logic [3:0]         wbank1;

  always_ff @(posedge pipe_clk) begin
    a_re <= op_a[15:0];
    a_im <= op_a[31:16];
    b_re <= op_b[15:0];
    b_im <= op_b[32:16];
    shift1 <= shift;
    zero1 <= zero;
    rbank1 <= read_bank;
    wbank1 <= write_bank;
  end

  // stage 1: partial products on byte slices of b
  logic signed [8:0]  b_re_hi;
  logic signed [8:0]  b_re_lo;
  logic signed [8:0]  b_im_hi;
  logic signed [8:0]  b_im_lo;

  assign b_re_hi = {b_re[15], b_re[15:8]};
  assign b_re_lo = {1'b0, b_re[7:0]};
  assign b_im_hi = b_im[16:8];
  assign b_im_lo = {1'b0, b_im[7:0]};

  logic signed [24:0] rr_hi;
  logic signed [24:0] rr_lo;
  logic signed [24:0] ii_hi;
  logic signed [24:0] ii_lo;
  logic signed [24:0] ir_hi;
  logic signed [24:0] ir_lo;
  logic signed [24:0] ri_hi;
  logic signed [24:0] ri_lo;
  logic               shift2;
  logic               zero2;
  logic [3:0]         rbank2;
  logic [3:0]         wbank2;

  always_ff @(posedge pipe_clk) begin
    rr_hi <= a_re * b_re_hi;
    rr_lo <= a_re * b_re_lo;
    ii_hi <= a_im * b_im_hi;
    ii_lo <= a_im * b_im_lo;
    ir_hi <= a_im * b_re_hi;
    ir_lo <= a_im * b_re_lo;
    ri_hi <= a_re * b_im_hi;
    ri_lo <= a_re * b_im_lo;
    shift2 <= shift1;
    zero2 <= zero1;
    rbank2 <= rbank1;
    wbank2 <= wbank1;
  end

  // stage 2: complex sum and A scaling
  logic signed [33:0] prod_re;
  logic signed [33:0] prod_im;
  logic signed [39:0] add_i;
  logic signed [39:0] add_q;
  logic [3:0]         wbank3;

  assign prod_re = (34'(rr_hi) <<< 8) + 34'(rr_lo) - (34'(ii_hi) <<< 8) - 34'(ii_lo);
  assign prod_im = (34'(ir_hi) <<< 8) + 34'(ir_lo) + (34'(ri_hi) <<< 8) + 34'(ri_lo);

  always_ff @(posedge pipe_clk) begin
    add_i <= shift2 ? 40'(prod_re >>> 3) : 40'(prod_re);
    add_q <= shift2 ? 40'(prod_im >>> 3) : 40'(prod_im);
    wbank3 <= wbank2;
  end

  // accumulator banks
  logic [39:0] bank_i [16];
  logic [39:0] bank_q [16];
  logic [39:0] acc_rd_i;
  logic [39:0] acc_rd_q;
  logic [39:0] sum_i;
  logic [39:0] sum_q;
  logic [39:0] bank_rd_i;
  logic [39:0] bank_rd_q;
  logic        bypass3;
  logic [BANKS-1:0] write3;

  // One bank read serves the add-back and, while the pipe is idle, the
  // solver transfer.
  assign bank_rd_i = bank_i[v2 ? rbank2 : xfer_bank];
  assign bank_rd_q = bank_q[v2 ? rbank2 : xfer_bank];
  assign read_i = bank_rd_i;
  assign read_q = bank_rd_q;

  // Read the bank one cycle ahead of its add, so the loop holds only the adder
  // and a bypass mux. The bypass takes this cycle's sum when the next product
  // goes to the bank being written now.
  always_ff @(posedge pipe_clk) begin
    if (zero2) begin
      acc_rd_i <= 40'd0;
      acc_rd_q <= 40'd0;
    end else if (bypass3) begin
      acc_rd_i <= sum_i;
      acc_rd_q <= sum_q;
    end else begin
      acc_rd_i <= bank_rd_i;
      acc_rd_q <= bank_rd_q;
    end
  end

  // decode bank writes a stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write3 <= '0;
      bypass3 <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        write3[k] <= v2 && wbank2 == 4'(k);
      end
      bypass3 <= v2 && v1 && wbank2 == rbank1;
    end
  end

  assign sum_i = acc_rd_i + add_i;
  assign sum_q = acc_rd_q + add_q;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        bank_clk;
    logic [39:0] acc_i;
    logic [39:0] acc_q;

    dcs_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (write3[k]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end

    assign bank_i[k] = acc_i;
    assign bank_q[k] = acc_q;
  end

  for (genvar k = BANKS; k < 16; k++) begin : g_pad
    assign bank_i[k] = 40'd0;
    assign bank_q[k] = 40'd0;
  end

  // check that the add-back never wraps
`ifndef SYNTHESIS
  // Hold the checks until the reset has been seen, because gate-level runs
  // start the reset synchronizer at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && v3) begin
      assert (!(acc_rd_i[39] == add_i[39] && sum_i[39] != add_i[39]));
      assert (!(acc_rd_q[39] == add_q[39] && sum_q[39] != add_q[39]));
    end
  end
`endif

  assign bank0_i = bank_i[0];
  assign bank0_q = bank_q[0];
  assign bank1_i = bank_i[1];
  assign bank1_q = bank_q[1];

endmodule
