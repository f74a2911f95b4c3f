// Subtraction, write-back and energies

module dcs_residual #(
  parameter int UNITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic signed [7:0]      l0,
  input  logic                   sample_load,
  input  logic [1:0]             sample_unit,
  input  logic [23:0]            y_sample,
  // Four products of 16-bit operands stay within 35 bits, so the upper
  // accumulator bits are copies of the sign and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UNITS-1:0][39:0] bank0_i,
  input  logic [UNITS-1:0][39:0] bank0_q,
  input  logic [UNITS-1:0][39:0] bank1_i,
  input  logic [UNITS-1:0][39:0] bank1_q,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   mag_valid,
  output logic signed [24:0]     mag_i,
  output logic signed [24:0]     mag_q,
  input  logic                   mag_out_valid,
  input  logic [49:0]            mag_out,

  output logic                   wr_en,
  output logic [8:0]             wr_addr,
  output logic [63:0]            wr_data,
  output logic [55:0]            res_energy,
  output logic [55:0]            obs_energy,
  output logic                   done
);

  localparam int SLOTS = UNITS * ((1024 + UNITS - 1) / UNITS);

  // wait for both sums of a sample
  // s_nbr and s_all of a unit are both in its banks 8 cycles after the unit
  // took its sample, and only in that cycle.
  logic [7:0]  wait_valid;
  logic [1:0]  wait_unit [8];
  logic [23:0] wait_y [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[6:0], sample_load};
    end
  end

  always_ff @(posedge clk) begin
    wait_unit[0] <= sample_unit;
    wait_y[0] <= y_sample;
    for (int i = 1; i < 8; i++) begin
      wait_unit[i] <= wait_unit[i - 1];
      wait_y[i] <= wait_y[i - 1];
    end
  end

  // stage A: rounding
  logic        a_valid;
  logic [10:0] count;
  logic [35:0] nbr_i;
  logic [35:0] nbr_q;
  logic [35:0] all_i;
  logic [35:0] all_q;
  logic signed [11:0] lag_pos;
  logic        a_write;
  logic        a_window;
  logic        a_last;
  logic [9:0]  a_n;
  logic [23:0] a_y;
  logic signed [21:0] a_nbr_i;
  logic signed [21:0] a_nbr_q;
  logic signed [21:0] a_all_i;
  logic signed [21:0] a_all_q;

  assign nbr_i = bank0_i[wait_unit[7]][35:0];
  assign nbr_q = bank0_q[wait_unit[7]][35:0];
  assign all_i = bank1_i[wait_unit[7]][35:0];
  assign all_q = bank1_q[wait_unit[7]][35:0];
  assign lag_pos = signed'({1'b0, count}) - 12'(l0);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count <= '0;
      a_valid <= 1'b0;
    end else begin
      a_valid <= wait_valid[7];
      if (wait_valid[7]) begin
        count <= count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid[7]) begin
      a_nbr_i <= 22'((nbr_i + 36'd8192) >> 14);
      a_nbr_q <= 22'((nbr_q + 36'd8192) >> 14);
      a_all_i <= 22'((all_i + 36'd8192) >> 14);
      a_all_q <= 22'((all_q + 36'd8192) >> 14);
      a_y <= wait_y[7];
      a_n <= count[9:0];
      a_write <= ~count[10];
      a_window <= ~count[10] & (lag_pos >= 12'sd0) & (lag_pos <= 12'sd1023);
      a_last <= (count == 11'(SLOTS - 1));
    end
  end

  // stage B: cleaned sample and residual
  logic signed [26:0] w_i;
  logic signed [26:0] w_q;
  // The residual stays within 21 bits, so 25 bits keep it exact.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] e_i;
  logic signed [26:0] e_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               b_valid;
  logic               b_write;
  logic               b_window;
  logic               b_last;
  logic [9:0]         b_n;
  logic [23:0]        b_w;
  logic [23:0]        b_y;
  logic signed [24:0] b_e_i;
  logic signed [24:0] b_e_q;

  function automatic logic [11:0] sat12(input logic signed [26:0] value);
    if (value > 27'sd2047) begin
      return 12'h7ff;
    end else if (value < -27'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  assign w_i = 27'(signed'(a_y[11:0])) - 27'(a_nbr_i);
  assign w_q = 27'(signed'(a_y[23:12])) - 27'(a_nbr_q);
  assign e_i = 27'(signed'(a_y[11:0])) - 27'(a_all_i);
  assign e_q = 27'(signed'(a_y[23:12])) - 27'(a_all_q);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_valid & a_last;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_w <= {sat12(w_q), sat12(w_i)};
      b_e_i <= e_i[24:0];
      b_e_q <= e_q[24:0];
      b_y <= a_y;
      b_n <= a_n;
      b_write <= a_write;
      b_window <= a_window;
    end
  end

  assign mag_valid = b_valid & b_window;
  assign mag_i = b_e_i;
  assign mag_q = b_e_q;

  // write-back words
  // The request leaves 16 cycles after the stream advance of the odd sample,
  // a multiple of 8, so writes fall in the cycles that the observation stream
  // never reads at 2, 3 or 4 units.
  logic [23:0] w_low;
  logic        c_wr;
  logic [8:0]  c_addr;
  logic [47:0] c_data;

  always_ff @(posedge clk) begin
    if (b_valid & b_write & ~b_n[0]) begin
      w_low <= b_w;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_wr <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      c_wr <= b_valid & b_write & b_n[0];
      wr_en <= c_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_write & b_n[0]) begin
      c_addr <= b_n[9:1];
      c_data <= {b_w, w_low};
    end
    if (c_wr) begin
      wr_addr <= c_addr;
      wr_data <= {16'd0, c_data};
    end
  end

  // observation energy
  logic               c_obs;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [22:0]        sq_i;
  logic [22:0]        sq_q;

  assign y_i = b_y[11:0];
  assign y_q = b_y[23:12];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      c_obs <= 1'b0;
    end else begin
      c_obs <= b_valid & b_window;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_window) begin
      sq_i <= y_i * y_i;
      sq_q <= y_q * y_q;
    end
  end

  // energy accumulators
  logic       active;
  logic [3:0] done_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[2:0], b_last};
      if (start) begin
        active <= 1'b1;
      end else if (done_pipe[3]) begin
        active <= 1'b0;
      end
    end
  end

  assign done = done_pipe[3];

  always_ff @(posedge clk) begin
    if (start) begin
      res_energy <= '0;
      obs_energy <= '0;
    end else begin
      if (active & mag_out_valid) begin
        res_energy <= res_energy + 56'(mag_out);
      end
      if (c_obs) begin
        obs_energy <= obs_energy + 56'(sq_i) + 56'(sq_q);
      end
    end
  end

endmodule
