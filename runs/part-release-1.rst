Partition release run 1: the release bars on the signed-off partition
=====================================================================

``signoff run signoff/dcs_part.toml --out build/signoff/dcs_part_release
-j 4 --release`` at commit 5c72504, on the partition's final database of
``runs/part-signoff-7.rst`` (unchanged since that run), in 60 minutes::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, and the record check found the
run's figures within 2% of the partition's rows in ``runs/signoff.csv``.
The rtl check notes that 2 of 23,242 compare points rest on 20,000 random
cycles rather than a proof (``u_magsq.hh_i[25]``, ``u_magsq.hh_q[25]``).
This is the partition's release verdict. It is not release 1.0, which
waits for a ``make signoff`` run from a clean checkout and for the top's
flat timing (``runs/top-signoff-6.rst``). The whole log is in
``runs/excerpts/part-release-1.log``.
