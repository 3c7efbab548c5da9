r10: the scan clock feed, the partitions' scan ends and an ECO on the routed top
================================================================================

Run r10 took up the top's open items after release 1.0 (run r09). The partition
is unchanged: its whole sign-off ran again in the working tree at ``f223acb``
(``make signoff-channel SIGNOFF_RUN=r10``, SIGNOFF PASS, 28 checks passed). The
top was laid out again from its clock tree on, in the working tree, with the
floorplan and placement of the r09 layout: the constraints changed only in
shift mode, and the file was copied in as the flow's synthesis constraints so
that those stages stayed. A build from a clean checkout runs them again.

Sign-off command: signoff 1.6d, as in r09.

1. Scan clock feed
------------------

Failing lines (r09, own flat timing in shift mode)::

    flat_hold_ss_scan  -222.3 ps, mc0_rdata_data[115] to u_channel0/u_return.rdata_data[115]$_DFF_P_/D
    flat_hold_ff_scan  -130.7 ps

Diagnosis. In r09 flat timing at SS, 1,767 endpoints missed hold in shift
mode: 1,198 functional D inputs behind the ``mcK_*`` pins, 562 D inputs behind
the ``top_*`` pins (the top's dispatch registers into the partitions' ingress),
4 chain heads from the die's ``scan_in`` (-187.7 ps) and a few reset inputs.
The clock path of the worst showed the cause: the partitions' ``scan_clk`` pins
took the clock at 489.5 ps at SS, about 190 ps after the target that the tree
step had met (303.3 ps against 308.4 ps for the ``clk_port`` pins). Between the
root and the taps stood eight buffers (``load_slew18800`` to ``load_slew18809``,
four of them BUFx2), strung along the feed by the slew repair after global
route. In func mode ``scan_clk`` is held at 0, so that repair took the feed, a
single net from the root to taps 135 um to either side, for a data net over the
slew limit.

Fix (``flow/rob_top/cts_finish.tcl``, ``flow/rob_top/route_repair.tcl``). Each
pair of neighbouring taps hangs on a branch buffer placed between them, so no
net of the feed spans the die, and the slew repair after global route leaves
out every net that a kept clock feed or tap buffer drives.

After. The tree step reads the ``scan_clk`` pins at 304.2 ps against 308.4 ps,
and no feed net is over the limit at global route. Flat timing in shift mode
(figures below) keeps misses only on functional D inputs, which carry nothing
while ``scan_enable`` is 1, and on the reset pins' first stages.

2. The partitions' scan ends in shift mode
------------------------------------------

Failing line (r09, top sign-off)::

    FAIL  constrained  18 of 19 items passed
          fail endpoints/shift: 8 endpoints are unconstrained: scan_out[10], scan_out[13], ...

Diagnosis. The partitions' views are written in func mode, where ``scan_out`` is
cut and ``scan_in`` has only a bound for setup, so the top sees no arc from a
clock to a partition's ``scan_out`` and no hold check at its ``scan_in``. The
die's ``scan_out`` ports that a partition drives were therefore unclocked, and
the top's repair could not see the hops into ``scan_in``. Once the feed was
mended, flat timing read -35.4 ps at FF on such a hop (``scan_in[4]`` into
``u_channel0``).

Fix (``constraints/rob_top.sdc``, ``doc/constraints.rst``). Where the partitions
are read through their views, shift mode starts paths at each partition's
``scan_out`` with an input delay of 0 to 1 ns from the top's mean arrival, and
ends them at each ``scan_in`` with an output delay against the partition's
``scan_clk`` pin moved by the partition's mean latency behind it (215.2 ps, the
SS figure, at every corner). Both figures are measured on the r09 partition
(``scan_out`` at most 498 ps after its pin at SS; mean latency 215.2 ps at SS and
134.5 ps at FF); the partition's own constraints do not hold the 1 ns bound.

After: not closed. The top's sign-off still found the 8 die ``scan_out`` ports
unconstrained, and its effective constraints hold no delay at the partitions'
pins. The constraints find the partitions by ``is_hierarchical == false``; the
layout tool gives that property as ``false``, the sign-off's timer as ``0``
(both seen in sessions of their own), so the sign-off never set these delays.
The layout tool did, and its repair added delay on the hops into ``scan_in``:
flat timing no longer reads a miss there. The bound on ``scan_in``'s maximum is
wrong as well: with the die's 5 ns at ``scan_in``, a direct hop has no room, and
the layout read -404.8 ps of setup at ``u_channel0/scan_in[2]`` in shift mode. The
next attempt tests for both spellings and bounds that maximum by the
partition's measured path.

3. Slew on the routed top
-------------------------

Failing line (r09)::

    fail slew/func/SS: 35 pins over; worst rebuffer2708/A 0.6127 ns (at most 0.32)

Diagnosis. Extracting the r09 top in a session of its own and listing the pins
over the limit with their nets: every one of them passed the placement
estimate, and their routed wires were two to three times their span (net
``_021355_``: 301.6 um of wire in a box of 90.7 by 10.0 um; ``_022161_``: 151.9 um
in 38.5 by 0.3 um). The worst run across ``u_bank2``, under the thermal
sensor's keep-out, where only M6 and M7 pass and global routing reads up to
149% of the tracks in use near (204, 148) um.

Fix (``flow/rob_top/route_eco.tcl``, the hook after detailed routing). The top
extracts its routed wires, repairs the nets over 288 ps with every other net
kept, places the new and resized cells with the rest locked, takes the wires
off their nets and routes them again, in up to three rounds.

Three versions were run:

- First version, every net over the limit repaired: 42 nets over 288 ps before
  and 3 after on the first layout, 34 and 4 on the second. Its sign-off
  (stopped after the timing checks) read 6 pins over the limit at SS (worst
  430.8 ps), but setup at SS fell to -55.6 ps into ``u_bank1.u_macro/wd_in[17]``:
  the flow bars its cells only in its repair stages, so the repair strung delay
  cells (HB1xp67) as slew buffers on the return crossbar's paths into the bank.
  A setup repair tried after it on the routed database resized 1,270 cells and
  left setup at -114.5 ps and 29 nets over the limit in a session of its own,
  and was dropped.
- Second version, with the barred cells set and nets under 50 ps of setup slack
  left alone: 34 nets over 288 ps before, 5 after (worst 505.5 ps), 2 left for
  their slack. Its whole sign-off is run r10a below.
- Third version, the second with threshold swaps for setup after it (section 4).

4. Setup at SS
--------------

Failing line (r10a)::

    fail setup/func/SS: -0.022692 ns (at least 0), wb_line[12] to u_tracker.port_fold[0]$_DFF_P_/D; 4 of 39439 endpoints miss

Diagnosis. The path is the same as r09's worst (+1.0 ps there): an input budget
of 470 ps, a port buffer, two full adders and hold buffers. In r09 the adders
were SLVT and LVT (49.2 and 56.7 ps); in r10a both were RVT (124.6 and 79.8 ps).
The timing repairs chose other flavours this time.

Fix. After the slew rounds, the hook swaps the cells on func paths under 10 ps
of setup slack to SLVT, with hold buffers, registers, clock gates and macros
left alone. A flavour keeps the cell's footprint and pins, so no wire changes.
In a session of its own on the r10a database, 24 swaps took the session's
setup from -46.7 to +0.4 ps (the session reads r09's layout 32 ps below its
sign-off), with the worst hold in func mode at FF unchanged (+11.4 ps).

After: setup at SS +30.9 ps (``u_tracker.port_data[56]``), 46 cells swapped in
the flow. Hold in shift mode at FF fell to -2.4 ps on ``wb_line[21]`` into
``u_tracker.port_fold[3]``, a D input that carries nothing while ``scan_enable``
is 1: the swaps check setup alone.

5. Tool items tried again
-------------------------

Both ``tool:`` rows were tried again with signoff 1.6d on the r09 layout
(``signoff run signoff/rob_top.toml --only parasitics,electrical``): the same
1,384 channel port nets without parasitics, and the same 1,380 ports failing
``port_buffers``. Both rows stay.

Sign-off
--------

r10a, the second version of the slew repair without the swaps (``make
signoff-top-steps``, stopped once its timing checks had reported)::

    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 7 pins over; worst load_slew24030/A 0.4829 ns (at most 0.32), ...
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.022692 ns (at least 0), wb_line[12] to u_tracker.port_fold[0]$_DFF_P_/D; 4 of 39439 endpoints miss

r10, at commit ``56d0eb2``, the whole sign-off of the top with ``--record``::

    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 7 pins over; worst load_slew24030/A 0.4829 ns (at most 0.32), load_slew24064/A 0.4585 ns
    OPEN  parasitics   0 of 3 items passed
    FAIL  slack        35 of 36 items passed
          fail hold/shift/FF: -0.002409 ns (at least 0), wb_line[21] to u_tracker.port_fold[3]$_DFF_P_/D; 1 of 38815 endpoints miss
    FAIL  constrained  18 of 19 items passed
          fail endpoints/shift: 8 endpoints are unconstrained: scan_out[10], scan_out[13], scan_out[14], scan_out[17], scan_out[18] and 3 more
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
          fail rob_channel: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rob_top (not signed off): 24 passed; failed: slack, constrained, levels; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the partition's ``6_final.gds`` was written again,
with a new time stamp, when the top's layout step passed over it at the start
of this run, after the partition's sign-off had judged the earlier file; the
top merged a copy made before both. The routed partition and its views did not
change (the views' hashes equal r09's).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup at SS, top (sign-off)
     - +1.0 ps
     - +30.9 ps
   * - Hold at SS, TT, FF, top, func
     - +38.7, +27.1, +13.3 ps
     - +41.3, +23.7, +9.5 ps
   * - Hold at SS, TT, FF, top, shift
     - +38.7, +27.1, +12.8 ps
     - +29.1, +10.8, -2.4 ps
   * - Pins over the slew limit at SS
     - 35, worst 612.7 ps
     - 7, worst 482.9 ps
   * - Flat hold in shift mode at SS, TT, FF (own)
     - -222.3, -164.8, -130.7 ps
     - -30.5, -58.2, -72.2 ps
   * - Flat func setup at SS, hold at FF (own)
     - +0.5, +3.7 ps
     - +30.4, +3.7 ps
   * - ``clk_port`` insertion and skew through the hierarchy
     - 425.0, 57.3 ps
     - 429.4, 62.9 ps
   * - Hold buffers at the top
     - 7,770 (5.39%)
     - 7,865 (5.57%)
   * - SLVT at the top
     - 3.44%
     - 5.25%
   * - Placed cells at the top
     - 72,352
     - 71,492
   * - IR drop at the top, VDD and VSS
     - 0.86%, 1.17%
     - 0.86%, 1.17%

Power on the workload read 57.7 mW against 83.1 mW in r09; the cause of that
difference was not looked into. The own checks ran at once on the sign-off's
outputs (``make signoff-own SIGNOFF_OWN=...``): every check but flat shift-mode
hold passed.
