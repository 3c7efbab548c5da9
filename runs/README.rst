Runs
====

One row for each run that reached a stage; the records beside this table
give the cause, the figures and what followed. Slack is at the slow corner
with ideal clocks until a clock tree exists, and from the sign-off
command's extraction once a level is routed. Hold is the worst at any
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - rob_channel, depth 6 to 12
     - synthesis
     - +19 to -35 (estimate)
     - not measured
     - not measured
     - none routed
     - none routed
     - 2,904 to 3,920
   * - r01
     - rob_top
     - synthesis
     - -130 (estimate)
     - -34,007 (estimate)
     - not measured
     - none routed
     - none routed
     - 9,275 (cells)
   * - r02
     - rob_channel, depth 10
     - placement
     - +263
     - 0
     - not measured
     - none routed
     - none routed
     - 3,921 (cells)
   * - r02
     - rob_top, 322 um die
     - placement
     - -122, then -6 with the gap rows cut
     - -95 (then -6)
     - not measured
     - none routed
     - none routed
     - die 64,400
   * - r03
     - rob_channel, depth 10
     - placement
     - +247
     - 0
     - not measured
     - none routed
     - none routed
     - 4,372 (cells)
   * - r03
     - rob_top, 338 um die
     - placement
     - +25, then +73 with 11.59 um channels
     - 0
     - not measured
     - none routed
     - none routed
     - 48,748 (cells and macros)
   * - r04
     - rob_channel, stitched, 48% floorplan
     - GDS, sign-off slack and electrical
     - +198.5
     - 0
     - +5.5 (FF)
     - 0
     - 0 router violations
     - 4,700 (cells), 63% utilization
   * - r05
     - rob_channel, 44% floorplan
     - GDS, whole sign-off
     - +217.8
     - 0
     - +8.5 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,718 (cells), 58.2% utilization
   * - r06
     - rob_top, placed partition views, 338 x 200 and 338 x 210 um
     - detailed route (r12 to r15)
     - +2.4 to +56.8 (after the tree)
     - 0
     - -9.8 to -225
     - 1,268 at best 282
     - 1,861 down to 79
     - 12,054 (cells, r15)
   * - r07
     - rob_top, routed partition views, 348 x 214.24 um
     - GDS, whole sign-off (timing not run)
     - +2.4 (router's extraction), -11.0 (flat)
     - 0
     - -168 at mcK_* (router), +1.5 func and -80.0 shift (flat)
     - 68
     - 8 router shorts on rst_mcK_n
     - 12,283 (cells)
   * - r08
     - rob_channel, reset pin at the upper left, ``scan_clk`` beside ``clk_port``
     - GDS, whole sign-off (at ``88c651f``, only the record failed)
     - +202.8
     - 0
     - +3.6 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,697 (cells), 57.9% utilization
   * - r08
     - rob_top, resets in the channels, ``scan_clk`` feed, chains by leaf
     - GDS, sign-off without DRC and the logic checks
     - +60.9
     - 0
     - -15.4 (shift, FF, four port paths)
     - 98 after global route
     - 0 router violations
     - not recorded
   * - r09
     - rob_channel, release 1.0 (clean clone, ``a9e148a``)
     - GDS, whole sign-off: SIGNOFF PASS
     - +202.8
     - 0
     - +3.6 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,697 (cells), 57.9% utilization
   * - r09
     - rob_top, release 1.0 (clean clone, ``a882858``)
     - GDS, whole sign-off: SIGNOFF FAIL (constrained; three open)
     - +1.0
     - 0
     - +12.8 (shift, FF); flat shift -222.3 (SS)
     - 1 gcell edge after global route
     - 0 judged, 0 router violations
     - 72,352 (cells)
   * - r10
     - rob_channel, unchanged, whole sign-off again
     - GDS, whole sign-off: SIGNOFF PASS
     - +202.8
     - 0
     - +3.6 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,697 (cells), 57.9% utilization
   * - r10a
     - rob_top, scan clock feed in branches, slew repair after routing
     - GDS, sign-off stopped after its timing checks
     - -22.7
     - -48.0
     - not read
     - 1 gcell edge after global route
     - not run
     - not recorded
   * - r10
     - rob_top, r10a and threshold swaps for setup (``56d0eb2``)
     - GDS, whole sign-off: SIGNOFF FAIL (slack, constrained, levels; two open)
     - +30.9
     - 0
     - -2.4 (shift, FF); flat shift -30.5 (SS), -72.2 (FF)
     - 1 gcell edge after global route
     - 0 judged, 0 router violations
     - 11,896 (71,492 cells)
   * - r11
     - rob_channel, unchanged, whole sign-off on the undated GDS copy
     - GDS, whole sign-off: SIGNOFF PASS
     - +202.8
     - 0
     - +3.6 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,697 (cells), 57.9% utilization
   * - r11a to r11c
     - rob_top, hold repair after the swaps, scan feed as clock nets, slew repair versions
     - GDS, not signed off (slew repair changed)
     - +6.1 (hook's session)
     - not recorded
     - +7.1 (hook's session)
     - 1 gcell edge after global route
     - 0 router violations
     - not recorded
   * - r11
     - rob_top, r11d (``390af6d``, constraints ``bb935e4``; timing again at ``f85d5ae``)
     - GDS, whole sign-off: SIGNOFF FAIL (sdc; constrained with the committed constraints; two open)
     - +31.0
     - 0
     - +17.8 (FF); flat shift -36.9 (SS), -62.1 (FF)
     - 1 gcell edge after global route
     - 0 judged, 0 router violations
     - 12,326 (76,089 cells)
   * - r12a
     - rob_channel, chain ends on ``clk_port`` and ``clk_ring`` flops, 100 ps of shift hold on ``mc_*``
     - GDS, whole sign-off: 27 passed, ``record`` failed on moved figures (first cut of the chain ends stopped after the tree at -160.3 ps)
     - +124.0
     - 0
     - +7.0 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,774 (cells)
   * - r12a
     - rob_top on r12a, from the tree on
     - global route failed (GRT-0232) after the repair's last step added 18,335 buffers
     - not recorded
     - not recorded
     - not recorded
     - 36,562
     - none routed
     - not recorded
   * - r12b
     - rob_top on r12a, repair at global route without its last step, ``scan_mode`` nets repaired
     - GDS; sign-off ``--only slack,electrical`` and own checks
     - +26.7
     - 0
     - +14.1 (sign-off); flat shift -30.1 (FF, ``rst_mc1_n``), -12.6 (TT)
     - 9,966 before rerouting, closed
     - 0 router violations
     - not recorded
   * - r12c
     - rob_channel, ``rst_mc_n`` kept with ``mc_*``
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +120.9
     - 0
     - +6.2 (FF)
     - 0
     - 0 judged, 0 router violations
     - 4,775 (cells), 58.4% utilization
   * - r12d
     - rob_top on r12c, 50 ps more hold uncertainty at the partitions' clock pins in shift mode
     - GDS, not signed off (dropped)
     - +9.9 (hook's session)
     - not recorded
     - -35.4 (hook's session, with the ports' 25 ps margin)
     - 11,269 before rerouting, closed
     - 0 router violations
     - not recorded
   * - r12e
     - rob_top on r12c, committed flow up to detailed routing
     - GDS; whole sign-off stopped after its timing checks (setup -3.5 ps at SS)
     - -3.5
     - -20.3
     - passed (sign-off)
     - 9,691 before rerouting, closed
     - 0 router violations
     - not recorded
   * - r12f
     - rob_top r12e with the threshold swaps after fill (``d940423``)
     - GDS, whole sign-off with ``--record``: SIGNOFF OPEN (27 passed; parasitics and electrical open under their rows)
     - +2.6
     - 0
     - +3.6 (FF, shift); flat shift -7.5 (FF); flat func setup -60.0 (SS, ``scan_in[5]``)
     - 9,691 before rerouting, closed
     - 0 judged, 0 router violations
     - 12,426 (77,786 cells)
   * - r13
     - rob_top on r12c, scan hops into the partitions held to the FF latency, pads on the die's inputs (``5b5ed8c``)
     - GDS, whole sign-off with ``--record``: SIGNOFF FAIL (setup -7.2 ps at SS; parasitics and electrical open)
     - -7.2
     - -7.2
     - +12.1 (FF); flat shift -2.2 (FF, top to ``u_channel1``); flat func setup -11.3 (SS, ``wb_line[33]``)
     - 8,873 before rerouting, closed
     - 0 judged, 0 router violations
     - 12,350 (76,877 cells)
   * - r14a
     - rob_top on r12c, ports' hold 15 ps, swaps after fill tried against hold (6 threads, own folder)
     - GDS; sign-off ``--only slack,electrical`` and flat sessions
     - +6.2
     - 0
     - +18.5 (FF); flat shift +1.6 (FF); flat func setup +5.2 (SS)
     - 8,926 before rerouting, closed
     - 0 router violations
     - not recorded
   * - r14
     - rob_top, the r14a flow in the build folder (8 threads, ``6d5ea99``)
     - GDS, whole sign-off with ``--record``: SIGNOFF OPEN (27 passed; parasitics and electrical open under their rows); own checks PASS
     - +6.2
     - 0
     - +18.5 (FF); flat shift +1.6 (FF)
     - 8,926 before rerouting, closed
     - 0 judged, 0 router violations
     - 12,364 (77,047 cells)
   * - r15
     - both levels, ``make signoff`` from a clean clone at ``74abe0b``
     - GDS at both levels; partition SIGNOFF PASS, top SIGNOFF OPEN (28 passed; parasitics and electrical open under their rows); own checks PASS
     - +120.9; +6.2
     - 0
     - +6.2 (partition, FF); +18.5 (top, FF); flat shift +1.6 (FF)
     - 8,926 before rerouting, closed
     - 0 judged, 0 router violations
     - 12,364 (77,047 cells)
   * - r16 variants
     - rob_top, 18 floorplans to global route in folders of their own (``runs/r16_congestion.rst``)
     - global route
     - not routed
     - not routed
     - not routed
     - 3 to 438 after the repair (first route 13 to 415); one failed (2,588)
     - not routed
     - not recorded
   * - r16
     - rob_top, banks turned, keep-out over ``u_bank3``, access square, full route after the repair (``dc5dca6``, 8 threads)
     - GDS; sign-off ``--only slack,electrical``: electrical open on the tool item alone
     - +46.1
     - 0
     - +2.5 (FF, shift)
     - 3 on 3 gcell edges before detailed routing
     - 0 router violations
     - not recorded
   * - r16b
     - rob_top, r16 with the pads at twice the hold margin (``90380bd``, from global route on, 4 threads)
     - GDS; sign-off ``--only slack,electrical``; the same without the swaps after fill: setup +21.4, hold +8.9
     - +46.1
     - 0
     - +2.5 (FF, shift)
     - 3 on 3 gcell edges
     - 0 router violations
     - not recorded
   * - r17
     - both levels, ``make signoff`` from a clean clone at ``90380bd`` (release 1.1)
     - GDS at both levels; partition SIGNOFF PASS; top SIGNOFF FAIL on ``record`` alone (figures moved), parasitics and electrical open (tool); own checks: 4 missed
     - +120.9; +46.1
     - 0
     - +6.2 (partition, FF); +2.5 (top, FF); flat shift -7.3 (FF)
     - 3 on 3 gcell edges
     - 0 judged, 0 router violations
     - 11,969 (72,757 cells)
   * - r18
     - rob_top, banks on the rows' grid, pads 15 ps further (``7aa2888``, the r17 clone, ``make signoff-top`` with ``--record`` and ``make signoff-own``)
     - GDS; top SIGNOFF OPEN (26 passed; parasitics and electrical open under their tool rows); own checks: flat shift hold at FF missed
     - +21.4
     - 0
     - +13.9 (top, FF); flat shift -17.7 (FF, ``u_dispatch`` into ``u_channel1``)
     - 4 on 4 gcell edges
     - 0 judged, 0 router violations
     - 12,290 (76,502 cells)
   * - r19
     - both levels, the read and atomic fixes, the shift-mode D-pin exception (``8ccbae4``, ``make signoff`` in a working tree)
     - GDS; partition SIGNOFF FAIL on slack alone (shift hold at FF -3.5 ps from ``scan_in[0]``); top SIGNOFF FAIL on ``levels`` alone (the partition's verdict), parasitics and electrical open under their tool rows
     - +130.7 (partition); +25.3 (top)
     - 0
     - -3.5 (partition, shift, FF); +17.3 (top, FF)
     - 96 on 91 gcell edges
     - 0 judged, 0 router violations
     - 12,958 (83,801 cells)
   * - r20
     - both levels, scan inputs kept at 20 ps, the scan-hop class (``41446d1``, ``make signoff`` from a clean clone)
     - GDS; partition SIGNOFF PASS; top SIGNOFF OPEN (parasitics and electrical open under their tool rows); own checks: flat shift hold at FF missed
     - +130.4 (partition); +32.9 (top)
     - 0
     - +13.5 (top, FF); flat shift -9.2 (FF, ``rst_ring_n`` into ``u_channel0/u_ring_reset.meta``)
     - 18 on 18 gcell edges
     - 0 judged, 0 router violations
     - 12,283 (74,685 cells)
   * - r21
     - both levels, the resets kept at 100 ps in shift mode (``c661f6d``, ``make signoff`` from a clean clone), release 1.2
     - GDS; partition SIGNOFF PASS; top SIGNOFF OPEN (parasitics and electrical open under their tool rows); every own check passed
     - +129.9 (partition); +21.2 (top)
     - 0
     - +4.4 (partition, FF); +18.8 (top, FF); flat +5.2 (FF)
     - 33 on 33 gcell edges
     - 0 judged, 0 router violations
     - 12,524 (78,630 cells)
   * - r22
     - both levels, settled stream heads picked first, six throughput starts (``c8f16df``, ``make signoff`` from a clean clone), release 1.3
     - GDS; partition SIGNOFF PASS; top SIGNOFF OPEN (parasitics and electrical open under their tool rows); every own check passed
     - +129.9 (partition); +27.8 (top)
     - 0
     - +4.4 (partition, FF); +20.7 (top, FF); flat +5.2 (FF)
     - 23 on 23 gcell edges
     - 0 judged, 0 router violations
     - 12,827 (81,171 cells)
   * - r23
     - both levels, r22's design rebuilt on a new machine (``8413207``, ``make signoff`` from a clean clone)
     - GDS; the same verdicts and recorded figures as r22
     - +129.9 (partition); +27.8 (top)
     - 0
     - +4.4 (partition, FF); +20.7 (top, FF); flat +5.2 (FF)
     - 23 on 23 gcell edges
     - 0 judged, 0 router violations
     - 12,827 (81,171 cells)
