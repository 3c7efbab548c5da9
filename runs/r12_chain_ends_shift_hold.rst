r12: the partition's chain ends, hold on its controller side in shift mode, and the scan_mode nets
================================================================================================

Run r12 took up three of the items that run r11 left open: the eight die
``scan_out`` pins that the top's sign-off found unconstrained, the flat
shift-mode hold misses on the die's controller inputs, and the slew on the
``scan_mode`` select net of the root clock muxes. Both levels were laid out
again in the working tree: the partition from its scan stitch on, the top from
its clock tree on, with the floorplan and placement of runs r09 and r10 (the
stitch of the top is unchanged, and so are its placement's inputs). A build
from a clean checkout runs every stage again.

The run went through these layouts:

- r12a: the partition with the new chain ends and the shift-mode hold on its
  ``mc_*`` inputs, and the top laid out on it from its clock tree on. The
  first cut of the chain ends was dropped before routing (section 1). The
  top's repair after global routing failed on congestion (section 4).
- r12b: the same top, with the last step of setup repair left out at global
  routing: routed, timing and electrical checks of the sign-off
  (``--only slack,electrical``), and the project's own checks. The flat
  figures that the commit messages give as r12a were measured on this layout.
- r12c: the partition again, with ``rst_mc_n`` kept too (section 2); whole
  sign-off with ``--record``.
- r12d: the top on r12c with more hold asked of the paths into the
  partitions in shift mode; dropped (section 5).
- r12e: the top on r12c with the committed flow up to detailed routing: its
  whole sign-off (stopped after its timing checks) read -3.5 ps of setup at
  SS (section 7).
- r12f: r12e with the threshold swaps after fill (section 7); whole sign-off
  with ``--record`` at ``d940423``, and the project's own checks.

Sign-off command: signoff 1.6d, as in r10 and r11.

1. The partitions' scan ends (constrained, third attempt)
---------------------------------------------------------

Failing line (r11, with the committed constraints)::

    fail endpoints/shift: 8 endpoints are unconstrained: scan_out[5], scan_out[6], scan_out[9], ...

Diagnosis. A partition's view carries the arc to each ``scan_out`` from the
clock pin of the tree whose flop ends the chain. The stitch cut the ordered
flops into four equal chains, and two of them ended on ``clk_mc`` flops, whose
pins join the die's ``clk_mcK`` pins, held at 0 in shift mode.

Fix (``flow/scan_stitch.tcl``, ``flow/rob_channel/config.mk``). The stitch
takes ``SCAN_END_TREES`` (``clk_port clk_ring`` for the partition, unset for
the top): the other trees' flops are shared out first, and each chain ends on
a run of one named tree. A first cut ran the last chain from ``clk_port`` into
``clk_ring``, which have no paths between them and so no exception; the
partition's repair after the tree read -160.3 ps of setup at SS from that
chain's lockup latch into ``u_config_node.out_valid``. The committed cut gives
each named tree whole chains: three chains end on ``clk_port`` and one on
``clk_ring``, each behind a run of ``clk_mc`` flops and one lockup latch, so
every chain crosses only from ``clk_mc``, which the constraints bound. The
partition now has four lockup latches (two before) and 9,442 um of hops (9,298
with the old cut on this placement).

After: every ``scan_out`` arc of the partition's slow view starts at
``clk_port`` or ``clk_ring``. The top's sign-off result is in the sign-off
section below.

2. Hold on the controller side in shift mode (flat timing, fifth attempt)
-------------------------------------------------------------------------

Failing lines (r11, own)::

    own: FAIL flat_hold_ss_scan  -36.9 ps (limit 0) in shift mode, mc2_rdata_data[115] to u_channel2/u_return.rdata_data[115]$_DFF_P_/D
    own: FAIL flat_hold_ff_scan  -62.1 ps (limit 0) in shift mode, mc2_rdata_data[115] to u_channel2/u_return.rdata_data[115]$_DFF_P_/D

Diagnosis, from flat sessions on the r11 layout. In shift mode the die's
``mcK_*`` inputs count from the top register nearest the mean of the top's
registers (444.0 ps at SS, mid-way between early and late). The partitions'
registers take ``scan_clk`` later: their ``clk_port`` half at 481 ps on the
mean, their ``clk_mc`` half at 510 ps and their ``clk_ring`` half at 424 ps,
so the partition's own mean stands 52 ps after the top's. On top of that, the
reference register's early arrival passes the root clock mux
``_057629_`` (OA222), where ``scan_clk`` enters at two pins: 62.8 ps on the
early arc against 109.4 ps on the late one at SS, and the capture path, on the
partitions' own feed, shares no pin with it to credit. The partition alone
read +78.1 and +22.8 ps on these inputs at SS and FF; flat timing read -36.9
and -62.1 ps, 115 and 85 ps apart. The die's pins lie on the partition's pins,
so the top has no room for a buffer on these nets.

Fix (``flow/rob_channel/timing_modes.tcl``, ``flow/rob_channel/config.mk``).
The partition's repair session lowers the minimum delays of its ``mc_*``
inputs in shift mode so that they keep 100 ps of hold, as it does for the
boundary in func mode; the sign-off constraints are unchanged. The margin is
set by FF, where the same buffers delay least. With the ``mc_*`` inputs alone
(r12a partition, r12b top), flat timing read +14.4 ps on them at FF, but
``rst_mc1_n`` into the first stages of both of ``u_channel1``'s reset
synchronizers read -30.1 ps at FF and -12.6 ps at TT: that pin, too, lies on
the die's ``rst_mcK_n`` pin. r12c keeps ``rst_mc_n`` as well: 150 inputs,
3,313 hold buffers at the tree step (3,300 with the ``mc_*`` inputs alone, 2,854
in r11) and 347 after global routing.

On the r12b top, flat timing in shift mode at FF also read -4.7 ps from
``u_dispatch.g_output[1].wdata_q[110]`` into
``u_channel1/u_ingress.wdata_data[110]`` (+4.5 ps in r11). The launching
register takes ``scan_clk`` through the root mux's early arc, and the capture
register through the partition's own feed, so flat timing credits 2.3 ps of
common path where the top's session, which clocks the partition at its
``clk_port`` pin behind the same mux, credits 45.6 ps (placement estimate at
FF). Section 5 gives the attempt to ask that much more hold of these paths.

After: see the own checks below.

3. Slew on the scan_mode nets (electrical, fifth attempt)
----------------------------------------------------------

Failing line (r11)::

    fail slew/func/SS: 4 pins over; worst _057629_/A1 0.4213 ns (at most 0.32), _057369_/A1 0.4091 ns (at most 0.32)

Diagnosis. ``scan_mode`` is held by case analysis in both modes, so the
repair's timer gives its nets no slew, while sign-off limits it.

Fix (``flow/rob_top/route_repair.tcl``). After the slew repair at global
routing, the nets from the ``scan_mode`` port through its buffers and
inverters are repaired alone, in func mode with the case analysis lifted: 8
nets and 13 buffers in r12e.

After (r12b, ``--only slack,electrical``): no ``scan_mode`` pin over the
limit. The six pins that were over all lie on nets between two slew buffers
of the repair after detailed routing, between x = 172 and 214 um, beside the
channel between ``u_bank2``, ``u_bank3`` and ``u_channel2`` where the global
route reports 3,325 nets across an edge of 3,476 tracks: spans of 38 to 45 um
routed over 206 to 290 um, the worst ``load_slew20283/A`` at 576.9 ps.

4. Congestion after the repair at global routing
------------------------------------------------

Failing line (r12a)::

    [ERROR GRT-0232] Routing congestion too high.

Diagnosis. After the hold rounds, with setup met, the last step of setup
repair added 18,335 buffers (2.8% of area; 302 without it), mostly against
crosstalk over the partitions, which no limit asks for. The incremental route
then left an overflow of 36,562 (9,640 in r11) and failed.

Fix (``flow/rob_top/route_repair.tcl``): the repair after global routing
leaves out that step. r12b and r12e routed from an overflow of 9,966 and 9,691.

5. More hold asked of the paths into the partitions (r12d, dropped)
-------------------------------------------------------------------

Tried: in the top's shift mode, the partitions' ``clk_port`` and ``clk_ring``
pins took 50 ps more of hold uncertainty in the repair sessions only, so that
the top's repair would keep about the common path that flat timing does not
credit. The tree step and the repair after global routing then left
``u_tracker.port_fold[3]`` at -61.8 and -40.3 ps of hold (with the die port's
25 ps margin), and the hook after detailed routing at -35.4 ps. Without the
added uncertainty, on the same partition (r12e), the same steps left it at
-61.9, -42.4 and -33.6 ps, so the uncertainty was not the cause; it was taken
out again since its cost (more buffers on the paths into the partitions) had
no measured gain.

6. The wb_line paths into u_tracker.port_fold
---------------------------------------------

The repair after the tree and after global routing could not meet hold at
``u_tracker.port_fold`` in shift mode at FF on r12d and r12e (RSZ-0064, and
RSZ-9487: setup repair did not win the slack back). The paths run from
``wb_line`` through two full adders; their setup at SS in func mode is among
the worst of the top (+25.1 ps in flat timing on r12b), and their hold in
shift mode counts from the ``wb_*`` reference register, whose early arrival
takes the root mux's fast arc while the capture takes its slow one, with no
common path credited between an input's reference and its capture. In r11
and r12b the same repair ended at +0.7 and +0.9 ps there (with the port's
25 ps margin); on r12c's views the tree step left it 26 ps worse (-61.9
against -35.7 ps) with setup 24 ps better (+67.0 against +43.4 ps).

7. Setup after fill
-------------------

Failing line (r12e, whole sign-off, stopped once the timing checks had run)::

    fail setup/func/SS: -0.00354 ns (at least 0), wb_data[75] to u_tracker.port_data[75]$_DFF_P_/D; 13 of 39439 endpoints miss, by 0.02032 ns in all

Diagnosis. The path is the port and nine hold buffers, which shift mode
needs at FF. The threshold swaps in the hook after detailed routing aim at
10 ps on that hook's extraction and leave hold buffers alone; they left +8.0
ps there, 11.5 ps more than the sign-off's extraction read.

Fix (``flow/rob_top/final_eco.tcl``, ``flow/rob_top/finish.mk``). A hook
before the final report swaps again on the filled database, aiming at 25 ps:
SLVT for logic, the next faster flavour for a hold buffer, and only cells whose
paths keep 15 ps of hold in every scene of both modes. The footprints and
pins stay, so no wire changes, and a change of the hook reruns only the
final stage. A first version checked hold at the hold buffers' endpoints
only, swapped 884 cells and took ``u_tracker.port_fold[2]`` from -33.6 to
-45.9 ps of hold in its session (with the ports' 25 ps margin), through the
full adders that the setup paths share. The committed one swapped 730 cells
and kept 356 for their hold: setup +12.0 ps in its session, at
``u_tracker.port_fold[1]``, hold unchanged.

After: the whole sign-off below.

Sign-off
--------

Partition r12c, ``signoff run signoff/rob_channel.toml --record`` at ``03700d6``::

    SIGNOFF PASS rob_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +120.9 ps at SS (+202.8 in r11: the ``mc_*`` inputs now carry their
shift-mode hold buffers in func mode too), hold +35.3, +19.4 and +6.2 ps at
SS, TT and FF, 25,601 placed cells, 58.9% utilization.

Top r12f, whole sign-off with ``--record`` (``make signoff-top``) at ``d940423``::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 1 pins over; worst load_slew38879/A 0.3866 ns (at most 0.32)
          fail port_buffers: 1380 ports meet logic with no buffer or pad between: mc0_cmd_id[0], ...
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN rob_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +2.6 ps at SS; hold +39.1, +16.3 and +3.6 ps at SS, TT and FF; power
83.87 mW; static IR drop 1.17%; mutants 30 of 30 and 19 of 20; 77,786 placed
cells. The remaining slew pin, ``load_slew38879/A`` (386.6 ps), is again a
net between two slew buffers of the repair after routing, 40 um apart and
routed over 227 um beside the channel between ``u_bank2``, ``u_bank3`` and
``u_channel2``. ``constrained`` passes, and its pending row is removed.
``parasitics`` and ``port_buffers`` were tried again: the same 1,384 nets and
1,380 ports.

Own checks on r12f (``make signoff-own``), against the pending rows as
committed::

    flat_setup_ss_cross  -60.0 ps (limit 0) in func mode, scan_in[5] to u_channel0/u_return_fifo.g_entry[9].value[59]$_DFF_P_/SI  [listed]
    flat_hold_ff_scan  -7.5 ps (limit 0) in shift mode, wb_line[21] to u_tracker.port_fold[3]$_DFF_P_/D  [listed]
    make signoff: OPEN, every miss is pending (flat_setup_ss_cross flat_hold_ff_scan)

The rest pass: flat shift-mode hold +26.5 and +6.0 ps at SS and TT, flat
func-mode setup +0.9 ps on the other paths at SS and hold +6.2 ps at FF,
``clk_port`` insertion 431.4 ps and skew 54.9 ps, hold buffers 6.86% of the
partition's cell area and 9.05% of the top's (7.99% in r11), SLVT 1.65% and
2.67%, scan shift and four-state reset. The rows ``flat_hold_ss_scan``,
``flat_hold_tt_scan`` and ``hold_tt_shift`` are removed.

``flat_setup_ss_cross`` is new. The hop from ``scan_in[5]`` into
``u_channel0/scan_in[1]`` carries 22 hold buffers at the top and 4 in the
partition, 990 ps at SS against the func-mode bound of 941 ps (+27.9 ps in
r11 and +0.7 ps on r12b). The top's constraints hold that hop in shift mode
to the partition's mean latency at SS (215.2 ps) at every corner, so the
repair pads it for FF, where about 134.5 ps would serve, and the chain now
starts on a ``clk_mc`` flop, which the partition pads a little more. The
next is to hold the hop to the fast corner's latency, which the same buffers
meet at the slower corners.

``flat_hold_ff_scan`` moved from the controller inputs (-62.1 ps) to the
``wb_*`` ports into ``u_tracker.port_fold`` (-7.5 ps, the path of section 6).
The next is to pad those ports' own input branches, which share no cell with
the slower paths into the same registers.

The routed top is in ``doc/pictures/rob_top_routed.png`` and the hold report
in ``doc/hold_report.rst``, both from r12f.
