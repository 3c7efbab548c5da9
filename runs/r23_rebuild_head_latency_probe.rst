r23: rebuild on a new machine, and a head-latency probe
=======================================================

The build folder was lost with its machine, so both levels were built again
from the committed files, and the bench was probed for the head latency
bound of 7, which no run had reached.

Rebuild
-------

r23 is ``make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=8 LAYOUT_CORES=8
SIGNOFF_FLAGS=--record`` from a clean clone at ``8413207`` with an empty
build folder. The RTL, constraints and flow are those of r22 (``c8f16df``);
the commits since change only documents and records. It took 115
minutes, against 53 for r22: the partition's sign-off (28 minutes) ran
beside a CI trial and the probe's simulations, and the top's
sign-off took 73 minutes alone.

The partition gave SIGNOFF PASS and the top SIGNOFF OPEN with nothing open
but its two tool rows, and every own check passed::

    SIGNOFF PASS rob_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rob_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: OPEN, every miss is pending (top_signoff)

The layout repeated r22's to the cell: the top's session read -5.5 ps of
setup before the threshold swaps and +25.2 ps after 856, and the renewed
``runs/signoff.csv`` equals r22's in every figure (top setup +27.8 ps, hold
+20.7 ps at FF, 81,171 placed cells, 12,827 um2; partition setup +129.9 ps,
hold +4.4 ps). The workload run (seed 1) printed 20,000 cycles for each of
the six throughput starts and a head latency of 6; its isolated reads
measured 5.

Head-latency probe
------------------

``r23_head_latency_probe.patch`` adds a bench run ``test=headlat`` to the
bench at ``8413207`` (not committed to the bench): 400 isolated READs, each
at the head of its stream with nothing else outstanding and the host ready,
answered 1 to 3 ``clk_mc`` cycles after the command, idle cycles between the
read beats of one read in four, 0 to 15 idle ``clk_port`` cycles between
reads, and the four ``clk_mc`` and the ``clk_port`` phases drawn from the
seed. Besides the interface's measurement from the ports, it counts inside
the block the edges from the one that takes the last beat into the capture
register to the one after which the first beat is valid. It also measures
the 48 head reads of ``test=order``'s slot-phase part (R3), which place each
read's arrival in each of the four bank-ownership phases on each channel
with both tag parities.

.. list-table::
   :header-rows: 1

   * - Run (team's simulator)
     - Reads
     - Head latency
   * - ``test=headlat``, seeds 1 to 4
     - 1,600
     - 5 for every read, from the ports and inside the block
   * - ``test=order``, seeds 1 to 3 (32, 24 and 32 of the 32
       combinations of channel, arrival phase and tag parity)
     - 144
     - 5 for every read
   * - an earlier form of ``test=headlat`` (300 reads each, the bench's
       fixed clock phases, no count inside the block) on the RTL of
       release 1.2, seeds 1 and 2
     - 600
     - 5 for every read

No read reached 6 or 7. The README keeps the measured figure of 6 (a read
in traffic, r22) and lists the bound of 7 as not produced by the bench.
