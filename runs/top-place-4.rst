Top placements 4 to 6: routed partition views, 48 um north strip
================================================================

Placement 3 was timed against the early abstract of the placed partition,
which had no clock tree. Its scan inputs read a setup of +182 ps with a
clock-tree delay of -289 ps, and the top's -376.9 ps worst path came from
that view. Against the views of the routed partition (``dcs_part_slow.lib``,
setup -177 ps on ``scan_in[0]``) the same placement read -330.8 ps, with the
scan input paths gone from the list. The top now reads only the routed
partition's LEF and Liberty views.

The rest of placement 3's misses came from the floorplan. Its 6,450 um2 of
top cells filled the 24 um north strip from end to end at the placement
density of 0.45, and 896 flops of the solver's register file went down the
channel between columns 1 and 2 (y from 221 to 432 um), so that its write
paths carried 250 ps of wire. Placement 4 has a 48 um strip (die 621.984 x
465.120 um), a placement density of 0.65, and scan chains cut from a closed
loop where both ends lie nearest their ports::

   floorplan: partition 142.992 x 196.560 um, die 621.984 x 465.120 um
   scan: chain 32 ends 125.8 um from its ports
   place: WNS -168.9 ps, TNS -7370.3 ps, hold 17.2 ps, utilization 9.7%, overflow 41404 (15582 nets)

Its worst paths were the register file's partition read (``part`` to
``core_rdata``, -168.9 ps) and the solver's input word (``in_data``,
-41.6 ps). Both selected one of eight 64-bit words by a register index, which
synthesis mapped as a chain of AO21 cells along the eight partitions'
registers. Placement 5 takes a one-hot select register and an AND-OR
(``dcs_regfile.part_sel``, ``dcs_solver.owner_sel``). The top testbench
passes on the change, and the top synthesizes to 35,305 cells::

   scan: chain 32 ends 34.7 um from its ports
   place: repair_timing          WNS   -137.4 ps  TNS    -3694.7 ps
   place: detailed placement     WNS   -215.2 ps  TNS    -7517.0 ps
   place: WNS -215.2 ps, TNS -7517.0 ps, hold 14.4 ps, utilization 9.7%, overflow 37003 (14873 nets)

=====================  ============  ============  ============
Figure                 placement 3   placement 4   placement 5
=====================  ============  ============  ============
partition view         early         routed        routed
north strip            24 um         48 um         48 um
WNS (SS, 5% OCV)       -376.9 ps     -168.9 ps     -215.2 ps
TNS                    -172,505 ps   -7,370 ps     -7,517 ps
hold WNS               -220.7 ps     +17.2 ps      +14.4 ps
overflow (CUGR)        88,681        41,404        37,003
=====================  ============  ============  ============

Placement 5 lost 78 ps in legalization (from -137.4 to -215.2 ps), on the
cluster of solver and register file at the strip's center, which places at
0.65. What remains, worst first:

===========================================  =========  ======================================
Path                                         Slack      Cause
===========================================  =========  ======================================
``u_regport.hold_addr`` to ``core_rdata``    -215.2 ps  the register read decode and the
                                                        partition word, moved apart by
                                                        legalization
``u_solver.s1_x`` to ``s2_pp``               -139.4 ps  27 cell levels: the operand negate and
                                                        the 33 x 8 partial products in one
                                                        cycle
``scan_out[0]`` to ``[15]`` (south row)      -108.2 ps  read with ideal clocks, in which the
                                                        partition's clock to output (466 ps)
                                                        holds its internal insertion and the
                                                        top's registers hold none, so these
                                                        are judged after the tree
``scan_in`` to ``u_part3``                   -116.5 ps  as above
===========================================  =========  ======================================

The overflow is on M3 and M4 in the strip's center and on M4 and M6 in the
middle channel (guides binned in 5.7 um tiles). Not run here: hold at FF,
the clock tree and routing.

Placement 6 takes a density of 0.5, because the tree and routing of
placement 5 (``runs/top-cts-1.rst``) left 23,431 router violations after the
first pass, most of them on M3 and M4 in the strip's center. It also reads the
views of the rebuilt partition (``runs/part-route-3.rst``), whose LEF is the
same::

   place: repair_timing          WNS    -75.9 ps  TNS     -727.1 ps
   place: WNS -141.4 ps, TNS -4015.7 ps, hold 15.1 ps, utilization 9.8%, overflow 45688 (14776 nets)

The worst paths are the register file's read (``part_sel`` to
``core_rdata``, -141.4 ps) and the partitions' scan inputs. The global route
overflow did not fall with the density, so it is not a fair measure of what
the detailed router meets here. ``scripts/check_floorplan.tcl`` passes on
placement 6: die height the sum of the stack, channels of 12 um, partitions
in R0, every pin on its edge, each reference pin under its column, and all
4,157 scan flops on the three top chains.
