Release run 1: both levels under the release bars
=================================================

Both configurations were run with ``--release`` on the databases of the
build from an empty folder (``runs/closure-1.rst``), from a clone at commit
742ae1d placed beside the locked limits, so that the lock was compared.
The clone's ``build`` was a link to that build folder, and the runs went
side by side with seven jobs each from 11:36 UTC::

   signoff run signoff/dcs_part.toml --release --out build/signoff/dcs_part_release -j 7
   signoff run signoff/dcs_top.toml --release --out build/signoff/dcs_top_release -j 7

Commit 742ae1d differs from the closure run's 7510a3a only in
``signoff/pending``, which gained the rows ``flat_insertion`` and
``part_clock_tree``. No check failed, so the pending list decided nothing.

Verdicts
--------

The logs are in ``runs/excerpts/`` (``release-1-dcs_part.log``,
``release-1-dcs_top.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========  ================  ===========  ==========================================
Level       Verdict           Wall time    Figures
==========  ================  ===========  ==========================================
dcs_part    SIGNOFF PASS, 29  30 min       setup +11.0 ps at SS, hold +9.1 ps at FF,
                                           75.253 mW
dcs_top     SIGNOFF PASS, 30  1 h 36 min   setup +8.3 ps at SS, hold +4.1 ps at FF,
                                           617.02 mW, 16 exceptions over 986
                                           endpoints
==========  ================  ===========  ==========================================

The record checks found every figure within the tolerance of the rows in
``runs/signoff.csv``. The rtl check of the partition notes that 2 of its
23,242 compare points rest on 20,000 random cycles rather than a proof
(``u_magsq.hh_i[25]``, ``u_magsq.hh_q[25]``), as in
``runs/part-release-1.rst``. The DRC deck ran on a sample of windows, 54
of the partition's 266 and 552 of the top's 2,760.

What stays open
---------------

The release bars judge what sign-off checks. Three closure targets of the
project stay in ``signoff/pending`` with their best figures: the partition
views' accuracy against flat timing (``view_accuracy``), the flat clock
insertion 0.7 ps over 570 ps (``flat_insertion``) and the partition's tree
budget (``part_clock_tree``). The design is therefore released, but not
signed off against every closure target.
