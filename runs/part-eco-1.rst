Partition ECO 1: repairs on the routed database, routing not completed
======================================================================

``flow/scripts/eco.tcl`` (``make part-eco``) works on route 2's database
(``runs/part-route-2.rst``) and aims at the misses of its sign-off: setup,
hold at FF on input ports, slew, the port-register skew, one clock pin's slew
and the five ports without a buffer. It extracts the routed wires with
OpenRCX in an openroad run of its own, loads SS and FF, moves one clock
branch of the late port registers one level up, splits the slowest leaf,
buffers the five ports, repairs slew, setup and hold, legalizes only the cells
that changed, and reroutes the nets it touched. The repairs themselves run
clean::

   eco: routed          SS setup WNS -5.5 ps  TNS -7.0 ps  FF hold WNS -18.1 ps
   eco: 1 branches moved, worst port register now -37.2 ps from the mean (u_macarray/xfer_sum_i[22]$_DFF_P_/CLK at SS)
   eco: 1 clock split buffers, worst clock-pin slew at SS 63.4 ps
   eco: 5 port buffers: {scan_in[0]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}
   eco: setup repair    SS setup WNS  4.6 ps  TNS 0.0 ps  FF hold WNS -4.5 ps
   eco: hold repair     SS setup WNS  4.6 ps  TNS 0.0 ps  FF hold WNS 10.0 ps

=============================  ===================  ==============================
Figure                         sign-off of route 2  ECO, before its detailed route
=============================  ===================  ==============================
setup at SS                    -5.5 ps              +4.6 ps
hold at FF                     -19.8 ps             +10.0 ps
port registers off the mean    65.6 ps              37.2 ps
clock-pin slew                 68.8 ps at TT        63.4 ps at SS
ports without a buffer         5                    0
=============================  ===================  ==============================

The figures on the right are on extracted parasitics with the changed nets
estimated, not routed. The detailed route of the changed nets never
completed. Each attempt stopped on DRT-1231 (a pin without an access point),
every time at an SE or SI pin of a scan flop on a net that the ECO had not
touched (``sol_wdata[37]$_DFFE_PP_/SE`` in every attempt, three others once).
Destroying the failing net's wires cleared each such pin, but the next pass
stopped at another. Clearing the signal nets of the neighbouring cells as well
(8,064 nets in one row on each side) raised the first pass from 1,317 to
19,658 violations, and one attempt with a wider clearing was killed for lack
of memory at 17 GB. TT was not loaded, so the TT skew and clock slew are not
measured.

The stage is therefore kept out of the chain: finish reads the route, and the
partition of ``runs/part-route-3.rst`` was finished without an ECO. The next
attempt clears the SE and SI nets around each changed cell instead of every
neighbouring net.
