// MAC array

module dcs_macarray #(
  parameter int UNITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  d_valid,
  input  logic                  d_load,
  input  logic [1:0]            d_mode,
  input  logic [3:0]            d_prod,
  input  logic                  d_rem,
  input  logic                  d_first,
  input  logic                  d_last,
  input  logic                  d_parity,
  input  logic                  d_orient,

  input  logic [23:0]           y_sample,
  input  logic [31:0]           x0_sample,
  input  logic [31:0]           x1_sample,
  input  logic [31:0]           x2_sample,
  input  logic [31:0]           x3_sample,
  input  logic [127:0]          coef,

  input  logic                  xfer_active,
  input  logic [3:0]            xfer_bank,

  output logic                  group_done,
  output logic                  sample_load,
  output logic [1:0]            sample_unit,
  output logic [UNITS-1:0][39:0] bank0_i,
  output logic [UNITS-1:0][39:0] bank0_q,
  output logic [UNITS-1:0][39:0] bank1_i,
  output logic [UNITS-1:0][39:0] bank1_q,
  output logic [39:0]           xfer_sum_i,
  output logic [39:0]           xfer_sum_q
);

  localparam logic [1:0] MODE_P1 = 2'd1;
  localparam logic [1:0] MODE_P2 = 2'd2;
  localparam logic [1:0] MODE_P3 = 2'd3;
  localparam int REM = 1024 % UNITS;
  localparam int REM_CYCLES = (14 * REM + UNITS - 1) / UNITS;
  localparam int DW = 13;
  localparam int DL = UNITS + 4;

  // descriptor delay line
  // Samples reach the hold registers 4 cycles after their stream advance
  // and the operand registers one cycle later. In passes 2 and 3 unit u runs
  // u cycles behind unit 0, so each unit takes the sample that the streams
  // deliver in its own cycle.
  logic [DW-1:0] desc;
  logic [DW-1:0] dl [DL];

  assign desc = {d_valid, d_load, d_mode, d_prod, d_rem, d_first, d_last, d_parity, d_orient};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DL; i++) begin
        dl[i] <= '0;
      end
    end else begin
      dl[0] <= desc;
      for (int i = 1; i < DL; i++) begin
        dl[i] <= dl[i - 1];
      end
    end
  end

  function automatic logic [DW-1:0] pick(input logic [DW-1:0] common, input logic [DW-1:0] own);
    if (common[10:9] == MODE_P1) begin
      return common;
    end else if (own[10:9] != MODE_P1) begin
      return own;
    end
    return '0;
  endfunction

  // group end, seen when the last sum is in its bank
  logic [3:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[2:0], dl[4][12] & (dl[4][10:9] == MODE_P1) & dl[4][2]};
    end
  end

  assign group_done = last_pipe[3];

  // units
  logic [31:0]       hx0_w [UNITS];
  logic [23:0]       hy_w [UNITS];
  logic [UNITS-1:0]  p3_load;
  logic [39:0]       read_i [UNITS];
  logic [39:0]       read_q [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    // Each stage uses only its own descriptor fields.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DW-1:0] ld;
    logic [DW-1:0] sd;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ld = pick(dl[3], dl[3 + u]);
    assign sd = pick(dl[4], dl[4 + u]);

    // hold registers
    logic        ld_p1;
    logic        ld_all;
    logic        hold_clk;
    logic        nbr_clk;
    logic [31:0] hx0;
    logic [31:0] hx1;
    logic [31:0] hx2;
    logic [31:0] hx3;
    logic [23:0] hy;
    logic [31:0] chain_x;
    logic [23:0] chain_y;
    logic [23:0] y_new;

    assign ld_p1 = ld[12] & (ld[10:9] == MODE_P1);
    assign ld_all = ld[11] & (ld[10:9] != MODE_P1);
    assign p3_load[u] = ld[11] & (ld[10:9] == MODE_P3);
    assign y_new = y_sample;

    dcs_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (ld_p1 | ld_all),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    dcs_clock_gate u_nbr_gate (
      .clk        (clk),
      .enable     (ld_all),
      .test_enable(scan_en),
      .gated_clk  (nbr_clk)
    );

    if (u == 0) begin : g_head
      assign chain_x = x0_sample;
    end else begin : g_link
      assign chain_x = ld[3] ? 32'd0 : hx0_w[u - 1];
    end

    if (u == UNITS - 1) begin : g_tail
      assign chain_y = y_new;
    end else begin : g_link_y
      assign chain_y = ld[3] ? 24'd0 : hy_w[u + 1];
    end

    // Pass 1 shares y and chains x0 for lags at or above zero, and shares
    // x0 and chains y below zero, so a group never needs samples ahead of
    // its first cycle.
    always_ff @(posedge hold_clk) begin
      if (ld_p1) begin
        hx0 <= ld[0] ? chain_x : x0_sample;
        hy <= ld[0] ? y_new : chain_y;
      end else begin
        hx0 <= x0_sample;
        hy <= y_new;
      end
    end

    always_ff @(posedge nbr_clk) begin
      hx1 <= x1_sample;
      hx2 <= x2_sample;
      hx3 <= x3_sample;
    end

    assign hx0_w[u] = hx0;
    assign hy_w[u] = hy;

    // product decode
    logic       issue;
    logic [2:0] a_sel;
    logic [1:0] b_sel;
    logic       conj;
    logic       shift;
    logic       zero;
    logic [3:0] rbank;
    logic [3:0] wbank;
    logic [4:0] prod;

    assign prod = {1'b0, sd[8:5]} + ((sd[4] && REM > 0) ? 5'(u * REM_CYCLES) : 5'd0);

    always_comb begin
      issue = 1'b0;
      a_sel = 3'd0;
      b_sel = 2'd0;
      conj = 1'b0;
      shift = 1'b0;
      zero = 1'b0;
      rbank = 4'd0;
      wbank = 4'd0;
      case (sd[10:9])
        MODE_P1: begin
          issue = sd[12];
          a_sel = 3'd4;
          conj = 1'b1;
          zero = sd[3];
          rbank = {3'd0, sd[1]};
          wbank = {3'd0, sd[1]};
        end
        MODE_P2: begin
          issue = sd[12] & (prod < 5'd14);
          conj = 1'b1;
          shift = (prod < 5'd10);
          zero = sd[3];
          rbank = prod[3:0];
          wbank = prod[3:0];
          case (prod[3:0])
            4'd0: begin a_sel = 3'd0; b_sel = 2'd0; end
            4'd1: begin a_sel = 3'd1; b_sel = 2'd0; end
            4'd2: begin a_sel = 3'd2; b_sel = 2'd0; end
            4'd3: begin a_sel = 3'd3; b_sel = 2'd0; end
            4'd4: begin a_sel = 3'd1; b_sel = 2'd1; end
            4'd5: begin a_sel = 3'd2; b_sel = 2'd1; end
            4'd6: begin a_sel = 3'd3; b_sel = 2'd1; end
            4'd7: begin a_sel = 3'd2; b_sel = 2'd2; end
            4'd8: begin a_sel = 3'd3; b_sel = 2'd2; end
            4'd9: begin a_sel = 3'd3; b_sel = 2'd3; end
            4'd10: begin a_sel = 3'd4; b_sel = 2'd0; end
            4'd11: begin a_sel = 3'd4; b_sel = 2'd1; end
            4'd12: begin a_sel = 3'd4; b_sel = 2'd2; end
            default: begin a_sel = 3'd4; b_sel = 2'd3; end
          endcase
        end
        MODE_P3: begin
          issue = sd[12];
          a_sel = 3'd5;
          b_sel = sd[6:5] + 2'd1;
          zero = (sd[6:5] == 2'd0);
          wbank = {3'd0, sd[6:5] == 2'd3};
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end

    // operand select
    logic [31:0]        x_sel;
    logic [31:0]        op_a;
    logic signed [16:0] b_im;
    logic [32:0]        op_b;
    logic [31:0]        y_ext;

    assign y_ext = {{4{hy[23]}}, hy[23:12], {4{hy[11]}}, hy[11:0]};

    always_comb begin
      case (b_sel)
        2'd0: x_sel = hx0;
        2'd1: x_sel = hx1;
        2'd2: x_sel = hx2;
        default: x_sel = hx3;
      endcase
      case (a_sel)
        3'd0: op_a = hx0;
        3'd1: op_a = hx1;
        3'd2: op_a = hx2;
        3'd3: op_a = hx3;
        3'd4: op_a = y_ext;
        default: op_a = coef[32 * b_sel +: 32];
      endcase
    end

    assign b_im = conj ? -17'(signed'(x_sel[31:16])) : 17'(signed'(x_sel[31:16]));
    assign op_b = {b_im, x_sel[15:0]};

    dcs_cmac u_cmac (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .issue     (issue),
      .op_a      (op_a),
      .op_b      (op_b),
      .shift     (shift),
      .zero      (zero),
      .read_bank (rbank),
      .write_bank(wbank),
      .xfer_bank (xfer_bank),
      .bank0_i   (bank0_i[u]),
      .bank0_q   (bank0_q[u]),
      .bank1_i   (bank1_i[u]),
      .bank1_q   (bank1_q[u]),
      .read_i    (read_i[u]),
      .read_q    (read_q[u])
    );
  end

  // sample order for the residual unit
  always_comb begin
    sample_load = |p3_load;
    sample_unit = 2'd0;
    for (int u = 0; u < UNITS; u++) begin
      if (p3_load[u]) begin
        sample_unit = 2'(u);
      end
    end
  end

  // solver transfer: sum of all units' banks
  // Each unit's bank is registered before the sum, so the transfer words leave
  // two cycles after their bank select.
  logic        xfer_clk;
  logic        sum_clk;
  logic        xfer_sum_en;
  logic [39:0] unit_i [UNITS];
  logic [39:0] unit_q [UNITS];
  logic [39:0] total_i;
  logic [39:0] total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_sum_en <= 1'b0;
    end else begin
      xfer_sum_en <= xfer_active;
    end
  end

  dcs_clock_gate u_xfer_gate (
    .clk        (clk),
    .enable     (xfer_active),
    .test_enable(scan_en),
    .gated_clk  (xfer_clk)
  );

  dcs_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (xfer_sum_en),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge xfer_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      unit_i[u] <= read_i[u];
      unit_q[u] <= read_q[u];
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int u = 0; u < UNITS; u++) begin
      total_i = total_i + unit_i[u];
      total_q = total_q + unit_q[u];
    end
  end

  always_ff @(posedge sum_clk) begin
    xfer_sum_i <= total_i;
    xfer_sum_q <= total_q;
  end

  // check that the transfer sum never wraps
  logic signed [41:0] wide_i;
  logic signed [41:0] wide_q;

  always_comb begin
    wide_i = '0;
    wide_q = '0;
    for (int u = 0; u < UNITS; u++) begin
      wide_i = wide_i + 42'(signed'(unit_i[u]));
      wide_q = wide_q + 42'(signed'(unit_q[u]));
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until the reset has been seen, because gate-level runs
  // start the reset synchronizer at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && xfer_sum_en) begin
      assert (wide_i[41:39] == 3'b000 || wide_i[41:39] == 3'b111);
      assert (wide_q[41:39] == 3'b000 || wide_q[41:39] == 3'b111);
    end
  end
`endif

endmodule
