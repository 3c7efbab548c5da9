r07: the top routed on the routed partition, and its first whole sign-off run
=============================================================================

The top was placed, stitched, given its clock tree, repaired in both modes,
routed and merged into a GDS with the routed partition's views (r05): LEF,
GDS and one Liberty view each for SS, TT and FF. The die grew to
348 x 214.24 um for the larger partitions and the 40 um band above the banks
that r06 asked for. The settings are those of commit ``6898074``, and the
netlist is that of the RTL frozen at ``f0fe834``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - registers at 414 to 478 ps at SS (mean 441, skew 65), 243 to 286 ps at
       FF; partition pins 211 to 228 ps ahead of their neighbouring
       registers at SS, banks 63 to 82 ps ahead, tag table 58 and 63 ps
   * - Global route
     - overflow 68 on M2 and M4
   * - Repair after global route
     - 5,666 hold buffers in both modes, setup +0.75 ps
   * - Detailed route
     - 8 violations after 5 rounds, all shorts of ``rst_mcK_n`` with the
       partitions at the die edge
   * - Routed top
     - 75,571 cells: 62,520 logic, 1,090 clock, 11,961 hold buffers
       (1,034 um2, 8.4% of 12,283 um2); SLVT 2.1%
   * - Router's extraction
     - ``clk_port`` setup +2.4 ps, hold +1.45 ps; ``mcK_*`` hold into the
       partitions -168 ps (SS) and -143 ps (FF); IR drop 0.68% VDD and
       0.88% VSS

The whole ``signoff run signoff/rob_top.toml`` ran on this layout and gave
SIGNOFF FAIL. Lock, design, bench, coverage, placement, grid, macros, gate
simulation (22 of 22), mutants, DRC (all 154 windows, in 79 minutes) and the
level check passed, and size stayed open. Parasitics,
slack, clocks, electrical, sdc, exceptions, constrained, corners, power and
ir did not run, because extraction stops on the four ``rst_mcK_n`` nets::

    [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

Each ``rst_mcK_n`` die pin lies on its partition's ``rst_mc_n`` pin at the
die's lower edge, as every channel pin does, and the top's own reset
synchronizer must reach the same net. The router cannot enter the pin from
above the partition, and leaves the shorts that LVS also finds::

    fail shorts: 4 shorts: mc0_wdata_data[53] to rst_mc0_n, ...

The fix is to move the partition's ``rst_mc_n`` pin to its side edge beside
the channel, with its die pin in the channel, which needs a new partition
layout and sign-off, and was not done in this run. Structure, crossings and
the equivalence checks failed only for want of entries that the
configuration now has (the lockup latch, four unread inputs, the crossings
and the inserted scan). Run again with them (``--only
structure,crossings,equiv,rtl``), all four passed. The record check found
no row for the top in ``runs/signoff.csv``, and none is written until its
timing checks run.

The project's own checks (``make signoff-own``) ran on the partition's
sign-off netlist and parasitics and on the top's routed netlist with the
router's own extraction, which stands in for the sign-off's. Flat timing in
func mode met hold at every corner (worst +1.5 ps at FF, on the top's own
paths; +24.0 ps across the boundary), with ``clk_port`` insertion 442 ps and
skew 59 ps through the hierarchy. It missed setup by 11.0 ps on one port
path and hold in shift mode by 59 to 80 ps on paths across the boundary and
at ports. A first pass read -204.5 ps of shift-mode hold inside a partition,
through the consensus term of the partition's clock mux, where the top's
muxes bring ``scan_clk`` to both inputs. The flat session now holds the
partitions' functional clock pins at 0 in shift mode, as the partition's own
constraints do, and the miss disappeared.
