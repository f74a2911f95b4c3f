// Squared magnitude, shared by the peak search and the residual

module dcs_magsq (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [24:0] in_i,
  input  logic signed [24:0] in_q,
  output logic               out_valid,
  output logic [49:0]        out_mag
);

  // input register
  logic [2:0]         valid_pipe;
  logic signed [24:0] x_i;
  logic signed [24:0] x_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_i <= in_i;
      x_q <= in_q;
    end
  end

  // split each square into 13-bit and 12-bit halves
  logic signed [12:0] hi_i;
  logic signed [12:0] hi_q;
  logic signed [12:0] lo_i;
  logic signed [12:0] lo_q;

  assign hi_i = x_i[24:12];
  assign hi_q = x_q[24:12];
  assign lo_i = {1'b0, x_i[11:0]};
  assign lo_q = {1'b0, x_q[11:0]};

  logic [25:0]        hh_i;
  logic [25:0]        hh_q;
  logic signed [25:0] hl_i;
  logic signed [25:0] hl_q;
  logic [23:0]        ll_i;
  logic [23:0]        ll_q;

  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      hh_i <= hi_i * hi_i;
      hh_q <= hi_q * hi_q;
      hl_i <= hi_i * lo_i;
      hl_q <= hi_q * lo_q;
      ll_i <= lo_i * lo_i;
      ll_q <= lo_q * lo_q;
    end
  end

  // sum of both squares
  logic [49:0] total;

  assign total = (50'(hh_i) << 24) + (50'(hh_q) << 24)
               + (50'(hl_i) << 13) + (50'(hl_q) << 13)
               + 50'(ll_i) + 50'(ll_q);

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      out_mag <= total;
    end
  end

  assign out_valid = valid_pipe[2];

endmodule
