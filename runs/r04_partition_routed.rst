r04: the partition routed, with its clock trees and scan chains
================================================================

The partition went from its placed database (r03) to GDS for the first
time, with the scan chains stitched after a first global placement, one
clock tree per functional clock built by the partition's own hook, timing
repair in both modes at the slow and fast corners, global and detailed
routing on M2 to M6, fill and GDS. A whole run from the floorplan takes about
five minutes on four threads.

Tree choices came from probes on the placed database, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_port`` mean (ps)
     - ``clk_mc`` mean (ps)
     - Hold buffers after repair
   * - RVT buffers, muxes where the placer left them
     - 293
     - 434
     - not run
   * - RVT, each mux at its own clock pin
     - 303
     - 293
     - 4,711 (8.4% of cell area)
   * - SLVT, the three muxes side by side at the ``clk_port`` pin
     - 228
     - 305
     - 2,671 (4.6%)

With each mux at its own pin, ``scan_clk`` crossed the die to the ``clk_mc``
mux, and shift mode saw -139 ps of hold between the trees. The muxes now
stand together at the ``clk_port`` pin, and ``clk_mc`` pays about 100 ps for
its run from the lower edge, inside its 350 ps limit.

Three runs decided the repair settings. With a 20 ps hold margin on every
endpoint, the stitched chains took 7,684 hold buffers, nearly all on scan
hops, so the margin is 5 ps everywhere and 20 ps only on the ``top_`` and
``mc_`` ports. The sign-off's slew check then failed on the scan-enable tree
(458 ps against 320), which the router's repair never saw while case
analysis held ``scan_enable``: a repair of slews after global routing, with a
10% margin, mended it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Overflow
     - Hold buffers added
   * - Clock tree
     - +148.8 (estimate)
     - +7.8
     - none
     - 2,966
   * - Global route
     - +153.0 (estimate)
     - +6.8
     - 0 at the end
     - 395
   * - Routed (sign-off extraction)
     - +198.5
     - +5.5 at FF
     - none
     - none

The routed partition had 25,036 cells (4,700 um2), 3,361 hold buffers (5.7%
of cell area), 1.7% SLVT cells, no router violations, and ``clk_port`` at
195 to 206 ps and ``clk_mc`` at 281 to 296 ps at SS. Sign-off's slack (30
items) and electrical (13 items) checks passed. Its utilization was 63%,
above the specification's 58%, because the core was sized before the trees
and the hold and port buffers were added. Run r05 resized it.
