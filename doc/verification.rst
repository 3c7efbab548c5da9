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
   * - ``rob_top``
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 98)
   * - ``rob_channel``
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

Survivors are answered with a better test where a port sequence can reach
them, and with a proof where none can. The table lists every survivor of
run r07 and of the checks run while the tests were written. Those ran on an
RTL in which the partitions' ``scan_clk`` took the port clock, and the
top's draw follows each expression's text, so its mutant 19 was new there.
That change was taken back before r09, whose draw differs from r07's at most where ``rob_return_crossbar`` changed.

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
   * - ``rob_top`` 98
     - ``!hit`` left out of the flush branch of ``parked`` in
       ``rob_tag_state``
     - survives, not proved
     - See below.
   * - ``rob_top`` 19 (new draw)
     - ``clk_scan`` of ``u_channel0.u_mc_clock_mux`` stuck at 0, so the
       partition's ``clk_mc`` flip-flops get no clock in shift mode
     - survives
     - The RTL has no scan chains, and the block must be reset after shift
       mode, which clears what shift mode left. Only a reset that ends with
       shift mode, which the interface does not allow, would show it. The
       scan shift simulation of the netlists covers these clock pins.

Mutant 98 at the top changes ``parked`` only when a tag is accepted in a
cycle in which its channel flushes, while the tag is not live (allocated and
not complete) and still waits on a tracker entry. A tag that parks is
allocated and not complete, and it stays parked only until it is woken, the
flush clears it or it completes. It can complete while parked only if a line
completion names it, and a controller answers only reads that were issued,
while a parked read has none issued. So no tag is parked when the pool
offers it again, and the term is 0 whenever a tag is accepted. This rests on
the controllers keeping their protocol: a controller that answers a read
that was never issued can complete a parked tag, and the mutant then parks
the tag again when it is reused in a flush. The bench's controller models
keep the protocol, so no run does that. The sign-off command's
own proof of the mutant did not finish in its time limit, and a proof over
the whole top with the partitions and the controller protocol was not
attempted, so the survivor stays within the bars.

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

Every input of the scheduler is free in these proofs (``checks`` is held at
0, so that its own assertions stay out), so what holds there holds in the
partition.

Return buffer reuse when full
-----------------------------

When all four entries of a partition's return buffer hold half-lines,
``rob_return_crossbar`` loads an arriving half-line into the entry that
leaves in that cycle. Since a retried completion read may win over an owner
that holds two half-lines, the ``test=workload`` run fills a buffer, in two
to seven cycles with each of seeds 1 to 6, but never in a cycle in which a
half-line arrives. So the branch is entered, while the reuse itself has not
been seen, and the overflow assertion, which fires when a half-line arrives
at a full buffer from which nothing leaves, has never fired.

The proofs in ``formal/return_buffer.sby`` take the crossbar alone. Its
completion reads (``read_request``, ``read_retry``) are free, and each
partition's return beats follow line order (beats 0 to 3 with the last flag
on beat 3, one line at a time). Each task adds what a partition can send, and
asks whether a buffer fills (``&entry_held``) or, in ``reuse``, whether a
half-line arrives at a full buffer. The times were taken on a loaded machine.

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
     - undecided (PDR at frame 28)
     -
     - 20 min

In the ``clocks`` trace, partition 0 returns two lines with odd tags, the
second in six consecutive cycles from beats it held back, while retried
completion reads win its banks whenever it holds at most two half-lines. The
real crossing holds nothing back, so the trace shows only that the
crossbar's own logic does not keep a buffer from filling, as the workload run
does too. Without atomics' old values, a half-line that arrives at a full
buffer needs four beats in four consecutive cycles around the cycle in which
the buffer fills, because a line's half-lines arrive at least two cycles
apart. The real crossing hands on a beat as soon as it has one, so such a
burst needs the synchronizer's phase to bunch beats, and whether it and the
completion's reads allow it is still undecided. No test reaches it.
