r05: the partition at 58% and its first whole sign-off run
==========================================================

The floorplan's core utilization went from 48% to 44%, so that the routed
partition, with its trees and buffers, lands on the specification's 58%.
The partition grew from 74.4 x 103.7 um to 77.6 x 108.3 um. Everything else
is as in r04.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Utilization
     - 63%
     - 58.2%
   * - Placed cells
     - 25,036
     - 25,289
   * - Cell area (um2)
     - 4,700
     - 4,718
   * - Setup WNS at SS (ps)
     - +198.5
     - +217.8
   * - Hold WNS, FF, SS, TT (ps)
     - +5.5 at FF
     - +8.5, +35.3, +17.4
   * - ``clk_port`` mean arrival at SS and FF (ps)
     - 200, 124
     - 222, 138
   * - ``clk_mc`` mean arrival at SS (ps)
     - 287
     - 281
   * - Static IR drop
     - not run
     - 0.24% (limit 1%)
   * - DRC violations (judged rules), router violations
     - not run
     - 0, 0

The whole ``signoff run signoff/rob_channel.toml`` passed 24 checks and
failed three:

- ``crossings``: 10,034 crossings had no entry. The configuration now lists
  the Gray pointers, the reset pins, the FIFO words and the chain ends at
  ``scan_out``, and ``--only crossings`` passes 6 of 6.
- ``gatesim``: run ``reset_min`` seed 9 failed on the final netlist with
  "unexpected ring byte 30". The run's shift phase moves random data through
  the stitched chains, so the ring and completion outputs toggle while every
  reset is held. The bench had checked them there, which it can only do on
  the RTL, where no chain exists. It now leaves those outputs unchecked until
  every reset has risen.
- ``record``: runs/signoff.csv had no row yet.

DRC ran on 36 of the 88 windows that the deck draws, and found 20,513
markers in ten rules that stock blocks break too, which the check does not
judge. Two mutants survive in the partition (28 of 30 caught), within the
bars.
