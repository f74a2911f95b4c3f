// Scan input into a D pin, a hand-written bad netlist for the scan-input
// check of scripts/flat_timing.tcl

// scan_in[0] reaches the SI pin of chain_head, whose SE is scan_en, and
// also the D pin of bad_reg, so that a scan input reaches a register in
// functional mode and the check must fail there. The partition is the
// one-register partition of ../flat_late_clock.
module dcs_top (clk_core,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 input data_in;
 output data_out;

 wire to_part;
 wire from_part;
 wire head_q;
 wire bad_q;

 SDFHx1_ASAP7_75t_R chain_head (.CLK(clk_core),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(head_q));
 DFFHQNx1_ASAP7_75t_R bad_reg (.CLK(clk_core),
    .D(scan_in[0]),
    .QN(bad_q));
 AND2x2_ASAP7_75t_R join (.A(head_q),
    .B(bad_q),
    .Y(to_part));
 dcs_part u_part0 (.clk_core(clk_core),
    .d_in(to_part),
    .d_out(from_part));
 DFFHQNx1_ASAP7_75t_R top_capture (.CLK(clk_core),
    .D(from_part),
    .QN(data_out));
endmodule
