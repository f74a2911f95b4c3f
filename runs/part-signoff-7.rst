Partition sign-off 7: SIGNOFF PASS
==================================

``signoff run signoff/dcs_part.toml -j 6 --out build/signoff/dcs_part``
ran every check on the partition of ``runs/part-route-4.rst`` at commit
bfe9a0e, the run that sign-off 6 (``runs/part-signoff-6.rst``) left to be
made once its stale pending row for the record was gone. The partition
has no row in ``signoff/pending`` at this commit. The run took 38 minutes
on six cores, beside the top's clock tree stage::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_branch_cycles=42766 bench_branch_cycles_slow=42765 bench_branch_cycles_rate=42774 synth_cells=68287 die_area_um2=23985 core_area_um2=23842 cell_area_um2=9466.7 wire_length_um=4.039e+05 power_mw=75.253 period_ns=0.943 setup_slack_ns=0.010996 hold_slack_ns=0.009072 timed_endpoints=31446 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared this run's figures with the row that sign-off 6
wrote in ``runs/signoff.csv`` (17 of 17 items), so the database is the one
that was recorded. Not applicable, with the tool's reasons: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no view is listed), levels (no hardened block inside the
partition) and faults (no fault is listed).

========================  ====================================
Figure (sign-off's own)   value
========================  ====================================
setup slack, func SS      +11.0 ps
hold slack, func FF       +9.1 ps (SS +27.5, TT +16.9)
shift mode setup, SS      +4,714.1 ps
clock latency at SS       293.2 ps, skew 39.9 ps, port skew 18.5 ps
clock slew                34.9 ps
cells, synthesized        68,287 (65,454 logic, 7,383 registers)
cell area, utilization    9,466.7 um2, 71.0% of the core
power at SS               75.3 mW (54.9 mW in the SRAMs)
static IR drop            0.31% (1.95 mV), ideal supplies on M6
router violations, DRC    0 and 0 (32,701 markers in 12 rules that
                          stock blocks break too, not judged)
coverage                  lines 99.5%, branches 99.5%
mutants                   90% (27 of 30), control 75% (15 of 20)
========================  ====================================

The tool's notes that bear on the figures: the SRAM paths are estimates
on typical-only views; equivalence compares with ``scan_en`` = 0 and
leaves the four ``scan_out`` outputs out; two of 23,242 rtl compare
points (``u_magsq.hh_i[25]``, ``u_magsq.hh_q[25]``) rest on 20,000 random
cycles; the DRC deck ran on 54 of the die's 266 windows. The surviving
mutants include an inverted clock pin of one SRAM
(``rtl/dcs_sram_256x64.sv:12``) and a constant bit in
``rtl/dcs_passctl.sv:278``; both are listed in the README's weaknesses.
