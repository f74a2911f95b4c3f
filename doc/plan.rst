Plecotus-DCS implementation plan
================================

Plecotus-DCS is the DPD capture sequencer of a 64-transmitter massive-MIMO radio
unit. It has eight identical partitions (``dcs_part``, instances ``u_part0`` to
``u_part7``), one for each feedback receiver, and a top level (``dcs_top``) with
the capture scheduler, one Cholesky solver shared by the partitions, and the
register port. Receiver k is served by ``u_partk``. The block is built on ASAP7
under the fab's approved cell list and runs at 1.06 GHz (0.943 ns).

Each partition stores a 1,024-sample capture of its receiver's observation
stream together with four reference streams (the branch under test and its
three coupler neighbors), and reduces it to a delay, four complex coefficients
and a residual energy. This document is the specification. Port and register
behavior is given in ``interface.rst``.

Clocks, modes and resets
------------------------

============  =========  ===========  ==============================================
Clock         func       shift        Notes
============  =========  ===========  ==============================================
clk_core      0.943 ns   10 ns        Everything except the register port front end
clk_reg       8 ns       10 ns        Register port, asynchronous to clk_core
============  =========  ===========  ==============================================

The shift mode holds ``scan_en`` at 1. Every flop resets synchronously. No flop
has an asynchronous reset or set, because no ASAP7 scan flop has one.

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted at any time,
independently of each other. Each passes through a two-flop synchronizer in its
own domain, with the raw reset on the D input. A reset must be held for at
least four cycles of its own clock. The synchronized core reset is registered
once more and drives ``rst_n`` of all eight partitions, so they leave reset in
the same cycle.

What a reset of one domain alone does:

* ``rst_core_n`` alone clears the scheduler, the solver, the register file and
  every partition. Sweeps stop, captures and passes are abandoned, and the
  results tables keep their SRAM contents but their valid bits are cleared.
  The register port sees the core reset through a synchronizer and accepts no
  core access while it lasts. An access that was outstanding completes after
  the reset ends, as described in ``interface.rst``.
* ``rst_reg_n`` alone clears only the register port front end. The core keeps
  sweeping. The core sees the register reset through a synchronizer, and until
  it has confirmed the reset and its release, it serves no request. No access
  is created, repeated or lost in the core.

Data formats
------------

All values are two's complement integers. Complex values have an I (real) and
a Q (imaginary) part of the same width.

===================  =======  ===================================================
Quantity             Width    Format
===================  =======  ===================================================
reference tap        16 + 16  I in bits [15:0], Q in bits [31:16] of each branch
observation sample   12 + 12  I in bits [11:0], Q in bits [23:12]
correlation          40 + 40  exact sum of products
metric m[L]          49       (cI >>> 14)^2 + (cQ >>> 14)^2, unsigned
normal-equation A    40 + 40  sum of products, each product shifted >>> 3
normal-equation p    40 + 40  exact sum of products
solver input         32 + 32  A >>> 7 and p >>> 6, saturated to 32 bits
coefficient c        16 + 16  Q1.14 (1.0 = 16384), saturated
delay                32       signed, 1/256 sample (Q24.8)
fraction             9        signed, 1/256 sample, -128 to 128
residual energy      56       unsigned sum of squares, observation units
observation energy   56       unsigned sum of squares, observation units
===================  =======  ===================================================

``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
Saturation clips to the largest or smallest value of the stated width.

Partition data flow
-------------------

Inputs and registers
~~~~~~~~~~~~~~~~~~~~

A partition takes ``ref_data[255:0]`` (branch b in bits [32b+31:32b]) with
``ref_valid``, and ``obs_data[23:0]`` with ``obs_valid``. Each stream carries at
most one sample every two clocks. All receivers and their taps run on one
strobe pattern, so their rates are equal and only their phases differ.

Every partition input and output is registered at the partition edge. At the
top, the observation inputs are registered once beside the west edge, while the
taps reach the partitions through buffers only. Inside the partition the taps
pass one more register, so both streams have passed exactly two registers
between the top pins and the capture logic.

The partition counts the samples of each stream from reset in two 16-bit
counters, ``ref_count`` and ``obs_count``, that wrap. After a reset both count
the strobes that the top pins present at the third rising ``clk_core`` edge
after the first edge that samples ``rst_core_n`` high, and at every edge after
it, the same for both streams: the observation strobe reaches the capture unit
one register later than the reference strobe, so ``obs_count`` starts one
cycle after ``ref_count``. A delay can therefore differ by one sample from one
reset to the next when a receiver's two strobes fall in different cycles.

Capture
~~~~~~~

On ``ctl_trig`` the partition latches ``ctl_branch`` (stream 0) and ``ctl_nbr``
(streams 1 to 3 in bits [2:0], [5:3] and [8:6]). A trigger that arrives while
the partition is busy is ignored.

The capture starts at sample y[0]: y[0] is the first observation sample whose
strobe is at the top pins in the cycle of ``fbrx_trig`` or later. The reference origin x[0] is the last reference sample that arrived at or
before y[0], held in a register, so the pairing does not depend on the
trigger's cycle. If a reference sample and y[0] arrive in the same cycle, that
reference sample is the origin. The partition then stores y[0] to y[1023] and
x_s[0] to x_s[1023] of the four selected streams, and records

    offset = obs_count(y[0]) - ref_count(x[0])

as a signed 16-bit value, where ``count(sample)`` is the number of samples of
that stream before it since reset. Counting from reset makes the reported delay
independent of the trigger's cycle and of uneven strobe spacing.

Memories hold two samples to a 64-bit word: sample 2i in the low half and
sample 2i+1 in the high half. Observation words use bits [23:0] and [47:24].

=========  ===============  ========================================================
Memories   Macro            Contents
=========  ===============  ========================================================
8          fakeram_256x64   reference stream s in two macros, samples 0-511 and
                            512-1023
2          fakeram_256x64   observation capture, split the same way, overwritten
                            in pass 3 by the cleaned observation
1          fakeram7_128x64  results table, address {bank, branch[2:0], word[2:0]}
=========  ===============  ========================================================

The fakeram has no write mask, so the first word of each stream is written as
soon as its first sample arrives (other half zero), and again when it is
complete. The first capture write then follows ``ctl_trig`` at the partition
pin by at most 8 clk_core cycles, provided that the first observation sample
reaches the partition pin within 5 cycles of the trigger. This holds for any
legal strobe pattern up to one sample in six clocks. The settling counters rely
on this bound, and an assertion in the capture unit checks it in every
simulation.

``ctl_busy`` is high from the cycle after ``ctl_trig`` is registered until the
last capture write. The capture ends when both the 1,024th observation sample
and the 1,024th reference sample are written.

MAC array
~~~~~~~~~

The MAC array holds ``MAC_UNITS`` complex multiply-accumulate units
(``dcs_cmac``). Each takes one complex product of two 16-bit complex operands
per clock (observation samples are sign-extended), and adds it into one of its
40-bit I and Q accumulator banks. The bank select is registered a cycle early,
and each bank sits beside its adder. The add-back is the only loop that cannot
be pipelined, so it must close in one cycle. Products that feed A are shifted
``>>> 3`` in the pipeline ahead of the add.

Pass 1: cross-correlation
~~~~~~~~~~~~~~~~~~~~~~~~~

For every lag L from -32 to 32:

    c[L] = sum over n of  y[n] * conj(x_0[n - L]),   0 <= n <= 1023 and 0 <= n - L <= 1023

The lags are worked in groups of ``MAC_UNITS`` consecutive lags, starting at
-32. Unit u of group g takes lag a_g + u, where a_g = -32 + g * MAC_UNITS, as
long as that lag is at most 32. A group streams n from max(0, a_g) to
min(1023, 1023 + b_g), where b_g is its largest lag, one sample a cycle, and a
unit adds nothing for a sample whose reference falls outside the capture. The
last group may have fewer lags than units. Groups alternate between two
accumulator banks, so one group's sums are read out while the next group runs.

Peak and interpolation
~~~~~~~~~~~~~~~~~~~~~~

For each lag, m[L] = (cI >>> 14)^2 + (cQ >>> 14)^2. L0 is the lag of the largest
m, and the smallest such lag on a tie. With a = m[L0-1], b = m[L0] and
c = m[L0+1]:

* If L0 is -32 or 32, or 2b - a - c is zero, the fraction is 0 and the flag
  ``NO_INTERP`` is set.
* Otherwise q = ``floor(128 * |a - c| / (2b - a - c))``, which lies in 0 to 128,
  and the fraction is -q when a > c, else q.

The delay reported is ``256 * (L0 + offset) + fraction``. Passes 2 and 3 run at
L0 in every case.

Pass 2: normal equations
~~~~~~~~~~~~~~~~~~~~~~~~

With x_k taken as zero outside samples 0 to 1023, and each sum over n from 0 to
1023:

    A[j][k] = sum of ( conj(x_j[n - L0]) * x_k[n - L0] ) >>> 3,  for j <= k (10 terms)
    p[k]    = sum of   conj(x_k[n - L0]) * y[n],                 for k = 0 to 3

The shift applies to the I and Q parts of each product. The 14 products of a
sample are taken in this order: A00, A01, A02, A03, A11, A12, A13, A22, A23,
A33, p0, p1, p2, p3, one a cycle, each into its own bank. Unit u takes sample
n = MAC_UNITS * i + u in cycles 14i to 14i+13. When 1,024 does not divide by
``MAC_UNITS``, the remaining samples' products are spread over all units in
that order, units taking ceil(14r / MAC_UNITS) consecutive products each, for r
remaining samples. The banks of all units are added when the pass ends.

The products of samples whose reference lies outside the capture are zero, but
their cycles are still spent, so the pass takes the same time at any L0.

Solver request
~~~~~~~~~~~~~~

The partition sends A >>> 7 and p >>> 6, each part saturated to 32 bits, to the
solver (``interface.rst`` gives the transfer), and receives four coefficients
c_0 to c_3 in Q1.14 and a flag.

Pass 3: subtraction and residual
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each n from 0 to 1023, with m = n - L0 and x_k[m] zero outside 0 to 1023:

    s_nbr = c_1 x_1[m] + c_2 x_2[m] + c_3 x_3[m]           (exact)
    s_all = s_nbr + c_0 x_0[m]
    w[n]  = sat12( y[n] - ((s_nbr + 8192) >>> 14) )       written back over y[n]
    e[n]  = y[n] - ((s_all + 8192) >>> 14)                 (exact, no saturation)

The four products of a sample are taken in the order c_1, c_2, c_3, c_0. Unit u
takes sample n = MAC_UNITS * i + u in cycles 4i to 4i+3. Samples whose
references lie outside the capture are written back unchanged, because all
their neighbor terms are zero, so the cleaned observation covers only n with
0 <= n - L0 <= 1023.

The residual energy is the sum of ``|e[n]|^2`` and the observation energy the sum
of ``|y[n]|^2``, both only over n with 0 <= n - L0 <= 1023. Each has its own
squarer, not a MAC slot. Edge samples without a stored reference would
otherwise add their whole power to the residual.

Results
~~~~~~~

Eight words go to the results table for the branch under test:

====  ======================================================================
Word  Contents
====  ======================================================================
0     [31:0] delay; [39:32] L0; [47:40] capture sequence number;
      [48] NO_INTERP; [49] NOT_PD; [50] COEF_SAT
1-4   c_0 to c_3: [15:0] I, [31:16] Q, rest zero
5     residual energy [55:0]
6     observation energy [55:0]
7     peak metric m[L0] [48:0]
====  ======================================================================

The table is double-buffered for each branch. The eight words go to the bank
that does not hold that branch's latest results, and the branch's bank pointer
flips in the cycle after the last word is written. A host read of a branch
always returns its latest complete set. The sequence number counts the branch's
completed results since reset, modulo 256. The first set after a reset carries
sequence number 1. After reset no branch has results,
and a read returns zero.

When the eight words are written, ``ctl_done`` pulses for one cycle and
``ctl_busy`` is already low, and the partition is idle.

Cycle budget
~~~~~~~~~~~~

Counted from the last capture write to the last results write. Pass 1 counts
follow from the groups above; the model gives every figure.

==========================  ===========  ===========  ===========
Step                        2 units      3 units      4 units
==========================  ===========  ===========  ===========
pass 1                      33,264       22,187       17,144
peak and interpolation      40           40           40
pass 2                      7,168        4,779        3,584
solver, transfers included  400          400          400
pass 3                      2,048        1,368        1,024
results                     16           16           16
pipeline fill               200          200          200
total                       43,136       28,990       22,408
==========================  ===========  ===========  ===========

The build uses two units. The branch then takes 43,136 cycles in the model,
364 within the 43,500-cycle goal, given a solver that answers within its 400
cycles, and the testbench measures 42,766 (``runs/bench-mac2.rst``). Two
units divide the 65 lags with one lag left over, so the last pass-1 group
runs on one unit. The time from the last capture write to the solver request
does not depend on the data.

Top units
---------

Capture scheduler
~~~~~~~~~~~~~~~~~

``dcs_sched`` runs one sweep state machine for each receiver. A sweep visits the
branches whose bit is set in ``SWEEP_MASK``, in increasing order. For each
branch it drives ``fbrx_sel`` to the branch, counts ``SETTLE`` cycles, and then
pulses ``fbrx_trig[k]`` and the partition's ``ctl_trig`` in the same cycle, with
``ctl_branch`` and the branch's ``NBR`` entry on ``ctl_nbr``. It moves the switch
to the next branch as soon as the partition drops ``ctl_busy``, so settling
overlaps the passes. It triggers the next branch when all of these hold: the
partition has pulsed ``ctl_done``, the settling count has expired, the
receiver is not held, and the trigger spacing allows it.

Trigger spacing
  No two triggers, of any receivers, come closer than 216 observation samples
  plus ``STAGGER``, counted on the ``obs_valid`` of the receiver that was
  triggered last, from its sample y[0]. The solver needs 400 cycles and a sample takes at least two
  clocks, so 208 samples keep any two capture ends 416 cycles apart at any
  strobe pattern. Eight samples are a margin for the receivers' phases. The
  spacing is counted in samples, not clocks, so a change of strobe rate or a
  strobe pause cannot bring solver requests together. After a core reset the
  first trigger may come at once.

When several receivers are ready in the same cycle, the lowest receiver index
goes first and the others wait for the spacing.

Hold
  When a receiver's ``HOLD`` bit is set, its sweep stops after each branch's
  results are written, with ``STATUS.held`` set, until software writes its bit
  in ``RELEASE``. The partition is idle meanwhile, so software can read the
  cleaned observation of every branch before the next capture overwrites it.

Scheduler latency
  The testbench measures a branch from the last observation sample of a capture
  at the ``obs_data`` pins to that receiver's next ``fbrx_trig``. It subtracts
  the fixed latency ``SCHED_LATENCY = 8`` cycles: 4 from the pins to the last
  capture write, and 4 from the last results write to ``fbrx_trig`` when
  nothing else holds the trigger back.

With one strobe pattern for all receivers, captures last equally long and the
time from capture end to solver request is fixed, so requests never meet and
no branch waits for the solver. If receivers' rates ever differed, a request
could wait for up to seven service times, 2,800 cycles, and a branch could then
take 31,790 cycles at three units.

Solver
~~~~~~

``dcs_solver`` serves requests in round-robin order, starting after the last
partition served. It solves A c = p, where A is Hermitian with A[k][j] =
conj(A[j][k]), by a square-root-free Cholesky factorization A = L D L^H. The
arithmetic is exact integer arithmetic on the values below, with every stored
result saturated to 32 bits (``sat32``) and every shift arithmetic.

``cmul(a, b)`` is the exact complex product, and ``mulf(a, b, f)`` is
``sat32((a * b) >>> f)`` applied to I and Q separately, each part formed
exactly before the shift.

1. Scale. M is the largest Re A[k][k]. If M <= 0, stop with ``NOT_PD``.
   s = 30 - bitlen(M), where bitlen(M) = floor(log2 M) + 1. Â = sh(A, s) and
   p̂ = sh(p, s - 6), where sh(v, t) is v << t for t >= 0 and v >>> -t
   otherwise, saturated to 32 bits.
2. Factor. For j = 0 to 3:

   * g_jk = sat32((Re(l_jk)^2 + Im(l_jk)^2) >>> 16) and
     d_j = sat32(Re Â[j][j] - sum over k < j of sat32((g_jk * d_k) >>> 16)).
   * If d_j < 8192, stop with ``NOT_PD``.
   * e_j = 31 - bitlen(d_j) and r_j = min(2^31 - 1, floor(2^61 / (d_j << e_j))).
   * For i > j: h = mulf(l_ik, conj(l_jk), 16) and v = mulf(h, d_k, 16) for
     each k < j, num = sat32(conj(Â[j][i]) - sum of v), and
     l_ij = mulf(num, r_j, 45 - e_j). l is in Q16.

3. Forward. z_i = sat32(p̂_i - sum over k < i of mulf(l_ik, z_k, 16)).
4. Divide. w_i = mulf(z_i, r_i, 45 - e_i).
5. Back. u_3 = w_3 and u_i = sat32(w_i - sum over k > i of mulf(conj(l_ki), u_k, 16)).
6. Output. c_i = sat16(u_i) for each part. ``COEF_SAT`` is set when a part
   saturates. ``NOT_PD`` gives c = 0 for all four.

Each sum is exact before its saturation. The scale of p̂ makes u equal to
c in Q1.14. Its service time, from the request to the last coefficient at the
partition pins, is at most 400 cycles. An assertion in ``dcs_top`` checks this
limit for every request that meets no other, in every testbench run.

Solver and register-file buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver and the register file talk to one partition at a time, so the
partitions' ``sol_wdata`` and ``res_rdata`` words, each with its valid, reach
them through a tree of 2:1 stages along the north strip instead of on wires
of their own:

======  ==========================  =====================  =================================
Stage   Merges                      Placed                 Selected by
======  ==========================  =====================  =================================
column  partitions c and c + 4      above column c         ``sol_col_sel_q[c]``,
                                                           ``res_col_sel_q[c]``
half    columns 2h and 2h + 1       between those columns  the column words' valids (OR)
center  halves 0 and 1              at the strip's center  the half words' valids (OR)
======  ==========================  =====================  =================================

A column select loads in the cycle after the partition's grant (``sol_gnt_q``)
or results read (``res_rd_q``) leaves the interface registers of either
partition in that column, and holds until the next one does. It is in place
two cycles before the partition's first word can reach the column. The
column stage zeroes its word unless the selected partition's valid is high.
Only the granted or addressed partition sends a valid, so the half and center
stages merge their two words by OR, and no select has to reach their 64 cells
in the cycle of the word. A partition that sent ``sol_wvalid`` without a
grant, or ``res_rvalid`` without a read, would therefore corrupt the word of
the partition being served.

The words are registered only in the partition interface registers above each
column (``sol_wdata_q``, ``res_rdata_q``) and at the center, in the solver's
input word (``u_solver.in_data``) and the register file's read data
(``u_regfile.core_rdata``). The tree therefore adds no cycle to a transfer or
a register read. From an outer column the path to the center is about 230 um
of wire and three gate levels, which fits one cycle. A register at the column
stage would add a cycle without shortening that wire.

``sol_rdata`` is one 64-bit bus from the solver to the partitions'
coefficient registers (``sol_rdata_q``), each of which loads only with its own
``sol_rvalid``. Only these three buses, their valids and the grant and read
strobes cross the strip's center, in place of the eight point-to-point words
of each bus.

Register port
~~~~~~~~~~~~~

``dcs_regport`` is a four-phase request and acknowledge interface on clk_reg. A
request crosses to clk_core by a toggle handshake through ``dcs_sync``
wrappers, and the register file lives in the core domain. Results and capture
reads go to the addressed partition. ``interface.rst`` gives the protocol and
every reset case.

Sizes
-----

========================  ==========================================================
Item                      Value
========================  ==========================================================
MAC_UNITS                 2, the value nearest 25,000 cells a partition
partition cells           65,000 planned with the area mapping (68,298 synthesized)
top cells                 36,000 planned
SRAMs                     11 a partition, 88 in all
========================  ==========================================================

Floorplan
---------

Top
~~~

The die is 597.696 um wide and 459.240 um high (274,486 um2, aspect ratio
1.301), within the limits of 300,000 um2 and an aspect ratio of 1.3 to 1.5.
Partitions 0 to 3 form the south row from west to east and 4 to 7 the north
row, all in R0. The die holds the regions below, and every channel is at
the 12 um limit:

===============  ==========  ====================================================
Region           Size (um)   Contents
===============  ==========  ====================================================
south margin     12          tap input buffers
south row        181.440     u_part0 to u_part3
middle channel   12          observation repeaters, south-row clock buffers
north row        181.440     u_part4 to u_part7
north strip      72.360      interface registers, merge trees, solver, scheduler,
                             register port (134 rows)
west margin      25.920      observation registers (540 M5 pitches)
column channels  12          grid only, no planned net
east margin      7.008       taps and grid only (146 M5 pitches)
===============  ==========  ====================================================

The die follows from the frozen partition outline of 132.192 x 181.440 um::

    width  = 25.920 + 4 * 132.192 + 3 * 12 + 7.008 = 597.696 um
    height = 12 + 181.440 + 12 + 181.440 + 72.360   = 459.240 um

Partition k therefore stands at x = 25.920 + (k mod 4) * (132.192 + 12) um,
and at y = 12 um in the south row or y = 12 + 181.440 + 12 = 205.440 um in
the north row. The margins and the partition width are whole multiples of the
M5 pitch (0.048 um), so that the partitions' pins stay on the top's tracks.

Every region is sized from the nets that must cross its cut lines. Each cut
line must carry at most 70% of the tracks that its layers keep after the
power grid (``flow/scripts/crossings.tcl``), and the floorplan stage stops
on a cut above that share. The north strip is the region that binds. Its
middle, at column channel 2, is crossed by the solver's and the register
file's own nets and by the merge trees. A placed top carried 797 nets across
that cut (``runs/top-place-8.rst``), and M4 and M6 keep about 17.2 tracks
for each micrometre of strip there, because the strip's M2 serves the
cells' pins. At 70%, 797 nets need 797 / 0.7 / 17.2 = 66.2 um. The strip
is 134 rows, 72.360 um, which gives 1,238 tracks at that cut, 64% of them
used by 797 nets.

The width is set by the aspect ratio. An aspect ratio of 1.3 needs
1.3 * 459.240 = 597.012 um of width. The columns, the column channels and
the east margin take 4 * 132.192 + 3 * 12 + 7.008 = 571.776 um, so the west
margin must be at least 597.012 - 571.776 = 25.236 um. It is 25.920 um,
which gives the observation registers and their hold buffers a band of
their own at the die edge, about 18 um from the partitions' west edges, so
that their wires do not crowd the partitions' edge.

=====================================  ======  =====================================================
Pins                                   Edge    Placement
=====================================  ======  =====================================================
ref_data, ref_valid                    south   under each column's partition stream pins
obs_data, obs_valid                    west    each row's 100 pins spread over 100 um on M4
scan_in, scan_out of partition chains  north   over the scan pins of their column's partitions
clk_core, rst_core_n, scan_en          north   middle 12 um of the edge, with the top's clk_core
                                               chains
reg_*, clk_reg, rst_reg_n              north   west of the middle, with the clk_reg chain
fbrx_*                                 north   east of the middle
=====================================  ======  =====================================================

Each column has 514 tap pins, two beside every ``ref_*`` pin of the
partitions above: the south-row partition's bit 0.072 um west of the pin and
the north-row partition's bit 0.072 um east of it, each on the next free M5
track. Every tap thus runs straight up to its pin. The north-row
partition's 257 taps cross the south-row partition on M7, where no
repeater can stand, and with a scan link they take 15% of its M7 tracks
(``runs/top-place-8.rst``). The south row's observation pins lie above the
mouth of the south margin (y = 1 to 101 um), and the north row's around the
middle channel (y = 145.44 to 245.44 um). Observation data reaches each
partition's south edge through the south margin or the middle channel,
with repeaters there. The solver sits at the center of the north strip.

Partition
~~~~~~~~~

The partition is 132.192 um by 181.440 um (23,985 um2), fixed at RTL freeze.
It is the planned 110 x 151 um grown at its aspect ratio until the scan
netlist starts at 53% utilization. Starting utilization is the
standard-cell area, logic and taps but no fill, over the core area less
the macro area. The macro area is

    10 * 16.72 * 42.0 + 16.72 * 21.6 = 7,384 um2

The outline must hold the scan netlist's cell area over 0.53 plus the macro
area, which for the two-unit netlist is 23,909 um2
(``runs/part-synth-mac2.rst``). Each side therefore grows by
sqrt(23,909 / (110 * 151)) = 1.1998, to 131.974 x 181.164 um. The width is
rounded up to a multiple of 0.432 um (306 steps) and the height to a
multiple of 2.16 um (84 steps), which gives 132.192 x 181.440 um and a free
area of 23,985 - 7,384 = 16,601 um2. Should a netlist need more, the
floorplan stage grows both sides by the same factor and warns.

The core stands two rows (0.54 um) inside the die at the south and north
edges. The eleven SRAMs stand in four columns with every pin row facing
logic:

============  ========  ======  ===========================================  ==============
Column        x (um)    Orient  Macros, south to north                       y (um)
============  ========  ======  ===========================================  ==============
west          0         MY      u_ref0_lo, u_ref1_lo, u_ref2_lo, u_results   0.54 to 149.76
east          115.472   R0      u_ref0_hi, u_ref1_hi, u_ref2_hi              0.54 to 127.62
center, west  49.376    R0      u_obs_lo, u_ref3_lo                          95.82 to 180.36
center, east  66.096    MY      u_obs_hi, u_ref3_hi                          95.82 to 180.36
============  ========  ======  ===========================================  ==============

Macros in a column are stacked two rows apart, so the west column, the
tallest, reaches 0.54 + 3 * (42.0 + 0.54) + 21.6 = 149.76 um. The center
pair stands back to back on the center line (x = 66.096 um) and ends two
rows below the core's north edge, at 181.44 - 2 * 0.54 = 180.36 um. The
capture logic runs along the south edge beside the stream pins, and the MAC
array and accumulators fill the band between the edge columns
(x = 16.72 to 115.472 um) below the center pair. Stream 0 and the capture
macros take the places that face that band.

One pin plan serves both levels (``flow/scripts/pin_plan.tcl``). The
partition places its pins in the listed order, spread evenly over the free
M5 tracks of each span, and the top places its tap pins under them. A track
is free when a pin on it stands one track pitch clear of every M5 strap,
which leaves about 16.7 tracks a micrometre. Each span keeps 1 um from the
macro columns:

=====================  ==================  ====  ========  ==========================================
Span                   x (um)              Pins  Tracks    Order, west to east
=====================  ==================  ====  ========  ==========================================
south                  17.720 to 114.472   282   1,611     obs_valid, obs_data[0:23], ref_valid,
                                                           ref_data[0:255]
north, west of center  17.720 to 48.376    101   513       scan_in and scan_out of chains 0 to 3,
                                                           scan_en, rst_n, ctl_trig, ctl_branch,
                                                           ctl_nbr, ctl_busy, ctl_done, res_rd,
                                                           res_addr, res_rvalid, res_rdata
north, center          65.096 to 67.096    1               clk_core
north, east of center  83.816 to 114.472   133   510       sol_req, sol_gnt, sol_err, sol_wvalid,
                                                           sol_rvalid, then sol_wdata[i] and
                                                           sol_rdata[i] side by side
=====================  ==================  ====  ========  ==========================================

The observation enters first on the south edge, because its wires arrive
from the west margin. Each bit of the solver's write and read data stand
side by side, because the top's merge stage and read bus for that bit sit
over them.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both levels count their port budgets from the mean clock arrival at their
registers, with a minimum delay of 0 on every port
(``flow/sdc/dcs_part_func.sdc``):

=======================================  =========  ==========  ===========================
Ports                                    Direction  Max delay   Other end at the top
=======================================  =========  ==========  ===========================
ref_data, ref_valid                      input      490 ps      top pins, through buffers
obs_data, obs_valid, rst_n               input      470 ps      top registers
ctl_trig, ctl_branch, ctl_nbr            input      470 ps      top registers
ctl_busy, ctl_done                       output     470 ps      top registers
sol_gnt, sol_rdata, sol_rvalid, sol_err  input      470 ps      top registers
sol_req, sol_wdata, sol_wvalid           output     470 ps      top registers
res_rd, res_addr                         input      470 ps      top registers
res_rdata, res_rvalid                    output     470 ps      top registers
scan_en, scan_in                         input      470 ps      top pins
scan_out                                 output     470 ps      top pins
=======================================  =========  ==========  ===========================

A partition input that comes from a top pin through buffers alone
(``ref_*``) keeps the top's budget plus the top wire. The top gives its
``ref_*`` pins 400 ps (``flow/sdc/dcs_top_func.sdc``). The taps of a
north-row partition run through the south margin, on M7 over the south-row
partition and across the middle channel, with repeaters only in the margin
and the channel. Their wire is allowed 90 ps, so the partition takes
400 + 90 = 490 ps as input delay. Every other partition port is driven by or
drives a top register and gets half the period on each side,
943 / 2 = 471.5 ps, rounded to 470 ps. That budget must cover the top
register's clock-to-output and the top wire to the pin. The scan ports are
given 470 ps as well, although they connect straight to top pins, because
they carry data only in shift mode.

Clock tree
----------

Insertion from the top clock pin to every flop and SRAM clock pin is at most
600 ps and skew at most 100 ps, both measured flat. Only buffers and
inverters of 4x and up and RVT or LVT clock gates are used, all from the
cell list's clock cells. The budget is split at the partition clock pin,
which stands in the middle of the partition's north edge, and every figure
is at SS:

===============================================  =======================================
Segment                                          Budget
===============================================  =======================================
top clock pin to each partition clock pin        250 ps, the eight pins within 15 ps
partition clock pin to every flop and SRAM pin   320 ps, flops within 50 ps
SRAM clock pin against its input flops           0 to 20 ps earlier
===============================================  =======================================

Insertion is then at most 250 + 320 = 570 ps, 30 ps inside the limit, and
skew at most 15 + 50 + 20 = 85 ps, 15 ps inside it. The top's registers are
balanced to the partitions' mean flop insertion, so they fall within the
same range, and only the observation registers are clocked a bounded
offset earlier (see below). Clock gates (``dcs_clock_gate``, wrapping an
ICG cell) sit on the accumulator banks, the MAC array and the SRAM control,
with their test enable on ``scan_en``.

Partition tree
~~~~~~~~~~~~~~

The partition's trunk, clock gates and matched buffers are placed by
``flow/scripts/part_trunk.tcl``, and the tree builder makes only the leaf
level:

* A ``BUFx24`` root stands beside the clock pin, clear of the center pair.
  It drives one wire down and across to the trunk's end, in the MAC band at
  the middle of the spread of branch heads, with a repeater every 110 um at
  most.
* The trunk's last buffer drives a few end buffers, each halfway to up to
  three taps. A tap stands at the centroid of about ten branch heads.
* Each clock gate is moved to the centroid of its registers and sized to
  ``ICGx4_ASAP7_75t_L``. A gate of more than 90 registers drives a
  ``BUFx12f`` beside it for each group of at most 90.
* The ungated registers form groups of about 60, at most 90, each behind a
  buffer at its centroid whose delay matches the gates' within 2 ps at SS.
  Gated and ungated registers then sit at the same depth below the trunk.
* A head whose registers lie more than 30 ps deeper than the median head's
  is fed from the end buffer, one stage earlier.
* The builder builds the nets below the gates, split and matched buffers.
  Delay buffers (``BUFx4``) then go ahead of each branch head until its
  registers' mean comes within half a step of the latest branch at SS and
  FF.

The trunk nets carry a non-default rule of single width and double spacing
on M5 and M6. A double-width wire meets the default via's enclosure in an L
and breaks the RECTONLY rule of M2 to M7.

The SRAM clock pins are taken off the clock before the tree is built and
hung on the register tree afterwards. Each SRAM gets a driver of its own at
its clock pin, fed from the nearest tap, and delay buffers go ahead of that
driver until the SRAM is clocked 0 to 20 ps before the flops that drive its
inputs. The driver is sized last, for the offset nearest 10 ps. The fakeram
needs 50 ps of hold on each input, and the cell list has no hold cell below
1x, so the earlier clock saves one or two buffers on each of about 800 SRAM
inputs a partition. Setup into the SRAMs has room for it. You can find the
tree's figures in ``runs/part-cts-2.rst``.

Top tree
~~~~~~~~

The top's tree is an H-tree to the eight partition clock pins
(``flow/scripts/top_trunk.tcl``). The two clock pins of a column stand at
one x, because all partitions are placed in R0.

* Two ``BUFx24`` roots stand under the clock pin, one for each half of the
  die.
* Each root drives a node midway between its two columns in the north
  strip, where one ``BUFx24`` for each column drives that column's two
  taps. Every buffer of the H-tree drives one branch, and every tap lies
  the same length of strip from the clock pin.
* The north tap stands in the strip over the column and drives a
  ``BUFx16f`` beside the north partition's clock pin.
* The south tap stands at the strip's foot, 2 um above the north
  partition. It drives an M7 drop across the north partition to a
  ``BUFx16f`` beside the south partition's clock pin in the middle channel.
  The drop's delay grows with the square of its length, so the tap stands
  low enough that the drop spans only the north partition and the middle
  channel, 181.440 + 12 = 193.440 um.
* Each north branch is matched to its column's drop at SS with delay
  buffers, and all eight pins are then padded to the latest at each corner.

The drop is mostly wire and takes about as long at FF as at SS, while a
delay buffer scales with the corner, so the match holds at SS only. The
H-tree and the drops carry the same non-default rule as the partition's
trunk, on M4 to M7.

The tree stage builds the roots, the H nodes and the taps of ``BUFx24``.
After the flat-timed ECO, the clock insertion ECO
(``flow/scripts/top_clock.tcl``) gives the roots, the H nodes and the
south taps ``BUFx12f`` and the north taps ``BUFx16f``. Each of these
buffers drives 7 to 26 fF, where the same first stage with a smaller
output stage switches sooner, and the sizes bring every partition pin and
register group about 21 ps earlier at SS, by nearly the same amount, with
the same edges (``runs/closure-5.rst``).

The top's registers are clocked in groups: the observation registers, the
west and east halves of the strip, the west and east halves below it, and
each edge margin. Each group is fed through a buffer beside the nearest tap
or drop end, and the builder makes its subtree. Delay buffers bring each
group's mean to the mean arrival of the partition clock pins plus the
partitions' mean flop insertion.

The observation registers are clocked earlier than that mean, by an offset
derived from their port budget and the derate. An ``obs_*`` input is
launched at the mean register arrival derated early (0.95) and caught at
its register derated late (1.05), with a minimum input delay of 0. At the
mean insertion T_FF its hold therefore costs 2 * 0.05 * T_FF plus the 8 ps
hold uncertainty, and an offset d recovers d * 1.05 of it:

    d = (0.1 * T_FF + 8 ps) / 1.05

The offset is set at SS, scaled by T_SS / T_FF. A port register must stay
within 5% of the period (47.15 ps) of the mean, so the offset is at most
47.15 ps less half the observation registers' own spread, and hold repair
covers what remains at FF. The setup room of an ``obs_*`` input at SS,
943 - 28 - 470 - 0.1 * T_SS - 0.95 * d ps, must stay positive, and the
stage stops when it does not. The tree's figures are in
``runs/top-cts-6.rst``.

IR drop
-------

The static IR limit is 3% of the 0.63 V supply at SS (18.9 mV). It is split
as 1% (6.3 mV) in the partition and 2% (12.6 mV) at the top, because their
drops add, with 2 mW for each SRAM. The partition is analyzed fed on its M6
pins, and the top is fed at one point of each rail on a 50 um array, each
moved onto that rail's nearest M9 strap (``signoff/dcs_top.sources.toml``,
written from the grid stage by ``make ir-sources``). The array stands in for
the chip's bumps.

========  ================================================  ================================================
Layer     Partition                                         Top
========  ================================================  ================================================
M1, M2    rails, 0.018 um at 0.54 um                        the same
M5        pairs of 0.12 um, 0.072 um apart, at 2.16 um      the same
M6        pairs of 0.288 um, 0.096 um apart, at 4.32 um,    the same
          the partition's supply pins
M7        none                                              pairs of 0.544 um, 0.096 um apart, at 9.012 um
                                                            over the whole die, VDD on each partition's
                                                            center line, and a pair just inside each
                                                            partition edge
M8, M9    none                                              straps of 2.0 um, 1.0 um apart, at 6.0 um
========  ================================================  ================================================

The SRAMs' M4 supply pins are joined to the M5 straps that cross them, with
a halo of one row above and below each macro. M8 and M9 carry no signals,
so they are filled at the deck's widest strap and its spacing between wide
straps. Each V6 crossing has 21 cuts at a pitch of 0.08 um, which keeps the
cuts 48 nm apart against the 45 nm rule.

All M7 pairs stand on one lattice, in the channels and margins as over the
partitions, so that a north-row tap that meets a strap steps aside at one x
from the south margin to its pin. The lattice divides the column pitch into
the whole number of steps nearest 8.64 um, twice the M6 pair pitch:

    144.192 / 16 = 9.012 um, with 144.192 / 17 and 144.192 / 15 off the 1 nm grid

A VDD strap stands on each partition's center line, with VSS 0.64 um east of
it, so the first VDD of the core lattice is at 92.016 - 10 * 9.012 = 1.896 um
and the partition's first at 66.096 - 7 * 9.012 = 3.012 um from its west
edge. Static IR analysis draws a block's current at the center and both ends
of each of its pin straps, so each partition also has a pair whose outer
strap is 0.05 um inside each edge. Over each partition the lattice and the
edge pairs take 17 pairs, 15% of the M7 tracks, and the rest stays free for
the 257 signals that cross it.

With two lattices, 8.64 um in the channels and 8.148 um over the
partitions, the gcells beside the straps filled in the global route, and
138 of the 1,028 north-row taps of route 5 went round the partitions on M2
and M3 (``runs/top-route-6.rst``). The grid's IR figures are in
``runs/top-ir-1.rst`` and ``runs/top-route-6.rst``.

Scan
----

Full scan in shift mode at 100 MHz. Each partition has four chains and the top
adds two clk_core chains and one clk_reg chain, so the top has 35 chain ports.
A chain stays in one clock domain, needs no lockup latch, and never ends on a
synchronizer's first stage. The scan ports are in the RTL with outputs tied
low, so abstracts and RTL agree. Flops are swapped to SDFH after floorplan and
stitched by location after global placement. SDFH has only QN, so chains
invert.
