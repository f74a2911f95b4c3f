Closure run 5: the trunk's buffers sized down, the insertion within 600 ps
=============================================================================

This run went on in the build of ``runs/closure-4.rst``, whose databases
were kept. ``make top-clock`` started at commit f2efbb6 at 05:52 UTC, and
``make top-finish`` followed at 06:59, with sign-off and the top's checks
after it. Every stage stamp of the partition and of the top up to the
second threshold-swap pass held, so make ran only the new clock insertion
ECO (``5_6_clock``) on the second swap pass's database, and then the final
stage. The partition was not touched: its sign-off of
``runs/closure-3.rst`` at 34bc6a9 (SIGNOFF PASS dcs_part, 29 checks, the
locked limits compared) stands for it.

Why the trunk's buffers were sized down
---------------------------------------

``runs/closure-4.rst`` left the latest flops 611.7 ps after the
``clk_core`` pin at SS, against the specification's 600 ps: the
partition's latest flops sit 355.6 ps after its clock pin flat, and the
top reached the pins at 242.4 to 256.1 ps. An openroad run on the second
swap pass's database and the flat-timed ECO's SPEF at SS, through the
views, traced the trunk to ``u_part0`` (rising edge, ps)::

   ctrunk_root_w/A    10.6   slew  28.0
   ctrunk_root_w/Y    43.0   slew  18.1
   ctrunk_h0/A        71.4   slew  88.1
   ctrunk_h0/Y       115.9   slew  19.6
   ctrunk_taps0/A    130.9   slew  49.4
   ctrunk_taps0/Y    169.8   slew  20.8
   ctrunk_part0/A    203.6   slew 104.6
   ctrunk_part0/Y    242.3   slew  17.0
   u_part0/clk_core  243.1   slew  17.2

The wires of about 176 um from each root to its H node and of about
193 um from each south tap to its partition driver take 28 and 34 ps, as
their resistance and capacitance give; the buffers take the rest, 32 to
45 ps each at SS. The roots, H nodes and taps are ``BUFx24``, which the
tree stage chose for drive; each of them drives 7 to 26 fF. ``BUFx12f``
and ``BUFx16f`` have the same first stage as ``BUFx24`` (2.26 fF at the
input in the SS Liberty) with a smaller output stage.

``flow/scripts/top_clock_whatif.tcl`` (committed with this record) reads
a database and its SPEF at one corner, traces the trunk (the figures
above), and replaces cells in the timer only, on the same wires, before
it reads every partition pin and register group again. It ran at SS and
FF on the second swap pass's database and the flat-timed ECO's SPEF
(``runs/excerpts/closure-5-whatif-SS.log`` and ``-FF.log``). Condensed
from those logs, the change of each pin and group mean against the
database as it is, in ps (latest: the latest partition pin and the
latest ``north_e`` register; edge: the range of edges at the pins)::

   SS                                  south row     north row     obs    north_w  north_e  latest pin  latest reg  edge
   as built                            0             0             0      0        0        256.1       603.9       13-17
   roots BUFx12f                       -5.3..-4.5    -5.3..-4.5    -4.4   -4.5     -5.3     250.8       598.6       13-17
   H nodes BUFx12f                     -10.9..-10.0  -11.0..-10.1  -10.5  -10.1    -10.6    245.5       593.4       13-17
   south taps BUFx12f                  -6.3..-5.4    0             -5.2   0        0        256.1       603.9       13-17
   north taps BUFx12f                  0             -10.2..-9.3   0      -9.7     -9.4     246.8       594.5       13-17
   north taps BUFx16f                  0             -6.3..-6.0    0      -6.2     -6.1     250.1       597.8       13-17
   south drivers BUFx12f               -4.6..-4.3    0             0      0        0        256.1       603.9       13-17
   south drivers BUFx6f                -3.8..-3.6    0             -2.9   0        0        256.1       603.9       13-23
   south drivers BUFx10                +2.2..+2.4    0             -2.9   0        0        256.1       603.9       13-20
   south drivers BUFx24                +7.2..+7.6    0             +0.1   0        0        256.1       603.9       13-19
   H nodes and taps INVx13             +4.0..+13.4   -6.5..+6.1    +4.4   -5.4     +5.7     262.2       609.6       13-18
   south taps INVx13, their loads INV  -19.9..-12.8  +8.5..+8.8    -1.2   +8.8     +8.9     264.9       612.8       13-40
   roots, H nodes, taps BUFx12f        -22.4..-20.8  -26.9..-24.7  -20.7  -24.8    -25.7    230.5       578.2       13-17
   as top_clock.tcl sizes them         -22.4..-20.8  -22.9..-21.2  -20.7  -21.3    -22.4    233.9       581.6       13-17

   FF
   roots, H nodes, taps BUFx12f        -18.6..-17.8  -20.4..-19.4  -17.8  -19.6    -20.0    161.7       378.5        8-11
   as top_clock.tcl sizes them         -18.6..-17.8  -17.5..-16.7  -17.8  -16.8    -17.3    161.7       381.3        8-11

The row "south taps INVx13, their loads INV" inverts the south taps and,
to keep the polarity, the south partition drivers and the observation
group's feed (``INVx8``). Inverters were slower or uneven: ``INVx13``
has 7.19 fF at its input, which loads the far end of the resistive wire
before it, so inverting the south taps makes their H nodes reach the
north taps later; and the inverting drivers left edges of up to 40 ps at
the south pins. The ``BUFx12f`` sizes add up, and their
sum reaches every sink 18 to 27 ps earlier with the same edges.

``flow/scripts/top_clock.tcl`` therefore gives the roots, the H nodes and
the south taps ``BUFx12f`` and the north taps ``BUFx16f``. With the north
taps one size larger, the north row and its register groups come earlier
by about as much as the south row and the observation registers, so the
relations across the partition boundary and the port budgets, which count
from the mean register arrival, change by a few picoseconds only. The
script replaces the branch-removal trial of ``runs/closure-4.rst`` (commit
55235fa), and the final stage now reads its database.

The clock insertion ECO
-----------------------

The stage ran from 05:52 to 06:50 UTC at ``THREADS=8``: it resized the 14
trunk buffers in place (each smaller cell keeps its origin, inside the
old footprint), took the wires off their 15 nets (the ``clk_core`` port
net and the nets that the 14 buffers drive) and routed them again with
every other wire kept. Global route ended with 0 overflow; the detailed
route took 46.6 min on 14 threads and ended with 0 violations after its
second iteration (5 after the first)::

   top_drv: global route overflow 0
   top_clock: 0 router violations

Its timing runs, through the views on the database before (second swap
pass, with the flat-timed ECO's SPEF) and after (its own extraction), read
(``build/dcs_top/5_6_clock.log``)::

   pin or group                    SS before   SS after    FF before   FF after
   u_part0/clk_core                243.1       222.2       177.9       160.1
   u_part1/clk_core                242.4       220.9       176.1       157.8
   u_part2/clk_core                245.7       223.3       180.3       161.6
   u_part3/clk_core                243.2       220.9       178.4       159.9
   u_part4/clk_core                244.7       222.8       163.9       147.0
   u_part5/clk_core                250.9       229.6       168.7       152.0
   u_part6/clk_core                256.1       233.8       174.6       157.4
   u_part7/clk_core                250.9       228.1       170.6       153.2
   observation, mean               534.9       514.1       368.1       350.3
   north_w, mean                   572.2       550.8       370.1       353.3
   north_e, mean                   581.4       558.6       379.8       362.2
   north_e, latest                 603.9       581.2       398.5       380.9   (ps)

   top_clock: after SS setup -25.5 ps, hold 27.2 ps, slew pins 0
   top_clock: after FF setup 98.2 ps, hold 5.9 ps, slew pins 0

Every partition pin and register group moved by 20.8 to 22.8 ps at SS
and by 16.7 to 18.7 ps at FF; the edges at the pins stayed at 13 to 17 ps
(SS). The setup figure is that of the scan outputs, which these runs time
in functional mode and sign-off does not (``runs/top-signoff-5.rst``).

The final stage ran from 06:59 to 07:09 and wrote the GDS, SPEF and
netlists. Its own timing through the views::

   finish: func SS setup WNS -25.4 ps, hold WNS 27.2 ps
   finish: func FF setup WNS 97.9 ps, hold WNS 5.9 ps
   finish: shift SS setup WNS 163.5 ps, hold WNS 27.2 ps
   finish: shift FF setup WNS 568.8 ps, hold WNS 5.9 ps

The final database is drawn from its GDS in
``runs/closure-5-dcs_top_route.png`` (``flow/scripts/gds_image.py`` of
commit f2efbb6, the colours of ``runs/dcs_top_route.png``); at this scale
it looks as that of ``runs/closure-4.rst``, since only 15 trunk nets
changed.

Flat timing
-----------

``make flat-timing`` (in ``signoff-top-checks``, four threads) on the
final database, from about 07:10 to 07:50::

   top_func_SS   setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 6.1 ps
                 worst setup path across a boundary: u_part7/obs_data_q[9]$_DFF_P_/D ... 25.4 (MET)
                 worst hold path across a boundary: sol_wdata_q[301]$_DFF_P_/D ... 6.1 (MET)
                 clk_core: 63195 sinks, insertion 509.4 to 589.4 ps, skew 80.0 ps
                 PASS
   top_func_FF   setup WNS 205.9 ps, TNS 0.0 ps, hold WNS 4.1 ps
                 worst hold path across a boundary: sol_wdata_q[372]$_DFF_P_/D ... 4.1 (MET)
                 clk_core: 63195 sinks, insertion 336.5 to 397.5 ps, skew 61.0 ps
                 PASS
   top_shift_SS  setup WNS 163.5 ps, TNS 0.0 ps, hold WNS 6.1 ps
                 clk_core: 63195 sinks, insertion 509.4 to 589.4 ps, skew 80.0 ps
                 PASS
   top_shift_FF  setup WNS 568.8 ps, TNS 0.0 ps, hold WNS 4.1 ps
                 PASS

Every path passes flat at SS and FF in both modes, and so does the
specification's clock insertion: the latest flops, still inside
``u_part6`` (``g_ref[3].u_port.word[50]``), are clocked 589.4 ps after the
``clk_core`` pin at SS, 22.3 ps earlier than in ``runs/closure-4.rst``,
and the skew is 80.0 ps against 100 ps. They sit 355.6 ps after
``u_part6``'s clock pin, as before. The worst setup path at SS (+1.1 ps)
lies inside ``u_part1`` (``u_macarray/g_unit[0].u_cmac/ii_hi[17]``), as
in the partition's own timing; the top's ``u_solver.s2_pp[2][41]`` no
longer leads. The worst boundary paths read +25.4 ps of setup at SS and
+4.1 ps of hold at FF (``sol_wdata_q[372]``), against +24.0 and +4.0 ps
before. The insertion stays 19.4 ps over the plan's design budget of
570 ps for the two trees, which leaves 30 ps of the 600 ps for routing
and ECO; the partition's tree is over its 320 ps (``signoff/pending``,
``flat_insertion`` and ``part_clock_tree``).

The top's sign-off
------------------

The top's sign-off ran on the final database at f2efbb6 from 07:09 to
10:25 UTC (``make signoff-top-wide``, beside the top's checks), with the
locked limits compared (``runs/excerpts/closure-5-dcs_top.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 107 s
           note: unread inputs that are listed: 16
   PASS  lvs          7 of 7 items passed, 3030 s
   PASS  parasitics   3 of 3 items passed, 5111 s
   PASS  slack        30 of 30 items passed, 5112 s
   PASS  clocks       16 of 16 items passed, 8011 s
   PASS  drc          3 of 3 items passed, 8449 s
   PASS  ir           2 of 2 items passed, 10085 s
   PASS  routing      6 of 6 items passed, 11384 s
   SIGNOFF PASS dcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures put setup at +1.7 ps and hold at +5.9 ps through the views
(``setup_slack_ns=0.001736``, ``hold_slack_ns=0.005898``), against +0.1 ps
and +5.9 ps in ``runs/closure-4.rst``. With the partition's SIGNOFF PASS
of ``runs/closure-3.rst`` at 34bc6a9, on the same partition build, both
levels pass sign-off. Sign-off times the partitions through their views
and measures no flat insertion; flat timing (above) measures it.

Checks of the top
-----------------

``check-scan-top`` passed (35 chains shift their length), ``top-check``
passed (all 4,120 scan flops on a chain), ``check-cells-top`` passed with
SLVT at 464 of 50,505 cells (0.9%, as before: the resized buffers are LVT
like the ones they replace), and ``flat-timing`` passed (above).

A CI pre-check on a fresh clone with an empty ``HOME`` at commit 3cffc54
(the flow of this run and the two scripts above) passed 25 of 25 checks in
25 min 40 s, beside the sign-off.
