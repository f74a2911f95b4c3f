// Correlation peak and interpolation

module dcs_peak #(
  parameter int UNITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   clear,
  input  logic                   group_done,
  input  logic [UNITS-1:0][39:0] bank0_i,
  input  logic [UNITS-1:0][39:0] bank0_q,
  input  logic [UNITS-1:0][39:0] bank1_i,
  input  logic [UNITS-1:0][39:0] bank1_q,
  input  logic [15:0]            offset,

  output logic                   mag_valid,
  output logic signed [24:0]     mag_i,
  output logic signed [24:0]     mag_q,
  input  logic                   mag_out_valid,
  input  logic [48:0]            mag_out,

  output logic                   l0_valid,
  output logic signed [7:0]      l0,
  output logic [48:0]            peak,
  output logic [31:0]            delay,
  output logic                   no_interp
);

  // read out each finished group, one lag a cycle
  logic              feeding;
  logic [1:0]        feed_unit;
  logic              feed_parity;
  logic              group_parity;
  logic signed [7:0] feed_lag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      feeding <= 1'b0;
      feed_unit <= '0;
      feed_parity <= 1'b0;
      group_parity <= 1'b0;
      feed_lag <= -8'sd32;
    end else if (group_done) begin
      feeding <= 1'b1;
      feed_unit <= '0;
      feed_parity <= group_parity;
      group_parity <= ~group_parity;
    end else if (feeding) begin
      feed_lag <= feed_lag + 8'sd1;
      feed_unit <= feed_unit + 2'd1;
      if (feed_unit == 2'(UNITS - 1)) begin
        feeding <= 1'b0;
      end
    end
  end

  // A correlation stays within 38 bits, so c >>> 14 fits 25 bits.
  assign mag_valid = feeding & (feed_lag <= 8'sd32);
  assign mag_i = feed_parity ? bank1_i[feed_unit][38:14] : bank0_i[feed_unit][38:14];
  assign mag_q = feed_parity ? bank1_q[feed_unit][38:14] : bank0_q[feed_unit][38:14];

  // running maximum, the smallest lag wins a tie
  logic              tracking;
  logic signed [7:0] track_lag;
  logic [48:0]       metric;
  logic [48:0]       prev;
  logic [48:0]       side_a;
  logic [48:0]       side_c;
  logic              need_c;

  assign metric = mag_out;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tracking <= 1'b1;
      track_lag <= -8'sd32;
      l0_valid <= 1'b0;
      need_c <= 1'b0;
    end else if (tracking && mag_out_valid) begin
      track_lag <= track_lag + 8'sd1;
      if (track_lag == 8'sd32) begin
        tracking <= 1'b0;
        l0_valid <= 1'b1;
      end
      if (track_lag == -8'sd32 || metric > peak) begin
        need_c <= 1'b1;
      end else if (need_c) begin
        need_c <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracking && mag_out_valid) begin
      prev <= metric;
      if (track_lag == -8'sd32 || metric > peak) begin
        peak <= metric;
        l0 <= track_lag;
        side_a <= prev;
      end else if (need_c) begin
        side_c <= metric;
      end
    end
  end

  // interpolation by restoring division, one quotient bit a cycle
  logic        l0_seen;
  logic        div_start;
  logic        div_busy;
  logic [3:0]  div_step;
  logic [50:0] rem;
  logic [50:0] den;
  logic [7:0]  quot;
  logic        a_above;
  logic        edge_lag;
  logic        finish;
  logic [50:0] den_next;
  logic [49:0] diff;
  logic [50:0] rem_shift;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      l0_seen <= 1'b0;
    end else begin
      l0_seen <= l0_valid;
    end
  end

  assign div_start = l0_valid & ~l0_seen;
  assign den_next = {1'b0, peak, 1'b0} - {2'b00, side_a} - {2'b00, side_c};
  assign diff = {1'b0, side_a} - {1'b0, side_c};
  assign rem_shift = (div_step == 4'd0) ? rem : {rem[49:0], 1'b0};
  assign take = (rem_shift >= den);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      div_busy <= 1'b0;
      div_step <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (div_start) begin
        div_busy <= 1'b1;
        div_step <= '0;
      end else if (div_busy) begin
        div_step <= div_step + 4'd1;
        if (div_step == 4'd7) begin
          div_busy <= 1'b0;
          finish <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (div_start) begin
      den <= den_next;
      rem <= {1'b0, diff[49] ? -diff : diff};
      a_above <= ~diff[49] & (diff != 50'd0);
      edge_lag <= (l0 == -8'sd32) || (l0 == 8'sd32);
      quot <= '0;
    end else if (div_busy) begin
      rem <= take ? rem_shift - den : rem_shift;
      quot <= {quot[6:0], take};
    end
  end

  // delay word
  logic        flat;
  logic [8:0]  frac;

  assign flat = edge_lag | (den == 51'd0);
  assign frac = flat ? 9'd0 : (a_above ? -{1'b0, quot} : {1'b0, quot});

  always_ff @(posedge clk) begin
    if (finish) begin
      no_interp <= flat;
      delay <= ((32'(signed'(offset)) + 32'(l0)) <<< 8) + 32'(signed'(frac));
    end
  end

endmodule
