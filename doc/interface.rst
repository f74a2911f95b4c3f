Plecotus-DCS interface
======================

This document gives what you see at the ports of ``dcs_top`` and ``dcs_part``
and in the registers. Formats and the passes are in ``plan.rst``. All core
ports are sampled and launched on the rising edge of ``clk_core``, register
port signals on the rising edge of ``clk_reg``.

Top ports
---------

==================  ====  =====  ======================================================
Port                Dir   Width  Function
==================  ====  =====  ======================================================
clk_core            in    1      core clock, 0.943 ns
clk_reg             in    1      register port clock, 8 ns, asynchronous to clk_core
rst_core_n          in    1      core reset, active low, asynchronous assertion
rst_reg_n           in    1      register port reset, active low, asynchronous assertion
ref_data            in    2048   reference taps; receiver k uses [256k+255:256k]
ref_valid           in    8      reference strobe of receiver k
obs_data            in    192    observation; receiver k uses [24k+23:24k]
obs_valid           in    8      observation strobe of receiver k
reg_req             in    1      register request (four-phase)
reg_we              in    1      1 for a write
reg_addr            in    16     word address
reg_wdata           in    32     write data
reg_ack             out   1      register acknowledge
reg_rdata           out   32     read data, valid while reg_ack is high after a read
fbrx_sel            out   24     RF switch select of receiver k in [3k+2:3k]
fbrx_trig           out   8      one-cycle capture trigger of receiver k
scan_en             in    1      scan shift enable, 0 in functional mode
scan_in             in    35     chains 0-31: partitions (4k to 4k+3), 32-33 core, 34 clk_reg
scan_out            out   35     chain outputs, low until scan is stitched
==================  ====  =====  ======================================================

A strobe is high for one cycle with its sample. Two strobes of one stream are
at least two cycles apart. ``ref_data`` of a receiver is read only in cycles in
which its ``ref_valid`` is high, and the same holds for the observation.

``fbrx_sel`` of a receiver is 0 after a core reset, moves to the sweep's first
branch at ``START`` and keeps the last branch after the sweep ends.

Test ports
~~~~~~~~~~

``scan_in`` and ``scan_out`` carry data only in shift mode, with ``scan_en``
at 1, at up to 100 MHz. In functional mode ``scan_en`` is 0: no ``scan_in``
value reaches a register, and ``scan_out`` has no defined value (the RTL
drives it low; the stitched netlist shows the last flop of each chain).
Sample ``scan_out`` only in shift mode. Functional mode times no path to
``scan_out`` and none from ``scan_in`` (``flow/sdc/dcs_top_func_scan.sdc``);
``scripts/flat_timing.tcl`` checks on the final netlists that each scan input
reaches only SI pins of scan flops whose SE is 0 in functional mode.

Partition ports
---------------

All inputs and outputs are registered at the partition edge. Each latency
below counts from the partition pin.

==============  ====  =====  =========================================================
Port            Dir   Width  Function
==============  ====  =====  =========================================================
clk_core        in    1      core clock
rst_n           in    1      synchronous reset, active low
ref_data        in    256    branch b in [32b+31:32b], I [15:0], Q [31:16]
ref_valid       in    1      reference strobe
obs_data        in    24     I [11:0], Q [23:12]
obs_valid       in    1      observation strobe
ctl_trig        in    1      one-cycle capture trigger
ctl_branch      in    3      branch under test, sampled with ctl_trig
ctl_nbr         in    9      three neighbor branches, sampled with ctl_trig
ctl_busy        out   1      high while the capture runs
ctl_done        out   1      one-cycle pulse after the last results write
sol_req         out   1      solver request, level
sol_gnt         in    1      one-cycle grant
sol_wdata       out   64     solver input word, I [31:0], Q [63:32]
sol_wvalid      out   1      qualifies sol_wdata
sol_rdata       in    64     coefficient word
sol_rvalid      in    1      qualifies sol_rdata and sol_err
sol_err         in    1      NOT_PD, with each coefficient word
res_rd          in    1      one-cycle read request
res_addr        in    10     read address, sampled with res_rd
res_rdata       out   64     read data
res_rvalid      out   1      one-cycle pulse with res_rdata
scan_en         in    1      scan shift enable
scan_in         in    4      chain inputs
scan_out        out   4      chain outputs, low until scan is stitched
==============  ====  =====  =========================================================

Solver transfer
~~~~~~~~~~~~~~~

1. After pass 2 the partition raises ``sol_req`` and holds it until it sees
   ``sol_gnt``.
2. The solver grants one partition at a time, round-robin, with a one-cycle
   ``sol_gnt``. It grants no partition while it serves another.
3. After the grant the partition sends 14 words with ``sol_wvalid``, in the
   order A00, A01, A02, A03, A11, A12, A13, A22, A23, A33, p0, p1, p2, p3.
   Gaps between words are allowed.
4. The solver returns c_0 to c_3 in four words with ``sol_rvalid``: [15:0] I,
   [31:16] Q, [32] COEF_SAT for that coefficient, the rest zero. ``sol_err`` is
   the same for all four. Gaps are allowed.

The top drives one ``sol_rdata`` bus to all eight partitions, since only the
granted partition gets ``sol_rvalid``. It reads a partition's ``sol_wdata``
only while that partition holds the grant and its ``res_rdata`` only while it
answers a read, so both merge into one bus each at the top (``plan.rst``).
A partition must therefore send ``sol_wvalid`` only after its grant and
``res_rvalid`` only in answer to its own ``res_rd``.

Results and capture read
~~~~~~~~~~~~~~~~~~~~~~~~

``res_rd`` starts a read of one 64-bit word. ``res_rvalid`` follows within 8
cycles, and exactly one ``res_rvalid`` answers each ``res_rd``. A new ``res_rd``
may come only after the answer to the previous one.

==============  ==========================================================
res_addr        Word
==============  ==========================================================
[9] = 0         results: branch [5:3], word [2:0] of its latest set;
                bits [8:6] are ignored
[9] = 1         capture buffer word [8:0], samples 2i ([23:0]) and 2i+1
                ([47:24]), bits [63:48] zero
==============  ==========================================================

What happens when requests meet:

* A results read and a results write in the same cycle: the write goes first
  and the read is answered later, within the 8 cycles. The read returns the
  branch's latest complete set as it stands when the read reaches the SRAM, so
  it never mixes words of two sets if software reads the words of a set while
  the branch is not being written. Software that needs a consistent set reads
  word 0 before and after, and repeats if the sequence number changed.
* A capture read while the partition is capturing or in its passes returns
  zero. A capture read of an idle partition returns the buffer: the cleaned
  observation after a complete pass 3. After a core reset in a capture or in
  pass 3, each buffer word holds what was last written to it (older, raw or
  cleaned samples).
* A trigger while the partition is busy is ignored. The scheduler never sends
  one.

Register port
-------------

Protocol
~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and keeps them until it sees ``reg_ack``. The port raises ``reg_ack``
when the access is done, with ``reg_rdata`` valid for a read, and holds it until
the host drops ``reg_req``. The port then drops ``reg_ack``, and the host may
start the next access once ``reg_ack`` is low. Every address is a 32-bit word.
A write to a read-only or unused address is ignored, and a read of an unused
address or of a write-only register (``START``, ``RELEASE``) returns zero.
``clk_reg`` may stop between accesses, while no access and no register reset
is in progress.

Register map
~~~~~~~~~~~~

Core registers (clk_core domain, cleared by ``rst_core_n``):

========  ===========  ====  ===========  ==============================================
Address   Name         Type  Reset        Fields
========  ===========  ====  ===========  ==============================================
0x0000    ID           RO    0x44435301   constant
0x0001    STATUS       RO    0            [7:0] sweep active, [15:8] held, [23:16]
                                          partition busy (trigger to ctl_done)
0x0002    START        WO    -            bit k = 1 starts a sweep of receiver k if it
                                          is not active; ignored otherwise
0x0003    SETTLE       RW    64           [15:0] settling time in clk_core cycles
0x0004    STAGGER      RW    0            [15:0] extra trigger spacing in samples
0x0005    SWEEP_MASK   RW    0xFF         [7:0] branches visited by a sweep
0x0006    HOLD         RW    0            [7:0] hold after each branch
0x0007    RELEASE      WO    -            bit k = 1 releases a held receiver k
0x0008+b  NBR[b]       RW    see below    [2:0], [5:3], [8:6] neighbors of branch b
========  ===========  ====  ===========  ==============================================

NBR[b] resets to neighbors (b+1) mod 8, (b+7) mod 8 and (b+2) mod 8. Bits
outside a register's fields read as zero, and writes to them are ignored.

A sweep is active from its ``START`` until the results of its last branch are
written, or, when that branch is held, until its ``RELEASE``. A sweep with an
empty ``SWEEP_MASK`` ends at once. A write to ``SWEEP_MASK``, ``NBR`` or
``SETTLE`` during a sweep takes effect at the next branch the scheduler
selects. ``HOLD`` is read at each results write. The ``STAGGER`` value at a
trigger sets the spacing that follows that trigger.

Port register (clk_reg domain, cleared by ``rst_reg_n``, served without the core):

=======  ===========  ====  =====  =================================================
Address  Name         Type  Reset  Fields
=======  ===========  ====  =====  =================================================
0x7FFF   PORT_STATUS  RC    0      [0] CUT: an access was cut by a core reset;
                                   cleared by the read that returns it
=======  ===========  ====  =====  =================================================

Partition window (read only): address 0x8000 + 0x1000 * k + 2 * res_addr + h
reads half h (0: bits [31:0], 1: bits [63:32]) of word ``res_addr`` of
partition k. Addresses with bit 11 set read zero.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request crosses to clk_core as a toggle. The core keeps a copy of the last
request toggle it served and an acknowledge toggle that echoes it. Address,
data and direction are held in clk_reg registers while the toggle crosses, and
the read data in a clk_core register while the acknowledge crosses.

Core reset alone (``rst_core_n``):

* While the core reset is seen in the clk_reg domain, the port starts no core
  access and raises no ``reg_ack`` for one. ``PORT_STATUS`` is still served.
* The core reset reloads the core's copy and the acknowledge toggle from the
  synchronized request toggle, so no request is served twice or created.
* An access that the port had already passed to the core when it saw the core
  reset is cut: it completes after the reset ends, a read returns zero, and
  ``PORT_STATUS.CUT`` is set. A cut write may have been performed before the
  reset, which cleared it again, or not at all.
* A request that the port has not yet passed to the core when it sees the core
  reset (also one waiting for the confirmation of a register reset) waits and
  is served normally after the reset.
* An access that starts in the first cycle after the core reset ends is served
  normally.

Register reset alone (``rst_reg_n``):

* The request toggle is cleared. The core sees the register reset through a
  synchronizer, and while it does, it copies the synchronized request toggle
  into its copy and its acknowledge toggle without serving it. The clearing of
  the toggle therefore never looks like a request.
* After ``rst_reg_n`` is released, the port accepts a request only when the core
  has confirmed the reset and its end (a second synchronizer back to clk_reg)
  and the port has seen ``reg_req`` low at some clk_reg edge since the reset
  reached it. A request raised in the first cycle after the reset ends is
  therefore served, once the confirmation is back. A request that stays high
  through the whole register reset is not served until the host drops and
  raises it again.
* An access cut by the register reset is never completed and has no effect if
  its request had not reached the core. If it had, it is performed once and its
  acknowledge is dropped.

Neither reset alone can create, repeat or falsely acknowledge an access.
