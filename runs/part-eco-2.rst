Partition ECO 2: every signal net routed again, not completed
=============================================================

``make THREADS=4 part-eco`` on the rebuilt route (``runs/part-route-3.rst``),
with ``flow/scripts/eco.tcl`` of commit 734418b: the repairs of ECO 1, then
the wires of every signal net destroyed and the whole partition routed again
on the kept guides, since the partial reroutes of ECO 1 stopped on DRT-1231
at untouched scan pins::

   eco: setup repair     SS setup WNS  3.3 ps  TNS 0.0 ps  FF hold WNS -8.3 ps
   eco: 342 hold buffers
   eco: hold repair      SS setup WNS  3.3 ps  TNS 0.0 ps  FF hold WNS 10.0 ps
   eco: 357 cells new, resized or moved; 710 nets changed; the wires of all 98534 signal nets destroyed
   route: first pass 18,939 violations, no DRT-1231

The figures before the route are on the extracted wires with the changed
nets estimated. The first pass of the detailed route took about 30 minutes
on four threads on a loaded machine and ended without DRT-1231, the stop
that ended every attempt of ECO 1. The run was stopped in the second pass,
so there is no routed ECO database and no timing on its wires yet; the
stage stays beside the chain.
