// Pass sequencer

module dcs_passctl
  import dcs_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               capture_done,
  input  logic               l0_valid,
  input  logic signed [7:0]  l0,
  input  logic               residual_done,
  input  logic               results_done,
  output logic               busy,
  output logic               peak_clear,
  output logic               residual_start,
  output logic               results_start,

  output logic               y_start,
  output logic               y_advance,
  output logic signed [11:0] y_pos,
  output logic               x0_start,
  output logic               x0_advance,
  output logic signed [11:0] x0_pos,
  output logic               xn_start,
  output logic               xn_advance,
  output logic signed [11:0] xn_pos,

  output logic               d_valid,
  output logic               d_load,
  output logic [1:0]         d_mode,
  output logic [3:0]         d_prod,
  output logic               d_rem,
  output logic               d_first,
  output logic               d_last,
  output logic               d_parity,
  output logic               d_orient,

  output logic               xfer_active,
  output logic [3:0]         xfer_bank,
  input  logic [39:0]        xfer_sum_i,
  input  logic [39:0]        xfer_sum_q,

  output logic               sol_req,
  input  logic               sol_gnt,
  output logic [63:0]        sol_wdata,
  output logic               sol_wvalid,
  input  logic [32:0]        sol_rdata,
  input  logic               sol_rvalid,
  input  logic               sol_err,

  output logic [127:0]       coef,
  output logic               coef_sat,
  output logic               not_pd
);

  localparam int GROUPS = (2 * MAX_LAG + UNITS) / UNITS;
  localparam int FULL_BEATS = CAPTURE_SAMPLES / UNITS;
  localparam int REM = CAPTURE_SAMPLES % UNITS;
  localparam int REM_CYCLES = (14 * REM + UNITS - 1) / UNITS;
  localparam int P2_BEATS = FULL_BEATS + ((REM > 0) ? 1 : 0);
  localparam int P3_BEATS = (CAPTURE_SAMPLES + UNITS - 1) / UNITS;
  localparam int DRAIN = UNITS + 8;

  typedef enum logic [3:0] {
    IDLE      = 4'd0,
    PASS1     = 4'd1,
    WAIT_L0   = 4'd2,
    PASS2     = 4'd3,
    DRAIN2    = 4'd4,
    REQUEST   = 4'd5,
    TRANSFER  = 4'd6,
    WAIT_COEF = 4'd7,
    PASS3     = 4'd8,
    DRAIN3    = 4'd9,
    RESULTS   = 4'd10
  } state_t;

  state_t state;

  // pass 1 groups
  logic [5:0]         group;
  logic signed [7:0]  lag_base;
  logic signed [11:0] p1_pos;
  logic               group_start;
  logic               orient_n;
  logic signed [11:0] shared_start;
  logic signed [11:0] chain_x_start;
  logic signed [11:0] p1_cur;
  logic               p1_end;

  assign orient_n = ~lag_base[7];
  assign chain_x_start = -(12'(lag_base) + 12'(UNITS - 1));
  assign shared_start = orient_n ? 12'(lag_base) : chain_x_start;
  assign p1_cur = group_start ? shared_start : p1_pos + 12'sd1;
  assign p1_end = (p1_cur == 12'sd1023);

  // pass 2 and 3 beats
  logic [9:0]  beat;
  logic [3:0]  slot;
  logic        rem_beat;
  logic [3:0]  beat_count;
  logic [3:0]  beat_len;
  logic        beat_end;
  logic        pass_begin;
  logic signed [11:0] x_start;

  assign rem_beat = (REM > 0) && (beat == 10'(FULL_BEATS));
  assign beat_count = (state == PASS2 && rem_beat) ? 4'(REM) : 4'(UNITS);
  assign beat_len = (state == PASS3) ? 4'd4 : (rem_beat ? 4'(REM_CYCLES) : 4'd14);
  assign beat_end = (slot == beat_len - 4'd1);
  assign pass_begin = (beat == 10'd0) && (slot == 4'd0);
  assign x_start = -12'(l0);

  // transfer and coefficient counters
  logic [3:0] drain_count;
  logic [1:0] coef_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      lag_base <= -8'sd32;
      group_start <= 1'b0;
      beat <= '0;
      slot <= '0;
      drain_count <= '0;
      xfer_bank <= '0;
      coef_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture_done) begin
            state <= PASS1;
            group <= '0;
            lag_base <= -8'sd32;
            group_start <= 1'b1;
          end
        end
        PASS1: begin
          group_start <= p1_end;
          if (p1_end) begin
            group <= group + 6'd1;
            lag_base <= lag_base + 8'(UNITS);
            if (group == 6'(GROUPS - 1)) begin
              state <= WAIT_L0;
            end
          end
        end
        WAIT_L0: begin
          if (l0_valid) begin
            state <= PASS2;
            beat <= '0;
            slot <= '0;
          end
        end
        PASS2: begin
          slot <= beat_end ? 4'd0 : slot + 4'd1;
          if (beat_end) begin
            beat <= beat + 10'd1;
            if (beat == 10'(P2_BEATS - 1)) begin
              state <= DRAIN2;
              drain_count <= 4'(DRAIN);
            end
          end
        end
        DRAIN2: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd1) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (sol_gnt) begin
            state <= TRANSFER;
            xfer_bank <= '0;
          end
        end
        TRANSFER: begin
          xfer_bank <= xfer_bank + 4'd1;
          if (xfer_bank == 4'd13) begin
            state <= WAIT_COEF;
            coef_count <= '0;
          end
        end
        WAIT_COEF: begin
          if (sol_rvalid) begin
            coef_count <= coef_count + 2'd1;
            if (coef_count == 2'd3) begin
              state <= PASS3;
              beat <= '0;
              slot <= '0;
            end
          end
        end
        PASS3: begin
          slot <= beat_end ? 4'd0 : slot + 4'd1;
          if (beat_end) begin
            beat <= beat + 10'd1;
            if (beat == 10'(P3_BEATS - 1)) begin
              state <= DRAIN3;
            end
          end
        end
        DRAIN3: begin
          if (residual_done) begin
            state <= RESULTS;
          end
        end
        RESULTS: begin
          if (results_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS1) begin
      p1_pos <= p1_cur;
    end
  end

  assign busy = (state != IDLE);
  assign peak_clear = (state == IDLE) & capture_done;
  assign residual_start = (state == WAIT_COEF) & sol_rvalid & (coef_count == 2'd3);
  assign results_start = (state == DRAIN3) & residual_done;

  // stream control
  logic in_pass23;
  logic beat_advance;

  assign in_pass23 = (state == PASS2) || (state == PASS3);
  assign beat_advance = in_pass23 & (slot < beat_count);

  always_comb begin
    y_start = 1'b0;
    y_advance = 1'b0;
    y_pos = 12'sd0;
    x0_start = 1'b0;
    x0_advance = 1'b0;
    x0_pos = x_start;
    xn_start = in_pass23 & pass_begin;
    xn_advance = beat_advance & ~pass_begin;
    xn_pos = x_start;
    if (state == PASS1) begin
      y_start = group_start;
      y_advance = ~group_start;
      y_pos = orient_n ? 12'(lag_base) : 12'sd0;
      x0_start = group_start;
      x0_advance = ~group_start;
      x0_pos = orient_n ? 12'sd0 : chain_x_start;
    end else if (in_pass23) begin
      y_start = pass_begin;
      y_advance = beat_advance & ~pass_begin;
      x0_start = pass_begin;
      x0_advance = beat_advance & ~pass_begin;
    end
  end

  // issue descriptor
  always_comb begin
    d_valid = 1'b0;
    d_load = 1'b0;
    d_mode = 2'd0;
    d_prod = 4'd0;
    d_rem = 1'b0;
    d_first = 1'b0;
    d_last = 1'b0;
    d_parity = 1'b0;
    d_orient = 1'b0;
    if (state == PASS1) begin
      d_valid = 1'b1;
      d_mode = 2'd1;
      d_first = group_start;
      d_last = p1_end;
      d_parity = group[0];
      d_orient = orient_n;
    end else if (in_pass23) begin
      d_valid = 1'b1;
      d_load = (slot == 4'd0);
      d_mode = (state == PASS2) ? 2'd2 : 2'd3;
      d_prod = slot;
      d_rem = (state == PASS2) & rem_beat;
      d_first = (beat == 10'd0);
    end
  end

  // solver request and words
  assign sol_req = (state == REQUEST);
  assign xfer_active = (state == TRANSFER);

  logic       word_valid;
  logic       word_valid_early;
  logic [3:0] word_index;
  logic [3:0] word_index_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_early <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid_early <= xfer_active;
      word_valid <= word_valid_early;
    end
  end

  always_ff @(posedge clk) begin
    word_index_early <= xfer_bank;
    word_index <= word_index_early;
  end

  function automatic logic [31:0] scale(input logic [39:0] value, input logic p_term);
    logic signed [39:0] shifted;
    shifted = p_term ? (signed'(value) >>> 6) : (signed'(value) >>> 7);
    if (shifted > 40'sh007fffffff) begin
      return 32'h7fffffff;
    end else if (shifted < -40'sh0080000000) begin
      return 32'h80000000;
    end
    return shifted[31:0];
  endfunction

  assign sol_wvalid = word_valid;
  assign sol_wdata = {scale(xfer_sum_q, word_index >= 4'd10), scale(xfer_sum_i, word_index >= 4'd10)};

  // coefficients
  always_ff @(posedge clk) begin
    if (state == REQUEST) begin
      coef_sat <= 1'b0;
    end else if (state == WAIT_COEF && sol_rvalid) begin
      for (int w = 0; w < 4; w++) begin
        if (coef_count == 2'(w)) begin
          coef[32 * w +: 32] <= sol_rdata[31:0];
        end
      end
      coef_sat <= coef_sat | sol_rdata[32];
      not_pd <= sol_err;
    end
  end

  // check that no pass 1 group straddles lag 0
`ifndef SYNTHESIS
  // Hold the checks until the reset has been seen, because gate-level runs
  // start the reset synchronizer at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && state == PASS1 && group_start) begin
      assert (orient_n || (lag_base + 8'(UNITS - 1) <= 8'sd0));
    end
  end
`endif

endmodule
