Partition gate-level runs and the netlist comparison
====================================================

The full sign-off of the routed partition (runs/part-route-2.rst) failed two
functional checks.

Gate-level runs failed from the seed2 and all-ones starts on one-hot
assertions in the register file and the solver. Every assertion was gated
only by its synchronized reset, which itself starts at random, so it fired
before the reset had reached it. The same fault stood in nine files, and the
RTL bench failed from seed2 in ``dcs_capture.sv`` at time 0. Each assertion
block now sits under ``ifndef SYNTHESIS`` with a ``reset_seen`` flag that is 0
by its declaration and set by its own reset, and each condition reads
``rst_n && reset_seen``. The design logic is unchanged. A copy with the
register file's check replaced by ``res_rd == 8'd1`` failed at 99,000 ps from
the zero, all-ones and seed2 starts alike, so the held checks are live after
reset::

   FAIL  gatesim      24 of 25 items passed, 1018 s
   fail pending/*: nothing fails under the pending row dcs_part:gatesim: remove the row

Every run of both netlists passes from seed1, seed2, seed3 and all ones, and
the one failing item was the stale pending row, now removed.

The rtl check reported ``ctl_done`` and 736 register next states different.
The equivalence check proves the final netlist equal to the synthesized one on
all 9,223 registers and 824 macro inputs with ``scan_en`` at 0, so the SRAM
clock pins moved after the tree, the scan stitch and the hold buffers change
nothing in functional mode. The 736 points are fed by 80 RTL registers that the
check could not pair by name: registers that synthesis merged (``ctl_done``
with ``u_results.flip``, ``ram_we`` and ``adv_t`` across the reference streams,
sign copies in ``delay``, ``rs_mag``, ``add_i``, ``add_q``, ``rr_hi``,
``ir_hi``), bits it dropped because their readers ignore them, and the
``wait_unit`` chain, which the netlist names by flat bit. They are listed
under ``[[retimed]]`` in ``signoff/dcs_part.toml``, so what they feed rests on
the check's random runs::

   outputs: 133 of 133 proved equal
   registers: 9304 of 9322 proved equal
   random: 0 differences in 64 random runs of 20000 cycles

The check's help says merged registers are handled without a setting. Here
none were, so these 80 registers are compared over random cycles and not by
proof. Coverage and mutants were not rerun on the assertion change; the top's
mutant draw after it caught 28 of 30 and 19 of 20.
