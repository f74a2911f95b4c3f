Top clock tree 1: the builder's tree on placement 5
===================================================

The tree was built by ``flow/scripts/top_cts.tcl`` on placement 5
(``runs/top-place-4.rst``), with the partitions' internal insertion taken from
the routed partition's slow view (``max_clock_tree_path`` 388 to 429 ps)::

   cts: 245 clock-tree cells, all from the clock cell list
   cts: tree built               WNS   -351.9 ps  TNS   -65141.5 ps  hold  -240.5 ps
   cts: top clk_core registers  756.4 to  974.0 ps, mean  823.6 ps
   [WARNING FLW-0093] hold repair stopped: RSZ-0060
   cts: 6224 hold buffers
   cts: WNS -302.4 ps, TNS -29008.0 ps, hold -27.4 ps

=====================  ==========================================
Figure                 tree 1
=====================  ==========================================
partition clock pins   327.5 to 530.7 ps (north-row corners last)
top register arrivals  746.9 to 976.2 ps after repair
WNS / TNS (SS)         -302.4 ps / -29,008 ps
hold WNS (SS and FF)   -27.4 ps, with 6,224 hold buffers
SLVT                   0 of 68,435 cells
=====================  ==========================================

The builder puts the eight partition pins on a three-level H-tree whose
branch point lies in the middle channel, so the north-row pins are reached
by going back up, and the north-row corners come last (531 ps). It then
delays the register tree until the registers sit about 400 ps after the
pins. The register tree itself spans the die (the observation registers at
the west edge, the interface registers in the middle channel and the cluster
in the north strip), 10 to 11 buffers deep with 468 um of average sink wire.
Flat insertion therefore reaches about 960 ps at both the top's registers
and the partitions' latest flops, against the plan's 600 ps. Clusters of 30
within 60 um took the register arrivals from 762-1090 to 756-974 ps; the
macro clustering options changed nothing.

The setup misses, worst first:

=========================================  =========  =========================================
Path                                       Slack      Cause
=========================================  =========  =========================================
``scan_in[8]`` to ``u_part2``              -302.4 ps  221 ps on the unbuffered M7 run over
                                                      partition 6 into the 36.6 fF partition
                                                      pin (no port buffer inside), 669 ps of
                                                      slew, with the top's registers 489 ps
                                                      after the partition pin
``u_regfile.part_sel`` to ``core_rdata``   -211.7 ps  register skew in the north strip
``u_solver.req_q`` to ``owner_sel``        -192.5 ps  as above
=========================================  =========  =========================================

A trial on the same placement took the partitions off the builder and fed
them from a hand-placed root and four column buffers in the north strip,
with the registers alone on the builder's tree. The registers came out at
535 to 765 ps (mean 605), the north-row pins at 283 to 338 ps and the
south-row pins at 484 to 538 ps, because each south-row pin is reached over
200 um of unbuffered wire into its 22.3 fF clock pin. A tree that meets the
plan's 250 ps at the partition pins has to reach the south row down the
column channels with repeaters; it is not built yet, and this tree was
routed as it stands.

The detailed route of this tree reported 28,984 violations after its first
pass, most of them on M4 (6,603 end-of-line keep-outs, 3,552 shorts) and M3
in the strip's center. Its first pass laid 330 mm of wire on M4 and 34 mm on
M2, which the global route's guides had left nearly empty. It was stopped during the second pass, at about 50 minutes a pass on four
threads, and the top was placed again at a lower density
(``runs/top-place-4.rst``, placement 6).

Not run: flat timing. The register skew is the cause of most of the hold
buffers.
