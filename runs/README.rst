Runs
====

One row for each run that reached a stage; the records beside this table
give the cause, the figures and what followed. Slack is at the slow corner
with ideal clocks until a clock tree exists.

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
