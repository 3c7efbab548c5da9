r01: first synthesis and the crossing depth
===========================================

Both levels were synthesized at full size from the RTL of commit ``dd2466a``
with LVT and RVT cells at the slow corner (SS, 0.63 V, 100 C), the
project constraints and registers kept by name. The partition was run at
each even ``CROSSING_DEPTH`` from 6 to 12.

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Cells
     - Flops
     - Area (um2)
     - Estimated worst slack (ps)
   * - rob_channel
     - 6
     - 16,600
     - 6,459
     - 2,904
     - +19 (clk_mc)
   * - rob_channel
     - 8
     - 17,963
     - 7,385
     - 3,242
     - +20 (clk_mc)
   * - rob_channel
     - 10
     - 20,242
     - 8,339
     - 3,628
     - +5 (clk_port)
   * - rob_channel
     - 12
     - 20,935
     - 9,263
     - 3,920
     - -35 (clk_mc)
   * - rob_top
     - (partitions as black boxes)
     - 56,913
     - 19,205
     - 9,275
     - -130 (clk_port)

Placed cells run 15 to 20% above synthesized cells, so depth 10 (23,300 to
24,300 placed) comes nearest the planned 24,000 per partition, and
``CROSSING_DEPTH`` was set to 10. Run r02 confirms the placed count.

The top came out at 3.7 times its planned 15,500 cells. Most of it is
storage that the plan's own throughput and ordering need: 4,096 flops of
return buffers (four half-lines for each of four partitions), the per-tag
state and stream links, and 4,096 flops of write-beat queues. The sign-off's
size check allows 1.5 times the locked ceiling of 31,000, that is 46,500
logic cells. The write-beat queues were later sized from need (one
writeback per channel) in r03, which with the other timing work took the top
to 55,227 logic cells; the rest is
reported, not cut, and the size check stays open in ``signoff/pending``.

The two failing top paths were the writeback ready computation in the
tracker (1,025 ps against 895 ps required) and ``host_cpl_ready`` through
the completion unit's output logic (-120 ps). Both went back to the RTL.
