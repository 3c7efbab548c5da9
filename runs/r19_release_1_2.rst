r19 to r21: the read and atomic fixes laid out, release 1.2
===========================================================

Two design faults were mended in the RTL, and both levels were laid out and
signed off again from synthesis on. A READ to a line that the cache keeps
writing back never completed, because a woken read was searched again and
parked on every writeback accepted after it. An atomic returned its old
value before its write was acknowledged, so a channel reset could lose a
write whose completion had already said no error. With them came the
exact throughput figure, the shift-mode exception at the scan flops' D
inputs, the scan hops as a class of flat timing, and pending rows matched
by figure and path. The commits give each change and its test.

Runs
----

r19 laid out ``8ccbae4`` in a working tree (``make signoff`` with
``--record``). The partition failed one item, hold in shift mode at FF::

    fail hold/shift/FF: -0.003495 ns (at least 0), scan_in[0] to u_return.rdata_data[39]$_DFF_P_/SI; 2 of 9087 endpoints miss

Both ends are the first flops of their chains (``scan_in[1]`` read -2.0
ps). The repair had kept its 5 ps margin there by its own wire estimate,
and with the D inputs out of shift-mode hold no buffer on a data path
padded these hops any more. The partition's repair now keeps 20 ps on its
scan inputs in shift mode (``b97dd57``). The top passed every item but
``levels``, which took the partition's verdict, and its two tool rows. The
own checks of r19 ran with the scripts of ``8ccbae4`` and are not used.

r20 is ``make signoff`` from a clean clone at ``41446d1``. The partition
gave SIGNOFF PASS and the top SIGNOFF OPEN on its two tool rows, and one
own check missed::

    flat_hold_ff_scan  -9.2 ps (limit 0) in shift mode, rst_ring_n to u_channel0/u_ring_reset.meta$_DFF_P_/D  [NOT LISTED]

The die's ``rst_ring_n`` reaches the first stage of the ring reset's
synchronizer in each partition. The partition alone counts that pin from
its own mean ``scan_clk`` arrival, while at the top it is driven from the
die and counted from the top's earlier reference, as ``rst_mc_n`` was in
run r12a. The repair now keeps 100 ps of shift-mode hold on all three
reset inputs (``c661f6d``).

r21 is ``make signoff`` from a clean clone at ``c661f6d``.

The partition gave SIGNOFF PASS (26 checks passed; ``lock`` compares
nothing in a clone outside the working copy, where it passes, and
``record`` was renewed), the top SIGNOFF OPEN with nothing open but its two
tool rows, and every own check passed, so the summary ended::

    make signoff: OPEN, every miss is pending (top_signoff)

The run took 41 minutes on 8 threads. Its mutant check at the top left
survivor 29 of the new draw (``entry_valid[5]`` stuck at 0 in the tracker's
``line_tail``) beside survivor 98; the read-order check of ``9dda751``
catches it, and the top's mutant check run alone at that commit left
survivor 98 only (30 of 30, 19 of 20). The layout session read +2.5 ps of
setup at SS before the threshold swaps after fill and +25.5 ps after them,
and the sign-off reads +21.2 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1 layout)
     - r20
     - r21
   * - Top synthesized cells, flops
     - 55,562, 18,146
     - 58,025, 18,308
     - 58,025, 18,308
   * - Top placed cells, cell area (um2)
     - 76,502, 12,290
     - 74,685, 12,283
     - 78,630, 12,524
   * - Top hold buffers, share of cell area
     - 8.72%
     - 5.73% (8,387)
     - 7.80% (12,470)
   * - Top setup at SS (ps)
     - +21.4
     - +32.9
     - +21.2
   * - Top hold at SS, TT, FF (ps)
     - +45.9, +32.3, +13.9
     - +36.4, +23.1, +13.5
     - +53.2, +34.4, +18.8
   * - Partition setup at SS; hold at SS, TT, FF (ps)
     - +120.9; +35.3, +19.4, +6.2 (r17)
     - +130.4; +33.4, +17.8, +4.1
     - +129.9; +34.0, +18.0, +4.4
   * - Flat hold in shift mode at SS, TT, FF (ps)
     - -17.7 at FF (one class)
     - hops +33.4, +17.8, +4.1; scan +30.5, +11.0, -9.2
     - hops +34.0, +18.0, +5.2; scan +57.6, +34.8, +11.5
   * - Global route overflow (tracks on gcell edges)
     - 4 on 4
     - 18 on 18
     - 33 on 33
   * - Throughput, head latency (cycles)
     - 2.000 (three decimals), 6
     - 2.000000, 6
     - 2.000000, 6

Not done or not checked
-----------------------

- The global route still overflows. Its worst windows lie in the top gcell
  row between the keep-out and the die's upper edge, left of the completion
  pins (x 237 to 264 um), where the completion's and the crossbar's nets
  pass the keep-out. The read fix added about 2,500 cells to the same band,
  and the overflow moved between 18 and 96 tracks from one placement to the
  next (r19, r20). Detailed routing met no violation.
- The head latency figure is 6, from one read early in the throughput
  phase. Isolated reads at the head of their streams measure 5 with and
  without idle cycles between their read beats (seeds 1 to 3, counted from
  the ports), so a worst case of 7 was not seen.
- The throughput window from line 100 on, which took in the start-up
  backlog, read 2.000200 at seed 1 and up to 2.0039 over 16 seeds; every
  idle completion cycle there fell in the first 56 lines of the window.
- The ``tag_park`` proof was run again with the new tracker ports left free
  (proof 117 s, refuted at step 23 as it must, reach at steps 17 and 9);
  its PDR task was not run again.
