Clean run 1: both levels rebuilt from an empty build, sign-offs not yet run
===========================================================================

``make THREADS=8 signoff`` on a fresh clone of commit 171a82c, with its
``build/`` an empty folder under ``/var/cache``, started at 03:51 UTC. It
ran at a lower priority (``nice -n 5``) beside the work on the flat-timed
ECO (``runs/top-signoff-7.rst``), which shared the machine's 15 cores with
it for most of the run.

Stages reached
--------------

=======================================  ===============  ================================
Stage                                    Ended (UTC)      Against the stage-by-stage build
=======================================  ===============  ================================
kit, partition synthesis                 03:52            ``1_synth.v`` identical
partition floorplan, grid                03:53            both databases identical
partition placement                      03:59            same instances and locations
partition tree, route, ECO, swaps        04:08 to 05:05   same instances and locations
partition final stage                    05:05            ``6_final.v`` identical
partition views (LEF, SS, TT, FF)        05:11 to 05:14   all four files identical
top synthesis                            05:15            ``1_synth.v`` identical
top floorplan, grid                      05:15 to 05:21   not compared
top placement, tree                      05:26 to 05:41   same instances and locations
top global route, route                  05:47 to 06:21   same instances and locations
top ECO, threshold swaps                 07:02 to 07:04   same instances and locations
top slew stage                           07:32            same instances and locations;
                                                          its SPEF identical but for the
                                                          date line
top final stage at 171a82c               stopped 07:37    see below
top flat-timed ECO, at b606bbb           08:58            same edits, instances and locations
top final stage, at b606bbb              09:05            ``6_final.v`` identical
=======================================  ===============  ================================

The partition's chain took 83 minutes from the empty folder to its views,
and the top's chain from synthesis to the end of the slew stage took
2 h 18 min (05:14 to 07:32), with the work beside it on the same cores.
"Identical" means the same SHA-256; the databases were compared by their
instance count and the sums of their instance locations, since an odb
holds more than the layout. The partition's SPEF and GDS differ from the
earlier build's in their headers' dates and in the order of the SPEF's
name map; their contents were not compared line by line.

Why it stopped, and the restart
-------------------------------

At commit 171a82c the top's final stage reads the slew stage's database.
Commit c562fc8 puts the flat-timed ECO between them, so a final stage and
sign-offs at 171a82c would have signed off a database that is no longer
the design. The run was stopped in that final stage, after the slew stage,
and make deleted its partial output.

The clone was then brought to commit b606bbb and ``make THREADS=8
top-finish`` was run in the same build folder at 07:57. Every stamp up to
the slew stage held, so make ran only the flat-timed ECO and the final
stage. This was the stage's first run in one piece as committed: its three
edit lists are identical to those of the stage-by-stage build, its router
went 180, 27, 8 and 0 violations again, and its flat timing read +8.3 ps
at SS and +4.1 ps of hold at FF. The final netlist is identical to the one
that sign-off 8 passed (``runs/top-signoff-7.rst``). The stage took 61
minutes and the final stage 7.

What is left
------------

The build folder keeps every finished stage with its stamp, so ``make
signoff`` there reruns only the stages whose inputs changed in content. At
commit b606bbb every stage of both levels is built; the two sign-offs and
the project's checks remain, which the target now runs side by side. No
figure in the README comes from this build yet, and ``make signoff`` has
not run to its end in one go: its stages were built by ``make signoff`` at
171a82c and ``make top-finish`` at b606bbb.
