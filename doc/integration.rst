Integration notes
=================

hartebeest-rob reaches the die as one hard block, ``rob_top``, with four
copies of the hardened channel partition ``rob_channel`` and five memory
macros inside. The die holds two instances, one for each CXL memory port.
What the ports do is specified in the interface page
(``doc/interface.rst``), and why the block is built as it is in the
specification. Figures name the run they come from (``runs/``). Those
marked "(from the release run)" come from run r09, the run of release 1.0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 348 x 214.24 um, origin at the lower left corner
   * - Orientation
     - R0, the only orientation that was built and checked
   * - Placement grid
     - origin on a multiple of 0.432 um in x and of 2.16 um in y
   * - Metal used by the block
     - M1 to M7 (signals on M2 to M7), all of it obstructed in the abstract
       except the keep-out on M1 to M5
   * - Metal left to the die
     - M8 and M9 over the whole block

The partitions abut the lower edge in channel order (``u_channel0`` at the
left), so the lower edge must face the four channel controllers. The
memories stand in a row above the partitions, the tag table at the upper
left, and the host and cache interfaces leave through the upper edge. The
placement grid is a whole number of sites, rows and M4 and M5 track pitches,
so the block's pins stay on the die's tracks. The block keeps its own
macros on the same grid for that reason.

Keep-out
~~~~~~~~

Each instance carries a 25 x 25 um keep-out for the die's thermal sensor,
from (234.813, 179.515) to (259.813, 204.515) um in block coordinates, right
of center between the memories and the upper edge, over ``u_bank3``. Inside it the block has
no cells and no wires on M1 to M5, and the hand-off abstract leaves it open
on those layers. The block's own signal wires and supply straps cross the
keep-out on M6 and M7, except over the access square below, so the sensor is
wired from above.

The access square is 6 x 6 um in the middle of the keep-out, from (244.313,
189.015) to (250.313, 195.015) um. The block has no wires there on M6 and M7
either, supply straps and their vias included, and the abstract leaves it
open on those layers too. The floorplan check confirms both squares on the
routed top. You bring the sensor's supply and signals down through the
square from M8 and above. The size allows for a small sensor: two supply
connections, each a via array about 1 um wide, and four signal via stacks
at 1 um pitch, with about 1 um to the block's wires on every side. A larger
sensor interface needs a larger square, which costs the block horizontal
tracks on M6 over the keep-out, where M6 is the only horizontal layer that
crosses it.

Pins
----

Signal pins are 0.024 x 0.084 um on M5 at the upper and lower edges and
0.084 x 0.024 um on M4 at the side edges. Positions are in um from the lower
left corner (run r07, and r16 for ``host_cpl_*``, which moved with the
keep-out).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``host_req_*``
     - upper
     - M5
     - x 2.26 to 76.94
   * - ``wb_*``
     - upper
     - M5
     - x 77.47 to 172.22
   * - ``clk_port``, ``scan_clk``, ``rst_port_n``
     - upper
     - M5
     - x 173.47, 174.00, 174.48
   * - ``host_cpl_*``
     - upper
     - M5
     - x 261.47 to 345.85, right of the keep-out
   * - ``mc0_*``, ``clk_mc0``
     - lower
     - M5
     - x 2.45 to 76.90 (``clk_mc0`` at 39.46)
   * - ``mc1_*``, ``clk_mc1``
     - lower
     - M5
     - x 91.87 to 166.32 (``clk_mc1`` at 128.88)
   * - ``mc2_*``, ``clk_mc2``
     - lower
     - M5
     - x 181.30 to 255.74 (``clk_mc2`` at 218.30)
   * - ``mc3_*``, ``clk_mc3``
     - lower
     - M5
     - x 270.72 to 345.17 (``clk_mc3`` at 307.73)
   * - ``rst_mc0_n`` to ``rst_mc3_n``
     - lower
     - M5
     - in the channels between partitions, see below
   * - ``scan_mode``, ``scan_enable``, ``scan_in[19:0]``
     - left
     - M4
     - y 134.02 to 184.56
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``
     - left
     - M4
     - y 186.96, 189.36, and 191.76 to 211.01
   * - ``scan_out[19:0]``
     - right
     - M4
     - y 134.21 to 186.19
   * - ``ring_out_*``
     - right
     - M4
     - y 188.98 to 210.86

Every ``mcK_*`` and ``clk_mcK`` pin lies exactly on the matching pin of
partition ``K``, which abuts the lower edge. Reach these pins from below the
block's edge, because there is no room for a wire on their inner side.

The channel resets are moving. In run r07 each ``rst_mcK_n`` lay on its
partition's pin at the lower edge like the other channel pins, and the route
to the top's own reset synchronizer shorted there. In the pin plan now in
the layout scripts, the partition's ``rst_mc_n`` pin sits at its upper left
corner, and each ``rst_mcK_n`` die pin lies on the lower edge in a channel
between partitions. ``rst_mc0_n`` is 30% across the channel between
``u_channel0`` and ``u_channel1``, and ``rst_mcK_n`` (K = 1 to 3) is 70%
across the channel to the left of ``u_channelK``. They stand at x =
82.044, 86.748, 176.172 and 265.596 um, on M5 at the lower edge (run r09).

Power
-----

The block has its VDD and VSS pins on M7 only, as 32 straps of each, 0.544 um
wide, from the lower edge up to y = 211.96 um, at a pitch of 10.88 um. The
left edges of the VSS straps start at x = 3.328 um and those of the VDD
straps at x = 8.768 um. The VDD strap at x = 248.128 um is cut by the
sensor's access square into two pins, from the lower edge to y = 188.943 um
and from y = 195.087 um to 211.959 um, so a die strap that crosses it
between those heights finds no pin. Under the M7 straps the block's M6
straps stop short of the keep-out too: the VDD strap at y = 190.272 um has a
gap from x = 237.792 to 259.008 um and the VSS strap at y = 193.472 um one
from x = 243.232 to 253.568 um (run r16). Inside the block, the M7 straps
join the M5 and M6 straps, the M1 and M2 rails, the partitions' M6 supply
pins and the memories' M4 supply pins.

Connect every strap of both nets to the die's grid, with M8 straps crossing
them and vias at each crossing. The block's own M6 to M7 vias use a cut
pitch of 0.08 um, because the default via arrays broke the kit's V6 spacing
rule, so check the die's V7 arrays against the same kind of rule. The
platform gives M8 and M9 no resistance, so set them from the extraction
rules before you analyze the die's grid.

The specification allows 3% of static drop per rail inside the block, shared
between the levels because their drops add. Both figures are measured from
the block's own M7 pins, so the die's grid up to those pins is not part of
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - Partition, each copy
     - 1%
     - 0.25% (r09, sign-off)
   * - Top
     - 2%
     - 0.86% on VDD and 1.17% on VSS (r09, sign-off)

For the die's power budget, each partition drew 6.3 mW on the testbench's
workload (r09, sign-off). The sign-off takes 3 mW for each bank and 1.5 mW
for the tag table. The top drew 83.1 mW on the workload (r09, sign-off, with the partitions'
and memories' power as their views and allowances give it).

Clocks
------

Every clock is asynchronous to every other. No path of the block runs
between two clocks without a synchronizer or a crossing FIFO.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
     - Insertion at SS
   * - ``clk_port``
     - fabric PLL
     - 941 ps (1.0625 GHz)
     - the top and each partition's top-facing half
     - 425.0 ps at most through the hierarchy and 57.3 ps of skew (r09,
       flat timing), against 600 ps and 100 ps
   * - ``clk_mc0`` to ``clk_mc3``
     - each channel's controller
     - 1250 ps (800 MHz)
     - one partition's controller-facing half
     - 295.2 ps at most through the hierarchy (r09, flat timing), against
       350 ps. The partition's mean is 288 ps at SS and 187 ps at FF (r09).
   * - ``clk_ring``
     - configuration clock
     - 10 ns
     - the ring nodes
     - mean 155 ps in the partition (r09, sign-off); through the hierarchy
       it was not reported separately
   * - ``scan_clk``
     - tester
     - 10 ns
     - every flop, in shift mode only
     - mean 213 ps in the partition (r09, sign-off); through the hierarchy
       414 to 479 ps at the top's registers and 453 to 695 ps at the
       partitions' (r09, hold report)

The top muxes ``clk_port`` and ``clk_ring`` with ``scan_clk`` and passes both
muxed clocks to the partitions. The partitions' own ``scan_clk`` pins take
the die's ``scan_clk`` through a feed of their own at the root of the top's
tree, which the layout delays until those pins see ``scan_clk`` within
10 ps of their ``clk_port`` pins at SS. In shift mode the partitions' flops
then keep the place in the top's tree that they have in func mode.
``clk_mc0`` to ``clk_mc3`` reach the partitions without a mux.

The port budgets count from the mean clock arrival at the block's registers
on each clock (for ``mcK_*``, at partition ``K``'s registers). Balance your
tree so that the block's clock pin leads the registers of the
logic that talks to it by the block's insertion. Each timing view gives that
insertion on its clock pins as ``max_clock_tree_path`` and
``min_clock_tree_path``. The views show input hold times of about 150 to
180 ps at SS against the clock pin, which that balance covers, because your
launching registers then see the clock as late as the block's do.

Resets
------

Every reset pin is active low and asynchronous, and the block synchronizes
each one into the domains it clears. Both edges may come at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run while it is low
     - Clears
   * - ``rst_port_n``
     - 10 ns
     - ``clk_port`` and ``clk_mc0`` to ``clk_mc3``
     - the top and each partition's ``clk_port`` half, and the crossing FIFOs
   * - ``rst_mcK_n``
     - 10 ns
     - ``clk_port`` and ``clk_mcK``
     - partition ``K`` and channel ``K``'s state at the top
   * - ``rst_ring_n``
     - 40 ns
     - ``clk_ring``
     - the ring registers

The specification derives these lengths under Resets. The resets need no
order among themselves, and a port refuses transfers for at most 16 cycles
of its clock after its reset rises. The die must observe three rules:

- Drive ``rst_mcK_n`` from the reset of channel ``K``'s controller, or reset
  the two together. The block expects that nothing issued before the reset
  is answered after it.
- Hold ``scan_mode`` and ``scan_enable`` at 0 while the resets are low. The
  synchronizers take their clocks through the scan muxes, so in shift mode
  they would see only ``scan_clk``.
- After shift mode, reset the whole block before functional use.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Held at 0 by the constraints
     - Hand-off constraints
   * - ``func``
     - 0
     - 0
     - ``scan_clk``
     - ``rob_top_func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``clk_port``, ``clk_mc0`` to ``clk_mc3``, ``clk_ring``
     - ``rob_top_shift.sdc``

The clock muxes pass only their selected input, so the deselected clocks
may keep running. The constraints hold them at 0 only to keep them out of
the timing.

Scan chains
-----------

The block has 20 chains from ``scan_in[i]`` to ``scan_out[i]``. Every flop
is an ``SDFH`` scan flop, whose only output is inverted, so a chain of odd
length delivers the inverse of what entered it. A ``DLLx1`` lockup latch,
clocked by the tree that the chain leaves, stands wherever a chain passes
to another tree. In shift mode every tree runs on ``scan_clk``. The table
gives the chains of run r12: the top's lengths and latches are those of
r07, and the partition's chains were cut again in r12.
The layout writes each level's chains to ``scan_chains.txt``, and that of
the release run is the reference. At the top each chain's runs are ordered
by clock leaf after the tree, so the order of flops differs from r07.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Length
     - Trees in order
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0
     - top
     - 4,537
     - ``clk_ring`` (63), ``clk_port`` (4,474)
     - 1
     - inverted
   * - 1
     - top
     - 4,537
     - ``clk_port``
     - 0
     - inverted
   * - 2, 3
     - top
     - 4,536
     - ``clk_port``
     - 0
     - same
   * - 4k+4, 4k+5, 4k+6
     - partition ``k``
     - 2,086
     - ``clk_mc`` (843), ``clk_port`` (1,243)
     - 1
     - same
   * - 4k+7
     - partition ``k``
     - 2,085
     - ``clk_mc`` (2,022), ``clk_ring`` (63)
     - 1
     - inverted

That makes 51,518 flops and 17 lockup latches in an instance. Each
partition chain ends on a ``clk_port`` or ``clk_ring`` flop (run r12). ``make
scan-shift-check`` drives a pattern through every chain of the final
netlists and checks it at ``scan_out``.

Port budgets
------------

A budget is the external delay that the die may use on each side of the
pin, in and out, counted from the mean clock arrival at the block's
registers. No register of the top is on a ``clk_mcK`` clock, so the
``mcK_*`` budgets count from a virtual clock ``clk_mcK_mean`` whose latency
is the mean arrival at partition ``K``'s registers. Minimum delays are 0. The block was timed with every input driven
by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Note
   * - ``host_*``
     - ``clk_port``
     - 380
     - the host controller abuts the upper edge
   * - ``wb_*``
     - ``clk_port``
     - 470
     -
   * - ``mcK_*``
     - ``clk_mcK`` (``clk_mcK_mean``)
     - 560
     -
   * - ``ring_*``
     - ``clk_ring``
     - 5000
     -
   * - every port but clocks and mode pins, in shift mode
     - ``scan_clk``
     - 5000
     -

Reset pins have no budget. They are bounded by one ``clk_port`` period from
pin to first synchronizer stage (``rst_port_n``, ``rst_mcK_n``) or one
``clk_ring`` period (``rst_ring_n``). ``scan_in`` is bounded by one
``clk_port`` period in func mode, and ``scan_out`` is not timed there.

Two instances on one die
------------------------

The two instances share no signal. Each has its own host, cache and channel
ports, its own four controllers with their clocks and resets, and its own
keep-out. You may feed both from one ``clk_port`` source, and both from one
``scan_clk``, ``scan_mode`` and ``scan_enable``. Nothing times a path between
the instances, except where you build one:

- Ring. The hop count has three bits, and each instance takes five nodes. In
  a ring through both instances, the second one's partitions 2 and 3 (hops
  8 and 9) cannot be reached, so give each instance its own ring from the
  ring master. Both instances answer with the same ID values (0xB7 at the
  top, 0xC5 in a channel), so the ring master can tell them apart by
  position alone. If you chain them all the same, the link between the two
  has 5 ns on each side.
- Scan. If you join chains of the two instances, the link between them is a
  die path on ``scan_clk`` with 5 ns on each side, and its hold depends on
  your ``scan_clk`` tree.

Timing the block in the die
---------------------------

For the die's own timing, use the block's views (``rob_top_slow.lib``,
``rob_top_typical.lib``, ``rob_top_fast.lib``). Each was written in a
session of its own with only its corner's libraries, from the func
constraints without port drivers. They leave out exceptions that use
``-through`` or ``-to``, so they may be pessimistic, and their area
is the sum of the cells', not the outline's.

For flat timing of the block at one corner, read ``rob_top.v`` and
``rob_channel.v``, link ``rob_top``, read the top's parasitics of that corner
(``rob_top_slow.spef`` at SS) and then the partition's
(``rob_channel_slow.spef``) once for each copy, with ``-path u_channel0`` to
``-path u_channel3``, and read the mode's hand-off SDC. In shift mode, OpenSTA with the kit's Liberty
passes no rising edge through a clock gate whose test enable is held at 1,
so the flops behind clock gates go untimed there. The sign-off times them.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` from the
final databases and the sign-off runs, with ``manifest.rst`` giving each
file's size, SHA-256, the step that wrote it and the commit. Each input can
be pointed elsewhere (``HANDOFF_TOP_RESULTS``, ``HANDOFF_TOP_LAYOUT``,
``HANDOFF_TOP_PARASITICS``, ``HOLD_REPORT`` and the like, listed at the top
of ``flow/handoff.mk``). The target stops before it writes anything if an
input is missing, and fails if a view could not be written.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rob_top.gds``
     - the top with the four partitions merged (the memories have no layout)
   * - ``rob_top.lef``
     - abstract of the block, open on M1 to M5 over the keep-out and on M6 and
       M7 over its access square
   * - ``rob_top_slow.lib``, ``rob_top_typical.lib``, ``rob_top_fast.lib``
     - timing views of the block at SS, TT and FF
   * - ``rob_top.v``, ``rob_channel.v``
     - netlists with the scan chains, as the sign-off read them
   * - ``rob_top_slow.spef``, ``rob_top_typical.spef``, ``rob_top_fast.spef``,
       and the same three of ``rob_channel``
     - parasitics at each corner (the kit's extraction has one set of rules,
       so the three files of a level are the same)
   * - ``rob_top_func.sdc``, ``rob_top_shift.sdc``, ``rob_channel_func.sdc``, ``rob_channel_shift.sdc``
     - each mode's constraints as the timer reads them
   * - ``rob_channel.gds``, ``rob_channel.lef``, ``rob_channel_slow.lib``,
       ``rob_channel_typical.lib``, ``rob_channel_fast.lib``
     - the partition's layout and views, as the top was built with them
   * - ``hold_report.rst``
     - hold by corner and path class (cross-boundary, macro, scan)
   * - ``rob_channel_signoff.json``, ``rob_top_signoff.json``
     - the sign-off verdicts and figures of both levels

The hand-off SDC files are written by a timing session on the sign-off's
database and parasitics at the slow corner, with the mode set. The committed
constraints source the sign-off's own helper and take each port budget's
reference register from the layout's clock arrivals, so they cannot stand
alone. The written files name that register for every port, and give each
``clk_mcK_mean`` its latency as a number, in ps and fF.

What is estimated or not signed off
-----------------------------------

- The top is not signed off. In its sign-off run (r09) slack, clocks, LVS,
  power, IR drop and the logic checks passed. Open, and listed in
  ``signoff/pending``: parasitics of the 1,384 channel port nets, which join
  their partition pins by overlap and have no wire; 35 pins over the slew
  limit at SS; the port-buffer rule on the 1,380 ports that lie on partition
  pins; eight partition ``scan_out`` ports unconstrained in shift mode; and
  the record of the top's figures. DRC passed on the deck's 154 windows.
- Every figure on a path into or out of a memory (``fakeram7_64x256``,
  ``fakeregfile_128x64``) rests on their typical-only timing views, which
  every corner uses with a 10% derate, so it is an estimate. That holds for
  the block's timing views and the macro class of the hold report. The
  memories' power is the specification's allowance, not a measurement.
- Flat timing (r09) meets setup and hold at every corner in func mode, with
  setup +0.5 ps at SS on ``wb_line`` into ``u_tracker.port_fold``. In shift
  mode it misses hold by up to 222.3 ps at SS on the controller ports into
  the partitions, whose controller-facing half sees ``scan_clk`` about
  220 ps after the top's registers. Those paths end on D inputs, which
  carry nothing while ``scan_enable`` is 1, but keep your shift-mode input
  changes on ``mcK_*`` away from the ``scan_clk`` edge until this is closed.
