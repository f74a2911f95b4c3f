Partition sign-off on route 3
=============================

``signoff run signoff/dcs_part.toml`` with every check, on the rebuilt
partition of ``runs/part-route-3.rst`` (RTL of commit 3e1d5d0)::

   SIGNOFF FAIL dcs_part (not signed off): 22 passed; failed: ir; open: size, slack, clocks, electrical, record

The one failed check is IR, whose pending row from route 2 no longer had a
miss under it (``nothing fails under the pending row dcs_part:ir``), so the
row is removed. The open checks stand in ``signoff/pending``:

===========  =======================================================================
Check        Result
===========  =======================================================================
size         80,585 cells, buffers and ties aside, against 75,000
slack        setup -12.2 ps at SS in func mode, 11 of 19,299 endpoints
             (``u_passctl/xfer_bank[0]`` to ``acc_rd_q[17]``); hold +2.3 ps at FF
electrical   one pin at 23.05 fF against 23.04 fF at FF; ``scan_in[0]`` and
             ``scan_out[0]`` to ``[3]`` meet logic with no buffer
clocks       port registers 55.5 ps from the mean at SS against 47.15 ps (96 of 480,
             the ``sol_wdata`` registers); one clock pin at 66.2 ps slew at TT
record       no row in ``runs/signoff.csv`` yet
===========  =======================================================================

Passed, among others: lvs, drc (0 violations, on 60 of 300 windows), equiv,
rtl (with the merged registers listed, see ``runs/part-gatesim-1.rst``),
gatesim (24 of 24, every start), bench, coverage (99.5% lines, 99.5%
branches), mutants (27 of 30, 14 of 20 in control logic), crossings, routing
and ir (0.31%, 1.95 mV). Figures from the run::

   power_mw 78.1, clock_latency_ns 0.346 (mean at SS), clock_skew_ns 0.125
   hold_slack_ns 0.0023 (FF), port_skew_ns 0.0555, ir_drop_pct 0.31

The clock skew of 125 ps is over the flat limit of 100 ps inside the
partition alone. The ECO stage for setup, the capacitance pin, the port
buffers and the port-register skew is not yet run on this database.

Sign-off of the second rebuild
------------------------------

The same run on the partition rebuilt on a new machine
(``runs/part-route-3.rst``, same figures), ``-j 6``::

   SIGNOFF FAIL dcs_part (not signed off): 22 passed; failed: rtl; open: size, slack, clocks, electrical, record

Every open check reads as before (setup -12.2 ps on 11 of 19,299 endpoints,
hold +2.3 ps at FF, 77.7 mW). LVS, DRC, gatesim (24 of 24), equiv, bench,
coverage, mutants and ir pass again. The rtl check now fails where the
first run passed: its random comparison found 32 differences, all in cycle
0 and all on bits 48 to 63 of the write data of the observation macros
(``u_obs_lo.u_macro/wd_in[48]`` and on), and it names
``u_obs_port.ram_wdata[48]`` among the 18 compare points that rest on random
cycles only. Those bits carry no observation data (a word holds 48 bits of
I and Q). Not yet diagnosed: why the same netlist and RTL passed the first
run, and whether the RTL leaves the upper write-data register unloaded
until the first capture while the netlist holds it constant. The miss
stands in ``signoff/pending``.
