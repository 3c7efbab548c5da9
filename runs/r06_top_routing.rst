r06: the top's clock tree and first routes, on the placed partition's views
============================================================================

The top went from its placed database (r03) through the clock tree and
routing while the partition was still being routed, with the placed
partition's views (ideal clocks inside it). These runs set the tree's
structure and the floorplan that the final run (r07) uses.

Clock tree. The stock tree put the root mux at the left edge, where
``scan_clk`` pulled it, and reached the registers at 581 to 611 ps at SS. The
hook now moves the mux to the middle of its loads and builds the tree from
LVT buffers (314 to 347 ps, 33 ps of skew). The tree builder put the banks,
the tag table and the partitions on one net near the root, 261 ps of hold
off, so they are taken off the tree while it is built, and each gets a tap
buffer of its own: the memories 60 ps ahead of the registers that drive
their inputs, the partitions ahead of their neighbours by the partition's
own tree latency, which the register tree is delayed to meet.

Routing. With the stock layer adjustments the route over ``u_bank2`` and the
keep-out failed: 2,014 nets must cross x = 197 um, where only M6 passes over
the bank and the keep-out bars M1 to M5, on 1,603 tracks (overflow 31,844).
With lighter adjustments on M4 to M7 the overflow fell to 1,160, and the
stock design repair after global routing then buffered 22,515 nets over the
partitions against crosstalk, which no limit asks for, and took it to 11,308.
That repair is off, and a hook repairs timing alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Change
     - Overflow
     - Router violations
   * - r12
     - 338 x 200
     - partitions fed from the root, memory taps measured
     - 932
     - 1,861, 1,569 of them on M6 over ``u_bank2`` and the keep-out
   * - r13
     - 338 x 200
     - keep-out over ``u_bank3``
     - 14,119
     - not routed
   * - r14
     - 338 x 210
     - band above the banks 40 um instead of 30
     - 282
     - 159
   * - r15
     - 338 x 210
     - core straps kept 1 um off the partitions
     - 1,268
     - 79

The keep-out stays over ``u_bank2``, right of the die's centre, and the die
grows to make the band above the banks 40 um tall. Two faults stayed
through every run. The channel ports abut their partition pins at the die's
lower edge, where the router cannot reach them, so they are lifted while it
runs and put back before fill. ``rst_mcK_n`` is the exception, because the
top's own reset synchronizer must also reach it there: its four nets kept 8
router shorts in each run, and the sign-off's extraction stops on them
(ODB-0420). Setup at the clock tree stage was +2.4 to +56.8 ps, and hold
repair took 10,244 to 12,997 buffers once shift mode was repaired too.
