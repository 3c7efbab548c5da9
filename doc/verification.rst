Verification
============

The testbench drives ``rob_top`` with its four partitions from the ports,
against a reference model of the host side and four models of the channel
controllers. Its runs are listed in ``design.json`` and
``designs/rob_channel.json`` by their plusargs (``+test=reset_port +seed=7``
is the run ``test=reset_port,seed=7``), and the sign-off command runs all of
them for the bench, coverage and mutant checks at both levels. At the
partition's level the same runs judge ``u_channel0``. A few properties that
no run can show are proved with SymbiYosys in ``formal/``.

Runs
----

You run one of them in the simulator with ``make sim SIM_TEST=name
SIM_SEED=n``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives
   * - ``test=workload``
     - the throughput figure over six starts of 10,000 reads after 1,000 of warm-up, with streams taken in turn and drawn at random, the head-latency figure over isolated reads with and without idle cycles between their read beats, then mixed traffic with writebacks and parked reads
   * - ``test=hazards``
     - acknowledges swept across a read's search, four acknowledges in one cycle, two writebacks to one line, a full tracker and reads parked on every tag
   * - ``test=atomics``
     - every opcode with edge values, atomics right after a writeback to their line, several atomics to one word and full atomic slots
   * - ``test=order``
     - completion order within a stream, appends in the cycle of a pop and head reads in each bank slot phase
   * - ``test=backpressure``
     - random backpressure on every interface, with all 128 tags in use
   * - ``test=ring``
     - every register of every node, the counters, and a ring reset in the middle of a packet
   * - ``test=reset_port``
     - port resets in traffic, stale answers in the drain, and write bursts and atomic acknowledges across a port reset
   * - ``test=reset_channel``
     - channel resets with every tag in use, across a return crossing, with woken reads and in traffic
   * - ``test=reset_min``
     - every reset at its minimum length, shift mode, and resets swept across each crossing
   * - ``test=parity``
     - return buffers filled by even tags at full rate
   * - ``test=protocol``
     - the cases of the protocol models on channel 0, and then those of ``test=atomic_reset``
   * - ``test=read_starve``
     - reads of a line that is written back every 14 cycles, waiting behind older writebacks, parked, in the cycle of a writeback and behind a held atomic, each of which must complete within a bound of the last acknowledge that it has to see, then reads behind two writebacks of their line acknowledged in either order, with the line's older entry placed at each tracker entry
   * - ``test=atomic_reset``
     - atomics whose write data is held back, or whose write is taken but not acknowledged, when their channel is reset, which must complete with an error (not a run of its own)

The reference model also fails an atomic that completed without error if its
write had not reached memory, or had not been acknowledged, when a reset of
its channel took effect, and a line READ that reaches its controller while a
writeback to its line, accepted no later than the read, is not yet
acknowledged.
The controller models fail a command or write-data beat that changes before
it transfers, and after a port reset they take as commands from before it only
the first two that are offered without a gap from four ``clk_mc`` cycles after
the pin falls, besides the writes of atomics that had started.

Performance figures
-------------------

The ``test=workload`` run measures ``port_cycles_per_line`` over six
starts, each begun with the block quiet. In each start the host offers a
READ to a random line in every ``clk_port`` cycle and takes every completion
beat at once, so all 128 tags stay in use. Every controller is always ready
and gives the first read beat 8 to 16 ``clk_mc`` cycles after the command,
with the four beats back to back. Among the reads whose latency has passed,
the oldest is answered first. The first start sends READ ``i`` on stream
``i mod 8``, and in the other five each READ's stream is drawn uniformly and
independently. A start's figure is the number of ``clk_port`` cycles from
the 1,000th to the 11,000th completion, divided by 10,000. The run prints
every start's cycles, prints the largest figure as ``FIGURE
port_cycles_per_line``, rounded up in the sixth decimal, and fails when any
start takes more than 20,000 cycles.

``head_latency_cycles`` is the largest latency that the reference model
measures in the whole run. The run aims at it with isolated READs, each at
the head of its stream with nothing else outstanding and the host ready.
The first 48 are answered 3 to 29 ``clk_mc`` cycles after the command, and
the next 120 are answered 1 to 3 cycles after it. In every second read of the
first group, and in one in four of the second, chosen at random, the
controller leaves each ``clk_mc`` cycle idle with a chance of one half until
the last read beat has gone. Otherwise the four beats come back to back. After each read the run
waits a random number of ``clk_port`` cycles, so the phase of ``clk_mcK``
against ``clk_port`` changes from one read to the next. The run prints the
count of reads at each latency.

Mutant check
------------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a run fails or hangs. You can run
the check alone, with its own output folder::

   signoff run signoff/rob_top.toml --only mutants --out build/mutants/top -j 4
   signoff run signoff/rob_channel.toml --only mutants --out build/mutants/channel -j 4

On three threads the partition's check took 4.4 minutes and the top's 11.2.
The bars are 26 of 30 and 14 of 20 at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Run r07
     - Run r09
     - Run r21, and ``9dda751`` at the top
   * - ``rob_top``
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 98)
     - 29 of 30, 19 of 20 (survivors 29 and 98); at ``9dda751`` 30 of 30,
       19 of 20 (survivor 98)
   * - ``rob_channel``
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Survivors are answered with a better test where a port sequence can reach
them, and with a proof where none can. The table lists every survivor of
run r07 and of the checks run while the tests were written. Those ran on an
RTL in which the partitions' ``scan_clk`` took the port clock, and the
top's draw follows each expression's text, so its mutant 19 was new there.
That change was taken back before r09, whose draw differs from r07's at most where ``rob_return_crossbar`` changed.
The read fix changed the text of ``rob_tracker`` and ``rob_tag_state``, so
the top's draw of run r21 holds mutant 29 there.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Level, number
     - Change
     - Now
     - Answer
   * - ``rob_channel`` 25
     - ``write_before_reset[1]`` of ``rob_atomic_unit`` never set, so an
       acknowledge in slot 1 is not counted in DROPPED
     - caught by ``test=reset_port``
     - The bench held an atomic write across a port reset only in slot 0. The
       case "atomic writes of all four slots acknowledged in the drain" holds
       four ADDs in slots 0 to 3 with their acknowledges held, resets the port
       and reads DROPPED back over the ring, which must have grown by exactly
       four.
   * - ``rob_channel`` 16
     - ``!buffer_issued`` left out of ``wdata_pop`` in
       ``rob_channel_scheduler``
     - survives, proved equivalent
     - The buffer is issued only when it holds four beats, and it stays full
       until its burst is sent, so the term is redundant. The proof
       ``scheduler_buffer`` shows it for any inputs of the scheduler.
   * - ``rob_top`` 29 (draw of the read fix)
     - ``entry_valid[5]`` stuck at 0 in ``line_tail`` of ``rob_tracker``, so
       a new writeback is not chained behind entry 5 of its line
     - caught by ``test=read_starve``
     - No check looked at when a READ reaches its controller. The reference
       model now fails a READ that reaches it while an older writeback to its
       line is unacknowledged, and the run places the line's older entry at
       each of the 16 entries with the two acknowledges in either order.
   * - ``rob_top`` 98
     - ``!hit`` left out of the flush branch of ``parked`` in
       ``rob_tag_state``
     - survives, proved equivalent under the controller protocol
     - See below. The proof ``tag_park`` shows it.
   * - ``rob_top`` 19 (new draw)
     - ``clk_scan`` of ``u_channel0.u_mc_clock_mux`` stuck at 0, so the
       partition's ``clk_mc`` flip-flops get no clock in shift mode
     - survives
     - The RTL has no scan chains, and the block must be reset after shift
       mode, which clears what shift mode left. Only a reset that ends with
       shift mode, which the interface does not allow, would show it. The
       scan shift simulation of the netlists covers these clock pins.

Mutant 98 at the top changes ``parked`` of tag 73 only when the tag is
accepted in a cycle in which its channel flushes, while the tag is not live
(allocated and not complete) and still waits on a tracker entry. The pool
offers only a tag that is not in use, and a tag can be freed only once it is
complete. A tag that parks is in use and not complete, and it stays parked
until it is woken or a flush clears it, because only a line completion that
names it could complete it, and a controller answers only reads that were
issued, while a parked read has none issued. So no tag is parked when the
pool offers it again, and the term is 0 whenever a tag is accepted.

The proof ``tag_park`` checks this on ``rob_request_ingress``,
``rob_tag_pool``, ``rob_tag_state`` and ``rob_dispatch``, joined as in
``rob_top`` and with the top's flush stretch. It asserts that, in every cycle
in which the flush branch is taken for tag 73 and the tag is accepted, the
mutant's expression (``!live && waiting && !wake``) is 0, as the RTL's is. The
host requests, channel resets, port reset, tracker matches, acknowledges,
credits and return-path flags are free. The tag table is modelled by the
channel of each row, which is all that a re-dispatched read takes from it.
Two inputs keep rules:

- A tag is freed (``free_valid``) only while it is in use and complete, which
  is the check that ``rob_tag_state`` makes itself.
- A line completion (``line_done_valid``) names only a tag whose read S2 has
  sent since the tag was last accepted, and no other line completion has
  named that tag since then.

The second rule is the controller protocol seen from the tag state. The
crossbar reports a line completion when a line's last beat arrives, a
partition returns a line, or an atomic's old value, only for a read that its
controller answered, and a controller answers only reads that were issued,
each of them once. A port reset makes each partition discard the answers to
reads issued before it, and a tag that a channel reset fails rejoins the free
map only once its partition reports its return path empty, so no answer to an
older read arrives after the tag is accepted again.

The proof closes by k-induction with invariants that it checks as well. A
request stands in at most one place (the two request slots, S1, S2, the park
register, the re-dispatch slot and its pending read), and while it is still to
be sent its tag is in use, not complete, has no read outstanding and is
neither parked nor marked for re-dispatch. A parked tag and a tag marked for
re-dispatch are in use and not complete. The pool offers no tag that is in
use, and the acceptance record agrees with the tag it names.

The task ``refuted`` leaves the protocol rule out, and the check fails, as it
must. In its trace tag 0 parks, a line completion names it although its read
was never sent, and the tag is freed while it is still parked. When it is
accepted again in a flush of its channel, the mutant parks it once more. The
pool offers tag 73 only after tags 0 to 72 are in use, which is too deep for
a search, so ``refuted`` and the covers of ``reach`` take tag 0. No
controller model of the bench answers a read that was never issued, so no
run can show the mutant, and the proof answers it under the protocol. The
sign-off command's own proof of the mutant did not finish in its time limit.

Proofs
------

You need SymbiYosys (``sby``) with Yices and ABC, which this machine kind
has. Each proof is a task of a ``.sby`` file in ``formal/``, and runs from
that folder::

   cd formal
   sby -f scheduler_buffer.sby proof -d ../build/formal/scheduler_proof

The ICG cell of the kit is modelled in ``formal/kit_cells.sv`` with its
latch, and every proof runs with ``multiclock on``, so the gated registers
load exactly when the RTL's enables say. Set ``TMPDIR=/tmp`` before a run
with the ``abc`` engines, which can hang on a long temporary path.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 12 12

   * - File, task
     - Property
     - Engine
     - Result
     - Time
   * - ``scheduler_buffer``, ``proof``
     - After reset, ``buffer_issued`` implies ``buffer_count == 4``, and
       ``wdata_pop`` equals its expression without ``!buffer_issued``
     - smtbmc, k-induction
     - proved
     - 1 s
   * - ``scheduler_buffer``, ``refuted``
     - The same with the port reset term left out instead, which is false
     - smtbmc
     - counterexample at step 1, as it must
     - 1 s
   * - ``tag_park``, ``proof``
     - Under the two input rules, mutant 98's expression is 0 whenever the
       flush branch accepts tag 73, with the invariants of the mutant check
     - smtbmc, k-induction, depth 6
     - proved
     - 117 s
   * - ``tag_park``, ``pdr``
     - The same without the invariants
     - abc pdr
     - undecided (stopped at the time limit, PDR at frame 11), on the RTL
       before the tracker kept each line's entries in order; not run since
     - 30 min
   * - ``tag_park``, ``refuted``
     - The same for tag 0 with the line completion rule left out, which is
       false
     - smtbmc
     - counterexample at step 23, as it must
     - 58 s
   * - ``tag_park``, ``reach``
     - Under the rules, tag 0 parks, and tag 0 is accepted in a flush of its
       channel while it is not live
     - smtbmc, cover
     - reached at steps 17 and 9
     - 21 s

Every input of the scheduler is free in these proofs (``checks`` is held at
0, so that its own assertions stay out), so what holds there holds in the
partition. In ``tag_park`` the inputs that the four modules take from the
rest of the top are free as well (the tracker's held and due entry masks
among them), except the free and line completion inputs,
which keep the rules given under the mutant check. ``checks`` and
``scan_enable`` are held at 0 there, so the result holds in ``rob_top``
wherever the rules hold.

Return buffer reuse when full
-----------------------------

When all four entries of a partition's return buffer hold half-lines,
``rob_return_crossbar`` loads an arriving half-line into the entry that
leaves in that cycle. Since a retried completion read may win over an owner
that holds two half-lines, the ``test=workload`` run fills a buffer, in 17
to 33 partition-cycles with each of seeds 1 to 6 (counted by a monitor that
is not part of the bench), but never in a cycle in which a half-line
arrives. So the branch is entered, while the reuse itself has not
been seen, and the overflow assertion, which fires when a half-line arrives
at a full buffer from which nothing leaves, has never fired.

The proofs in ``formal/return_buffer.sby`` take the crossbar alone. Its
completion reads (``read_request``, ``read_retry``) are free, and each
partition's return beats follow line order (beats 0 to 3 with the last flag
on beat 3, one line at a time). Each task adds what a partition can send, and
asks whether a buffer fills (``&entry_held``) or, from ``reuse`` on, whether a
half-line arrives at a full buffer. The tasks run PDR, except ``reuse_trace``
and ``reuse_rate_induction``, which run smtbmc with Yices. The times were
taken on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 14 44 20 10 12

   * - Task
     - Return beats and reads
     - Result
     - Cycle
     - Time
   * - ``lines``
     - one beat a cycle
     - fills
     - 9
     - 15 s
   * - ``atomics``
     - as ``lines``, with atomics' old values between lines
     - fills
     - 5
     - 5 s
   * - ``rate``
     - as ``lines``, no five beats in five cycles
     - fills
     - 16
     - 21 s
   * - ``clocks``
     - as ``lines``, paced by ``clk_mc`` edges at the bench's clock ratio and
       the crossing's two-cycle delay, with a free phase, and the partition
       may hold up to 15 beats back in its crossing
     - fills
     - 14
     - 286 s
   * - ``writes``
     - as ``clocks``, with no completion reads
     - undecided (PDR at frame 30)
     -
     - 20 min
   * - ``reuse``
     - as ``clocks``, a half-line arriving at a full buffer
     - undecided (PDR at frame 28), reached by ``reuse_trace``
     -
     - 20 min
   * - ``reuse_trace``
     - as ``reuse``, with partition 0 alone returning lines with even tags
       in cycles 8 to 15 and 18 to 23, and retried reads to bank 0 in
       cycles 12, 16 and 20
     - reaches
     - 24
     - 117 s
   * - ``reuse_rate``
     - as ``rate``, a half-line arriving at a full buffer
     - undecided (stopped at the time limit, PDR at frame 34)
     -
     - 25 min
   * - ``reuse_rate_induction``
     - as ``reuse_rate``, with the crossbar's invariants asserted
     - undecided (induction fails at depth 16)
     -
     - 22 s

In the ``clocks`` trace, partition 0 returns two lines with odd tags, the
second in six consecutive cycles from beats it held back, while retried
completion reads win its banks whenever it holds at most two half-lines. The
real crossing holds nothing back, so the trace shows only that the
crossbar's own logic does not keep a buffer from filling, as the workload run
does too.

In the ``reuse_trace`` trace, partition 0 returns four lines with even tags,
so every half-line goes to bank 0 or 1. Retried reads win bank 0 in cycles 12,
16 and 20, in which partition 0 owns it with at most two half-lines held, so
the first half-lines of the first two lines stay. The third line's half-lines
arrive in cycles 20 and 22 and fill the buffer in cycle 23, in which partition
0 owns bank 3 and nothing leaves. The fourth line's first half-line arrives in
cycle 24 and is loaded into the entry of the oldest half-line for bank 0,
which leaves in that cycle because its write wins, so nothing overflows. The
beats come in runs of eight and six consecutive cycles, which only beats held
back in the crossing allow. So the reuse works and can be reached from the
crossbar's ports, while the trace says nothing about the real crossing, which
hands on a beat as soon as it has one.

Without atomics' old values, a half-line that arrives at a full buffer needs
four beats in four consecutive cycles around the cycle in which the buffer
fills, because a line's half-lines arrive at least two cycles apart. The task
``reuse_rate`` asks whether that happens when no five beats fall in five
consecutive cycles, the bound that the synchronizer's phase gives. PDR did not
decide it in 25 minutes. A k-induction with the crossbar's own invariants
(capture and assembly state, the leaving entry, the age order and the bank
rotation) fails at once, because its counterexample to induction starts from a
full buffer that these invariants do not exclude, and in which the free clock
of the multiclock model stays low until its last step. Whether the real
crossing and the completion's reads allow the reuse is still undecided, and no
test reaches it.

Open items of the sign-off
--------------------------

``make signoff`` ends with a summary (``build/signoff/own/summary.txt``), which fails on a failed step and
on every own check that missed unless ``signoff/pending`` lists the miss. Rows whose key holds a colon
(``rob_top:parasitics``) answer items of the sign-off command and are matched by their key. Every other row
answers an own check, in this form::

    KEY  FIGURE UNIT  START to END  REASON

The figure is the one that the check prints (``-3.4 ps``, ``10.52 %``), or ``none`` for a step that failed
without an own line, and ``no path`` stands in for the path where the check names none. For example::

    flat_hold_ff_hop  -3.4 ps  u_a.q_reg/CLK to u_channel1/u_b.q_reg/SI  the reason, with the runs tried

A listed miss fails the summary when the run reads more than 0.5 ps worse than its row (further past the
check's limit), or worse at all in another unit, or on another path. A row that cannot be read fails it too,
and so does a row under which the check passed, since the row must then be removed. ``make
signoff-bad-inputs`` runs the summary on the rows of ``tests/cases/summary_pending``, which must fail for a
row that lists a smaller miss or another path.
