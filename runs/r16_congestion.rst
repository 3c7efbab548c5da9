r16: the top's congestion at its cause
======================================

Every top layout from r12 to r15 started detailed routing from a crowded
global route, with the peak in the strip above ``u_channel2`` and below
``u_bank2`` and ``u_bank3``. The router then detoured nets there, which is
where the slew pin that no repair could keep down came from. Run r16 mapped
the congestion, found its cause from the nets that cross the crowded
windows, and moved the banks and the keep-out. The partition is unchanged.

The variants were laid out from the floorplan to global route in folders of
their own, four to six threads each, three at a time, and judged there. The
chosen plan (variant J) was then committed at ``dc5dca6`` and laid out to
GDS in the build folder (r16, and r16b with the pads changed). Run r17 is
``make signoff`` from a clean clone at ``90380bd``, release 1.1.

Failing lines (r14, global route)::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 8926. Rerouting them with the nets around the congestion, in up to 50 passes.
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 147% near (208.6, 122.0) um.

The first route of r14 ended at an overflow of 246 tracks after 30 rounds.
The repair after it inserted 4,011 hold buffers and resized 2,701 cells, and
the incremental update then met 8,926 tracks of overflow before its own
passes. The router's report after those passes still listed 502 crowded
gcells. A full route of r14's final netlist, run again for this record with
100 rounds, ends at 28 tracks on 25 gcell edges.

Map and table
-------------

``make layout-top-congestion`` reads a global route and writes a map of each
gcell's use over its free tracks (guides counted across gcell edges, free
tracks from the layers' pitches less the macros' obstructions, the keep-out
and the supply straps, with the router's layer adjustments) and a table of
the ten most crowded windows of 4.56 um, with the layers used and the nets
that cross each window, named by the units at both ends (traced through
logic to registers, macros and ports). The maps are
``doc/pictures/rob_top_congestion_r14.png`` and
``doc/pictures/rob_top_congestion.png``. In them blue is little use, yellow
full and red 30% over, and the macros and keep-out are outlined.

Worst windows of r14 (the first three, and the sum over ten)::

    window 136.8 145.9 141.4 150.5 excess 10.5 nets 191 H 730/734 V 648/1255
      layers M2 15, M3 76, M4 163, M5 340, M6 552, M7 232
        130  crossbar -> banks
         48  banks -> completion
    window 177.8 145.9 182.4 150.5 excess 8.6 nets 135 H 603/534 V 753/1204
      layers M5 394, M6 603, M7 359
         52  banks -> completion
         30  crossbar -> banks
    window 205.2 123.1 209.8 127.7 excess 8.6 nets 318 H 1366/1174 V 1583/1577
      layers M2 422, M3 429, M4 405, M5 603, M6 539, M7 551
        154  banks -> completion
    all ten windows
        824  banks -> completion
        400  crossbar -> banks+completion
        399  crossbar -> banks

Cause. The nets in the crowded windows are the banks' read data on their way
to the completion unit (1,024 bits), and the crossbar's write data into the
banks, which the completion unit also reads. The macro has its read data
pins in the lowest quarter of its pin edge (``rd_out`` from 0.05 to 12.3 um)
and its write data pins below the middle (19.5 to 31.8 um). Upright, the
read data of ``u_bank2`` and ``u_bank3`` left their column at its foot and
ran down into the strip before they could turn up toward the completion
unit above the banks, which the placer had put around the keep-out and to
its right: the completion's registers formed a ring around ``u_bank3``
through the column and the strip. The read data of ``u_bank0`` and
``u_bank1`` crossed the die to the same place over the banks, where only M6
runs across. The keep-out over ``u_bank2`` stood in the middle of that path
and left only M6 there as well.

Fix
---

- The banks stand upside down, ``u_bank0`` and ``u_bank2`` R180 and
  ``u_bank1`` and ``u_bank3`` MX (``flow/rob_top/macros.tcl``). The pins stay
  on the same edges, so each pair still faces its column, but the read data
  now leave at the top, toward the completion unit, and the write data enter
  low, from the crossbar. The plan in ``doc/specification.rst`` and the
  floorplan check follow.
- The keep-out moves from ``u_bank2`` to ``u_bank3``, still right of center
  between the banks and the upper edge, out of the path where the four
  banks' read data meet.
- A 6 x 6 um square in the keep-out's middle is kept free of the block's
  wires on M6 and M7, for the sensor's access (doc/integration.rst). It costs
  6 um of M6 over the keep-out.
- After the repair the global route runs again from the start for up to 100
  rounds (``flow/rob_top/route_repair.tcl``). The incremental update routed
  the repair's 4,000 hold buffers around the nets in place. The detailed
  router takes the guides of the full route.

Variants
--------

Overflow is in tracks: the first route's after 30 rounds, then the full
route after the repair (30 rounds, and 100 where given). The incremental
update's figure is the overflow it met before its passes.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - Variant
     - Change
     - First route
     - After the repair
   * - r14
     - upright banks, keep-out over ``u_bank2``, no access square
     - 246
     - 8,926 incremental; 28 (100 rounds)
   * - flip
     - banks upside down
     - 64
     - 2,581 incremental; 68
   * - A
     - flip, access square of 8 um
     - 188
     - 3,297 incremental
   * - B
     - A, placement density 0.50 for 0.60
     - 314
     - 5,338 incremental
   * - C
     - A, keep-out against the upper edge of the core
     - 256
     - 3,957 incremental
   * - D
     - A, keep-out over ``u_bank3``
     - 63
     - 43
   * - E
     - A, keep-out centred on the right edge of ``u_bank3``
     - 279
     - 282
   * - H
     - D, keep-out against the upper edge of the core
     - 80
     - 58
   * - I
     - D, keep-out 2.16 um above the banks
     - 42
     - 38
   * - J
     - D, access square of 6 um (the plan committed)
     - 13
     - 7; 5 (100 rounds)
   * - K
     - I, access square of 6 um
     - 36
     - 22
   * - L
     - J, strip 19.44 um for 17.28
     - 39
     - 35
   * - L2
     - J, strip 21.6 um
     - 35
     - 38
   * - L3
     - J, logic columns 24.03 um for 20.36
     - 415
     - 438
   * - N
     - J, each bank's port registers held in its column by a region
     - 2,588 (global route failed, GRT-0116)
     -
   * - P
     - J, cell density held to 40% in the strip under ``u_bank3``'s corner
     - 100
     - 98
   * - R
     - J, M5 straps at 8.64 um pitch for 4.32
     - 30
     - 10
   * - S
     - R, M5 straps 0.216 um wide
     - 37
     - 88

Two reroutes of J's repaired netlist with 100 rounds kept the long nets on
M4 to M7: 378 nets longer than 100 um gave 8 tracks, 3,804 nets longer than
60 um gave 16, against 5 without.

What J's last overflow is. Four of its five tracks lie in one gcell column
of the strip (x 234.84 to 235.41 um, y 109 to 118 um), whose horizontal
capacity is 15 to 24 tracks where its neighbours have 28: an M5 strap at x
235.15 um drops a via stack to the rails every 0.54 um there. The nets that
cross the crowded gcells are mostly the request bus from the request ingress
to the four channel queues of the dispatch (49 of 108) and the tracker's
outputs to the dispatch (16), which run the width of the die in the strip.
The fifth is one track of the ``rst_port_n`` net of ``u_channel3``, which
the router takes down into the partition's edge to reach the pin; it is in
every run since r12. Variants P, R and S took the strip's density and the
straps at this cause and did not lower the overflow: the crowding moves with
the placement, and the overflow of these plans varies by tens of tracks
from one placement to the next. The overflow target stays open with J's
figure.

Routed
------

The committed plan (J) was laid out to GDS in the build folder at
``dc5dca6`` (r16) and again from global route on at ``90380bd`` (r16b),
whose only change pads the die's ``wb_*`` and ``host_*`` inputs to twice the
hold margin (``flow/rob_top/route_eco.tcl``). Both were judged by the
sign-off's ``--only slack,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r14
     - r16
     - r16b
   * - Overflow of the full route before detailed routing (tracks)
     - 28 (routed again for this record; the flow's own: 8,926 before its passes)
     - 3 on 3 edges
     - 3 on 3 edges
   * - Gcells over their estimated free tracks (map)
     - 8,986
     - 2,769
     - 2,769
   * - Detailed routing (8 threads; r16b 4)
     - 13 min 39 s
     - 3 min 49 s
     - 4 min 27 s
   * - Slew repair after routing
     - 1 pin left at 351.1 ps (sign-off)
     - 5 pins over 288 ps, 9 cells; none over the limit at the sign-off
     - the same
   * - Setup at SS, flow, before the swaps after routing
     - not recorded
     - -36.2 (wb_line into ``u_tracker.port_fold``)
     - the same
   * - Setup at SS, sign-off
     - +6.2
     - +46.1 (``u_tag_state`` into ``u_tag_pool``)
     - +46.1; +21.4 without the swaps after fill
   * - Hold at SS, TT, FF, sign-off, worst of both modes
     - +46.3, +32.2, +18.5
     - +20.7, +11.1, +2.5
     - +20.7, +11.1, +2.5; +8.9 at FF without the swaps after fill
   * - Electrical, sign-off
     - port_buffers (tool) and 1 slew pin
     - port_buffers (tool) alone
     - port_buffers (tool) alone

The worst hold of r16 and r16b is in shift mode at FF, from ``wb_line[24]``
into ``u_tracker.port_fold[2]``. The pads of r16b went on 14 ports, but not
on ``wb_line[24]``, whose loads the layout's own session reads above the
target, so the sign-off figure stayed at +2.5 ps. The swaps after fill cost
6.4 ps of it: without them the sign-off reads +8.9 ps of hold and +21.4 ps
of setup. The setup margin therefore rests on the swaps after fill for 25
ps of its 46.

Not done in r16: the repair's last setup step after global routing stays
left out (``-skip_last_gasp``), and the slew repair after routing stays in,
though it found only 5 nets between 288 and 320 ps and none over the
limit. Neither was tried without.

Checks seen to fail
-------------------

The floorplan check's new items were run on r14's routed layout, which has
no access square: ``keepout_access`` failed ("routing blockage on M6
missing, on M7 missing"). On a copy of that layout with the square's
blockages added over its old keep-out, ``keepout_access_wires`` failed with
"323 signal and supply shapes on M6 and M7 inside the access square".

r17: make signoff from a clean clone
------------------------------------

``make signoff SIGNOFF_JOBS=8 LAYOUT_CORES=8`` from a clean clone at
``90380bd`` with an empty build folder took 100 minutes. Its top layout is
r16b's, byte for byte (the same DEF checksum). Lines from the summary::

    channel_signoff  passed  SIGNOFF PASS rob_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    top_signoff      failed  SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: record; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    fail cell_area_um2: 11969, recorded as 12364 (within 247)
    fail setup_slack_ns: 0.046132, recorded as 0.006219 (within 0.0188)
    fail wire_length_um: 8.9474e+05, recorded as 9.6484e+05 (within 1.93e+04)
    flat_hold_tt_scan  -0.0 ps (limit 0) in shift mode, wb_line[24] to u_tracker.port_fold[2]$_DFF_P_/D
    flat_hold_ff_scan  -7.3 ps (limit 0) in shift mode, wb_line[24] to u_tracker.port_fold[2]$_DFF_P_/D
    floorplan_top  check_floorplan: FAIL macros_legal: 9 macros, 4 faults {u_bank0.u_macro off the placement grid} ...

``record`` failed because the figures moved with the new floorplan, and a
run without ``--record`` does not renew them. The flat hold miss is the
``wb_line[24]`` path of the table above, which the sign-off reads at +2.5
ps and flat timing 10 ps lower. The floorplan check found the turned banks
0.024 um off the rows' grid: ``place_macro`` had moved them up from the 2.16
um grid to put their pins on the M4 tracks. The own checks that passed
include the keep-out's new items on the routed top (``keepout_access``,
``keepout_access_wires``), hold buffers at 6.41% of the top's cell area (r14:
8.65%), SLVT at 2.63% of its cells, and ``clk_port`` at 443.1 ps of
insertion and 70.2 ps of skew.

Commit ``7aa2888`` puts the bank row 1.08 um above the 2.16 um grid, where
the banks sit on the rows' grid with their pins on tracks, and raises the
pads' target by 15 ps, for run r18.

r18: the banks on the rows' grid, pads 15 ps further
----------------------------------------------------

In the same clone at ``7aa2888``: ``make signoff-top SIGNOFF_FLAGS=--record``
and ``make signoff-own``. The bank row moved up 1.08 um, so the placement
and everything after it changed. Lines::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 1 edges short of tracks.
    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own: FAIL flat_hold_ff_scan  -17.7 ps (limit 0) in shift mode, u_dispatch.g_output[1].operand_q[76]$_DFF_P_/QN to u_channel1/u_ingress.command_data[76]$_DFF_P_/D
    own: PASS flat_hold_tt_scan  +12.4 ps (limit 0) in shift mode, u_dispatch.g_output[1].operand_q[76]$_DFF_P_/QN to u_channel1/u_ingress.command_data[76]$_DFF_P_/D
    own: PASS hold_buffers_top  8.72% of cell area (limit 10%), 13117 buffers of 1071.9 um2

The floorplan check passed (the banks on the rows' grid), and the ``wb_line``
paths pass in flat timing. Sign-off: setup +21.4 ps at SS, hold +45.9,
+32.3, +13.9 ps at SS, TT and FF, cell area 12,290 um2, the record renewed.
The pads went on more ports (27 cells), but in the new placement
``wb_line[24]`` and ``wb_line[25]`` took none, since a buffer would have
left their loads under the 15 ps setup floor. The flat miss moved to a
top-to-partition path in shift mode, the class named in the README's known
weaknesses; it was not worked on in this run.
