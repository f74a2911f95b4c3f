Top sign-off 1: the routed top of route 1
=========================================

``signoff run signoff/dcs_top.toml`` with every check ran on the routed top of
``runs/top-route-1.rst`` (commit 8d8fa60 for the flow, with the rebuilt
partition's GDS and views of ``runs/part-route-3.rst``). The checks that fail
on the layout are what the dirty route leaves:

===========  =======================================================================
Check        Result
===========  =======================================================================
slack        setup -3.92 ns at SS, 1,831 of 11,090 endpoints (``obs_data_q[64]`` to
             ``u_part2/obs_data[16]``); hold -0.72 ns, 471 endpoints; scan outputs
             -0.73 ns
electrical   505 pins over the 0.32 ns slew limit at SS (worst 6.98 ns), 59 over
             their capacitance limit (worst 144.2 fF)
lvs          50 shorts, VDD to VSS among them
rtl          ``u_sched.gap_skip`` and ``u_sched.state[0]`` differ, 337 registers
             unpaired
gatesim      three register tests failed on the synthesized netlist from every start
structure    16 unread inputs (``reg_wdata[31:16]``) not listed
crossings    3,094 register port crossings not matched by their entries
===========  =======================================================================

Passed, among others: size (35,305 cells at the top), design, bench,
coverage, equiv, mutants (28 of 30, 19 of 20), power, grid, parasitics,
corners, macros and ir (VDD 1.47%, 9.28 mV, against the top's 2% share, fed
over the whole M9 straps that are the top's supply pins).

The slack and electrical misses come from wires that the placement and the
tree estimated straight across the partitions but the router took around
them. The observation registers' clock arrives at 1,847 ps because one
clock net of the tree drives 121 fF there (1,048 ps on that net alone), and
the observation data for partition 2 crosses 154 fF (3,049 ps). The top has no
timing or electrical repair after routing yet.

The first three functional misses were followed up:

- gatesim: the register port host of the testbench drove ``reg_req``,
  ``reg_we``, ``reg_addr`` and ``reg_wdata`` with nonblocking assignments in
  tasks right after the clk_reg edge, which Verilator applies at once
  (INITIALDLY). On the flat netlist some flops then took the new request at
  that edge and others did not, and the port's one-hot state register, recoded
  by synthesis, took an illegal code after each PORT_STATUS access. The host
  now drives the lines 100 ps after the edge. ``--only design,bench,gatesim``
  then passes on both netlists of the top from every start (its only failed
  item is the stale pending row), and the benches pass at both levels with
  the same figures (``bench_branch_cycles`` 28,622, ``_slow`` 28,622,
  ``_rate`` 28,630). The module-by-module comparisons of ``dcs_regport``,
  ``dcs_regfile`` and ``dcs_sched`` against their RTL (200,000 to 400,000
  cycles each) found no synthesis mismatch.
- structure and crossings: the configuration named the port registers without
  their instance path and left the unread upper write data unlisted. With the
  flat names and an ``[[allow]]`` entry, ``--only structure,crossings``
  passes.
- rtl: not yet diagnosed. The two differing registers are in the scheduler,
  whose comparison against its own RTL above found no mismatch.

The own checks on the routed top: ``scripts/check_scan.sh`` shifts all 35
chains through the final netlists of both levels (PASS), and
``scripts/flat_timing.tcl`` fails in every mode and corner, at func SS with
setup -3,938.7 ps, hold -1,507.0 ps and clk_core insertion from 613.3 to
1,848.4 ps (skew 1,235.1 ps) against 600 and 100 ps.
