r13 and r14: the scan hops into the partitions, pads on the die's inputs, and the fold's shared hold buffers
========================================================================================================

Runs r13 and r14 took up the two own checks that run r12 left open
(``flat_setup_ss_cross`` and ``flat_hold_ff_scan``) and then the setup miss
that r13's layout brought at the top's sign-off. The partition is r12c's,
unchanged. The top was laid out again from its clock tree on, with the
floorplan and placement of runs r09 and r10; a build from a clean checkout
runs every stage again.

- r13: the top with the scan hops into the partitions held to the fast
  corner's latency (section 1) and pads on the die's inputs after the hold
  repair (section 2); whole sign-off with ``--record`` at ``5b5ed8c``
  (``make signoff-top``; the route stage ran twice, since a hook had been
  edited while the first layout was under way, and gave the same figures).
- r14a: r13 with 15 ps of hold on the die's ports and the swaps after fill
  tried against hold (section 3), laid out in a folder of its own with 6
  threads beside r13's sign-off: sign-off ``--only slack,electrical`` and
  flat sessions.
- r14: the same committed flow in the build folder with 8 threads, whose
  repair and swap figures match r14a's line for line; whole sign-off with
  ``--record`` at ``6d5ea99`` and the own checks.

Sign-off command: signoff 1.6d, as in r10 to r12. The flat figures of r13 and
r14a below come from flat sessions that load the own check's script
(``checks/flat_load.tcl``) on the sign-off's netlist and extraction and report
the worst paths by group and the worst path from each ``wb_*`` and ``host_*``
input; the own checks themselves ran on r14 only.

1. The hops into the partitions' scan_in (flat_setup_ss_cross, second attempt)
-------------------------------------------------------------------------------

Failing line (r12f, own)::

    own: FAIL flat_setup_ss_cross  -60.0 ps (limit 0) in func mode, scan_in[5] to u_channel0/u_return_fifo.g_entry[9].value[59]$_DFF_P_/SI

Diagnosis (run r12's record, own checks). The hop from ``scan_in[5]`` into
``u_channel0/scan_in[1]`` carried 22 hold buffers at the top: the top's
shift-mode constraints held each hop into a partition's ``scan_in`` to the
partition's mean latency at SS (215.2 ps) at every corner, where FF needs
134.5 ps, so the repair padded it for about 80 ps more at FF than the
partition needs.

Fix (``constraints/rob_top.sdc``, section "Partitions' chain heads";
``doc/constraints.rst``). One figure serves every corner, since one set of
constraints is read at all of them, and the FF figure now serves. The hop's
delay and the partition's latency scale alike from FF to SS (1.6 times for
the latency), and flat timing checks the hop against the partition's own
flops at each corner.

After (r13, flat): the worst path from ``scan_in`` in func mode at SS is
+262.9 ps (``u_channel3/u_atomic.slot_operand[214]``); the hop of the failing
line reads +284.4 ps. In shift mode the hops into the partitions hold +72.8 ps
or more at FF. r14a: +283.3 ps at SS in func mode.

2. Pads on the die's wb and host inputs (flat_hold_ff_scan, sixth attempt)
---------------------------------------------------------------------------

Failing line (r12f, own)::

    own: FAIL flat_hold_ff_scan  -7.5 ps (limit 0) in shift mode, wb_line[21] to u_tracker.port_fold[3]$_DFF_P_/D

Diagnosis, from flat sessions on r12f: ten ``wb_line`` inputs missed hold in
shift mode at FF (-7.5 to -0.4 ps), each into ``u_tracker.port_fold``, while
the worst setup at SS in func mode from the same ports was +13.8 to +88.3 ps
(+88.3 ps from ``wb_line[21]``, into ``u_tracker.port_line[21]``). The hold repair after detailed routing pads at endpoints,
and the fold's D pins had no setup room at SS; each port's own branch into the
fold has more.

Fix (``flow/rob_top/route_eco.tcl``, after the hold repair there). Each input
``wb_*`` or ``host_*`` port whose loads behind its port buffer miss hold gets
``BUFx2_ASAP7_75t_R`` buffers before those loads, one at a time, until they
meet the flow's own hold margin (counted without the ports' extra margin),
while every such load keeps 15 ps of setup; a buffer that takes a load under
that floor is taken out again. The buffers are placed and routed as the other
repairs of that hook are. Tried first in a session of its own on r12f's
routed database: a buffer gained about 13 ps of hold at FF and cost about 30
ps of setup at SS.

After (r13): 23 buffers on 18 of the 30 ports under the target (the other 12 had
no setup room for one); the session's worst hold went from -38.5
to -25.7 ps (with the ports' 25 ps margin). Flat timing in shift mode at FF:
every ``wb_line`` path +1.9 ps or more (``wb_line[9]``); the worst path is now
-2.2 ps from the top into ``u_channel1/u_ingress.command_data[80]``, a top to
partition path of the class that run r12's record (section 2) describes, at
+4.5 ps in r11 and -4.7 ps on r12b.

3. Setup into u_tracker.port_fold (the top's slack, first attempt)
------------------------------------------------------------------

Failing line (r13, whole sign-off)::

    fail setup/func/SS: -0.007161 ns (at least 0), wb_line[33] to u_tracker.port_fold[3]$_DFF_P_/D; 1 of 39439 endpoints miss, by 0.007161 ns in all

Flat timing on r13 read -11.3 ps there at SS in func mode, and +17.5 ps of
hold at FF in shift mode on the same port.

Diagnosis, from the path in the final database's session: the port buffer
(46.7 ps), a full adder left in RVT (117.8 ps), a second full adder in SLVT
(56.9 ps), and four hold buffers at the D pin of ``u_tracker.port_fold[3]``
(144 ps at SS). The D pin's hold buffers serve every ``wb_line`` path into
that register, and were put there by the repair after the tree and after
global routing, which asked 25 ps of hold of the die's ports
(``TOP_PORT_HOLD``). The swaps after fill left the adder in RVT: they kept any
cell whose paths had less than 15 ps of hold counted with that 25 ps margin,
644 cells in r13.

Fix (``flow/rob_top/cts.mk``, ``flow/rob_top/final_eco.tcl``). The ports keep
15 ps of hold, so the repair puts less delay at the fold's shared D pins, and
the ports whose fast paths then miss are padded on their own branches
(section 2). The swaps after fill count hold without the ports' extra margin,
and each swap is tried and kept only where the cell's paths keep the flow's
hold margin of 5 ps afterwards. A trial of the swap change alone on r13's
filled database left the session's setup at +3.7 ps at
``u_tracker.port_fold[3]``, as before (735 swaps, 30 cells kept), since the
hold buffers at the D pin stayed.

After (r14a and r14): the hook's pads took 20 buffers on 17 ports, and the
session's worst hold went from -25.2 to -6.8 ps (with the ports' 15 ps
margin); the swaps after fill took 471 cells and kept 22: setup +20.3 ps in
that session. r14a's sign-off (``--only slack,electrical``): setup +6.2 ps at
SS, from ``wb_line[38]`` into ``u_tracker.port_fold[2]``; hold +46.3, +32.2
and +18.5 ps at SS, TT and FF. Flat timing on r14a: +5.2 ps at SS in func
mode at the top (``u_tracker.port_fold[2]``), and in shift mode +1.6 ps at FF
(``u_channel1/u_ingress.command_data[80]``), +19.5 ps at TT; every
``wb_line`` path +11.3 ps or more at FF.

4. Slew after routing (electrical, not worked on)
--------------------------------------------------

No change was made for the slew pins. They follow the layout of each run: r13
left 2 pins over the limit at SS (``load_slew58025/A`` 472.5 ps and
``load_slew58023/A`` 399.3 ps), r14a 1 pin (``load_slew32479/A``, 351.1 ps),
again nets between the slew buffers of the hook after detailed routing, which
the router detours in the crowded channels.

Sign-off
--------

Top r13, whole sign-off with ``--record`` at ``5b5ed8c``::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   6 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.007161 ns (at least 0), wb_line[33] to u_tracker.port_fold[3]$_DFF_P_/D
    SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: slack; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold +44.3, +32.5 and +12.1 ps at SS, TT and FF; power 83.70 mW; IR drop
1.17%; 76,877 placed cells.

Top r14, whole sign-off with ``--record`` at ``6d5ea99`` (``make signoff-top``)::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 1 pins over; worst load_slew32479/A 0.3511 ns (at most 0.32)
          fail port_buffers: 1380 ports meet logic with no buffer or pad between: mc0_cmd_id[0], ...
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN rob_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.2 ps at SS (``wb_line[38]`` into ``u_tracker.port_fold[2]``); hold
+46.3, +32.2 and +18.5 ps at SS, TT and FF; power 83.69 mW; static IR drop
1.17%; mutants 30 of 30 and 19 of 20; 77,047 placed cells. ``parasitics`` and
``port_buffers`` were tried again: the same 1,384 nets and 1,380 ports. The
sign-off took 4,352 s.

Own checks on r14 (``make signoff-own``), with the rows ``flat_setup_ss_cross``
and ``flat_hold_ff_scan`` taken out of ``signoff/pending`` before the run::

    own: PASS flat_setup_ss_cross  +150.9 ps (limit 0) in func mode, mc0_wdata_ready to u_channel0/u_scheduler.mc_wdata_data[83]$_DFFE_PP_/D
    own: PASS flat_setup_ss_top  +5.2 ps (limit 0) in func mode, wb_line[38] to u_tracker.port_fold[2]$_DFF_P_/D
    own: PASS flat_hold_ff_scan  +1.6 ps (limit 0) in shift mode, u_dispatch.g_output[1].operand_q[80]$_DFF_P_/QN to u_channel1/u_ingress.command_data[80]$_DFF_P_/D
    own: PASS hold_buffers_top  8.65% of cell area (limit 10%), 13144 buffers of 1069.2 um2
    make signoff: PASS

Every own check passes: flat timing at SS, TT and FF in both modes (the
others: func setup +68.7 ps or more outside the top's own paths at SS, func
hold +6.2 ps at FF; shift hold +35.3 and +19.5 ps at SS and TT),
``clk_port`` insertion 430.6 ps and skew 53.2 ps, ``clk_mc`` insertion
291.8 ps, hold buffers 6.86% of the partition's cell area and 8.65% of the
top's (9.05% in r12), SLVT 1.65% and 2.50%, hold at TT +19.5 ps in both
modes, scan shift and four-state reset. Both flat rows are closed.

What stays open is ``electrical`` (1 slew pin at 351.1 ps and the
``port_buffers`` tool item) and ``parasitics`` (a tool item), each in
``signoff/pending`` with its attempts. The slew pin was not worked on in
these runs; the next is still to ease the congestion in the channels where
the router detours the repair's nets.

The routed top is in ``doc/pictures/rob_top_routed.png`` and the hold report
in ``doc/hold_report.rst``, both from r14.

Clean checkout (r15)
--------------------

``make signoff SIGNOFF_JOBS=8 LAYOUT_CORES=8`` from a clean clone at
``74abe0b`` (the records above and the README), with an empty build folder,
took 133 minutes: synthesis 24 s, the partition's layout 271 s and sign-off
1,336 s, the top's layout from synthesis on 1,439 s and sign-off 4,562 s, the
own checks about 6 minutes. The top's repair, pad and swap figures match
r14's line for line (overflow 8,926 before rerouting; 20 pad buffers; 471
swaps, setup +20.3 ps in the hook's session), and so do the sign-off's::

    SIGNOFF PASS rob_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rob_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
    make signoff: OPEN, every miss is pending (top_signoff)

Both levels passed their ``record`` check against ``runs/signoff.csv``: setup
+120.9 and +6.2 ps, hold +6.2 and +18.5 ps, 25,601 and 77,047 placed cells.
Every own check passed, with the figures of r14 (flat shift-mode hold at FF
+1.6 ps, flat func-mode setup at SS +5.2 ps at the top, top hold buffers
8.65%).
