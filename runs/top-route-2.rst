Top route 2: observation pins over 100 um, stopped in the router's second pass
==============================================================================

Placement 7 differs from placement 6 (``runs/top-place-4.rst``) in the
observation pins alone: each row's 100 pins now take 100 um of the west edge
instead of 40 um (``flow/scripts/pins.tcl``, commit 734418b), so that their
registers and port buffers no longer fill the 7 um west margin where route 1
left 1,461 of its 1,538 violations. The partition views are those of the
rebuilt partition (``runs/part-route-3.rst``, same figures). The top was
taken through ``make THREADS=4 top-finish``::

   place: repair_timing          WNS   -181.3 ps  TNS    -2280.1 ps
   place: WNS -171.5 ps, TNS -4096.7 ps, hold 16.0 ps, utilization 9.8%, overflow 41177 (15103 nets)
   cts: u_part0 to u_part7 clock pins 327.3 to 515.6 ps
   cts: top clk_core registers  751.1 to  981.6 ps, mean  821.8 ps
   cts: 5569 hold buffers
   cts: WNS -280.9 ps, TNS -42725.8 ps, hold -17.1 ps
   route: global route overflow 61711
   route: first detailed-route pass 34,187 violations

=======================  ===============  ===============
Figure                   route 1          route 2
=======================  ===============  ===============
placed WNS / TNS (SS)    -141.4 / -4,016  -171.5 / -4,097
WNS after the tree       -282.6 ps        -280.9 ps
hold buffers             5,885            5,569
global route overflow    60,055           61,711
violations after pass 1  29,664           34,187
=======================  ===============  ===============

The first pass took 42 minutes on eight threads while the partition's
sign-off and ECO shared the machine, against 16 minutes alone. The run was
stopped during the second pass, so route 2 has no routed database, no GDS
and no sign-off; the flow of commit 734418b is not judged by it. The first
pass's violations were spread over M2 to M7 (end-of-line keep-outs 7,370 on
M4, shorts 3,863 on M4 and 1,786 on M6, cut spacing 2,515 on V3); where they
lie was not read, since the router writes its report only at the end.

Where the global route overflows
--------------------------------

The guides of a CUGR global route of the committed placement (40 um pins,
the placed partition's abstract) were binned in its 0.57 um tiles and set
against 75% of each layer's tracks. The overflow lies in two places:

============================  =================
Region and layer              overflow (tracks)
============================  =================
middle channel, M4            34,160
north strip, M4               15,428
north strip, M3               10,769
middle channel, M6            9,357
south margin, M4              2,048
west margin, M3               1,375
============================  =================

In the north strip it lies from x = 200 to 400 um, over the solver and
register file at the strip's center. The middle channel holds 3,665 of the
top's cells: the south row's interface registers (606 of ``sol_wdata``,
``res_rdata`` and ``sol_rdata``), 1,589 repair buffers and about 950 cells of
the partition select logic, which placement pulled down to the south row's
pins, so their wires run along the channel to each other and up to the
strip. The nets shared by several partitions (``ctl_nbr``, ``ctl_branch``
and ``rst_n``) also run the channel's length. The plan has the south row
reach the strip over the north row on M7; keeping the top's logic out of
the middle channel (a soft placement blockage, with room for repeaters) is
the next change to judge at global route.
