Top clock tree 6: one branch a buffer, the south tap at the strip's foot
========================================================================

``make THREADS=8 top-cts`` on the placement of ``runs/top-cts-5.rst``
(same floorplan, synthesis and routed two-unit views), with the trunk of
``flow/scripts/top_trunk.tcl`` changed at the cause that tree 5 showed.
The stage took 17.1 minutes.

Cause
-----

Tree 5's arrivals by node at SS (midway between early and late, as the
port budgets count them) put the time in stages that each drove two
branches::

   trunk: node ctrunk_root/A    SS    5.1 FF    2.7 ps
   trunk: node ctrunk_h_w/A     SS   77.8 FF   60.7 ps
   trunk: node ctrunk_tap0/A    SS  139.8 FF  100.1 ps
   trunk: node ctrunk_part4/A   SS  191.2 FF  136.3 ps
   trunk: node ctrunk_part0/A   SS  223.9 FF  169.9 ps
   trunk: node u_part0/clk_core SS  265.1 FF  193.9 ps

The root drove both halves of the strip (about 350 um and two BUFx24),
each node both of its columns, and each tap both its north pin buffer and
the 227 um drop from the strip's middle to the south pin buffer, whose
end read 157 ps of slew.

Fix
---

* Two roots under the clock pin, one a half; at each node one buffer a
  column; at each column one tap for the north pin and one for the drop.
  Every buffer of the H-tree now drives one branch.
* The drop's tap stands at the strip's foot (2 um above the north
  partition), so the drop is 193 um instead of 227 um; its delay grows
  with the square of its length.
* The north branches are matched to the drops at SS, the corner of the
  budget, with none to six delay buffers, none included.

A first trial drove the south partition pin straight from the drop, with
no buffer at its end. On the placement estimate that pin read 464 ps of
slew and 317.9 ps of arrival, so the pin buffer stays. The cause of that
estimate (a net ending on a hardened block's pin) was not traced.

Result
------

::

   trunk: node ctrunk_root_w/A  SS    9.2 FF    5.0 ps
   trunk: node ctrunk_h0/A      SS   73.7 FF   55.5 ps
   trunk: node ctrunk_taps0/A   SS  133.5 FF   96.7 ps
   trunk: node ctrunk_part0/A   SS  207.3 FF  156.2 ps
   trunk: node u_part0/clk_core SS  244.9 FF  178.7 ps
   trunk: u_part4 matched to u_part0 with 2 buffers, off by SS -3.2 FF -16.8 ps
   trunk: padded partition pins at SS 240.2 to 244.9 ps, spread 4.7 ps
   trunk: padded partition pins at FF 161.9 to 178.7 ps, spread 16.8 ps
   trunk: register target at SS 518.7 ps, mean 520.7 ps, the partitions' flat range 489.8 to 547.2 ps
   cts: 2579 hold buffers
   cts: WNS -62.5 ps, TNS -2633.6 ps, hold 9.2 ps

=====================================  ===================  ===================  ==================
Figure, SS on placement parasitics     tree 5               tree 6               budget
=====================================  ===================  ===================  ==================
partition clock pins (nominal)         258.3 to 276.4 ps    240.2 to 244.9 ps    250 ps at most
spread of the eight pins, SS           18.1 ps              4.7 ps               15 ps
spread of the eight pins, FF           7.9 ps               16.8 ps              not set
partition clock pins, late (+5%)       not read             256.9 to 262.6 ps
top registers (groups, nominal)        509.9 to 550.3 ps    490.2 to 536.6 ps    inside the flat range
partitions' flat range (pin + view)    507.9 to 578.7 ps    489.8 to 547.2 ps    570 ps, skew 85 ps
register clock slew at TT              46.4 ps              46.4 ps              60 ps
hold buffers                           3,159                2,579
WNS / TNS after the stage              -65.0 / -1,852 ps    -62.5 / -2,634 ps
=====================================  ===================  ===================  ==================

The pins now meet the 250 ps budget and the 15 ps spread at SS. At FF the
eight spread over 16.8 ps, because the north branches' two delay buffers
scale with the corner and the drop, mostly wire, does not; the stage
reports it, and flat timing judges the skew that results. The flat range
is an estimate from the views, not flat timing, which needs the routed
top. Worst setup after the stage is a functional-mode path from
``u_part2``'s ``scan_out[2]`` to the top port ``scan_out[10]`` (-65.0 ps
before detailed placement), a long wire that the routed-top ECO repairs.
