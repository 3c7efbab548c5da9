r08: channel resets in the channels, the partitions' scan clock fed from the root, chains ordered by leaf
===========================================================================================================

Run r07 left four classes open at the top: router shorts and an extraction
stop on ``rst_mcK_n``, hold in shift mode across the boundary, hold on the
``mcK_*`` ports as the top's own timing reads them, and a port setup miss.
This run changed the pin plan, the top's clock tree step and the
constraints, laid out both levels again and ran the top's sign-off on the
timing, power and physical checks (``--only``), without DRC.

Reset pins
----------

The cause, from r07's router and LVS reports: each ``rst_mcK_n`` die pin lay
on its partition's ``rst_mc_n`` pin at the die's lower edge, while the top's
own synchronizer ``u_flush_resetK`` needs the same net::

    fail shorts: 4 shorts: mc0_wdata_data[53] to rst_mc0_n, ...
    [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The partition's ``rst_mc_n`` pin moved to the left end of its upper edge, and
the die pins into the channels (``rst_mc0_n`` right of ``u_channel0``, the
others left of their partition). A side pin was not used, because the outer
sides of ``u_channel0`` and ``u_channel3`` face the die edge at about 1 um.
The pin plan now refuses a die pin on a partition pin whose net has other
loads, and the floorplan check fails on it (``abutted_ports``,
``channel_resetK``). Both rules failed on the r07 layout as they should. No
other top net had the structure: every other die pin on a partition pin has
that pin as its only load (1,384 of them on the new layout).

Shift-mode clock of the partitions
----------------------------------

The hold-report's buffer table for r07 put 7,333 of the top's 11,961 hold
buffers on scan hops, 12,216 of 18,142 hops joining flops on different
leaves, and 3,986 on port paths, and flat timing showed the partitions' flops
clocked by ``scan_clk`` about 120 ps before the top's (387 against 506 ps
at SS). The partitions' ``scan_clk`` pins now sit on a feed buffer of their
own at the clock root, with a tap buffer each, and the feed would be delayed
until they meet the ``clk_port`` pins in shift mode. With the partition's
``scan_clk`` pin moved beside ``clk_port``, no delay was needed::

    scan clock feed: scan_clk pins at  303.3, clk_port pins at  308.4

Feeding the pins from the port clock in the RTL was tried first and
dropped: the partition's power check refused ``scan_clk`` toggling at
0.941 ns in func mode. After the tree, each chain's runs are ordered by leaf
buffer::

    scan reorder: rob_top, hops inside one leaf 5696 -> 16727 of 18142, hop wire 45467 -> 51460 um

Channel port hold and port reference
------------------------------------

The top's sign-off and the router read the partitions through their views.
``at_mean_arrival`` skips them as macros, and no top register is on a
``clk_mcK`` clock, so the ``mcK_*`` budgets counted from the ideal edge at
0 ps while the view's hold arcs carry about 290 ps of internal latency
(-168.1 ps at SS). The budgets now count from a virtual clock per channel
whose source latency is the partition's mean register arrival: measured at
the registers in flat timing, and from the view's internal latency
(``report_clock_latency -include_internal_latency``) where the partitions
are views. The same paths read +97.4 ps at SS on r07. Flat timing now takes
its port reference from the top's own registers, as the sign-off does;
r07's ``wb_data[79]`` miss read -3.7 ps that way, a chain of nine hold
buffers sized for shift mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Partition setup, hold (sign-off)
     - +217.8, +8.5 ps
     - +202.8, +3.6 ps (FF, both modes)
   * - Partition ``clk_port`` mean arrival at SS (sign-off)
     - 222 ps
     - 195 ps
   * - Top hold buffers after the tree, after global route
     - 10,244, 5,666
     - 3,327, 4,062
   * - Top detailed route
     - 8 shorts on ``rst_mcK_n``
     - 0 violations
   * - Top extraction, LVS, routing, power, IR, corners (sign-off)
     - stopped, 4 shorts, not run
     - all passed
   * - Top setup at SS, func (sign-off)
     - not run (router +2.4 ps)
     - +60.9 ps
   * - Top hold, func, SS, TT, FF (sign-off)
     - not run (router -168 ps on ``mcK_*``)
     - +20.2, +11.8, +3.4 ps (``wb_line`` into ``u_tracker.port_fold``)
   * - Top hold, shift, SS, TT, FF (sign-off)
     - not run
     - -4.4, -8.9, -15.4 ps

The shift-mode misses are four inputs, ``wb_line[20,21,0,1]`` into
``u_tracker.port_fold[3:0]`` at FF, where repair had met its 5 ps margin on
the router's estimate. The launch counts from the reference register's
early arrival and the capture from a late leaf, and the top's scan mux
passes ``scan_clk`` through two inputs 21 ps apart. The die's ports now
keep 25 ps of hold in repair (run r09). DRC and the logic checks were not
run on this layout.
