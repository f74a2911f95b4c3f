Closure run 2: the top on the partition with the counter fix, to its flat-timed ECO
====================================================================================

The partition with the capture counter fix was built and signed off at
commit a487e1f, in a fresh clone with an empty build, and the top's
floorplan and placement were made on it in the same folder
(``runs/capture-fix-1.rst``). This run went on in that folder with ``make
signoff THREADS=8`` at commit 95e46aa, from 11:46 UTC. From a487e1f to
95e46aa only documents, records and ``signoff/pending`` changed, so every
stage stamp of the partition and of the top's floorplan and placement
held. Make ran the partition's sign-off and checks beside the top's clock
tree, global route, route, ECO, threshold swaps and slew stage, and then
the flat-timed ECO with the change of commit d157851 (below). The run was
stopped in the flat-timed ECO at 17:18, before the top's final stage, so
there is no top sign-off and no flat timing of a finished top on this
build.

Partition sign-off
------------------

The partition's sign-off ran again at 95e46aa with the locked limits
compared (``runs/excerpts/closure-2-dcs_part.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2503 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It read the figures of ``runs/capture-fix-1.rst`` again (setup +1.1 ps at
SS, hold +6.9 ps at FF, 69,633 synthesized cells, cell area 9,620 um2,
75.56 mW). The partition's checks passed after it: ``check-reset-x``,
``check-scan-part``, ``part-check`` (four chains of 1,846 flops, all 7,384
scan flops on a chain) and ``check-cells-part`` (SLVT 1,418 of 75,916
cells, 1.9%).

Top stages
----------

==========================  ===========  ==============================================
Stage                       Wall time    Result
==========================  ===========  ==============================================
clock tree                  31 min       partition clock pins 241.5 to 246.2 ps at SS
                                         (the stage's estimate, spread 4.7 ps; 258.3
                                         to 264.0 ps with the late derate); top
                                         registers 549.5 to 594.5 ps late; 4,147 hold
                                         buffers; WNS -105.9 ps
global route                15 min       overflow 0; WNS -133.8 ps on the guides
route                       55 min       0 violations
ECO                         84 min       629 cells added in two rounds; the whole
                                         design routed again with 0 violations;
                                         functional mode through the views: setup
                                         -88.5 ps at SS, hold +5.9 ps at FF
threshold swaps             5 min        385 cells swapped; setup -39.8 ps at SS
slew stage                  61 min       nine repeaters, routed with 0 violations;
                                         one pin left over the slew limit (below)
flat-timed ECO              stopped      flat setup -118.5 ps at SS before its edits,
                            after 80     -96.1 ps after them; flat hold at FF +4.0 ps
                            min          with 48 buffers; one slew repeater; 0
                                         router violations (below)
==========================  ===========  ==============================================

The slew stage's database is drawn in ``runs/closure-2-dcs_top_drv.png``
(``flow/scripts/image.tcl`` of commit d157851: top cell density, the
partitions as grey blocks): the densest cells are in the middle of the
north strip, and a thin column of cells runs down the west margin.

The WNS figures of the stages before the flat-timed ECO are the flow's
own, which still times the scan outputs in functional mode; their worst
endpoints were ``scan_out`` ports. The stages ran beside the partition's
sign-off until 12:33, and the route, ECO and slew stages took longer than
in ``runs/flow-speed-1.rst`` (19, 29 and 20 min there).

The partition's tree now reaches its flops later than release 1.0's
(327.3 to 375.9 ps at SS against 313.5 to 346.7 ps on placement
parasitics, ``runs/capture-fix-1.rst``), so the tree stage, which aims the
top's registers at the middle of the partition view's flop insertion, set
them later than in ``runs/top-cts-6.rst`` (target 547.6 ps against
518.7 ps) and put 4,147 hold buffers against 2,579 there::

   trunk: padded partition pins at SS 241.5 to 246.2 ps, spread 4.7 ps
   trunk: partition insertion at SS 271.6 to 335.5 ps in its view, mean flop insertion 303.5 ps (the views' middle)
   trunk: register target at SS 547.6 ps, mean 544.4 ps, the partitions' flat range 513.1 to 581.7 ps

A wire across a partition
-------------------------

The slew stage left one pin over the slew limit at SS, TT and FF::

   top_drv: no clear spot for a repeater on net27549, left as it is
   wire27569/A                           320.00  339.37  -19.37 (VIOLATED)

Net ``net27549`` runs from ``wire27570`` in the west margin (x 23.8 um,
behind ``obs_valid_q[1]``) across the whole of ``u_part0`` at y 50 um to
``wire27569`` in the channel at x 159.3 um, 135 um, on its way to the
scheduler (setup slack +200.2 ps at SS). The slew stage puts its repeater
at the midpoint, or at the driver's or the pin's coordinate beside a
partition, and each of those lies over ``u_part0`` or within its 2 um
margin. Tried in an openroad run on the threshold-swap stage's
database and SPEF, a stronger driver (``BUFx16f`` or ``BUFx24`` in place
of ``BUFx12f_SL``) brought the pin from 335.7 ps to 332.8 ps at best, and
a smaller load cell (``BUFx8``) to 319.3 ps, 0.7 ps under the limit: the
wire's own resistance sets the slew.

The flat-timed ECO (``flow/scripts/top_flat.tcl``, commit d157851) now
reads the slew stage's reports at SS, TT and FF and puts a repeater on
each pin still over the limit, at the midpoint or, over a partition, at
the nearest point clear of it inside the core, and legalizes and routes it
with its other edits. The change was made before the stage started, so
this build ran it. Run as a trial on the threshold-swap stage's database,
whose reports list ten pins, it placed one repeater for each, the one on
``wire27569/A`` at 92.1 10.0 um in the south margin under ``u_part0``,
which splits the wire into two of about 107 um. In this run the slew
stage's reports listed that one pin, and the stage placed its repeater at
the same point::

   top_flat: 1 pins over the slew limit after the slew stage
   top_flat: wire27569/A on net27549, flat_slew0_34072 at 92.1 10.0, nets net27549 and flat_slew0_net34051
   top_flat: 51 cells legalized, 101 nets to route again

The 101 nets were routed with 0 violations, and the extracted database,
timed through the views at each corner, has no pin over the slew limit::

   top_flat: 0 router violations
   top_drv: 5_4_flat SS setup -28.6 ps, hold 27.2 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat TT setup 52.3 ps, hold 15.7 ps, slew pins 0, capacitance pins 0
   top_drv: 5_4_flat FF setup 96.8 ps, hold 5.9 ps, slew pins 0, capacitance pins 0

These view-based figures include the scan outputs in functional mode.

Flat timing misses at the boundary
----------------------------------

The flat-timed ECO's first step timed the slew stage's database flat at SS,
with the partitions' final netlist and SPEF under every instance
(``flow/scripts/top_flat_find.tcl``). It read setup at -118.5 ps (TNS
-426.4 ps) where the flow's view-based timing read -28.6 ps with the scan
outputs included, and hold at -3.2 ps. Threshold swaps and stronger sizes
on top cells, its only setup edits, took three cells and reached -96.1 ps
(TNS -401.0 ps) within its 60 rounds::

   top_flat: before: setup WNS -118.5 ps, TNS -426.4 ps, hold WNS -3.2 ps, TNS -3.2 ps
   top_flat: round 4: u_part3/branch_q[1]$_DFF_P_/D at -96.1 ps, no swap helps, left
   top_flat: round 6: u_part7/obs_data_q[7]$_DFF_P_/D at -77.4 ps, no swap helps, left
   top_flat: round 7: u_part3/nbr_q[1]$_DFF_P_/D at -65.7 ps, no swap helps, left
   top_flat: round 8: u_part3/nbr_q[6]$_DFF_P_/D at -35.9 ps, no swap helps, left
   top_flat: round 9: u_part3/nbr_q[7]$_DFF_P_/D at -19.6 ps, no swap helps, left
   top_flat: round 10: u_solver.s2_pp[2][41]$_DFFE_PP_/D at -13.2 ps, no swap helps, left
   top_flat: after: setup WNS -96.1 ps, TNS -401.0 ps, hold WNS -3.2 ps, TNS -3.2 ps

The worst paths run from the scheduler's registers in the north strip
(``u_sched.ctl_branch``, ``u_sched.ctl_nbr``) across ``u_part7`` into
``u_part3``'s input registers, and from the west observation registers to
``u_part7``'s. From the stage's report of the worst paths, at SS:

==============================  ====================  ====================  =====================
Figure                          ``u_part3/branch_q``  ``u_part3/nbr_q[1]``  ``u_part7/obs_data_q``
                                ``[1]``                                     ``[7]``
==============================  ====================  ====================  =====================
launch clock at the register    566.0 ps              566.2 ps              536.8 ps
capture clock at the register   499.7 ps              499.8 ps              491.5 ps
launch clock to the output of   612.3 ps              480.1 ps              459.2 ps
the last top cell
first ``BUFx2`` in the          158.5 ps              264.6 ps              346.6 ps
partition, with the wire to it
further ``BUFx2`` in the        5, 154.8 ps           5, 150.4 ps           4, 116.7 ps
partition
slack                           -96.1 ps              -65.7 ps              -77.4 ps
==============================  ====================  ====================  =====================

Two causes add up, and neither is a top cell that a swap could mend:

* The launching registers are clocked 66 ps (``u_part3``) and 45 ps
  (``u_part7``) after the partitions' input registers. The tree stage aimed
  the top's registers at the middle of the partition view's flop insertion
  (547.6 ps at SS), while the partitions' input registers are among their
  earliest sinks, about 500 ps flat.
* Each of these inputs passes five or six ``BUFx2`` hold buffers that the
  partition's own flow put behind its pins (117 to 155 ps beyond the first
  one).

The partition alone, timed at FF on its final database, SPEF and
functional SDC in an openroad run, shows where the chain comes from:
the input's budget counts from the reference register at the mean arrival
(193.8 ps), while ``branch_q[1]`` is clocked at 229.4 ps, so hold repair
put six ``BUFx2`` (74.0 ps) on ``ctl_branch[1]``, and the path now holds
with 26.7 ps to spare::

   193.8  193.8   clock network delay (propagated)
     0.0  193.8 v input external delay
    12.6  207.4 v hold9944/Y (BUFx2_ASAP7_75t_R)
    ...
    12.4  268.7 v hold8919/Y (BUFx2_ASAP7_75t_R)
   229.4  229.4   clock network delay (propagated)
                   26.7   slack (MET)

Release 1.0's top, on the earlier partition, read -49.0 ps flat at this
point, on scheduler outputs into ``u_part3``'s input registers
(``runs/top-signoff-7.rst``), and its flat-timed ECO closed it with swaps
alone.

The hold step at FF, with the three setup edits in place, put 48 ``BUFx2``
in front of top registers, most of them ``sol_wdata_q`` behind the
partitions' solver outputs, and took flat hold at FF from -2.6 ps to
+4.0 ps::

   top_flat: before: setup WNS 193.4 ps, TNS 0.0 ps, hold WNS -2.6 ps, TNS -8.3 ps
   top_flat: after: setup WNS 193.4 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps

The edits were routed and timed as above at 17:18. The run was then
stopped in the stage's last steps (its second round of threshold swaps
and its flat checks), because
the top's final stage and sign-off (about two hours) could not end within
the time left, and flat timing would miss by about 96 ps in any case.

What was not run
----------------

* The top's final stage, its sign-off and the top checks (flat timing, the
  scan check, ``top-check``, ``check-cells-top``) did not run on this
  build, so the top with the counter fix has no sign-off, and the top's
  narrowed unread-input waiver has not been through a sign-off.
* ``make view-accuracy`` and ``make handoff`` were not run on this build.
* The hold buffers behind the partition's inputs and the top's register
  target were read from the stage's reports and one openroad run on the partition as
  above; no tree or partition change was tried.
