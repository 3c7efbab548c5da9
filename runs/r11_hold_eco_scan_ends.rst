r11: hold after the swaps, the partitions' scan ends, and one partition GDS
===========================================================================

Run r11 took up the items that run r10 left open on the top. The partition is
unchanged; its sign-off ran again on the GDS copy described in section 3. The
top was laid out again from its clock tree on, in the working tree, with the
floorplan and placement of runs r09 and r10: the constraints changed only in
shift mode, and the file was copied in as the flow's synthesis constraints so
that those stages stayed. A build from a clean checkout runs them again.

The routed top was built four times in this run (r11a to r11d), each time from
global routing on, while the slew repair after routing was changed; r11d is
the one signed off. Its whole sign-off ran at ``390af6d`` with the constraints
of ``bb935e4``; the constraints were then changed once more (section 2), and
the timing checks ran again on the same layout with the committed constraints.

Sign-off command: signoff 1.6d, as in r10.

1. Hold after the threshold swaps
---------------------------------

Failing line (r10)::

    fail hold/shift/FF: -0.002409 ns (at least 0), wb_line[21] to u_tracker.port_fold[3]$_DFF_P_/D; 1 of 38815 endpoints miss

Diagnosis. The swaps to SLVT after routing are chosen on func paths under
10 ps of setup slack and check setup alone. They sped up the short path from
``wb_line[21]`` too, which shift mode holds to the port's 25 ps.

Fix (``flow/rob_top/route_eco.tcl``). Once the swaps are in, the hook reads
hold in the scenes of both modes and, if the worst is under the flow's 5 ps
margin, repairs hold there and routes the changed cells again.

After. The hook read -5.4 ps at ``u_tracker.port_fold[1]`` after the swaps and
+7.1 ps after the repair, with setup unchanged at +6.1 ps in its session. The
repair kept the 5 ps margin at every endpoint under it, not only at the two that
missed: it inserted 4,282 buffers and resized 45 cells, and the top's hold
buffers rose from 7,865 (5.57% of cell area) to 12,291 (7.99%, under the 10%
limit). By the hold report's classes, the top's scan hops went from 3,871 to
7,838 buffers and its ports from 2,736 to 3,185: after routing, thousands of
scan hops lay between 0 and 5 ps in the hook's extraction. Sign-off hold at SS,
TT and FF is now +50.9, +33.9 and +17.8 ps in both modes. A repair that pads
only the missing endpoints would cost far fewer buffers and leave less margin;
it was not tried.

2. The partitions' scan ends
----------------------------

Failing lines (r10)::

    fail endpoints/shift: 8 endpoints are unconstrained: scan_out[10], scan_out[13], ...

and, in the layout's session, -404.8 ps of setup in shift mode at
``u_channel0/scan_in[2]``.

Diagnosis. The constraints found the partitions by ``is_hierarchical == false``,
which the sign-off's timer gives as ``0``, so the sign-off never set the delays
at their scan pins. The maximum at ``scan_in`` was the partition's own 5 ns
budget, which leaves no room after the die's 5 ns at ``scan_in``.

Fix (``constraints/rob_top.sdc``, ``doc/constraints.rst``). Both values of the
property are accepted. The hops into ``scan_in`` are bounded for setup at 1 ns
after the partition's ``scan_clk`` pin: the r10 partition reads 118 ps from
``scan_in`` to a flop that its clock reaches 206 ps after the pin, at SS.

After, on the r10 layout in a run of its own (``--only sdc,constrained,slack``)::

    FAIL  constrained  19 of 20 items passed
          fail pending/*: nothing fails under the pending row rob_top:constrained: remove the row
    FAIL  sdc          25 of 26 items passed
          fail no_help/shift: u_channel0/scan_out[0], u_channel0/scan_out[1], u_channel0/scan_out[2] and 13 more: set_input_delay on an inner pin replaces the paths that reach it
    OPEN  slack        35 of 36 items passed
          fail hold/shift/FF: -0.037799 ns (at least 0), scan_in[15] to u_channel2/scan_in[3]; 16 of 38831 endpoints miss

The hops into ``scan_in`` were now timed, and the r10 layout had not repaired
them; the r11 layout did (section 1). The r11 whole sign-off gave the same sdc
and constrained lines. The early sign-off that CI runs on the synthesized top
failed on the same sdc item, so a landing with these input delays would fail
(CI trial at ``bb935e4``, exit 2 after 1,202 s).

The input delays on the partitions' ``scan_out`` pins were taken off again
(``f85d5ae``). The views do carry arcs to those pins: to ``scan_out[0]`` from
``clk_port`` and to ``scan_out[3]`` from ``clk_ring``, whose pins take
``scan_clk`` through the top's muxes in shift mode, and to ``scan_out[1]`` and
``scan_out[2]`` from ``clk_mc``, whose pins join the die's ``clk_mcK`` pins,
held at 0 there. The 8 hops from the latter stay unclocked, and
``rob_top:constrained`` stays open. The partition's chains end on flops chosen
by place alone; ending each chain on a ``clk_port`` or ``clk_ring`` flop would
give every ``scan_out`` a clocked arc.

3. One GDS for the partition
----------------------------

Failing line (r10)::

    fail rob_channel: no run of its own has judged this GDS; see 'signoff help levels'

Diagnosis. The flow writes the partition's ``6_final.gds`` again, with new
dates, whenever make passes over its last stage: seen again at 00:15 in this
run with no change to the layout.

Fix (``flow/gds_copy.py``, ``flow/rob_channel/layout.mk``,
``signoff/rob_channel.toml``, ``flow/handoff.mk``). The partition's GDS is
copied with its dates zeroed and left alone while the layout is the same. The
partition's sign-off, the top's merge and the hand-off read that copy. The
r10 ``6_final.gds`` and its earlier copy gave equal copies; a truncated GDS
stops the copy with an error.

After: the partition's sign-off again gave SIGNOFF PASS (27 passed), and the
top's ``levels`` reads ``build/signoff/rob_channel/report.json says PASS``.

4. The scan clock feed and flat timing in shift mode
----------------------------------------------------

Failing lines (r10, own)::

    flat_hold_ss_scan  -30.5 ps in shift mode, mc2_rdata_data[115] to u_channel2/u_return.rdata_data[115]$_DFF_P_/D
    flat_hold_ff_scan  -72.2 ps

Diagnosis. In a flat session at FF, the branch of the scan clock feed to
``u_channel2`` took 84 ps in sign-off, routed as a signal net partly on M2 and
M4, and the partitions' registers took ``scan_clk`` about 47 ps after the top's.
The rest of the miss comes from inside the partition: in shift mode its
``clk_mc`` half takes ``scan_clk`` up to 94 ps after its ``clk_port`` half
(423 to 517 ps at SS in r11, against 398 to 423 ps on ``clk_port`` in func
mode), and the die's ``mcK_*`` inputs count from the top's mean (444 ps).

Fix (``flow/rob_top/cts_finish.tcl``). The feed's nets get the ``clk_port``
feed's type and routing rule before the feed is balanced. The tree step then
read the ``scan_clk`` pins at 248.5 ps against 308.4 ps for the ``clk_port``
pins, and three balance buffers brought them to 308.4 ps.

After: -36.9, -52.1 and -62.1 ps at SS, TT and FF (from -30.5, -58.2 and
-72.2 ps). The partitions' registers still take ``scan_clk`` 52 ps after the
top's on the mean at SS. This is the fourth attempt at these rows; the
next is to balance the partition's two halves on ``scan_clk``.

5. Slew on the routed top
-------------------------

Failing line (r10)::

    fail slew/func/SS: 7 pins over; worst load_slew24030/A 0.4829 ns (at most 0.32)

Diagnosis. The nets that the repair after routing left for their setup slack
run between two slew buffers that the router keeps detouring in the
congestion beside ``u_bank2`` (up to 145% of the tracks near (203, 154) um): in
r11a, 231 and 287 um of wire for spans of 28 and 39 um.

Fix (``flow/rob_top/route_eco.tcl``). Such a net's buffer driver gets
BUFx12f of its flavour first, and a net whose driver is that strong already is
buffered as the others; the threshold swaps after the slew rounds win back
the setup. r11b sized up the two drivers; r11c stopped a round early on a
driver that could not be sized up; r11d buffered that net in a fourth round.

After (r11d): in the hook, one net over 288 ps (389.9 ps) after four rounds,
where each new net was detoured again. In sign-off, 4 pins over at SS: the two
worst are the select net between the roots of the ``clk_port`` and
``clk_ring`` muxes (``_057629_/A1`` 421.3 ps and ``_057369_/A1`` 409.1 ps),
driven by an INVx1 over 134 um. That net is constant in both modes by case
analysis, so the hook's timer reports no slew on it. At TT and FF one pin is
over (``load_slew26913/A``, 358.9 ps).

6. Tool items tried again
-------------------------

``parasitics`` and ``port_buffers`` were tried again in the whole sign-off of
r11 with signoff 1.6d: the same 1,384 channel port nets without parasitics and
the same 1,380 abutted ports. Both rows stay.

Sign-off
--------

Partition, ``signoff run signoff/rob_channel.toml --record`` at ``2e6bfd2``::

    SIGNOFF PASS rob_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top r11d, whole sign-off with ``--record`` (``make signoff-top``) at ``390af6d``::

    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _057629_/A1 0.4213 ns (at most 0.32), _057369_/A1 0.4091 ns (at most 0.32)
    OPEN  parasitics   0 of 3 items passed
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    FAIL  constrained  19 of 20 items passed
          fail pending/*: nothing fails under the pending row rob_top:constrained: remove the row
    FAIL  sdc          25 of 26 items passed
          fail no_help/shift: u_channel0/scan_out[0], u_channel0/scan_out[1], u_channel0/scan_out[2] and 13 more: ...
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
          fail pending/*: nothing fails under the pending row rob_top:levels: remove the row
    SIGNOFF FAIL rob_top (not signed off): 23 passed; failed: slack, sdc, constrained, levels; open: parasitics, electrical

Top r11d, timing checks again with the committed constraints (``--only
sdc,constrained,slack,exceptions,clocks,corners,electrical``) at ``f85d5ae``::

    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _057629_/A1 0.4213 ns (at most 0.32), _057369_/A1 0.4091 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    OPEN  constrained  18 of 19 items passed
          fail endpoints/shift: 8 endpoints are unconstrained: scan_out[10], scan_out[13], scan_out[14], scan_out[17], scan_out[18] and 3 more
    PASS  sdc          26 of 26 items passed

The rows ``rob_top:slack`` and ``rob_top:levels`` are removed from the pending
list, and ``rob_top:constrained`` is open again with this run's attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup at SS, top (sign-off)
     - +30.9 ps
     - +31.0 ps (``wb_data[77]`` into ``u_tracker.port_data[77]``)
   * - Hold at SS, TT, FF, top, func
     - +41.3, +23.7, +9.5 ps
     - +50.9, +33.9, +17.8 ps
   * - Hold at SS, TT, FF, top, shift
     - +29.1, +10.8, -2.4 ps
     - +50.9, +33.9, +17.8 ps
   * - Pins over the slew limit at SS
     - 7, worst 482.9 ps
     - 4, worst 421.3 ps
   * - Flat hold in shift mode at SS, TT, FF (own)
     - -30.5, -58.2, -72.2 ps
     - -36.9, -52.1, -62.1 ps
   * - Flat func setup at SS, hold at FF (own)
     - +30.4, +3.7 ps
     - +27.9, +3.7 ps
   * - ``clk_port`` insertion and skew through the hierarchy
     - 429.4, 62.9 ps
     - 422.9, 56.9 ps
   * - Hold buffers at the top
     - 7,865 (5.57%)
     - 12,291 (7.99%)
   * - SLVT at the top
     - 5.25%
     - 3.04%
   * - Placed cells at the top
     - 71,492
     - 76,089
   * - IR drop at the top, VDD and VSS
     - 0.86%, 1.17%
     - 0.86%, 1.17%
   * - Power on the workload (TT)
     - 57.7 mW
     - 83.35 mW

The own checks ran on the sign-off's outputs (``make signoff-own
SIGNOFF_OWN=...``): every check but flat shift-mode hold passed. Power is back
at r09's figure (83.1 mW); r10's lower figure was not looked into.
