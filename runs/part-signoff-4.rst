Partition sign-off 4: the ECO's database
========================================

``signoff run signoff/dcs_part.toml -j 4`` on the partition finished from
ECO 3 (``runs/part-eco-3.rst``; flow of commit cb12d82, whose final stage
renames the ECO's clock split net apart from its buffer). The verdict::

   SIGNOFF FAIL dcs_part (not signed off): 22 passed; failed: rtl, clocks, electrical;
   open: size, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

rtl, clocks and electrical failed on one item each, the same one::

   fail pending/*: nothing fails under the pending row dcs_part:clocks: remove the row
   fail pending/*: nothing fails under the pending row dcs_part:electrical: remove the row
   fail pending/*: nothing fails under the pending row dcs_part:rtl: remove the row

so the checks themselves passed and their rows left ``signoff/pending``.
The run was not repeated after that; the next full run should read OPEN
with size, slack and record.

=============  ===========================================================
Check          Figure
=============  ===========================================================
slack          setup -1.0 ps at SS in func mode (2 of 19,299 endpoints,
               ``u_passctl/xfer_bank[2]`` to ``u_macarray/unit_q[0][77]``),
               +194.1 ps at TT and +269.1 ps at FF; hold +15.1, +14.8 and
               +7.3 ps at SS, TT and FF; shift mode +4.58 ns
clocks         passes: port registers within 35.8 ps of their mean (was
               55.5 ps), clock slew 45.3 ps (was 66.2 ps at TT), clock skew
               119.0 ps
electrical     passes (the 23.05 fF pin and the five bare scan ports of
               sign-off 3 are repaired)
rtl            passes; the 16 write-data registers of the observation
               macros stay undecided by proof and rest on the random runs
size           80,585 cells (at most 75,000), open
ir             0.31% (1.95 mV) against the 1% share
drc            passes on 60 of the die's 300 windows; 38,944 markers in 13
               rules that stock blocks break too are not judged
mutants        27 of 30 and 14 of 20 control mutants (90% and 70%)
coverage       99.5% of lines and 99.5% of branches
=============  ===========================================================

The rtl comparison found the 32 cycle-0 differences of sign-off 3 in none
of its 64 random runs this time; their cause (unreset registers that only
load zero, tied to 0 by synthesis) is unchanged, so a later draw may find
them again (``runs/part-signoff-3.rst``); it is listed in the README.
