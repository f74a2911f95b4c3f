Closure run 4: the top finished with its clock nets routed, and the insertion cap
===================================================================================

This run went on in the build of ``runs/closure-3.rst``, whose databases
were kept. ``make top-finish THREADS=8`` started at commit 3b9d0fd (the
flow of commit 44e2d1d) at 00:13 UTC. Every stage stamp of the partition
and of the top up to the slew stage held, so make ran the flat-timed ECO
again from the slew stage's database (its script had changed), then the
second threshold-swap pass and the final stage. The partition was not
touched: its sign-off of ``runs/closure-3.rst`` at 34bc6a9 (SIGNOFF PASS
dcs_part, 29 checks, the narrowed unread-input waivers and the locked
limits compared) stands for it.

The flat-timed ECO
------------------

The stage ran from 00:13 to 02:01 UTC (its database was written at 01:51,
and its last flat runs took 10 min). Its flat setup run at SS made the
same choices as in ``runs/closure-3.rst`` (60 rounds, 43 edits, the same
nine chains)::

   top_flat: 9 repeater chains, 5 buffers removed
   top_flat: 141 cells legalized, 272 nets to route again
   top_flat: 0 router violations

The four nets more than in ``runs/closure-3.rst`` (268) are the clock leaf
nets of the 16 resized solver flops, which commit 44e2d1d routes again.
On the routed database and SPEF the stage's second round read::

   top_flat: before: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 4.9 ps, TNS 0.0 ps
   top_flat: round 1: u_solver.s2_pp[2][41]$_DFFE_PP_/D at -2.1 ps, no swap helps, left
   top_flat: 6 threshold swaps on the routed database

and its last flat runs, which time the routed database with no edits,
found parasitics on every loaded net::

   top_flat: verify at SS: linked dcs_top flat, 8 partitions
   top_flat: parasitics cover every loaded net
   top_flat: before: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 4.9 ps, TNS 0.0 ps
   top_flat: verify at FF: linked dcs_top flat, 8 partitions
   top_flat: parasitics cover every loaded net
   top_flat: before: setup WNS 203.4 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps

``u_solver.s2_pp[2][41]`` read -2.1 ps here against -0.2 ps in
``runs/closure-3.rst``: its launching flop ``u_solver.s1_y[23]`` sits on
the ``north_w`` group's tree at 589.4 ps and the endpoint on ``north_e``'s
at 503.5 ps, and the clock wires of the rerouted leaf nets changed.

The second threshold-swap pass (``5_5_vt``, 02:01 to 02:03) made the same
three swaps as before (``_59259_``, ``_59235_``, ``_59242_`` to SLVT), and
the final stage wrote the GDS, SPEF and netlists at 02:07. Its own timing
through the views reads functional setup -25.6 ps at SS (``scan_out``,
which sign-off times in the scan-capture file only), hold +5.9 ps at FF,
shift +163.5 ps and +5.9 ps.

The final database is drawn from its GDS in
``runs/closure-4-dcs_top_route.png`` (``flow/scripts/gds_image.py`` of
commit 3b9d0fd, the colours of ``runs/dcs_top_route.png``).

Flat timing
-----------

``make flat-timing`` (in ``signoff-top-checks``) on the final database::

   top_func_SS   setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 4.9 ps
                 worst setup path across a boundary: u_part3/nbr_q[2]$_DFF_P_/D ... 24.0 (MET)
                 worst hold path across a boundary: sol_wdata_q[301]$_DFF_P_/D ... 4.9 (MET)
                 clk_core: 63195 sinks, insertion 530.3 to 611.7 ps, skew 81.5 ps
                 FAIL clk_core insertion 611.7 ps at u_part6/g_ref[3].u_port.word[50]$_DFF_P_/CLK, limit 600 ps
                 FAIL
   top_func_FF   setup WNS 203.4 ps, TNS 0.0 ps, hold WNS 4.0 ps
                 clk_core: 63195 sinks, insertion 353.3 to 416.1 ps, skew 62.8 ps
                 PASS
   top_shift_SS  setup WNS 163.5 ps, TNS 0.0 ps, hold WNS 4.9 ps
                 FAIL clk_core insertion 611.7 ps at u_part6/g_ref[3].u_port.word[50]$_DFF_P_/CLK, limit 600 ps
                 FAIL
   top_shift_FF  setup WNS 568.8 ps, TNS 0.0 ps, hold WNS 4.0 ps
                 PASS

So every path passes flat, at SS and FF in both modes, and the 16 clock
pins are closed; but the latest flops are clocked 611.7 ps after the
``clk_core`` pin at SS, over the specification's 600 ps. The check
measures the arrival with the SDC's 5% late derate, as it did for the
570.7 ps of release 1.0 (``runs/closure-1.rst``).

Why the insertion is over the cap
---------------------------------

An openroad run on the final database and its SPEF at SS, through the
views, read the arrival at each partition clock pin, and the timing run
of ``flow/scripts/top_clock.tcl`` (below) read the same pin figures and
the top's register groups on the slew stage's database::

   u_part0 243.1   u_part1 242.4   u_part2 245.7   u_part3 243.2   (south row, ps)
   u_part4 244.7   u_part5 250.9   u_part6 256.1   u_part7 250.9   (north row, ps)
   ctrunk_group_observation   200 registers, 530.3 to 540.7 ps
   ctrunk_group_north_w      1492 registers, 550.5 to 595.8 ps
   ctrunk_group_north_e      2343 registers, 556.4 to 603.9 ps

The partition's slow view puts its latest flop 335.5 ps after the clock
pin (its ``max_clock_tree_path``, as this build's top tree stage read
it), 352.3 ps with the derate; flat, that flop
of ``u_part6`` is 355.6 ps after the pin (611.7 - 256.1). The plan's budget
is 250 ps to the pin and 320 ps inside (``doc/plan.rst``, "Clock tree").
The partition with the counter fix is over its own budget
(``signoff/pending``, ``part_clock_tree``), and the top's tree, balanced
to it, reaches the north row up to 6 ps over 250 ps, where its tree stage
estimated 241.5 to 246.2 ps on placement parasitics. Added, every
partition whose pin is reached after about 244 ps has flops over 600 ps:
from these figures, ``u_part2`` (about 601.3 ps), ``u_part4`` (600.3),
``u_part5`` and ``u_part7`` (606.5) and ``u_part6`` (611.7; the last two
read 606.6 and 611.7 in flat timing's report). The top's own registers
reach 603.9 ps on the slew stage's database through the views; flat timing of the final database lists
no top register among its ten latest sinks (all are at 606.6 ps or more).

Every buffer of the top's tree is already LVT, and the specification bars
SLVT clock cells, so a threshold swap, which would keep every wire, cannot
take the time out.

The top's sign-off
------------------

The top's sign-off ran on the final database at 3b9d0fd from 02:15 to
05:16 UTC (``make signoff-top-wide``, beside the top's checks), with the
narrowed unread-input waivers of ``signoff/dcs_top.toml`` and the locked
limits compared (``runs/excerpts/closure-4-dcs_top.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 153 s
           note: unread inputs that are listed: 16
   PASS  lvs          7 of 7 items passed, 8149 s
   PASS  parasitics   3 of 3 items passed, 4415 s
   PASS  slack        30 of 30 items passed, 4416 s
   PASS  clocks       16 of 16 items passed, 7535 s
   PASS  routing      6 of 6 items passed, 10809 s
   SIGNOFF PASS dcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures put setup at +0.1 ps and hold at +5.9 ps through the views
(``setup_slack_ns=0.000143``, ``hold_slack_ns=0.005898``). The routing check
took 10,809 s, against 5,140 to 6,910 s before, since the machine also
ran the trial below and the project's tests. With the partition's
SIGNOFF PASS of ``runs/closure-3.rst`` at 34bc6a9, both levels pass
sign-off with the narrowed unread-input waivers. Sign-off times the
partitions through their views and measures no flat insertion, so the
insertion cap above stays open beside it.

Checks of the top
-----------------

``check-scan-top`` passed (35 chains shift their length), ``top-check``
passed (all 4,120 scan flops on a chain), and ``check-cells-top`` passed
with SLVT at 464 of 50,505 cells (0.9%). ``flat-timing`` failed on the
insertion (above).

A trial clock insertion ECO
---------------------------

A trial of one remedy ran beside the sign-off: ``flow/scripts/top_clock.tcl``
takes one stage out of every branch of the top's tree below the H-tree
taps. On the north row it removes the delay buffer next to each
partition's driver (two ``BUFx4`` match each partition to the south row);
on the south row, whose drivers hang straight on their taps, it removes
the driver, so that the tap drives the partition's clock pin over the
wire of about 193 um down to the middle channel; and it removes the delay
buffer next to each register group's driver. It ran outside make, from a second
checkout with the logic of commit 55235fa (only its header comment was
rewritten after the run), at four threads, on the slew stage's database
and SPEF of this build, from 02:44 to 04:22 UTC: 11 buffers removed, the
changed nets routed again with 0 router violations (the detailed route
took 71 min at four threads), then extracted and timed through the views::

   pin or group               SS before   SS after   edge at SS after
   u_part0/clk_core           243.1       212.8      131.9 ps
   u_part1/clk_core           242.4       214.1      120.3 ps
   u_part2/clk_core           245.7       217.4      121.3 ps
   u_part3/clk_core           243.2       214.5      120.4 ps
   u_part4/clk_core           244.7       219.2       13.0 ps
   u_part5/clk_core           250.9       225.3       13.0 ps
   u_part6/clk_core           256.1       230.6       13.1 ps
   u_part7/clk_core           250.9       225.3       13.4 ps
   observation, mean          534.9       521.6
   north_w, mean              572.2       546.9
   north_e, mean              581.4       555.7      (ps)

``scripts/flat_timing.tcl`` on its database (its netlist written by
``top_flat.tcl``'s netlist run, with every partition's SPEF; this
database has none of the flat-timed ECO's repairs, so it misses setup
and hold across the partition boundary as the slew stage's database did,
-118.5 ps and -3.2 ps in the flat-timed ECO's first flat run)::

   flat_timing: setup WNS -99.5 ps, TNS -338.5 ps, hold WNS -0.8 ps
   flat_timing: clk_core: 63195 sinks, insertion 516.9 to 595.7 ps, skew 78.8 ps

The latest flop is now ``u_part2/g_ref[3].u_port.word[50]`` at 595.7 ps,
378.3 ps after its clock pin, against 355.6 ps inside ``u_part6`` behind a
13 ps edge: the slow edge of an unbuffered 193 um wire costs the south
partitions about 23 ps inside, most of the 28 to 30 ps that the removed
drivers saved at their pins, and the partition views, characterized with a sharp clock edge, do not
show it. The north row and the register groups came out 25 to 26 ps
earlier, as meant (the observation group 13 ps). So the trial keeps the
insertion under 600 ps only by 4.3 ps, at the price of 120 to 132 ps
clock edges into four partitions, and the flow does not use it: ``make
top-clock-trial`` builds it beside the slew stage's database, and no later
stage reads it. A remedy that keeps the south drivers and speeds their
wires (a wider rule on those four nets) has not been tried.
