r09: the release run of 1.0
===========================

``make signoff SIGNOFF_RUN=r09`` ran in a clean clone, started at commit
``a9e148a``. Synthesis, the partition's layout and its whole sign-off ran at
that commit. The first pass of the top's sign-off at ``13e33b0`` stopped in
extraction (ODB-0420) on a wire that the layout laid across each channel
port's overlap, and was stopped. The clone then moved to ``a882858``, which
takes the wire out again and changes nothing the partition reads, and the
top's steps ran there (``make signoff-top-steps signoff-own-steps``). The
project's own checks were also run at once on the top's sign-off outputs,
at ``4d95dec``, which lets flat timing pass the channel port nets that have
no top wire (``make signoff-own SIGNOFF_OWN=...``).

Sign-off
--------

``rob_channel``::

    SIGNOFF PASS rob_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``rob_top``, the lines that did not pass::

    OPEN  parasitics   0 of 3 items passed
          fail SS: 1384 of 75842 loaded nets have no or partial parasitics (unrouted or open?): clk_mc0, ...
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 35 pins over; worst rebuffer2708/A 0.6127 ns (at most 0.32), ...
          fail port_buffers: 1380 ports meet logic with no buffer or pad between: mc0_cmd_id[0], ...
    FAIL  constrained  18 of 19 items passed
          fail endpoints/shift: 8 endpoints are unconstrained: scan_out[10], scan_out[13], ...

Lock, size, structure, design, placement, crossings, grid, LVS, slack (36 of
36), corners, equivalence, coverage, bench (20 of 20), RTL, macros, power,
routing, exceptions, clocks, sdc, IR drop, gate simulation (22 of 22),
levels and goals passed. The mutant check passed (30 of 30, and 19 of 20 in control logic, the
survivor being mutant 98 of ``rob_tag_state``). DRC passed on the deck's 154
windows, and the top's verdict was::

    SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: constrained; open: parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top drew 83.1 mW on the workload. ``constrained``
failed with no row in ``signoff/pending`` at run time; the row was added
after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rob_channel``
     - ``rob_top``
   * - Setup at SS (func)
     - +202.8 ps
     - +1.0 ps, ``wb_line`` into ``u_tracker.port_fold[0]``
   * - Hold at SS, TT, FF (func)
     - +33.2, +16.7, +3.6 ps
     - +38.7, +27.1, +13.3 ps
   * - Hold at SS, TT, FF (shift)
     - +29.0, +16.7, +3.6 ps
     - +38.7, +27.1, +12.8 ps
   * - Static IR drop
     - 0.25%
     - 0.86% VDD, 1.17% VSS
   * - Placed cells
     - 24,931 (57.9% utilization)
     - 76,832 in the final DEF (floorplan check), 72,352 counted by the SLVT check
   * - Hold buffers (own check)
     - 3,180, 5.56% of cell area
     - 7,770, 5.39% (11,961 and 8.42% in r07)
   * - SLVT share (own check)
     - 1.93%
     - 3.44%

Own checks
----------

Flat timing of the top over its four partitions met setup and hold at SS,
TT and FF in func mode (worst setup +0.5 ps at SS on the same ``wb_line``
path, worst hold +3.7 ps at FF inside a partition), with ``clk_port``
insertion 425.0 ps and skew 57.3 ps through the hierarchy, partition skew
13.5 ps and ``clk_mc`` insertion 295.2 ps. The scan shift and four-state
reset simulations, the floorplan checks, the hold-buffer and SLVT shares
and the clock-path slew check passed. Shift mode missed hold::

    flat_hold_ss_scan  -222.3 ps (limit 0) in shift mode, mc0_rdata_data[115] to u_channel0/u_return.rdata_data[115]$_DFF_P_/D
    flat_hold_tt_scan  -164.8 ps (limit 0) in shift mode, mc3_rdata_data[115] to u_channel3/u_return.rdata_data[115]$_DFF_P_/D
    flat_hold_ff_scan  -130.7 ps (limit 0) in shift mode, mc3_rdata_data[115] to u_channel3/u_return.rdata_data[115]$_DFF_P_/D

The hold report (``doc/hold_report.rst``) puts 1,875 endpoints at SS in the
class from the top into the partitions, and also shows chain ends at
-187.7 ps (4 endpoints) and reset ports at -129.7 ps in shift mode. The
partitions' registers see ``scan_clk`` from 453 to 695 ps at SS (mean 603),
the top's from 414 to 479 ps (mean 444). The misses are the case P4 of the
plan's review: with each partition's
``scan_clk`` now meeting its ``clk_port`` pin, the partition's
controller-facing half sees ``scan_clk`` about 220 ps after the top's mean,
from which the shift-mode budgets of ``mcK_*`` count, and these nets lie on
the partitions' pins, where the top can add no buffer. They end on D inputs,
which carry nothing while ``scan_enable`` is 1, but the limits hold every
port in shift mode. The next step is to repair the partition's ``mc_*``
inputs in shift mode against that offset.

Against r07
-----------

The hold buffers at the top fell from 11,961 (8.42%) to 7,770 (5.39%): on
scan hops from 7,333 to 3,667, on port paths from 3,986 to 2,690, from the
partitions into the top from 139 to none (``doc/hold_report.rst``). Setup at
SS went from a -11.0 ps miss in flat timing (r07) to +0.5 ps, and from
+60.9 ps at r08 to +1.0 ps in sign-off, which the 132 port buffers and the
25 ps port hold margin took. Func-mode hold stays met at every corner, and
shift-mode hold across the boundary from the partitions into the top, which
missed by 61 to 80 ps in r07, is met; the miss moved to the controller ports
into the partitions.

Hand-off
--------

``make handoff`` in the clean clone, after the sign-off, wrote all 25 views
with their manifest in 7 minutes 50 seconds: both levels' GDS, LEF,
netlists, SPEF for SS, TT and FF, SDC for func and shift written from the
constraints, the partition's and the top's Liberty for each corner, the hold
report and both sign-off reports. It was pointed at the hold report of the
separate own-check folder; its default now points where ``make signoff``
writes that report.
