Design review
=============

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a failing case. The first review produced findings R1 to R11, the second
cases C1 to C5. This table gives each failing case, its severity, the fix now
in the specification or the reason for none, and the test or run that covers
it. The bench runs are named by their plusargs (``test=...``) in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A read latches match flag 5 in S1 while the writeback in entry 5 is
       acknowledged. The read parks on entry 5 after its release and is never
       woken, and its stream stops.
     - serious
     - The release mask of a cycle clears the flags that S1 latches and that
       S2 reads in that cycle, in the same cycle as the multiwrite. Woken reads
       are searched again, so a spurious wake-up is harmless.
     - pipeline model (``make model``); bench ``test=hazards`` sweeps the
       acknowledge over every cycle of the search
   * - R2
     - Writebacks on two channels are acknowledged in the same cycle. A single
       4-bit release index loses one of them, and its parked reads hang.
     - serious
     - The release is a 16-bit mask; every parked tag matches its wait index
       against it.
     - bench ``test=hazards`` (four acknowledges in one cycle); every run ends
       with all tracker entries free
   * - R3
     - A head read takes half 0 from its bank before the half has been
       written there, and returns the previous line's data.
     - serious
     - A half is read from its bank only after its bank port register has held
       its write; until then the completion takes it from that register in
       the cycle it is written.
     - bench ``test=order`` (halves in each of the four slot phases); every
       completion beat is checked against the reference model
   * - R4
     - With writes always winning the banks, about one completion read in
       four loses its bank, which gives 2.4 cycles per line and pushes head
       reads past seven cycles.
     - serious
     - Two line slots of read-ahead with one fetcher for each half, and a read
       that has lost once wins the bank (subject to C1).
     - ``FIGURE port_cycles_per_line`` and ``FIGURE head_latency_cycles`` of
       ``test=workload``; return-buffer overflow assertion in every run
   * - R5
     - A stream holds tags 40 then 41, and 41 completes first. When 40 leaves,
       nothing marks 41 ready, and the stream hangs.
     - serious
     - A stream is ready when the complete flag of its head tag is set; the
       flag is kept per tag, so no completion can be missed.
     - bench ``test=order`` (reversed returns, append in the pop cycle)
   * - R6
     - An atomic that matches a tracked writeback would park, but the tag
       table has no room for its operands, so it would run without them.
     - serious
     - An atomic with a match holds stage S2 and the request port until its
       entries are released; it never parks.
     - bench ``test=atomics`` (atomic right after a writeback to its line)
   * - R7
     - One tag-table write at acceptance and one read at completion fill a
       single-port table at the target rate, and re-dispatch reads come on
       top.
     - serious
     - The tag table is a 128x64 register file with one write and one read
       port; re-dispatch reads use read cycles that completions leave free.
     - ``FIGURE port_cycles_per_line`` of ``test=workload``, which includes
       parked reads
   * - R8
     - With all tags in use, a queued read of channel 1 survives a channel
       reset, its errored tag is reused, and the late read lands in the new
       owner's rows.
     - serious
     - The channel reset drops the channel's queued commands at both levels,
       errors its tags by multiwrite and holds them until the partition
       reports its return path empty.
     - bench ``test=reset_channel`` (each channel alone, all tags in use,
       first access after)
   * - R9
     - Output budgets counted from the clock pin leave host outputs 95 ps
       short with a 600 ps tree.
     - rejected, partly adopted
     - Port budgets count from the mean clock arrival, so the tree does not
       use them up. 600 ps is a ceiling; registers on port paths stay within
       30 ps of the mean.
     - sign-off checks ``clocks`` and ``sdc`` at both levels
   * - R10
     - The partition's units sum to 20,000 cells at crossing depth 8, about
       47% utilization in a 69 x 97 um outline.
     - moderate
     - The unit figures are synthesized cells; the requirements' 24,000 are
       placed cells. ``CROSSING_DEPTH`` and the outline are set from the first
       synthesis and placement.
     - first synthesis and placement counts in ``runs/``
   * - R11
     - Unit estimates at the top lie below their own storage, and
       oldest-first re-dispatch needs an age matrix.
     - moderate
     - Estimates come from the first synthesis. Re-dispatch is lowest tag
       first, and a re-dispatched read is searched again.
     - first synthesis counts in ``runs/``
   * - C1
     - All partitions return even-tag lines while the host drains a backlog.
       Each bank is read every other cycle, a read that lost once keeps
       winning against the same partition, and a three-entry return buffer
       overflows.
     - serious
     - A read wins only if the owner's return buffer holds at most one
       half-line, so each buffer stays within four half-lines.
     - bench ``test=parity``; return-buffer overflow assertion in every run
   * - C2
     - After a port reset a new read gets tag 0 on a channel where the old
       read with tag 0 is still in the controller, and the old data is
       delivered for the new read.
     - serious
     - After a port reset each partition issues nothing until every command
       it issued earlier has been answered, and discards those answers.
     - bench ``test=reset_port``; messages model (``make model``)
   * - C3
     - A port reset in the middle of a write burst leaves the controller
       waiting for beats, so later bursts go out of step.
     - serious
     - A write command is issued only when its four beats are in a buffer
       that the port reset does not clear, and an issued burst always
       finishes.
     - bench ``test=reset_port`` (controller model checks every burst)
   * - C4
     - A tag that completes while it is neither head nor next is never marked
       ready once it reaches the head; a channel reset marks only heads.
     - serious
     - The complete flag is kept per tag and set by the last beat and by the
       channel-reset multiwrite; a stream is ready when its head's flag is
       set, whatever happened before.
     - bench ``test=order`` and ``test=reset_channel``
   * - C5
     - After a channel reset a late controller answer for tag 5 lands in the
       new read that reused tag 5.
     - serious
     - ``rst_mcK_n`` is specified as the controller's reset too, so nothing
       issued before it is answered after it; errored tags are also held
       until the partition's return path is empty.
     - bench ``test=reset_channel`` (controller model resets with its channel)

Channel reset pins and partition scan clock
-------------------------------------------

The first full pass changed two parts of the plan, and the change was
reviewed in the same way before layout. The partition's ``rst_mc_n`` pin
moves to the left end of its upper edge, and each ``rst_mcK_n`` die pin moves
into a channel at the lower edge (``rst_mc0_n`` at 30% of the gap right of
``u_channel0``, the others at 70% of the gap left of their partition). Each
partition's ``scan_clk`` pin takes ``port_clock`` and is tapped from the
partitions' feed like its ``clk_port`` pin. The rows below give each case,
whether the change breaks it, and what covers it. The last column names what
was run for this review, or says that the run is still to come.

Figures on arrival come from a flat session on the routed partition's netlist
and parasitics at SS, linked into an earlier routed top netlist. From its
``clk_port`` pin the partition's top-facing registers are reached in 207 ps
in func mode. From its ``scan_clk`` pin they are reached in 260 ps in shift
mode (every ``clk_port`` and ``clk_mc`` register in 255 to 280 ps, the ring
registers in 186 ps), because ``scan_clk`` enters at the right end of the
upper edge through a port buffer and runs about 36 um to the muxes. The top's
ring registers see ``scan_clk`` at 219 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 14 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Covered by run
   * - P1
     - The partition's floorplan check still requires ``rst_mc_n`` on the
       lower edge (``pins_controller_reset``). It fails on the new partition
       placement, and CI fails with it.
     - serious
     - Check ``rst_mc_n`` on the upper edge within the left corner, where
       the pin plan puts it.
     - floorplan check of ``rob_channel``
     - r09
   * - P2
     - In func mode the partitions' ``scan_clk`` pins carry ``clk_port``.
       Each partition mux is an ``OA222x2`` whose consensus pair
       (``clk_scan`` or ``clk_func``) the timer does not cut by
       ``scan_mode`` at 0, so in flat timing ``clk_port`` reaches the
       ``clk_mc`` and ``clk_ring`` trees of every copy. The ``clk_mc`` half
       is then timed as ``clk_port`` logic at 941 ps too, and the crossing
       FIFOs as ``clk_port`` to ``clk_port`` paths with up to 80 ps between
       the trees. The same
       effect gave -204.5 ps in shift mode in run r07.
     - serious
     - Hold each partition's ``scan_clk`` pin at 0 in the func flat session,
       as the partition's own func constraints do. The reason is that the
       consensus pair is logically redundant, so the pin can make no edge at
       the mux output.
     - flat timing, func, SS, TT and FF
     - r09
   * - P3
     - One lead does not suit both pins. With both taps balanced to the
       220 ps lead, the partitions' registers come 35 to 60 ps after the
       top's mean in shift mode (up to 75 ps after the top's earliest), so paths
       from the top into the partitions turn into shift-mode hold paths of
       about the size that the change was meant to remove, in the other
       direction.
     - serious
     - Place the partition's ``scan_clk`` pin beside ``clk_port``, which the
       new partition layout for P1 allows, so that both pins reach the muxes
       alike. Otherwise the ``scan_clk`` taps need their own lead from a
       separate feed, since a tap buffer alone cannot add 40 ps of lead.
     - flat timing, shift, paths across the boundary
     - arrival figures above; flat timing r09
   * - P4
     - The ``clk_mc`` half moves with the same feed, from about 30 ps before
       the top's mean arrival in shift mode to about 45 ps after it. Hold on
       the ``mcK_*`` inputs (minimum delay 0 from that mean) then falls short
       by about that much. These die pins lie on the partition's pins, so no
       buffer can go between, and the top's sign-off cannot see the paths,
       because the partition's view times ``mc_*`` from ``clk_mc``, which is
       held at 0 in shift mode.
     - moderate
     - Count the partition's shift-mode ``mc_*`` budgets from the top's
       mean arrival (an input minimum delay of the measured offset) and
       repair their hold inside the partition. P3's fix shrinks the offset
       but does not remove it.
     - flat timing, shift, port paths
     - r09
   * - P5
     - The hop from the top's ring node to ``u_channel0`` (``ring_data[0]``,
       ``ring_valid[0]``) in shift mode. Its launch stays at about 219 ps,
       while the partition's ring registers move from about 330 ps to about
       400 ps, so the nine bits need about 190 ps of hold delay instead of
       110 ps. The hops between partitions get better, since the old
       ``scan_clk`` net reached ``u_channel0`` at 143 ps and ``u_channel1``
       at 228 ps, while the taps meet within 10 ps.
     - moderate
     - Accept the repair on these nine top nets, which can take buffers, and
       watch the hold-buffer share. The top's ring tree is too small to
       delay on its own.
     - flat timing, shift; hold-buffer check
     - r09
   * - P6
     - The corrected plan asks for a side pin beside the channel, and the
       change uses the upper edge. This suits ``u_channel1`` to
       ``u_channel3``, but the left side of ``u_channel0`` faces the die edge
       at about 1 um, so ``rst_mc0_n`` comes up the gap on the right and
       crosses the whole upper edge of ``u_channel0`` (about 78 um) above its
       ``top_*`` pins and the capture strip. The specification's physical
       plan, the README's known weaknesses, the constraints page and the
       top's comment on ``scan_clk`` ("here and in the partitions") no longer
       describe the design.
     - moderate
     - Keep the upper edge, which routes (P7), and bring the documents and
       comments in line with it.
     - review of the documents; global route overflow at the top
     - r09
   * - P7
     - Routing in the channels. ``rst_mcK_n`` runs up the 11.79 um channel
       on M5, the ring crosses it on M4 at 62 to 72% of the partition's
       height, and the top's straps are on M7 (M5 only over the SRAMs). Two
       resets share the gap between ``u_channel0`` and ``u_channel1``, 3.5 and
       8.3 um from its left side, and turn away from each other at its top.
       The new die pins overlap no partition pin, so the routing step no
       longer lifts them.
     - holds
     - The wires cross on different layers, and M5 is free in the channels.
     - detailed route, LVS and extraction of the top (the ODB-0420 stop is
       gone)
     - r09
   * - P8
     - Reset timing and the interface rules. ``rst_mcK_n`` stays
       asynchronous, at least 10 ns long and synchronized at both levels.
       The route to the corner of ``u_channel0`` is about 200 um, and the
       partition adds up to about 100 um to its ``clk_mc`` synchronizer.
     - holds
     - Those wires take tens of ps against the 941 ps bound of the reset
       exception, and any difference in release between the levels is far
       below the eight cycles that the partition waits before it returns
       credits.
     - bench ``test=reset_channel`` and ``test=reset_min``; sign-off slack at
       both levels
     - both bench runs pass on the changed RTL; slack r09
   * - P9
     - A long route on a reset pin could break an antenna rule.
     - holds
     - ASAP7 has no antenna rules, so nothing beyond DRC judges the route.
     - sign-off antenna check (not applicable)
     - r09
   * - P10
     - The new floorplan rules. ``abutted_ports`` looks only at partition
       pins on the port's own net, so a port laid on a partition pin of
       another net (a short) passes.
     - minor
     - Both rules work on their case: an earlier top DEF with ``rst_mc0_n``
       put back on its partition pin fails ``abutted_ports`` ("1 with other
       loads, rst_mc0_n (2 pins)") and ``channel_reset0``. Flag an overlap
       with a partition pin of any other net as well.
     - floorplan check of ``rob_top``
     - failing input run (both rules fail as they should); new placement r09
   * - P11
     - The taps. The tree preparation finds macro clock pins by the clocks
       that reach them, so the ``scan_clk`` pins, which ``clk_port`` reaches
       in func mode, are held off the tree and tapped from the feed without
       a script change.
     - holds
     - The pins have no arcs in the partition's view, so they add no feeding
       registers, and the balance averages all eight partition pins.
     - the tree step's log (four more held clock pins than before)
     - r09
   * - P12
     - In func mode the scan input's level sets the drive of the mux's
       consensus stack, so ``clk_port`` at that input moves the ``clk_mc``
       and ``clk_ring`` edges by a few ps with its phase. The partition's
       func constraints hold a pin at 0 that the top now drives.
     - minor
     - The mux output stays logically the func clock, with no glitch. The
       jitter is far inside the 35 and 28 ps of setup uncertainty, and hold
       is unaffected because every register behind a mux sees the same
       edge. The four pins add a few tens of microwatts. The partition's
       constraints must give P2's reason for the held pin.
     - none (reasoned)
     - not a run
   * - P13
     - Scan shift, capture and lockup latches. The partition's chains run
       only between ``scan_in[4k+7:4k+4]`` and ``scan_out``, so no chain
       crosses the boundary, and the lockup latches (two in the partition,
       one at the top) stay as they are. In shift mode ``port_clock`` is
       ``scan_clk``, so the partitions shift as before. Capture is not a
       signed-off mode.
     - holds
     - Shift mode sees the same clock at every partition pin as before,
       only later.
     - scan shift simulation of the new netlists; bench ``test=reset_min``
       (two entries into shift mode with every reset held)
     - ``test=reset_min`` passes on the changed RTL; scan shift r09
   * - P14
     - Four-state reset, equivalence, structure and crossings. The bench
       drives ``scan_mode`` to 0 from time 0, so the partitions' muxes have
       a known select. The top's ``scan_clk`` port still feeds its own two
       muxes, so no input goes unread. The crossings check sees the
       partitions as macros, and the partition's own check keeps its held
       pin.
     - holds
     - The RTL change comes after the freeze, so it needs its record in
       ``runs/`` and a new synthesis, which equivalence then proves.
     - four-state reset simulation; sign-off structure, crossings and
       equivalence
     - r09
   * - P15
     - Reordering each top chain's run by leaf clock buffer after the tree.
       Done after the tree step's shift-mode hold repair, it leaves hold
       buffers on hops that no longer exist. It could also end a chain on a
       synchronizer's first stage.
     - unsure
     - Reorder before the repair, keep the rule on chain ends, and order the
       leaf groups from later to earlier arrival so that hops between groups
       are setup paths at 10 ns. Write the chain report again for the shift
       simulation.
     - hold-buffer check; scan shift simulation
     - r09
   * - P16
     - Integration of two copies on the die. The ``rst_mcK_n`` pins now lie
       at the lower edge in the channel mouths between neighbouring
       controllers, two of them between ``u_channel0`` and ``u_channel1``.
     - unsure
     - The chip floorplan must keep those mouths open for the reset routes
       of both copies, mirrored or not. The hand-off LEF gives the positions,
       and the interface page should say so.
     - hand-off LEF
     - r09

The plan changed twice after this review. Fed from ``port_clock``, the
partitions' ``scan_clk`` pins toggled at 0.941 ns in func mode, and the
partition's power check refused that for a clock signed off at 10 ns (run
r08). The RTL therefore keeps ``scan_clk`` on its die pin, and the layout
moves the four pins behind a feed buffer of their own at the clock root,
each with a tap buffer, delayed until they meet the ``clk_port`` pins in
shift mode (P3's second fix). With the partition's ``scan_clk`` pin beside
``clk_port`` (P3's first fix) the feed met them within 5.1 ps with no
delay buffer (303.3 against 308.4 ps at SS, run r08). P2, P11 and P12 then
no longer apply, since in func mode the pins stay at 0. The flat session
still holds them at 0 in func mode, as the partition's constraints do, and
holds the functional clock pins in shift mode. The ``mcK_*`` budgets of P4
count from virtual clocks at the partition's mean register arrival (see the
constraints page). The chains are reordered before hold repair, as P15
asks, and the chain report is written again.

Run r09 settled the cases as follows. P1, P7, P8, P10, P13, P14 and P16
held: the floorplan checks, detailed route (no violations), LVS, slack,
scan shift, four-state reset, structure, crossings and equivalence passed.
P4 broke as it said: in shift mode the partitions' controller-facing half
sees ``scan_clk`` about 220 ps after the top's registers, and flat timing
misses hold by up to 222.3 ps at SS on the ``mcK_*`` inputs, which stays
open in ``signoff/pending``. P5 was not judged on its own, since the hold
report's classes do not single out the ring hops. P15's leaf order took the top's scan-hop buffers from 7,333 to
3,667.

Floorplan change of run r16
---------------------------

Run r16 turned the banks upside down, moved the keep-out from ``u_bank2`` to
``u_bank3`` and opened a 6 x 6 um access square in it on M6 and M7. The
change was reviewed, apart from its design, against the requirements
and the routed top of r16. The bank pins stay on the M4 tracks, the M5
macro grid still reaches the banks' supply pins (427 to 488 vias a net),
the 279 completion pins fit right of the keep-out at 0.30 um, and the
square holds two supply arrays and four signal stacks with 1 um of margin.
The requirements' floorplan text holds. The faults found are these.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The banks' clock pins now lie at their lower edge. The plan taps each
       bank's clock 60 ps ahead of the registers that drive it, and the tree
       meets that at the clock tree stage, but the routed top of r16 reads a
       lead of 48.7 to 75.0 ps at SS and 24.1 to 45.9 ps at FF (r13: 60.0
       to 61.8 and 36.6 to 36.8 for ``u_bank0`` and ``u_bank1``), so the
       banks' 50 ps input hold rests on hold buffers.
     - medium
     - Not changed in r16. The hold buffers stay within their share of the
       top's cell area, which the own check measures; the lead is measured
       on the routed top, not at the tree stage.
     - own check ``hold_buffers``; sign-off hold at FF
   * - F2
     - The integration notes gave the completion pins at x 207.98 to
       345.74, the place they had beside the old keep-out.
     - medium
     - The table gives x 261.47 to 345.85 from r16.
     - ``doc/integration.rst``
   * - F3
     - The integration notes said that every VDD strap runs from the lower
       edge to y 211.96 um. The access square cuts the strap at x 248.128 um
       into two pins, and two M6 straps stop short of the keep-out.
     - low
     - The notes give the split and the gaps.
     - ``doc/integration.rst``
   * - F4
     - The bank row's 2.16 um grid puts the pins of a turned bank half a
       track off. The placement moves the banks up by 0.024 um to put them
       on track, while ``macros.tcl`` takes the banks' top from the
       unmoved row (172.08 against 172.104 um).
     - low
     - The comment says so. The keep-out stands 7.4 um above the banks, so
       the 0.024 um does not matter there.
     - floorplan check ``keepout_place``
