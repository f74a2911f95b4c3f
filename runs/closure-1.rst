Closure run 1: both levels from an empty build to SIGNOFF PASS
==============================================================

The build of ``runs/clean-1.rst`` was finished with ``make THREADS=8
signoff`` on the same clone, brought to commit 7510a3a, at 09:38 UTC. Every
stage stamp held, because nothing that a stage reads had changed since
b606bbb, so make ran only the two sign-offs and the project's checks, side
by side with ``make -k -j 3``. It ended at 11:33 after 1 h 55 min and
printed no error. Both levels read SIGNOFF PASS.

Three make runs built this folder, and no single ``make signoff`` went from
the empty folder to the verdicts:

=========================  ==========  =================  ==========================================
Command                    Commit      Time (UTC)         What it ran
=========================  ==========  =================  ==========================================
``make signoff``           171a82c     03:51 to 07:37     kit, partition to its views, top through
                                                          the slew stage; stopped in the top's final
                                                          stage (``runs/clean-1.rst``)
``make top-finish``        b606bbb     07:57 to 09:05     the flat-timed ECO and the top's final
                                                          stage
``make signoff``           7510a3a     09:38 to 11:33     both sign-offs and the project's checks
=========================  ==========  =================  ==========================================

The stages took 4 h 49 min of wall time in all (83 min for the partition,
2 h 18 min for the top to the slew stage, 61 min for the flat-timed ECO and
7 min for the final stage), with other work on the same cores. The last
run adds 1 h 55 min, so a single run from an empty folder should take
about 6 to 7 hours, since the top's sign-off follows its final stage.

Verdicts
--------

The sign-offs ran in the clone, which has no locked limits beside it, so
their lock check was not applicable. The lock is compared by the release
runs (``runs/release-1.rst``). Both logs are in ``runs/excerpts/``
(``closure-1-dcs_part.log``, ``closure-1-dcs_top.log``)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record checks found every figure within the tolerance of the rows in
``runs/signoff.csv``, which the recorded partition sign-off
(``runs/part-signoff-7.rst``) and top sign-off 8 (``runs/top-signoff-7.rst``)
wrote from the stage-by-stage build.

==========================  ====================  ====================
Figure                      dcs_part              dcs_top
==========================  ====================  ====================
setup slack, SS             +11.0 ps              +8.3 ps
hold slack, FF              +9.1 ps               +4.1 ps
power                       75.253 mW             617.02 mW
timed endpoints             31,446                22,162
exceptions, endpoints       2, 0                  16, 986
cell area                   9,466.7 um2           6,302.6 um2
wire length                 403,900 um            868,100 um
sign-off wall time          32 min                1 h 55 min
==========================  ====================  ====================

The top's sign-off took 31 minutes longer than sign-off 8, because the
partition's sign-off, the project's checks and a study of the partition's
views (``runs/views-accuracy-2.rst``) shared the cores with it. Its clock
check alone ran until 5,918 s.

Project checks
--------------

The checks target ran in the same make run, on this build's databases:

====================================  ======  ==========================================
Check                                 Result  Figures
====================================  ======  ==========================================
``check-reset-x``                     PASS    control outputs known after every reset,
                                              both levels
``check-scan-part``                   PASS    4 chains shift their length
``check-scan-top``                    PASS    35 chains shift their length (Icarus)
``check-cells``                       PASS    SLVT 1.5% in the partition, 0.1% at the top
``part-check``, ``top-check``         PASS    floorplan and scan rules on the placed
                                              databases
``flat-timing``, func SS              PASS    setup +8.3 ps, hold +10.5 ps; insertion
                                              515.8 to 570.7 ps, skew 54.9 ps
``flat-timing``, func FF              PASS    setup +223.4 ps, hold +4.1 ps
``flat-timing``, shift SS             PASS    setup +176.0 ps, hold +10.5 ps
``flat-timing``, shift FF             PASS    setup +570.2 ps, hold +4.1 ps
====================================  ======  ==========================================

These are the figures of the stage-by-stage build. The insertion stays
0.7 ps over the closure target of 570 ps (``signoff/pending``,
``flat_insertion``), within the specification's 600 ps.

What was not run
----------------

``make view-accuracy`` is not part of ``make signoff`` and was not run on
this build; the views are byte for byte those of the stage-by-stage build
(``runs/clean-1.rst``). ``make handoff`` was not run here.
