Top sign-off 6: a repeater on each long wire over the slew limit, sign-off and flat timing
==========================================================================================

After the threshold swaps (``runs/top-signoff-5.rst``) six pins were still
over the 0.32 ns slew limit at SS (three at TT, two at FF), each at the far
end of a long two-pin wire. Swapping the driver to SLVT had not cleared
them: ``place23501/A`` read 603.8 ps behind a BUFx24 that drives 220 um up
the column channel beside ``u_part7``, and the other five sit behind BUFx3
to BUFx6f drivers on wires of 100 to 210 um in the north strip and the
column channels. Every other check of sign-off 5 that ran had passed.

Slew stage
----------

``flow/scripts/top_drv.tcl`` runs between the threshold swaps and the final
stage (``make top-drv``, in the chain of ``make top-finish``). It times the
swapped database on the ECO's SPEF at SS, TT and FF and, for each pin over
the slew limit on a net with one driver, puts a BUFx6f repeater halfway
between the driver and the pin. Where that point lies over a partition, the
wire runs beside it, so the repeater goes to the driver's or the pin's x at
the same height. Only the repeaters are legalized, every other cell locked.
The split nets lose their wires and guides, and a second openroad run
computes the pin access, lays the global routes again with the routing
stage's settings, and routes in detail on eight threads; the router keeps
the wires that are in the database. The stage then extracts the result and
times it at each corner, and it fails on any router violation.

``make THREADS=8 top-finish`` at commit 60facd1 ran it in 51 minutes, 34 of
them in the detailed route::

   top_drv: 6 pins over the slew limit at SS
   top_drv: 3 pins over the slew limit at TT
   top_drv: 2 pins over the slew limit at FF
   top_drv: place23501/A on net33853 (1 sinks), drv_rep0_34829, driver at 456.5 168.3, pin at 475.8 387.6, repeater at 456.5 278.0
   top_drv: _48879_/E on net21028 (1 sinks), drv_rep1_34830, driver at 438.8 403.2, pin at 230.7 404.3, repeater at 334.8 403.8
   top_drv: _63129_/A on net20753 (1 sinks), drv_rep2_34831, driver at 227.5 404.1, pin at 387.2 404.1, repeater at 307.4 404.1
   top_drv: _63360_/A on net20695 (1 sinks), drv_rep3_34832, driver at 220.3 406.8, pin at 380.8 406.8, repeater at 300.6 406.8
   top_drv: wire28558/A on net24910 (1 sinks), drv_rep4_34833, driver at 506.7 195.3, pin at 454.8 296.1, repeater at 454.8 245.7
   top_drv: place20685/A on net20686 (1 sinks), drv_rep5_34834, driver at 130.4 406.2, pin at 299.6 406.5, repeater at 215.0 406.4
   top_drv: 6 repeaters inserted
   top_drv: global route overflow 0
   [INFO DRT-0199]   Number of violations = 276.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   top_drv: 0 router violations
   top_drv: 5_3_drv SS setup -33.6 ps, hold 22.5 ps, slew pins 0, capacitance pins 0
   top_drv: 5_3_drv TT setup 28.7 ps, hold 8.8 ps, slew pins 0, capacitance pins 0
   top_drv: 5_3_drv FF setup 65.6 ps, hold 0.1 ps, slew pins 0, capacitance pins 0

The stage's own timing reads ``dcs_top_func.sdc`` alone, so its -33.6 ps
at SS is the functional-mode scan output ``scan_out[7]``, which sign-off
does not time (``runs/top-signoff-5.rst``). Each repeater was legalized
within 0.1 um of its spot. The same script run by hand on the same inputs
before the stage was added gave the same lines. The router's first pass
worked through the whole die in 17 minutes (its 276 violations were not
read one by one); the wire-delay change on the split nets was not timed
apart from the stage's own corner runs above.

Final database
--------------

``finish.tcl`` then wrote the GDS, netlist and SPEF. The picture in
``runs/dcs_top_route.png`` is drawn from this GDS by ``make
top-route-image``. On the final netlists (``make check-cells``): the top
has 36,344 RVT, 14,785 LVT and 43 SLVT cells (0.1% SLVT), the partition
1.5%, both within the cell list. ``make handoff`` wrote 20 views with
their manifest and passed. ``make check-scan-top`` simulated the final
netlists of both levels (Icarus, 46 minutes) and printed ``check_scan:
dcs_top, 35 chains shift their length`` and PASS.

Sign-off 6
----------

``signoff run signoff/dcs_top.toml --out build/signoff/dcs_top_6 -j 11
--record`` at commit 60facd1, with the pending rows of slack, electrical,
drc and record removed (committed with this record), and the partition of
``runs/part-signoff-7.rst``. A release run cannot also record, so the
record came first.

The run took 1 h 47 min, with the rtl check, the mutants, DRC on 552
windows and the routing check in it::

   PASS  electrical   13 of 13 items passed, 1573 s
   PASS  slack        30 of 30 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 4689 s
           note: the deck ran on 552 of the die's 2760 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5529 s
   PASS  routing      6 of 6 items passed, 6415 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well: lock, size, design, equiv, structure,
bench, coverage, crossings, gatesim, placement, rtl, mutants, parasitics,
corners, lvs, clocks, constrained, exceptions, sdc, power, grid and
macros. The figures, from ``report.json``:

=================================  =======================================
Figure                             Value
=================================  =======================================
setup slack, func, SS / TT / FF    +0.4 / +99.1 / +149.2 ps
hold slack, func, SS / TT / FF     +22.5 / +8.8 / +0.1 ps
setup slack, shift, SS             +176.0 ps
clock latency / skew               507.4 ps / 47.9 ps (through the views)
static IR drop                     1.03% (6.50 mV), against 2%
power at SS                        617.0 mW (602.0 mW in the partitions)
exceptions                         15, covering 951 endpoints
wire length                        868,064 um, 274,425 um of it on M7
=================================  =======================================

The setup and hold slacks are thin: +0.4 ps at SS and +0.1 ps at FF. The
rows ``runs/signoff.csv`` now holds for the top come from this run.

Flat timing
-----------

``make THREADS=2 flat-timing`` with ``FLAT_MODES`` and ``FLAT_CORNERS``
set to one run each, two runs at a time beside sign-off 6, on the final
netlists and SPEF of both levels (``scripts/flat_timing.tcl``, which now
reads ``dcs_top_func_scan.sdc`` in functional mode)::

   func SS:  setup WNS -49.0 ps, TNS -219.7 ps, hold WNS 8.5 ps
             clk_core: 63187 sinks, insertion 515.8 to 570.7 ps, skew 54.9 ps
   func FF:  setup WNS 99.4 ps, hold WNS -4.5 ps
             clk_core: 63187 sinks, insertion 335.2 to 392.4 ps, skew 57.2 ps
   shift SS: setup WNS 176.0 ps, hold WNS 8.5 ps, PASS
   shift FF: hold WNS -4.5 ps

The check fails at func SS, func FF and shift FF. Insertion (515.8 to
570.7 ps against 600 ps) and skew (54.9 ps against 100 ps) pass; the
closure target of 570 ps insertion is missed by 0.7 ps, and 85 ps of skew
is met.

- Setup, 8 endpoints: six from the top's scheduler and core reset
  registers into ``u_part3``'s input registers (``nbr_q``, ``branch_q``,
  ``rst_q``, -49.0 to -14.8 ps), and two from scan inputs in functional
  mode into the first flop of a partition chain (``scan_in[13]`` into
  ``u_part3/u_peak/side_c[18]``, -39.0 ps; ``scan_in[0]`` into ``u_part0``,
  -2.4 ps). With ``scan_en`` at 0 every scan flop takes D, so no scan input
  reaches a register in functional mode; the scan input ports keep their
  functional budget in this run, and a false path from them, like the one
  to the scan outputs, was not applied. The
  worst, ``u_sched.ctl_nbr[7]`` into ``u_part3/nbr_q[7]`` (-49.0 ps),
  leaves the north strip through seven top cells, crosses ``u_part7`` on
  M7 unbuffered (149.8 ps into the output of the partition's first hold
  buffer on that input, the wire included) and then passes four more hold
  buffers inside the partition (123.4 ps), which the partition's own hold
  repair put on its input, whose budget has a 0 ps minimum. Sign-off's
  timing of the same path through the partition's view read -6.7 ps before
  the swaps and passes after them, so the view reads this input at least
  49 ps more optimistically than flat timing. The cause was not traced on
  this path; earlier comparisons found the view's setup arcs without a slew
  table (``runs/views-accuracy-1.rst``, ``runs/top-route-5.rst``).
- Hold, 7 endpoints at FF, the worst ``sol_wdata_q[426]`` behind a
  partition's ``sol_wdata`` output (-4.5 ps), in both modes. The 30 ps of
  extra hold margin that the tree and the ECO gave these registers
  (``runs/top-route-6.rst``) was not enough on this route.

Neither miss is seen by sign-off, which times the partitions through their
views. They stay in ``signoff/pending`` under ``flat_timing``.

Views against flat timing
-------------------------

``make THREADS=2 view-accuracy`` on the same final database compared the
partition's views with flat timing at each of ``u_part4``'s 516 pins
(``scripts/view_accuracy.tcl``, 5 ps limit; slack view minus flat, ports
aligned by the clock offset it prints)::

   setup slack at SS (ps), view minus flat
   group                               pins      view      flat  largest  over  at pin
   ref_data, ref_valid                  257     181.7     118.1    +65.3   257  u_part4/ref_data[24]
   obs_data, obs_valid                   25     545.0     473.8    +71.3    25  u_part4/obs_data[9]
   ctl_*                                 13     325.3     266.2    +72.3    13  u_part4/ctl_nbr[2]
   ctl_*, clock to output                 2     295.3     396.0   -100.7     2  u_part4/ctl_busy
   sol_*, clock to output                66     458.1     529.6    -90.5    66  u_part4/sol_wdata[63]
   hold slack at FF (ps), view minus flat
   ctl_*, clock to output                 2      97.1      79.4    +47.0     2  u_part4/ctl_busy
   sol_*, clock to output                66      41.2       7.3    +44.3    66  u_part4/sol_wdata[63]
   view_accuracy compare: FAIL the view is 100.7 ps more pessimistic than flat timing at u_part4/ctl_busy (SS), limit 5.0 ps

Every input group reads the view's setup slack higher than flat timing, by
up to 72.3 ps, and every output group reads the view's hold slack higher,
by up to 47.0 ps. Both are the direction in which the flat misses above
appear, and both exceed the 30 ps hold margin that the top keeps behind
the partition outputs. The views' clock-to-output arcs are pessimistic for
setup by up to 100.7 ps. The check fails; the views stay open.

The sign-off log and the flat timing and view comparison lines are kept in
``runs/excerpts/top-signoff-6.log`` and ``runs/excerpts/top-flat-timing-6.log``.
