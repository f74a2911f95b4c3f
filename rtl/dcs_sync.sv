// Two-flop synchronizer

module dcs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep both stages free of reset and logic. The first stage feeds only the
  // second, so the pair can be listed as a synchronizer in the crossing check.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
