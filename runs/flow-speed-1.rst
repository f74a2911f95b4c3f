Flow speed 1: the wall time of one ``make signoff`` from an empty build
=======================================================================

The closure run (``runs/closure-1.rst``) needed three make runs, and its
stages and sign-offs added up to 6 h 25 min to 6 h 45 min of wall time:
83 min for the partition, 3 h 23 min for the top's stages and 1 h 36 min
to 1 h 55 min for the top's sign-off, which can only start after the top's
final stage. This record measures where that time goes and what was changed
so that one run fits in a shorter window. Every figure here was read on the
databases of the closure run's build (its stages at 171a82c and b606bbb), on
this machine (15 cores, 47 GB).

Where the time goes
-------------------

The stage logs give the router's own elapsed times. The detailed router
takes most of the top's stages, and it spends them in its first two passes,
which walk the whole die whatever the number of nets to route:

=====================  ==========  ==========================================
Top stage              Wall time   Detailed router (8 threads)
=====================  ==========  ==========================================
route                  34 min      about 31 min
ECO                    42 min      31 min 7 s (passes of 15 min 1 s and
                                   13 min 55 s)
slew repair (drv)      30 min      24 min 55 s for 12 new nets
flat-timed ECO         59 min      25 min 57 s for 107 nets; the rest is
                                   seven flat timing runs of 4 to 6 min each
=====================  ==========  ==========================================

The top's sign-off at ``-j 7`` queues its tools: in the release run
(``runs/release-1.rst``) a routing tile's script was written at 11:42:25 and
started at 12:08:01, and the VDD grid's at 11:38:15 and 12:15:33.

Probe 1: route only the new nets
--------------------------------

On the slew stage's placed database (12 nets without wires), the global
route was run as the stage runs it, then the guides of every net that has
wires were removed, so that the detailed router had 128 guides to route
and kept the other wires. Its first pass still walked the whole die, took
14 min 55 s (12 min 25 s in the stage's full route) and ended with 245
violations (276 in the stage's route), so the probe was stopped in its
second pass. It gains nothing and was not adopted.

Probe 2: the router on 14 threads
---------------------------------

The slew stage's routing run (``DCS_DRV_ROUTE`` in
``flow/scripts/top_drv.tcl``) was run again on the same placed database with
the router on 14 threads instead of 8::

   8 threads:  [INFO DRT-0267] cpu time = 03:08:22, elapsed time = 00:24:55
   14 threads: [INFO DRT-0267] cpu time = 03:47:29, elapsed time = 00:17:44

The passes ended with the same violation counts (276, 2, 0), and the DEF
written from the new database is byte for byte the DEF of the stage's own
database (89,974,504 bytes, ``cmp`` finds no difference). The router's
thread count is therefore a speed setting at the top: the top's stages now
route on ``ROUTE_THREADS`` (14 by default, ``dcs_route_threads`` in
``flow/scripts/common.tcl``), which the stage stamps leave out. The
partition's stages kept ``THREADS`` at first (see probe 3).

Probe 3: the partition's routing stage on 6 threads
---------------------------------------------------

The partition's whole routing stage (``flow/scripts/route.tcl``: global
route, repair, detailed route) was run again on the clock-tree database of
the closure run's build with ``THREADS=6``. Its router's passes ended with
the violation counts of the stage's 8-thread run (14,088, 1,873, 1,255,
20, 1, 0), the stage took 30 min 20 s, and the DEF of its database is byte
for byte the DEF of the 8-thread database (80,425,092 bytes). After this
probe the partition's routing and ECO stages route on ``ROUTE_THREADS``
too; the run from an empty build below predates that change and routed
the partition on 8 threads.

Changes that keep every database
--------------------------------

- The flat-timed ECO (``flow/scripts/top_flat.tcl``) runs its three flat
  checks in the background beside the next steps, and times its three
  corners side by side; each run writes its exit status, and the stage
  waits for all of them and fails on any that failed.
- ``make signoff`` runs the partition's sign-off and then the partition's
  checks beside the top's stages, and, once the top is finished, the top's
  sign-off on ``SIGNOFF_TOP_JOBS`` cores (10), the top's scan check on one
  core and the other top checks with flat timing on four threads, side by
  side.

The flat-timed ECO with the new script
--------------------------------------

The new ``flow/scripts/top_flat.tcl`` was run by hand on the slew stage's
database of the closure run's build, with the router on 14 threads and
``THREADS=8``. It took 44 min 18 s, against 59 min for the stage in the
closure run. Its database writes the same DEF byte for byte, its netlist
and its three edit files (28 setup, 39 hold and 4 threshold swaps) are the
same files, and its SPEF differs only in the ``*DATE`` line. Its figures
are those of the closure run::

   top_drv: 5_4_flat SS setup -34.6 ps, hold 28.6 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat TT setup 29.0 ps, hold 15.7 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat FF setup 64.7 ps, hold 4.1 ps, slew pins 0, capacitance pins 0
   top_flat: after: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps
   top_flat: after: setup WNS 223.4 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps

The first three lines are the stage's own timing through the partitions'
views, which reads ``dcs_top_func.sdc`` alone and so still times
``scan_out`` in functional mode (``runs/top-signoff-7.rst``); the last two
are flat timing at SS and at FF. Its router's first pass took 9 min 8 s with 180
violations, against 12 min 28 s with the same 180 on 8 threads, so this is
a second database on which the router's result did not depend on its
thread count.

First run from an empty build
-----------------------------

``make signoff THREADS=8`` at 9915021, in a fresh clone with an empty
build, started at 15:22 UTC. With four jobs, make started the top's
floorplan beside the partition's stages, before the partition's views
existed, and the stage failed::

   sha256sum: /work/run1/build/dcs_part/dcs_part.lef: No such file or directory
   [ERROR ORD-0001] /work/run1/build/dcs_part/dcs_part.lef does not exist.

A stage's extra inputs were hashed into its stamp but were not make
prerequisites, so only the order in which make happened to take the jobs
had kept the top behind the partition before (the closure run took three
jobs). Under ``make -k`` the top could no longer be built in that run, so
the run was stopped in the partition's route. The partition's views are
now order-only prerequisites of every stage that reads them
(``stage_rule`` in the Makefile), and ``make -n top-floorplan`` in an
empty build lists the partition's stages and its LEF and slow views before
the top's floorplan.

Second run from an empty build
------------------------------

``make signoff THREADS=8`` at e05af83, in a fresh clone beside the locked
limits with an empty build, started at 15:41:12 UTC. It routed the
partition on 8 threads and the top on 14. Other work shared the cores for
part of it: the flat-timed ECO's probe until 16:04, the test command twice
(16:06 to 16:22, and 17:04 to 17:21 at the lowest priority) and probe 3
from 16:32 to 17:02.

==========================  ==========  ==========  ============================
Step                        Ended       Took        Against the closure run
==========================  ==========  ==========  ============================
partition, to its views     16:54:32    73 min      83 min
top floorplan to placement  17:04:22    10 min      11 min
top clock tree              17:22:33    18 min      15 min
top global route            17:27:51    5 min       6 min
top route                   17:46:42    19 min      34 min
top ECO                     18:16:02    29 min      42 min
top threshold swaps         18:17:01    1 min       1 min
top slew repair             18:37:20    20 min      30 min
top flat-timed ECO          19:13:46    36 min      59 min
top final stage             19:18:13    4 min       5 to 7 min
==========================  ==========  ==========  ============================

From the empty folder to the top's final database took 3 h 37 min, against
4 h 49 min of stages in the closure run.

The partition's final DEF, netlist, LEF and three Liberty views are byte
for byte those of the closure run's build, its three SPEF files differ
only in their ``*DATE`` line, and its GDS only in the dates of its library
and structure records (all 11,246,690 records compared). The top's routed,
ECO, threshold-swap and slew-repair databases write the same DEFs as the
closure run's (the routed one 92,683,993 bytes), and its final DEF and
netlist are the same files, its SPEF files differ only in their ``*DATE``
line and its GDS only in its date records (36,763,176 records). The
partition's sign-off ran beside the top's stages and ended in::

   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the locked limits compared, and the partition's checks passed after
it (``check-reset-x``, ``check-scan-part``, ``part-check``,
``check-cells-part``).

Once the top was finished at 19:18:13, its sign-off started on 10 cores
beside the top's scan check and the other top checks. Every project check
passed:

====================================  ======  ==========================================
Check                                 Result  Figures
====================================  ======  ==========================================
``check-reset-x``                     PASS    control outputs known after every reset
``check-scan-part``                   PASS    4 chains shift their length
``check-scan-top``                    PASS    35 chains shift their length (Icarus)
``check-cells-part``, ``-top``        PASS    within the cell list
``part-check``, ``top-check``         PASS    floorplan and scan rules on the placed
                                              databases
``flat-timing``, func SS              PASS    setup +8.3 ps, hold +10.5 ps; insertion
                                              515.8 to 570.7 ps, skew 54.9 ps
``flat-timing``, func FF              PASS    setup +223.4 ps, hold +4.1 ps
``flat-timing``, shift SS             PASS    setup +176.0 ps, hold +10.5 ps
``flat-timing``, shift FF             PASS    setup +570.2 ps, hold +4.1 ps
====================================  ======  ==========================================

The run was stopped at 20:33:44 UTC in the top's sign-off, at the end of the
working window, so it gave no verdict for the top. By then the sign-off
had passed 26 checks (frozen, rebuilt and antenna not applicable), among
them slack, clocks, drc, lvs, power and ir; the routing check and the checks that come after it (levels, goals,
faults, record), and with them the verdict, had not finished, after
75 min of sign-off (the release run's whole top sign-off took 96 min on
7 cores). So no single ``make signoff`` has yet ended in both verdicts;
the next one, with the partition also routing on 14 threads, should take
about 5 hours. The memory in use on the machine, sampled each minute,
peaked at 35.3 GB of 47 GB at 19:27, while the top's sign-off, flat timing
and the scan check ran side by side. The partial sign-off log is in
``runs/excerpts/flow-speed-1-dcs_top.log``, the partition's in
``runs/excerpts/flow-speed-1-dcs_part.log``.

What was not measured here
--------------------------

The top's whole sign-off on 10 cores was not seen to its end, and the
partition's routing and ECO stages on ``ROUTE_THREADS`` (from 885cd23) have
not yet run in a whole ``make signoff``.
