r22: settled stream heads first, release 1.3
============================================

With each READ's stream drawn at random, the completion port lost about
one cycle in 5,000, so a window of 10,000 reads took up to 20,020 cycles
against the 20,000 that the throughput target allows. Streams taken in
turn spread the heads' tags evenly and gave exactly 20,000. Traces of the
idle cycles showed the round robin granting a head whose half-line was
still in its partition's return buffer. Such a line held its read-ahead
slot for five or six cycles while the half waited for its partition's turn
at the bank, the other slot then ran with no slack, and the next completion
read that lost its bank to a return write left the port idle for a cycle.

``797c954`` picks streams whose head line is settled first (both halves
written, an atomic's single half written, or an error completion), and
falls back to every ready stream when none is. ``e566ee8`` measures six
starts in ``test=workload``, five of them with streams drawn at random, and
fails when any start takes more than 20,000 cycles. On the RTL before the
fix it fails at seeds 1 to 3 (random starts of 20,001 to 20,020 cycles).

Runs
----

r22 is ``make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=8 LAYOUT_CORES=8
SIGNOFF_FLAGS=--record`` from a clean clone at ``c8f16df`` with an empty
build folder. It took 53 minutes, 12 more than r21, most of them in the
top's mutant check, which repeats the longer workload run. The partition
gave SIGNOFF PASS (its RTL is unchanged), the top SIGNOFF OPEN with
nothing open but its two tool rows, and every own check passed::

    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: OPEN, every miss is pending (top_signoff)

The sign-off's workload run (seed 1) printed 20,000 cycles for each of the
six starts. The top's mutant check caught 30 of 30 and 19 of 20, with the
known survivor 98. The layout session read -5.5 ps of setup at SS before
the threshold swaps after fill and +25.2 ps after 856 swaps; the sign-off
reads +27.8 ps.

Further attempts
----------------

A sweep of the workload run over seeds 1 to 50 in the team's simulator
(250 random starts) left one start at 20,001 cycles (seed 25, start 3).
Its idle cycle came from two consecutive lines whose first halves both lay
in bank 2 while every partition held writes for that bank. The first read
lost its bank twice, the second waited for it on the same fetcher and then
lost twice as well (the retry loses while the owner's buffer holds more than
two half-lines), and its data reached the port one cycle late. Two changes
were tried on top of ``797c954`` in the simulator and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Random starts over 20,000 cycles
   * - ``797c954`` alone, seeds 1 to 50
     - 1 of 250 (20,001)
   * - also prefer a settled head of the other tag parity than the last
       grant, seeds 1, 2 and 17 to 50
     - 1 of 180 (20,001)
   * - also let a completion read win its first try when the owner holds
       at most one half-line, seeds 1 to 30
     - 136 of 150 (up to 20,009), since the delayed writes leave heads
       unsettled

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.2)
     - r22
   * - Top synthesized cells, flops
     - 58,025, 18,308
     - 58,998, 18,316
   * - Top placed cells, cell area (um2)
     - 78,630, 12,524
     - 81,171, 12,827
   * - Top hold buffers, share of cell area
     - 7.80% (12,470)
     - 8.30% (12,979)
   * - Top setup at SS (ps)
     - +21.2
     - +27.8
   * - Top hold at SS, TT, FF (ps)
     - +53.2, +34.4, +18.8
     - +49.3, +33.3, +20.7
   * - Partition setup at SS; hold at SS, TT, FF (ps)
     - +129.9; +34.0, +18.0, +4.4
     - +129.9; +34.0, +18.0, +4.4
   * - Flat func setup at SS, hold at FF (ps)
     - +19.5, +5.2
     - +25.8, +5.2
   * - Flat shift hold at SS, TT, FF (ps)
     - hops +34.0, +18.0, +5.2; scan +57.6, +34.8, +11.5
     - hops +34.0, +18.0, +5.2; scan +57.5, +34.8, +16.7
   * - ``clk_port`` insertion, skew (ps)
     - 433.6, 60.9
     - 443.6, 55.2
   * - Global route overflow (tracks on gcell edges)
     - 33 on 33
     - 23 on 23
   * - Top SLVT share, IR drop
     - 2.87%, 1.17%
     - 3.67%, 1.17%
   * - Throughput (workload run, seed 1)
     - 2.000000 (one start, streams in turn)
     - 2.000000 (largest of six starts, five with streams at random)
   * - Head latency (workload run, seed 1)
     - 6
     - 6 (every isolated read 5)

Not done or not checked
-----------------------

- One random start in 250 still takes 20,001 cycles, so the throughput
  target holds in the sign-off's run but not in every start of the sweep.
- The placed cells are 4.1% over the top's estimate of 78,000, from the
  added head lookup (973 synthesized cells) and a larger hold repair.
- The global route still overflows, in the same band as before.
- The 120 isolated reads answered 1 to 3 ``clk_mc`` cycles after their
  command all measure 5; a read measuring 7 was not produced.
- The sweep and the two dropped changes ran in the team's simulator only,
  outside the sign-off.
