// Deliberately bad netlist for scripts/check_cells.py
// It holds a stand-alone latch (DHLx1), a cell below 1x drive (NAND2xp33)
// and an SLVT share above 28%, so the check must fail on it.

module bad_cells (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DHLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(n1), .Q(n2));
  INVx2_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
