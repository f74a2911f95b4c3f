Top route 1: placement 6, the builder's tree, four router passes
================================================================

Placement 6 (``runs/top-place-4.rst``, density 0.5) took the clock tree of
``flow/scripts/top_cts.tcl`` as in ``runs/top-cts-1.rst``, and was routed by
``flow/scripts/top_route.tcl``: CUGR guides on M2 to M7, then four passes of
the detailed router on eight threads::

   cts: WNS -282.6 ps, TNS -20706.5 ps, hold -4.5 ps
   cts: 5885 hold buffers
   route: global route overflow 60055
   route: global route             WNS   -282.6 ps  TNS   -18482.8 ps  hold   -18.7 ps
   route: 1538 router violations

=======================  ==============================  ============
Figure                   tree 1 on placement 5           route 1
=======================  ==============================  ============
partition clock pins     327.5 to 530.7 ps               328.2 to 516.5 ps
top register arrivals    746.9 to 976.2 ps               733.7 to 1000.8 ps
WNS / TNS after tree     -302.4 ps / -29,008 ps          -282.6 ps / -20,707 ps
hold buffers             6,224 (stopped at its limit)    5,885
router violations        28,984 after 1 pass, stopped    1,538 after 4 passes
=======================  ==============================  ============

The router's four passes left 29,664, 6,072, 4,183 and 1,538 violations. The
last pass took 3 minutes, so more passes are cheap, and the stop after four
is the flow's own bound, set so that the route ends in a known time. The violations left are shorts and
end-of-line spacing, most of them on M3 and M6::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short               33      9    186      1     69      3     61      3    266      1     15
   eolKeepOut          30      0    115      0    184      0    132      0     33      0      9

Sign-off's routing check reads 1,542 violations, 1,461 of them within 8 um
of the west edge. That is the 7 um margin into which the placement stage moves
the 200 observation registers with their port buffers, beside their pins, so
the margin, not the north strip, is where the router failed to converge.

No timing repair runs after the tree at the top, so the setup and hold misses
of the tree stand as they are. The routed top is therefore not clean, and its
GDS carries these violations into sign-off.
