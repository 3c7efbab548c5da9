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
