Plecotus-DCS integration notes
==============================

Plecotus-DCS (``dcs_top``) is a hard block of 490 um by 350 um on ASAP7, built
under the fab's approved cell list. It contains eight partitions
(``dcs_part``, 110 um by 151 um), one for each feedback receiver, and a top
level with the capture scheduler, the solver used by all partitions and the register port. It
runs at 1.06 GHz on ``clk_core``. Port behavior and the register map are in the
*Plecotus-DCS interface*, and the sizes and budgets are derived in the
*Plecotus-DCS implementation plan*.

Note that the design is not yet signed off. The current timing, power, IR and
cycle figures are in the README, and you should check them there before you
rely on any of the budgets below.

Handoff
-------

=========================  ========================================================
Item                       Contents
=========================  ========================================================
Top GDS                    ``dcs_top`` with the partitions and SRAMs placed
Partition abstracts        LEF, and Liberty at SS, TT and FF, of ``dcs_part``
Constraints                SDC for each mode (func and shift) in ``flow/sdc``
Cell list                  ``flow/cell_list.tcl``, the approved cells the block uses
Netlists                   gate-level Verilog of ``dcs_top`` and ``dcs_part``
Parasitics                 SPEF of the top and of the partition
=========================  ========================================================

Use the cell-list script in your own flow when you touch the block's
surroundings, so that buffers added at the chip level come from the same list.

Clocks
------

==========  ========  ========  ============================================
Clock       func      shift     Notes
==========  ========  ========  ============================================
clk_core    0.943 ns  10 ns     everything except the register port front end
clk_reg     8 ns      10 ns     register port, asynchronous to clk_core
==========  ========  ========  ============================================

The block assumes that the DPD datapath and the observation receivers that
feed it launch from the same clock root as ``clk_core``, with matching
insertion. Every port budget counts from the mean clock arrival, so a skew
between the chip's launching flops and the block's clock pin comes out of the
budget. Inside the block the insertion from the clock pin to every flop and
SRAM clock pin is at most 600 ps, and the skew at most 100 ps. Treat
``clk_reg`` as asynchronous to ``clk_core``. The block crosses between them
through its own synchronizers.

The port budgets in the constraints are:

=================  ==========  ==============  ====================================
Ports              Direction   Budget (max)    Drive or load
=================  ==========  ==============  ====================================
ref_data, valid    input       400 ps          BUFx4 driver
obs_data, valid    input       470 ps          BUFx4 driver
reg_*              in and out  3.6 ns          BUFx4 driver, 5 fF load
fbrx_sel, trig     output      420 ps          5 fF load
=================  ==========  ==============  ====================================

Every other port is constrained with a BUFx4 driver and a 5 fF load. Clock
uncertainty is 28 ps for setup and 8 ps for hold.

Data streams
------------

A strobe is high for one cycle with its sample, and two strobes of one stream
are at least two cycles apart. All receivers and their taps must run on one
strobe pattern, so that their rates are equal and only their phases differ.
If the receivers' rates differ, solver requests can meet and a branch can take
up to 31,790 cycles instead of at most 29,000.

Keep the gaps between strobes at six clocks or less. The capture's timing bound
(first capture write within 8 cycles of the trigger) holds for any legal
pattern up to one sample in six clocks, and a longer gap or a pause is outside
it.

``fbrx_sel`` drives the RF switch of each receiver, and ``fbrx_trig`` pulses
for one cycle when a capture starts. The switch must settle within the
``SETTLE`` time that software programs.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. You can assert either one
asynchronously, at any time and independently of the other. Hold each
asserted for at least four cycles of its own clock. The block synchronizes
each reset in its own domain, so the release needs no timing relation to the
clock at the chip level. What each reset alone does to an outstanding
register access is given in the interface, section *Resets and the register
port*.

Power
-----

The block is fed at points on its M9 straps, every 50 um on each rail. These
points stand in for the chip's bump array, so your bumps or chip-level grid
must feed the M9 straps at that pitch or closer. The static IR limit is 3% at
SS, split as 1% inside each partition and 2% at the top, with 2 mW counted for
each SRAM (88 SRAMs in all).

Pins and layers
---------------

=========================================  ======  ===============================
Pins                                       Edge    Notes
=========================================  ======  ===============================
ref_data, ref_valid                        south   each column's 512 bits under it
obs_data, obs_valid                        west    registered beside the edge
reg_*, fbrx_*, clocks, resets, scan        north   beside the register port and
                                                   scheduler
=========================================  ======  ===============================

The tap pins under each 110 um column are at a pitch of 0.215 um, so place the
DPD datapath's tap drivers south of the block.

==========  ====================================================================
Layers      Use
==========  ====================================================================
M1 to M6    partitions, with their power pins on M6
M7          top-level signals, including the taps of the north row
M8, M9      power only
==========  ====================================================================

Do not route chip signals over the block on M1 to M7. M8 and M9 carry only
the block's power straps.

Scan
----

The block has 35 scan chains. Chains 0 to 31 belong to the partitions (chains
4k to 4k+3 to ``u_partk``), chains 32 and 33 are the top's clk_core chains and
chain 34 is the clk_reg chain. Each chain stays in one clock domain, so no
lockup latch is needed. Shift at 100 MHz (10 ns) with ``scan_en`` held at 1,
and keep ``scan_en`` at 0 in functional mode. The clock gates take their test
enable from ``scan_en``, so the clocks run during shift.

The scan flop (SDFH) has only a QN output, so the data inverts along each
chain. Take the inversions from the netlist when you generate patterns.

Open points
-----------

* The block is not signed off. Timing, IR and the cycle budget are still being
  closed, and the figures in the README are the current ones.
* The top's 2% IR share cannot be checked by hand, because the kit gives M8
  and M9 no resistance. It rests on the signoff IR run alone.
* The partition's power grid and the SRAM hold repair after clock tree
  synthesis have not yet been run through their checks.
* The cycle budget closes at 28,990 cycles against 29,000, which leaves 10
  cycles and assumes that the solver answers within 400 cycles.
