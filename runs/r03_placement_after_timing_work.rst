r03: both levels placed after the RTL timing work
=================================================

Both levels were synthesized and placed from commit ``2402d24``, after the
return side took ``host_cpl_ready`` off its deep logic, the request side
precomputed the writeback ready and duplicated its per-tag fan-out, and the
partition's atomic write was moved to the read's last beat. The partition
is at ``CROSSING_DEPTH`` 10, the top's die is 338 x 200 um, and the top
reads the placed partition's slow-corner timing view. Timing is at the slow
corner with the project constraints (5% derates, uncertainty, port budgets
from the mean clock arrival) and ideal clocks, with scan flops swapped in.

.. list-table::
   :header-rows: 1

   * - Figure
     - rob_channel
     - rob_top
   * - Synthesized cells (logic)
     - 19,744 (19,739)
     - 55,294 (55,227)
   * - Flops
     - 8,343
     - 18,144
   * - Placed cells (with 1,142 and 4,144 taps)
     - 22,266
     - 70,183 (69,656 in the rerun below)
   * - Outline (um)
     - 74.38 x 103.70
     - 338 x 200
   * - Utilization
     - 58%
     - 73% (macros included)
   * - clk_port WNS / TNS (ps)
     - +247 / 0
     - +25 / 0 (+73 / 0 in the rerun below)
   * - clk_mc WNS (ps)
     - +247
     - +367
   * - clk_ring WNS (ps)
     - +4,612
     - +4,508
   * - SLVT share
     - 0.0%
     - 0.5%

The top's worst path now runs from the crossbar's registered leaving entry
through three rebuffers into a partition's half-line assembly register::

    u_return_crossbar.leaving_data[2]/CLK -> QN            79.1
    rebuffer8170 .. rebuffer8172 (fan-out 10, 3, 14)      283.2
    _075336_ .. _078267_                                   483.3
    u_return_crossbar.g_port[0].data_q[138]/D arrival     845.6
    required (941 - 28 uncertainty - 42 setup)             870.7
    slack                                                  +25.1

The floorplan then still placed the partitions 12.02 um apart, because it
rounded their pitch up to the 0.432 um grid, against a limit of at most
12 um. The pitch is now rounded down (11.59 um channels), the floorplan check
holds the channels to at most 12 um, and the top was placed again from the
same netlist: 69,656 placed cells, clk_port WNS +73 ps, SLVT 0.7%.

Before the timing work (r01) the top missed by 130 ps in the synthesis
estimate. The floorplan and scan checks (``make layout-channel-check
layout-top-check``) passed on both placed designs: keep-out free of cells
and of M1 to M5 wiring, partitions 11.59 um apart, banks MY/R0/MY/R0, every
``mcK_*`` pin under its partition pin, every flop a scan flop.

Not done: clock trees, so skew and insertion delay are unmeasured and the
slack above will move once the trees are in; hold; routing. The partition's
22,266 placed cells come before the clock tree and hold buffers, which are
expected to take it to about 24,000. The top is 4.5 times its planned
15,500 placed cells.
