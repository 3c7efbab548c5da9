What sets the hold margin
=========================

Hold in ``rob_top`` is decided by where each register takes its clock, not by
long wires. The figures below come from ``make hold-report`` on the databases
of run r07, with the router's extraction for the top and the partition's
sign-off parasitics, and are tabulated in the document "Hold by path class".
The partition's three corner files hold the same extraction, so the corners
differ there only by their cell libraries.

The memories take ``clk_port`` from taps ahead of the registers that drive
them, and every SRAM input needs 50 ps of hold at every corner, because the
macros have only a typical view. In func mode the macro clock pins see the
edge 60 ps before the mean of the top's registers at SS (347 against 407 ps),
43 ps before it at TT and only 34 ps before it at FF, since the lead is made
of tree buffers that speed up with the corner while the 50 ps does not. Paths
into the macros therefore keep +112.9 ps at SS but +19.9 ps at FF, where the
worst one (``accept_row[40]`` into the tag table's ``wdata_in[40]``) gets
almost no lead, and its 71 ps of clock-to-output and inverter delay alone
covers the hold. Only 173 top buffers sit on macro pins. Paths out of the
macros keep more than 100 ps at every corner behind the 218 ps access.

In func mode the partitions' ``clk_port`` pins lead the top's registers by the
partition's own tree latency (220 ps at SS), so both sides of the boundary see
the edge together. The balance is struck at SS. The partitions' registers come
16 ps after the top's mean at SS and 28 ps after it at FF (267 against 240
ps), which is why the partition repairs its ``top_`` and ``mc_`` ports to 20
ps. Across the boundary func-mode hold keeps +37.2 ps from the partitions and
+24.0 ps into them at FF.

In shift mode in run r07, ``scan_clk`` reached each partition straight through
its own ``scan_clk`` pin, which the top's balancing of the ``clk_port`` feed
did not cover. At SS the partitions' registers saw the edge from 387 ps and
the top's from 506 ps. The worst path from a partition into the top
(``top_ret_beat[1]`` of ``u_channel1`` into ``capture_beat[3]``) was launched
at 430 ps and captured at 627 ps, and missed by 61.3 ps. Since r07 the layout feeds the
partitions' ``scan_clk`` pins from a buffer of their own at the clock root,
balanced against their ``clk_port`` pins in shift mode (see below). The shift-mode port
constraints add the rest. Every port has a minimum delay of 0 at
``scan_clk``'s mean arrival, which gave -80.0 ps at ``host_cpl_data[44]`` at
FF. These misses end at a flop's D input or at a functional port. With
``scan_enable`` at 1 the flops take SI, so the D inputs carry nothing in shift
mode, and they would matter only for a capture cycle on ``scan_clk``, which
the modes of this design do not define. The one shift-mode miss on a real scan
path is at the chain ends, where two paths to ``scan_out`` miss by up to 31.4
ps at FF against the same zero minimum delay. The Gray-coded counters between
``clk_port`` and ``clk_ring`` show the same effect as the D inputs. Their hold
is cut in func mode, but in shift mode both trees run on ``scan_clk``, and
each of their bits took 15 or 16 buffers.

Of the top's 11,961 hold buffers, 7,333 (4.91% of the cell area) sit on scan
hops and 3,986 (3.05%) on port paths. Only 139 (0.10%) sit on paths from the
partitions into the top, so shift-mode paths across the boundary do not
explain the count. The port buffers, the boundary buffers and 242 of the 330
buffers inside the top are needed in shift mode alone. The scan-hop buffers
are needed equally in both modes, because a hop sees the same tree in either.
The func-mode check of SI is as idle as the shift-mode check of D, but the
shift-mode check of the same hop needs the same buffers. The chains are
ordered by place within each tree, so 12,216 of the top's 18,142 hops join
flops on different clock leaves. Every buffered hop that could be traced
between two flops (7,194 of the 7,333 buffers) is one of them. In the
partition, 1,254 of its 3,502 buffers sit on scan hops, and the 2,177 on paths
through its ``top_`` and ``mc_`` pins are needed in shift mode alone.

In run r09 (``doc/hold_report.rst``) the partitions' ``scan_clk`` pins meet
their ``clk_port`` pins within 5 ps, and the chains are ordered by clock
leaf. Paths from the partitions into the top keep +106.1, +54.8 and +29.7 ps
in shift mode at SS, TT and FF, and the top's hold buffers fell to 7,770
(5.39%), 3,667 of them on scan hops and 2,690 on port paths. What now sets
shift-mode hold is the partition's own tree: from its ``scan_clk`` pin the
controller-facing half is reached about 220 ps after the top-facing half
(453 to 695 ps at SS against the top's 414 to 479 ps), so paths from the
top into the partitions, and the ``mcK_*`` inputs that count from the top's
mean arrival, miss by up to 222.3 ps at SS. In func mode the margins are set
by the partitions' tap (the ``clk_port`` half 12 ps after the top's mean at
SS, 24 ps at FF), by the memories' tap lead against their 50 ps hold (+23.1
ps into the macros at FF) and by the 25 ps that repair keeps on the die's
ports.

Since run r19 the constraints drop hold in shift mode on the paths from every
register to a scan flop's D input, for the reason given above: with
``scan_enable`` at 1 the flop takes SI. The kit's ``SDFHx1`` view still
carries one hold arc on D without a condition, which is why the timer had
checked these paths at all (``doc/constraints.rst``). Paths from the die's
and the partitions' ports to D inputs keep their check, so the pads on the
die's inputs stay. Flat timing now reports the scan hops (SI inputs,
lockup latches, chain ends and macro pins) as a class of their own, and the
document "Hold by path class" gives them a row.
