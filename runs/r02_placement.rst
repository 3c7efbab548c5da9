r02: placement of both levels and the die width
===============================================

The partition was placed from the depth-10 netlist with the project's
floorplan (core sized for 58% after scan swap, taps and repair), and the top
from its first netlist with the partition's abstract and a slow-corner
timing view of the placed partition. Timing is at the slow corner with the
project constraints (5% derates, uncertainty) and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Placed cells
     - clk_port WNS (ps)
     - clk_mc WNS (ps)
   * - rob_channel, depth 10
     - 74.55 x 103.94
     - 58.0%
     - 22,641
     - +263
     - +275
   * - rob_top, 322 um die, rows in the partition gaps
     - 322 x 200
     - 51.6% of rows
     - 72,332
     - -122 (35 endpoints)
     - +414
   * - rob_top, 322 um die, gap rows removed
     - 322 x 200
     - 51.6% of rows
     - 72,332
     - -6
     - +414

At depth 10 a partition is 74.6 um wide, and four of them with three 12 um
gaps need 334 um, more than the 320 um core of a 322 um die. The plan sets
the die from the first synthesis, so the die was widened to 338 um rather
than moving ``CROSSING_DEPTH`` away from the size target. Rows left in the
12 um gaps pulled top cells far from their loads, so they were cut.

The partition's 22,641 placed cells are before the clock tree and hold
repair, which are expected to bring it to about 24,000. The top's misses
came from widely fanned-out selects (the completion unit's output select
and the crossbar's rotation register into every bank port register).
