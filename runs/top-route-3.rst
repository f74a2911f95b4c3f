Top route 3: repair on the guides, routed to GDS with 5,498 violations
======================================================================

Placement 7 and tree 2 of ``runs/top-route-2.rst`` (observation pins over
100 um of the west edge, commit 734418b), routed with the flow of commit
2d1488e: the new stage ``flow/scripts/top_grt.tcl`` repairs on the guides'
parasitics and saves ``5_1_grt.odb``, and ``top_route.tcl`` lays the guides
afresh and routes in six passes on eight threads. The partition views were
those of ``runs/part-route-3.rst`` for both stages; the final stage then
read the partition's GDS and views after its ECO (``runs/part-eco-3.rst``),
whose LEF is the same.

Repair on the guides
--------------------

From ``build/dcs_top/5_1_grt.log``::

   grt: global route overflow 61711
   grt: placement parasitics       WNS   -280.9 ps  TNS   -43765.8 ps  hold   -18.3 ps
   grt: guide parasitics           WNS  -5192.4 ps  TNS  -460884.3 ps  hold  -945.2 ps
   grt: repair_design              WNS  -2429.5 ps  TNS  -339104.3 ps  hold  -945.2 ps
   grt: repair_timing              WNS  -1692.8 ps  TNS  -255632.4 ps  hold  -945.2 ps
   grt: 1000 cells added

repair_design found 339 slew and 29 capacitance violations and inserted
1,027 buffers on 335 nets; repair_timing removed 340 buffers, inserted 305
and resized 2,809 cells (1,756 of them to a faster threshold) in 17 minutes.

The first try repaired and routed again in one openroad run: its second CUGR
route failed with GRT-0076 (a net without guides) on an overflow of
143,148, against 61,711 for the first, so the first route's use was still
in the grid. The repair is therefore a stage of its own, and the routing
stage starts a new openroad run.

The worst path on the repaired guides is the observation input
``obs_data[92]`` to its register ``obs_data_q[92]`` beside the west edge
(-1,692.8 ps): the port, the register and the cells between them lie
within 10 um, yet the path holds 7 hold buffers, 5 placement buffers and
16 buffers that repair_design added on nets of 20 to 35 fF, because CUGR
took those one-to-one nets on long detours round the overflowing west
margin. Each repeater stage costs 100 to 200 ps there.

Routing
-------

``make THREADS=4 top-route`` (five passes after the first, eight threads,
beside the partition's ECO and sign-off on four)::

   route: global route overflow 67568
   route: global route             WNS  -1949.8 ps  TNS  -89933.8 ps  hold  -14.5 ps
   route: 5498 router violations

====  ==========  ============
Pass  Violations  Elapsed
====  ==========  ============
0     41,009      37 min 40 s
1     13,216      36 min 52 s
2     9,925       11 min 51 s
3     6,777       9 min 19 s
4     6,177       8 min 22 s
5     5,498       about 8 min
====  ==========  ============

The WNS at global route is on placement parasitics. The route ends with
69,621 cells at 11.0% utilization.

Where the violations are
------------------------

Of the 5,498 violations in ``5_route_drc.rpt``, 4,852 lie in the 7 um
west margin (x < 7.1 um): 1,970 shorts, 1,626 end-of-line keep-outs, 451
metal spacings, 436 cut spacings, the rest end-of-line spacings. They
cluster at y = 75 to 125 um (3,661) and y = 200 to 250 um (1,025), the two
rows' observation pins. The margin holds 7,002 cells (516 um2) of which
2,576 are hold buffers, 371 placement buffers, 510 repair buffers, 104
input buffers and 200 observation registers. The hold buffers come from the tree: the
top's registers are reached between 751 and 982 ps (tree 2), while the
observation ports launch at the registers' mean arrival with no minimum
delay, so the tree stage's hold repair pads the inputs of every register
reached after that mean. Spreading the pins over 100 um (route 2) did not
reach the cause; a tree whose register arrivals are close (the trunk of
the plan), or registers a few um inside the margin, would.

Elsewhere lie 646: end-of-line keep-outs (240), shorts (234) and cut
spacing (118), in the middle channel and the north strip.

Why the middle channel overflows
--------------------------------

The partition's abstract blocks M1 to M6 (``write_abstract_lef
-bloat_occupied_layers``; its signals are routed up to M6, and its power
pins are M6 straps), so over a partition the top has M7 alone, which runs
north-south. Every east-west wire of the top therefore runs in the 12 um
channels or the 48 um north strip on M2, M4 and M6. The middle channel's
overflow on M4 and M6 is that demand. Routing the partition's signals on
M2 to M5 and abstracting M6 as its straps only would give the top about
80% of M6 over each partition; that needs the partition routed again.

What it decided: the repair on the guides is a stage of its own; the
route leaves 5,498 violations, 88% of them in the west margin's
observation cells, so the next change is to the tree at the observation
registers, not to the pins.
